#####
cts-4
#####

In cts-3 the tree builder took all 114 clock gates as sinks beside the flops,
so every gate's own subtree came on top. Reading the arrivals at the slow
corner showed the gates' clock pins at 2.46 to 4.67 ns, about where the free
flops are, and their flops 1.2 to 2 ns later. Three quarters of the flops are
behind a gate (3,174 of 4,308), so the mean sat among the gated flops and the
free flops were 1.3 ns early.

Fix (``flow/scripts/clock_taps.tcl``, gated branches): each gate moves up the
tree by as much as its flops are late against the free flops of its clock, to
the ancestor net that arrives closest to that, in two rounds. The run is the tree
step of the flow on the place-7 database (commit 1ac7907's scripts), without
timing repair::

   Gated branches, round 1: 114 gates moved up
   Gated branches, round 2: 1 gates moved up

.. list-table::
   :header-rows: 1

   * - Slow corner, before repair (ns)
     - cts-3
     - cts-4
   * - clk_core flops, min / mean / max
     - 3.74 / 5.00 / 6.23
     - 4.14 / 4.73 / 5.13
   * - clk_fabric flops, min / mean / max
     - spread 2.35
     - 3.15 / 3.58 / 4.29
   * - ``event_in`` and ``deadline_miss`` registers
     - not read
     - 4.29 to 4.93
   * - ``hs_*`` and ``pm_*`` registers
     - not read
     - 3.15 to 3.85

The spread fell from 2.5 ns to 1.0 ns on clk_core and from 2.4 ns to 1.1 ns on
clk_fabric, and every port register is within 0.45 ns of its clock's mean. The
free flops came 0.7 ns later, through the load of the moved gates on the upper
nets and the leaf splits. Not run: timing repair (worst slack before it was
-1.37 ns setup and -0.48 ns hold), routing.
