#######
clean-5
#######

``make signoff`` in a fresh clone with an empty build folder and an empty
environment (``env -i``), commit ``4d34b4f``, started at 04:05 UTC. The flow's
stage inputs are clean-3's again (commit ``0c09c53``): the same configuration
values, hook scripts and thread counts, eight for the front end and ten for
routing. The run shows whether the flow repeats without hands.

Repeatability
=============

.. list-table::
   :header-rows: 1

   * - Point
     - clean-3
     - clean-5
   * - ``3_place.odb``
     - SHA-1 ``86fe83d3``
     - SHA-1 ``86fe83d3``
   * - Global-route overflow after the tree
     - 216
     - 216
   * - Router violations after the routing stage's ten rounds
     - 1,861
     - 1,861
   * - After ten more in the repair stage
     - 1,025
     - 1,025
   * - After the routed repair's route
     - 980
     - 980
   * - After the diodes' route
     - 949
     - 949
   * - Sign-off against ``runs/signoff.csv`` (recorded from clean-3)
     - 
     - ``record`` 19 of 19 items passed

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 1
   * - placement
     - 8
   * - clock tree
     - 5
   * - global route with repair
     - 11
   * - detailed route, ten rounds
     - 87
   * - ten more rounds
     - 39
   * - routed repair and its route
     - 40
   * - diodes and their route
     - 35
   * - finish and GDS
     - 3
   * - sign-off in both modes at three corners
     - 10

From start to the sign-off's verdict the run took 4 h 0 min, 16 minutes more
than clean-3, since other runs shared the machine.

Sign-off
========

The verdict and every open item are clean-3's, and the ``record`` check
found every recorded figure unchanged::

   SIGNOFF OPEN railhead (not signed off): 22 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

The project's checks: scan shift, four-state and macro pins pass. The clock
check fails, with the rule of DR-32 that it did not have in clean-3: nine
read ports are clocked after their earliest capture flops at slow (up to
0.255 ns, register file copy a) and nine at fast::

   FAIL  slow: u_operand.u_regfile.u_copy_a/clk1 is clocked 0.255 ns after its earliest capture flop
   FAIL  slow: u_fetch.u_imem.u_bank2/clk0 is clocked 0.228 ns after its earliest capture flop
   FAIL clocks, 18 faults

The hand-off views were built and read back after the sign-off, with 0 of 74
checks failed and clk_fabric to ``hs_hrdata[0]`` at 5.3396 ns against the
database's 5.3399 ns at ss, as in views-2. ``make signoff`` exited with an
error, from the clock check.

Worst setup path
================

Read with OpenROAD's timer on the repair stage's input (``5_4_more.odb`` with
the SPEF that the stage extracted), at ss with ``scan_en`` and ``scan_mode``
held at 0 and without the sign-off's 5% derate: the path from
``u_fetch.d_thread[2]`` to ``u_decode.o_control[11]`` misses by 0.31 ns, the
worst of the design at -0.53 ns.

.. list-table::
   :header-rows: 1

   * - Part
     - ns
   * - Launch clock arrival
     - 6.74
   * - Capture clock arrival
     - 5.45
   * - Clock reconvergence credit
     - 0.39
   * - Data path, launch flop to D
     - 11.24
   * - of which eleven buffers and repeaters
     - 4.60
   * - of which wire delay at the input pins
     - 0.80

The capture flop is clocked 1.29 ns before the launch flop, 0.90 ns after the
reconvergence credit, so the tree costs this path more than its wires do.
Half of the data path is spent reaching across the hub: eleven buffers and
0.8 ns of wire, the longest a ``buf_12`` into 0.32 pF with 0.43 ns of wire
delay. A tree that clocks the registers within 0.55 ns of each other (cts-31)
would remove most of the clock part; the structure of the thread select is
left as it is until a routed run of such a tree shows what remains.

Release run
===========

``signoff run signoff/railhead.toml --release`` on clean-5's build, in which
nothing may be open::

   SIGNOFF FAIL railhead (not signed off): 22 passed; failed: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

The failed checks are the items that the ordinary run lists as open. The ECO
revision's release run has not run.
