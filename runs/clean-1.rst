#######
clean-1
#######

``make signoff`` from a clean checkout of commit ``f1bd9e6``: a fresh clone with
an empty build folder, on this machine, with the thread counts the Makefile
fixes (8, and 10 for routing). It ran every stage from synthesis to GDS, the
whole ``signoff run signoff/railhead.toml`` in both modes and the project's own
checks (``flow/checks.mk``). ``runs/signoff.csv`` was recorded from this
checkout by ``signoff run signoff/railhead.toml --record`` on the same results
(its 22nd group, record, is then not applicable); the file it wrote equals,
byte for byte, the one recorded from route-9. It was recorded again from route-13, once the
band mouth cap had moved the wire length.

Times (started 03:01, sign-off ended about 05:05):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - synthesis
     - 03:02
   * - floorplan, placement (global placement 4 min 9 s)
     - 03:08
   * - clock tree
     - 03:11
   * - routing stage: global route and repair
     - 03:26
   * - detailed route (ten iterations, 1 h 21 min 50 s)
     - 04:48
   * - fill, final report, GDS
     - 04:49
   * - sign-off and the project's checks
     - about 05:05

The placed database is bit for bit the one in the build folder that route-8
and route-9 started from (``3_place.odb``, SHA-1 ``107e1712``), and the
global-route repair ended on the same figures (-0.26 ns setup, -0.14 ns hold,
671 antenna nets). Detailed routing took a slightly different course (19,037
violations after the third iteration, route-9 19,041) and ended, as route-9
did, at 2,577. The sign-off's figures equal route-9's::

   SIGNOFF OPEN railhead (not signed off): 22 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

   fail setup/func/ss_100C_1v60: -1.1173 ns (at least 0),
        u_execute.w_result[27]$_DFF_P_/Q to
        u_periph_master.g_slot[5].u_slot_gate.u_cell_east/GATE;
        86 of 9141 endpoints miss, by 37.54 ns in all
   fail port_skew/func/ss_100C_1v60/clk_core: 0.72381 ns (at most 0.5)
   fail port_skew/func/ss_100C_1v60/clk_fabric: 0.63946 ns (at most 0.6)
   fail slew/func/tt_025C_1v80: 531.27 ps (at most 150); 74 of 4318 pins over
   fail rules/Short/met1: 1303     fail shorts: 642 shorts
   fail nets: 627 nets break an antenna rule
   OPEN  lvs   10 of 12 items passed (132 shorts)
   OPEN  drc   3 of 12 items passed (605 violations)

Hold +0.002 ns (ff), power 82.7 mW, IR drop 0.77%, as on route-9.

The project's own checks passed on it: scan shift (0 faults), four-state run
(0 outputs unknown), macro pins (0 faults), clock tree (0 faults) and cells
(32,489 logic cells, at most 57,000).
