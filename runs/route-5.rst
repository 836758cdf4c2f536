#######
route-5
#######

The routed database that the whole sign-off judged for the first time. It
continues route-4 from the same global route (commit 4d687e5, 2,352 overflow)
with detailed routing cut to five iterations on fourteen threads, no antenna
repair after it, then fill, the final report and the GDS::

   make -C $FLOW_HOME ... WORK_HOME=build/route_short NUM_CORES=14 \
     DETAILED_ROUTE_END_ITERATION=4 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
     do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

.. list-table::
   :header-rows: 1

   * - Detailed-route iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 64,526
     - 55,560
     - 52,595
     - 30,269
     - 21,260

The first sign-off run could not read the final netlist: 142 clock buffers had
the names of the nets they drive (the root buffers by our own rename, the
others because ``insert_buffer`` numbers a buffer and its net alike), and Yosys
refused the duplicates. The scripts were fixed in 3800a52. On this database the
instances were renamed in place (``_buffer`` appended where a net of the same
name exists, 142 instances), which changes no cell or wire, and the sign-off
was run again with ``-D work=build/route_short --record``::

   SIGNOFF FAIL railhead (not signed off): 7 passed; failed: gatesim, equiv, rtl,
   structure, crossings, placement, macros, grid, power, ir, corners, parasitics,
   sdc, constrained, exceptions, record; open: routing, antenna, drc, lvs, slack,
   clocks, electrical

Every check in the failed list failed only because its pending row had nothing
left to excuse, so those rows were removed. What is left:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -12.92 ns (ss), -1.78 ns (tt), +3.03 ns (ff); hold -1.93 ns (ss), -0.75 ns (ff)
   * - clocks
     - port registers 2.26 ns from the mean (clk_fabric, ss), clock slew up to 2.2 ns
   * - electrical
     - 1,510 pins over slew and 151 over capacitance at ss
   * - routing
     - 13,772 checker violations
   * - antenna
     - 693 nets
   * - drc
     - 4,518 violations in the GDS
   * - lvs
     - 445 shorts, 4,284 wires touching the instruction banks' inner met1

Passed on this database: the bench on both netlists from random starts,
equivalence with the synthesized netlist, the RTL comparison, structure,
865 crossings, placement, macros, the supply grid, extraction at three corners,
the SDC, constraints and exceptions. Power on the workload is 81.3 mW (59.3 mW
of it in the SRAMs' stated budgets), and the static drop is 0.75% (13.6 mV)
with the feed points at both ends of every met5 strap.

The project's own checks on the same database all pass: scan shift through the
eight chains, the macro pins (486 input nets routed), the clock tree with its 12
SRAM sinks, the four-state run, the cell count (32,489) and the floorplan
targets with 40.6% utilization. The open items all come from the unfinished
routing, which the global-route overflow in the hub causes. Not run: antenna
repair after detailed routing, any timing repair on the routed database.
