#######
route-9
#######

The flow of commit de1fa6e from the tree of cts-8: the routing stage now
repairs slew and timing on global-route parasitics before detailed routing,
with incremental legalization and global routing after each repair. Everything
else is as in route-8.

::

   worst slack max -2.59    worst slack min -0.62    (after global routing)
   [INFO RSZ-0038] Inserted 340 buffers in 302 nets.
   [INFO RSZ-0045] Inserted 130 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 333 instances: 332 up, 1 up match, 0 down, 0 VT
   worst slack max -0.26    worst slack min -0.14    (after the repair)

All cells legalized. Detailed routing, ten iterations on ten threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - route-8
     - 58,643
     - 41,887
     - 40,037
     - 19,170
     - 11,290
     - 8,269
     - 6,227
     - 4,849
     - 4,073
     - 3,015
     - 1,943
   * - route-9
     - 57,526
     - 42,287
     - 40,063
     - 19,041
     - 11,174
     - 7,891
     - 6,618
     - 5,500
     - 4,515
     - 4,030
     - 2,577

Of the 2,577 violations left, 1,570 lie at the instruction band's mouth in the
hub's west column (986 in route-8) and 571 at the register channel's east mouth
(382), so the band mouth is worse with the repair's 470 buffers in. Where those
buffers stand was not read.

.. list-table::
   :header-rows: 1

   * - Slow corner, extracted
     - route-8
     - route-9
   * - Flow's final report: worst slack / TNS (ns)
     - -3.42 / -684.70
     - -0.73 / -19.78
   * - Sign-off setup at ss: worst slack, endpoints missing, TNS
     - -4.00 ns, 402, -309.7 ns
     - -1.12 ns, 86, -37.5 ns
   * - Sign-off hold, worst of the corners (ns)
     - -0.73
     - +0.002
   * - Pins over the slew / capacitance limit at ss
     - 1,222 / 101
     - 453 / 19
   * - Router violations / DRC deck / LVS shorts
     - 1,943 / 491 / 120
     - 2,577 / 605 / 132
   * - Antenna nets
     - 671
     - 627
   * - Utilization, plan's definition
     - 41.0%
     - 42.3%

The whole sign-off ends SIGNOFF OPEN with the same 22 groups passing as in
route-8, and hold and removal now pass at every corner. The worst setup path
still ends on a cloned peripheral slot gate's enable
(``u_execute.w_result[27]$_DFF_P_/Q`` to
``u_periph_master.g_slot[5].u_slot_gate.u_cell_east/GATE``). The project's own
checks and the floorplan check pass on this database. ``runs/signoff.csv`` is
recorded from this run.
