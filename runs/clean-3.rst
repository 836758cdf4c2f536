#######
clean-3
#######

``make signoff`` in a fresh clone of commit ``0c09c53``, with an empty build
folder and an empty environment (``env -i`` with only ``HOME``, ``PATH`` and
``TMPDIR``), on 8 threads and 10 for routing. Nothing was done by hand between
the stages. It is the first full run with the typical corner in the flow
(``CORNERS = slow typ fast``, commit ``4512cc1``).

A first start on ``4512cc1`` stopped after synthesis::

   Error: synth_odb.tcl, 4 cannot read file /sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib.

The flow's configuration reads ``PDK_ROOT``, which the Makefile set but did not
pass to the flow's own make, so the run had relied on the caller's
environment. ``0c09c53`` exports ``PDK_ROOT`` and ``FLOW_HOME``, and the run
started again from an empty folder.

Stage times
===========

From the logs' times (start 15:43:48 UTC, end 19:28:08, 3 h 44 min):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 2
   * - placement
     - 7
   * - clock tree
     - 5
   * - routing: global route with repair
     - 11
   * - routing: detailed route, ten iterations
     - 72
   * - repair: ten more iterations
     - 37
   * - repair: routed repair and its route
     - 41
   * - repair: diodes and their route
     - 34
   * - finish and GDS
     - 3
   * - sign-off in both modes at three corners
     - 12
   * - the project's own checks
     - 2

The run fits one session, as the flow stands. Its ``record`` item failed only
because ``runs/signoff.csv`` held repair-3's figures (``excepted_endpoints:
4253, recorded as 4255``). ``signoff run signoff/railhead.toml --record`` then
ran on the same build (12 min) and wrote the file from clean-3, with the same
open items::

   SIGNOFF OPEN railhead (not signed off): 21 passed; open: routing, antenna, drc,
   lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

Typical corner
==============

With the typical corner timed and repaired from placement on, hold passes at
every corner that the sign-off checks. The three host-bus input registers that
missed at tt in repair-3 now pass, and no other hold miss appeared:

.. list-table::
   :header-rows: 1

   * - Hold slack, function mode (ns)
     - repair-3
     - clean-3
   * - ss
     - +0.037
     - +0.196
   * - tt
     - -0.067
     - +0.105
   * - ff
     - +0.046
     - +0.045

The routed repair found 51 hold endpoints within its 0.05 ns margin and
inserted 28 buffers (repair-3: 6).

Flow figures
============

- Placement: the flow's slack within its margins, setup and hold TNS 0.
- Tree: 21 gates cloned across the register file, 133 and 10 gates moved up
  the tree in the two rounds, 52 leaves split, 37 port-register buffers;
  clk_fabric port registers from -0.198 to +0.594 ns of their mean at the
  flow's corner; worst slack after the tree's repair -0.04 ns setup and
  +0.05 ns hold.
- Global route after the tree: 216 overflow (clean-2 123), 104 of it on met3
  and 83 on met2, 177 of the listed gcells at x 1,400 to 1,500 um, the
  instruction band mouth, 79 of them in gcells of no capacity where a net
  reaches a macro pin; 636 nets over the antenna ratio at global route.
- Router violations: 1,861 after the routing stage's ten iterations, 1,025
  after ten more, 980 after the routed repair's route, 949 after the diodes'
  route (repair-3: 2,342, 1,277, 1,350 and 1,238).
- Routed repair: 63 setup endpoints at -0.532 ns in its extracted view, 43
  cells added and 97 resized. Diodes: 608 on 467 nets, 147 pins that would need
  more than four.

Sign-off
========

