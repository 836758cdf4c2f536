######
cts-11
######

The tree step without moves onto trunk nets. In repair-3 the gated-branch
rounds of ``flow/scripts/clock_taps.tcl`` had moved two clk_fabric gates
(``u_periph_master.u_address_gate.u_cell_east`` and
``u_host_slave.u_rdata_gate.u_cell``) onto the trunk net
``clk_fabric_trunk_317976``, 1.8 and 0.9 mm from its buffer, and
``u_periph_master.u_response_gate.u_cell_east`` onto ``clk_fabric_root``. The
trial stops a gate's climb below any net that the root buffer or a trunk
buffer drives, so the highest net a gate reaches is the tree's first buffer's.
``make signoff`` ran it on commit ``8a69414`` with that one change to
``clock_taps.tcl``, in clean-2's build folder: the tree step and every stage
after it ran again on clean-2's placement, on eight threads (ten for routing).
The change was not kept, and the flow's tree is still that of repair-3.

Tree step
=========

The step's own figures, with placement parasitics (``4_1_cts.log``): 131 and 7
gates moved in the two rounds as before; clk_fabric's port registers before
their own buffers -0.510 to +0.385 ns from the mean (repair-3 -0.482 to
+0.731), after them -0.194 to +0.372 ns (-0.189 to +0.482), with 3 buffers
against 24. Worst slack after the tree +0.01 / +0.05 ns, as before. None of the
three gates is on a trunk or root net.

Sign-off
========

SIGNOFF FAIL, with 21 checks passed, the same seven open and ``record`` failed,
since ``runs/signoff.csv`` holds repair-3's figures (setup -0.445 ns recorded,
-0.836 ns measured).

.. list-table::
   :header-rows: 1

   * - Figure
     - repair-3
     - cts-11
   * - Setup at ss (ns), endpoints
     - -0.445, 41
     - -0.836, 52 (``u_execute.e_pc[4]`` to the enable of
       ``g_slot[5].u_slot_gate.u_cell_east``)
   * - Hold at ss / tt / ff (ns)
     - +0.037 / -0.067 / +0.046
     - +0.235 / +0.096 / +0.061 (passes)
   * - clk_fabric port registers from the mean at ss (ns)
     - 0.853 (42 of 206 over 0.6)
     - 0.696 (5 of 206)
   * - Clock pin slew at tt
     - 213 ps on 10 pins
     - 762 ps on 9 pins (``g_slot[1].wdata_q[13]``, the leaf split of cts-10)
   * - Slew / capacitance misses at ss
     - 428 / 26
     - 418 / 24 (worst ``_40216_/A`` 3.56 ns)
   * - Router violations: routing stage, ten more, routed repair, diodes
     - 2,342, 1,277, 1,350, 1,238
     - 1,787, 1,394, 1,313, 1,082
   * - Sign-off's router check, DRC, LVS shorts
     - 1,173, 255, 70
     - 1,007, 242, 62
   * - Antenna nets
     - 175
     - 187
   * - Wire length (m), power (mW), IR drop
     - 2.770, 82.6, 0.77%
     - 2.769, 82.7, 0.77%

Outcome
=======

Keeping gates off the trunk mended hold at tt (the reference register of the
host-bus inputs had been behind the moved address gate, 0.85 ns ahead of the
capture registers) and took the port-register spread from 0.85 to 0.70 ns, but
setup lost 0.39 ns on clock-gate enables, the clock pin slew at tt rose to
762 ps on a split leaf, and 12 more nets broke an antenna rule. The routing
figures are better, but they come from a different tree and one run, and were
not traced to the change. Not kept: the tree step went back to repair-3's.
What was not read: the new setup paths beyond the worst, and why the split
leaf's slew rose.
