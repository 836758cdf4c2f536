#####
cts-8
#####

Two changes to the tree step, on the placement of place-13.

Gates across the register file. Twenty-one gates clock registers on both sides
of the register file, and their H-trees put the upper buffers at the mouths of
the register channel (run route-7). ``flow/scripts/pre_cts.tcl`` now gives each
such gate a clone, with the same clock, enable and test enable, for the
registers east of the register file, placed at their centre. Each tree then
stays in its own hub::

   Gates across the register file: 21 cloned

Port registers. Port budgets count from the mean clock arrival of the registers
on port paths, and the tree clocked the peripheral-bus registers about 1.2 ns
before the host-bus ones. After the leaf splits, ``flow/scripts/clock_taps.tcl``
gives the early port registers on each leaf a ``clkbuf_2`` of their own, round
by round, until none lies more than 0.2 ns ahead of the mean::

   Port registers on clk_fabric: 192, mean 3.533 ns, from -0.581 to +0.577 ns
   ...
   Port registers on clk_fabric: 192, mean 3.759 ns, from -0.198 to +0.352 ns

The first column is the committed tree of cts-7, the second the port step alone
(trial e12), the third both changes as committed (trial e18, the same as the
routing stage's input in route-8).

.. list-table::
   :header-rows: 1

   * - After the tree, slow corner
     - cts-7
     - port registers
     - and cloned gates
   * - Worst setup / hold slack, placement parasitics (ns)
     - +0.01 / +0.04
     - +0.01 / +0.04
     - +0.03 / +0.04
   * - Hold buffers in the database
     - 535
     - 520
     - 277
   * - Port registers from the mean, clk_core (ns)
     - -0.30 to +0.50
     - -0.19 to +0.28
     - -0.10 to +0.17
   * - Port registers from the mean, clk_fabric (ns)
     - -0.80 to +0.45
     - -0.21 to +0.23
     - -0.20 to +0.35
   * - clk_core flops, min / mean / max (ns)
     - 4.17 / 5.25 / 6.26
     - not read
     - 4.24 / 4.97 / 5.69
   * - clk_fabric flops, min / mean / max (ns)
     - 2.93 / 3.76 / 4.19
     - not read
     - 3.58 / 3.78 / 4.26
   * - ``clkbuf_16`` in the design / at the hub-east mouth
     - 1,056 / 80
     - not read
     - 910 / 27
   * - Routing-stage global route: overflow
     - 1,039
     - not run
     - 305
   * - Global-route demand (tracks) and wire length (um)
     - 456,851 and 4,106,438
     - not run
     - 413,067 and 3,730,609
   * - Worst setup / hold slack, global-route parasitics (ns)
     - -4.98 / -1.91
     - not run
     - -2.59 / -0.62

The registers counted on port paths are the flow's own choice (timing paths from
the host, peripheral and event inputs, and to the host, peripheral and
deadline outputs); the sign-off counts its own set, 53 and 206 registers in
route-5. The hub-east mouth is x 2,280 to 2,440 and y 380 to 620 um.

At global-route parasitics the worst ``clk_core`` paths of cts-7 end on the
peripheral slot gates and their address registers, and the level-one tree net
``clkbuf_1_1_0_clk_core_root`` drives 41 loads and 1.59 pF with a 2.2 ns slew,
since the gates hoisted by the tree step hang on it. That is not changed here.

Repair at global-route parasitics was tried once more on this tree, since the
routing stage skips it after route-1's buffers over the SRAMs could not be
legalized. A script of its own ran the stage's global route, then
``repair_design`` (254 slew misses, 340 buffers) and ``repair_timing -setup``
(129 buffers, 296 cells resized, 7 cloned), and legalized without a failure::

   worst slack max -2.59    tns max -168.46    (before)
   worst slack max -0.33    tns max -3.48      (after)

In a global route of the same tree run without pin access first (worst slack
-3.73 ns), the worst paths end on the enables of the cloned peripheral slot
gates, whose enable nets now cross the register channel. The routing stage
does not yet do this repair.