::

   SIGNOFF FAIL railhead (not signed off): 21 passed; failed: record; open: routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
   rebuilt, levels, faults
   fail setup/func/ss_100C_1v60: -0.50208 ns (at least 0), u_fetch.d_thread[2]$_SDFF_PP1_/Q
     to u_decode.o_control[11]$_DFF_P_/D; 94 of 9141 endpoints miss, by 18.23 ns in all
   fail port_skew/func/ss_100C_1v60/clk_core: 0.96956 ns (at most 0.5),
     u_fetch.priority_q[7]$_DFFE_PN0P_/CLK at 6.509, mean 5.539; 31 of 53 port registers over
   fail port_skew/func/ss_100C_1v60/clk_fabric: 0.7163 ns (at most 0.6),
     u_host_slave.state_q[0]$_DFF_PN1_/CLK at 5.258, mean 4.541; 6 of 206 port registers over
   fail slew/func/tt_025C_1v80: 218.12 ps (at most 150), u_host_slave.state_q[0]$_DFF_PN1_/CLK;
     60 of 4318 pins over
   fail nets: 164 nets break an antenna rule

The lock check reads N/A in a clone outside the project's working folder,
where the locked limits are not found; the limits files themselves are in
``signoff/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - repair-3
     - clean-3
   * - setup slack at ss (ns), endpoints over
     - -0.445, 41
     - -0.502, 94
   * - hold slack, worst corner (ns)
     - -0.067 (tt)
     - +0.045 (ff)
   * - port registers from the mean, clk_core / clk_fabric (ns)
     - 0.45 / 0.85
     - 0.97 / 0.72
   * - clock pin slew at tt (ps), pins over
     - 213, 10
     - 218, 60
   * - slew / capacitance misses at ss
     - 428 / 26
     - 589 / 27
   * - router violations in the sign-off's check
     - 1,173
     - 912
   * - antenna nets
     - 175
     - 164
   * - DRC violations
     - 255
     - 223
   * - LVS shorts
     - 70
     - 64
   * - cells placed, cell area (um2)
     - 42,620, 363,522
     - 42,701, 365,513
   * - wire length (um)
     - 2,769,744
     - 2,789,146
   * - power on the workload (mW), IR drop
     - 82.6, 0.77%
     - 82.5, 0.77%

The project's own checks pass: scan shift (8 chains of 587 to 588 and 206
flops), four-state run, macro pins, clock tree, and 32,489 logic cells against
57,000.

Diagnosis
=========

- Setup: the worst path has the structure of repair-3's, from a thread-select
  register of fetch to decode's control register. In repair-3's report its
  capture clock arrives 1.07 ns before the launch clock at ss, under a tree
  net at 1.08 ns of slew (``clkbuf_1_1_0_clk_core_root``, 750 fF, 23 loads),
  and the data path spends 1.27 ns on one wire from a ``buf_12``. In clean-3
  that net carries 1,319 fF, the worst capacitance miss. Both are the tree's
  upper levels, which the tree step loads with moved gates.
- The clk_core port registers moved from 0.45 to 0.97 ns: the gate moves now
  leave ``u_fetch.priority_q`` late. The tree step changes the balance from
  run to run, since its moves depend on slack, and the typical corner changed
  placement.
- Routing improved by a fifth at every step, with the same flow; the
  placements differ, so the gain is not traced to one cause.

views-2
=======

``make -j2 views`` and ``make views-check`` on commit ``922764b``, with
``HANDOFF_WORK`` at clean-3's build folder, after the sign-off (11 min, beside
the record run). All 15 views were written and 0 of 74 read-back checks
failed::

   PASS  LEF                              273 pins, database 273
   PASS  LEF                              signal pins on their edges: west 22, north 97, south 152
   PASS  LEF                              supply pins VDD 18 straps, VSS 19 straps on met5
   PASS  GDS (KLayout)                    10 SRAM instances, database 10
   PASS  netlist+SPEF+SDC func ss_100C_1v60 worst setup slack -0.5021 ns, database with the committed SDC -0.5021 ns
   PASS  netlist+SPEF+SDC func ff_n40C_1v95 worst hold slack +0.0449 ns, database with the committed SDC +0.0449 ns
   PASS  Liberty ss_100C_1v60             clk_fabric to hs_hrdata[0] rise at 0.01 pF: model 5.3396 ns, database 5.3399 ns
   PASS  Liberty ff_n40C_1v95             clk_fabric to hs_hrdata[0] rise at 0.01 pF: model 1.8840 ns, database 1.8841 ns

Not run: the ECO revision on this database.
