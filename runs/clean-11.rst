########
clean-11
########

``make signoff`` in a fresh clone of ``35b7192`` with an empty build folder and
an empty environment, eight threads and twelve for routing, on the 15-core
machine, started at 14:58. Against clean-8 it changes two flow steps and no
RTL of the base revision:

- The repair stage ends by routing again, in guides over their pins, the nets
  that the router took the long way (``aaa06b6``, run longnets-1 on a copy of
  clean-8's database). This is its first full run.
- The routing stage's global route stops after fifteen rounds in place of
  thirty (``35b7192``, DR-36, run grt-7).

clean-10, the same make on ``b8421f4``, ran beside it until its first detailed
route's tenth round and was then stopped (grt-7). Synthesis, placement and the
clock tree of clean-11 are clean-10's bit for bit (``3_place.odb`` and
``4_cts.odb`` have the same MD5 sums), and clean-10's are clean-8's (clean-9 of
the session before showed that through the diodes' route).

Stages
======

.. list-table::
   :header-rows: 1

   * - Figure (flow's own logs)
     - clean-8
     - clean-11
   * - First global route: overflow (router's table)
     - 698
     - 405
   * - The same: overflow in its report over macros
     - 557 of 714, on 91 nets
     - 169 of 348, on 80 nets
   * - The same: wire
     - 3,581,458 um
     - 3,464,959 um
   * - Setup at ss after the global-route stage (flow, estimate)
     - +0.02 ns
     - +0.09 ns
   * - Router violations after the routing stage's ten rounds
     - 1,722
     - 1,156
   * - After the repair stage's ten more
     - 1,071
     - 814
   * - Setup at ss before the routed repair (extracted)
     - -0.831 ns
     - -0.513 ns on 25 endpoints (19 cells sized up, 6 hold buffers)
   * - After the routed repair's route (ten rounds)
     - 926
     - 606
   * - Diodes
     - not read
     - 609 on 461 nets (130 pins would need more than four)
   * - After the diodes' route (ten rounds)
     - 799
     - 666
   * - Nets routed the long way, routed again in box guides
     - 11 (longnets-1, on a copy)
     - 5: ``net14285`` (2,105 um for a pin box of 362 um),
       ``clk_core_trunk_317353`` (2,150 for 463), ``net12995`` (2,019 for
       422), ``net14891`` (1,761 for 363) and
       ``clknet_1_0__leaf_u_lsu.lane_clk`` (1,768 for 330)
   * - Long-net route (ten rounds)
     - 817 (longnets-1, on a copy)
     - 659

clean-11's first detailed route took 1 h 41 min; its tenth round alone took
about 17 minutes on one or two busy threads, and the repair stage's tenth
round about as long. The router's first route ended with its violations in
two places: 461 at x 2,200 to 2,400 um, y 400 to 600 um (the east end of the
register channel and the hub east column) and 403 at x 1,400 to 1,600 um, y
400 to 600 um (the instruction band's mouth and the hub west column), of
1,156, 823 of them on met1 (745 shorts, 410 spacing).

The GDS was written at 20:36, 5 h 38 min after the start (clean-10 shared
the machine for the first 70 minutes), and the base's sign-off ended at
20:50.

Results
=======

::

   SIGNOFF FAIL railhead (not signed off): 21 passed; failed: record; open: routing,
   antenna, drc, lvs, slack, clocks, electrical
   fail setup/func/ss_100C_1v60: -0.48083 ns (at least 0), u_operand.source_b_q[1]$_SDFF_PP0_/Q to
        u_periph_master.g_slot[2].u_slot_gate.u_cell/GATE; 27 of 9180 endpoints miss, by 4.129 ns in all
   fail slew/func/tt_025C_1v80: 153.05 ps (at most 150), u_operand.w2_data_q[16]$_DFF_P_/CLK; 1 of 4321 pins over
   fail setup_slack_ns: -0.48083, recorded as -0.96327 (within 0.25)
   fail wire_length_um: 2.7154e+06, recorded as 2.7818e+06 (within 5.56e+04)
   fail excepted_endpoints: 4263, recorded as 4261 (within 0.02)

The record failed against clean-8's record, whose setup and wire it betters.
``signoff run signoff/railhead.toml -D work=<clean-11's build> --record``
then wrote the base's rows of ``runs/signoff.csv`` from this build and ended
SIGNOFF OPEN with 22 passed and the same seven open.
The project's checks pass: scan shift (0 faults), x propagation (0 outputs
unknown), macro pins, clocks, cells (32,884 logic cells) and the SRAM pin
check on both revisions' RTL. The base's hand-off views read back with 0 of
74 checks failed. The ECO part then began on this database with the ECO RTL
of ``77d7885``, which ``35b7192`` holds: its patch gave 18
registers, 60 gates and 98 rewired pins, 78 new cells, and removed 13 base
gates left without loads, its proofs passed, and its first route stood at
3,348 violations at 90% of its first round when the run was stopped with
the session (21:05).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - clean-8
     - clean-11
   * - Setup at ss
     - -0.963 ns on 65 endpoints (20.03 ns in all)
     - -0.481 ns on 27 (4.129 ns in all)
   * - Hold at ff / tt / ss
     - +0.055 / +0.131 / +0.300 ns
     - +0.057 / +0.139 / +0.307 ns
   * - Port registers from the mean at ss, core / fabric
     - 0.33 / 0.34 ns
     - 0.28 / 0.36 ns
   * - Clock pins over 150 ps at tt
     - 8 (585 ps)
     - 1 (153.05 ps)
   * - Router check
     - 774 (338 met1 shorts)
     - 624 (320 met1 shorts, 97 met1 spacing)
   * - DRC
     - 179
     - 129
   * - LVS
     - 57 shorts, 191 wires over an instruction bank
     - 45 shorts, one wire at register-file copy B's edge
   * - Antennas
     - 137 nets
     - 159 nets
   * - Slew / capacitance misses at ss
     - 389 / 19
     - 306 / 16
   * - Wire
     - 2,781,800 um
     - 2,715,446 um
   * - Power, workload at tt; worst static drop
     - 85.2 mW; 0.80%
     - 84.9 mW; 0.79%
   * - Cell area
     - 368,650 um2
     - 366,356 um2

Diagnosis
=========

- The shorter global route took the detailed routes off the instruction
  banks: the 191 LVS wires over ``u_bank1`` are gone, and the router check
  fell from 774 to 624. What is left sits at the east end of the register
  channel and at the band's mouth (first route: 461 and 403 of 1,156).
- Setup: the worst path again ends on the enable of a clock gate
  (``g_slot[2].u_slot_gate.u_cell``) whose clock arrives ahead of its
  registers, as in clean-8.
- Antennas rose from 137 to 159 nets; not traced.

Not run: the rest of the ECO part on this database and its sign-off.
