#######
clean-7
#######

``make signoff`` in a fresh clone of ``28946be`` with an empty build folder,
eight threads and ten for routing: cts-26's tree with every clock gate on a
site of its own and the stop on clock pins without a net (cts-32), a 0.25 ns
setup margin for the repair after global routing, and the ECO patch's mapping
of cloned gates. The checkout was moved to ``d73fa80`` during detailed routing,
which changes only the ECO stage. Placement repeated clean-5 and clean-6.
The base's GDS was written 4 h 21 min after the start and its sign-off ended
at 4 h 34 min. The ECO part of the run had not ended when this record was
written, so its results are not in it.

::

   Clock gates: 114, 114 placed beside their registers, 78 clones
   Clock pins after the tree builder: every one has a net
   Clock pins after the tree: every one has a net
   repair_timing -setup_margin 0.25 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0094] Found 957 endpoints with setup violations.
   final |       1 |     395 |      181 |     14 |    39 |    +0.1% |   -0.529 |     -134.7 |      -21.4 |    882 | ...
   max displacement          169.6 u
   worst slack max -0.92

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - clean-5
     - clean-6
     - clean-7
   * - Global-route overflow after the tree
     - 216
     - 391
     - 260
   * - Setup at ss after the global-route repair (flow)
     - not read
     - -0.60 ns
     - -0.92 ns
   * - Router violations after 10 / 20 / 30 / 40 rounds (flow)
     - 1,861 / 1,025 / 980 / 949
     - 1,921 / 975 / 818 / 630
     - 1,772 / 1,122 / 1,188 / 999
   * - Router check
     - 912
     - 594
     - 944
   * - DRC deck
     - 223
     - 159
     - 233
   * - LVS shorts
     - 64
     - 61
     - 59
   * - Antenna nets
     - 164
     - 148
     - 144
   * - Slew / capacitance misses at ss
     - 589 / 27
     - 482 / 20
     - 415 / 26
   * - Port registers from their mean
     - 0.97 ns
     - 0.36 ns
     - 0.30 ns
   * - Clock pin slew at tt
     - 218 ps on 60 pins
     - passes
     - 154 ps on 1 pin (``u_periph_master.u_request_sync.meta_q``)
   * - Setup at ss
     - -0.502 ns, 94 endpoints
     - -1.153 ns, 28 endpoints
     - -0.756 ns, 30 endpoints
   * - Hold at ff / tt / ss
     - +0.045 / +0.105 / +0.196 ns
     - +0.051 ns (worst)
     - +0.047 / +0.141 / +0.341 ns
   * - Power on the workload
     - 82.5 mW
     - not read
     - 86.0 mW

Verdict: SIGNOFF FAIL, 21 passed; open routing, antenna, DRC, LVS, slack,
clocks and electrical; failed record, because ``runs/signoff.csv`` held
clean-3's figures (setup -0.502 ns, power 82.5 mW, excepted endpoints 4,253
against 4,293). equiv, rtl (4,330 registers and 486 macro inputs proved),
structure, crossings, constrained and gatesim pass again, so the 170
registers and 40 SRAM inputs that clean-6's rtl check listed followed from
its unclocked gate. The project's own
checks pass: scan shift, xprop, macro pins, clocks (every SRAM read port
clocked ahead of its capture flops) and cells.

The worst setup path still ends on a cloned gate's enable
(``u_operand.source_a_q[2]`` to ``u_periph_master.g_slot[4].u_slot_gate.u_cell_1/GATE``).
The margin did not help: the repair after global routing reached -0.28 ns
against zero, and legalization then moved a repair buffer 170 um and left
-0.92 ns, which the stage does not repair again. The routed repair took it to
-0.76 ns. Router violations are higher than clean-6's after the second run of
ten rounds, although the overflow is lower; the two runs differ in the gates'
places (one site apart where two shared a point) and in the margin's 181
buffers and 395 resized cells, and this run does not separate the two.

``make views`` and ``make views-check`` of the run read the hand-off views
back against the database: ``0 of 74 checks failed``.

``signoff run signoff/railhead.toml --record`` on the same build folder then
wrote ``runs/signoff.csv`` from this run and ended SIGNOFF OPEN with 21
passed and the same seven checks open.

The layout picture ``layout.png`` is of this run's final database.
