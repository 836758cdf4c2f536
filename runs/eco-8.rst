#####
eco-8
#####

The rest of clean-8's ECO part after eco-7, and the ECO revision's sign-off:
the ECO stage on clean-8's final database with twelve threads, from the
repair's route onwards (``eco_4_repair_route`` to ``eco_9_report`` of ``make
eco``, the same commands as ``flow/eco.mk`` at ``a04417c``), on the routed ECO
database and first repair of eco-7. Then ``signoff run
signoff/railhead_eco.toml``, ``make eco-checks`` and the ECO revision's views
with their read-back, in the same checkout, in an empty environment.

Stage
=====

::

   step                 ended   router violations   slack through the ECO's cells at ss
   eco_2_route          08:43   1,648
   eco_3_repair         09:22                       -18.971 -> -2.875 ns, 39 added, 49 resized, 13 given their old master back
   eco_4_repair_route   10:42   1,369               (50 min)
   eco_5_repair         10:46                       -4.244 -> -2.992 ns, 2 added, 14 resized, 13 given their old master back
   eco_6_repair_route   11:34   1,057
   eco_7_diodes         11:34                       40 diodes on 34 nets; 118 pins would need more than four
   eco_8_diodes_route   12:13   795                 (base clean-8: 799)
   finish, GDS, report  12:16

The repair route took the ECO's paths from -2.875 to -4.244 ns, and the second
repair, which only sizes after its buffers, brought them back to -2.992 ns.
The stage's report counts 7 of the 8 hard-real-time flag nets into the ECO's
cells, with the ECO's cells centred 456 um from the flag bank (x 2,059 um
against 1,609 um), so DR-14's fix does not hold.

Sign-off
========

``signoff run signoff/railhead_eco.toml`` on the final database. The first run
failed frozen, since ``signoff/railhead_eco.toml`` listed only the arbiter's
four registers under ``except``: its 14 copies without reset joined the clock tree,
and the patch removed two inverters and eleven buffers of the base that its own
gates leave without loads (``u_lsu.host_select_q``'s select and one buffer of
``host_dmem_announce``). ``2061900`` names them with the reason; the rerun with
``--record`` passed frozen (7 of 7) and wrote the revision's rows into
``runs/signoff.csv``. ``c1081b2`` puts the ECO's open items in
``signoff/pending``, and the third run reads them as open: SIGNOFF OPEN, 23 passed (record passes against the recorded rows).

Passed: design, size, bench (16 of 16), coverage (99.76% lines, 99.56%
branches), mutants (all), gatesim (24 of 24), equiv (6 of 6), rtl, structure,
crossings, frozen (7 of 7), placement, macros, grid, power (85.4 mW), IR
(0.80%), corners, parasitics, constrained, exceptions, sdc, goals
(``eco_cells`` 139 of 150: 139 cells added, 0 moved; 13 removed and 15
resized besides).

Not passed, each with its row in ``signoff/pending``:

- slack: setup -4.236 ns at ss on 163 of 9,216 endpoints (168.2 ns in all),
  worst ``u_operand.source_b_q[4]`` to ``u_lsu.u_dmem.u_lane3/addr0[4]``.
  Hold passes: +0.049 ns at ff, +0.121 ns at tt, +0.311 ns at ss.
- clocks: the base's 585.83 ps on 8 clock pins at tt; port registers 0.34 ns
  from the mean.
- electrical: 471 slew and 26 capacitance misses at ss (worst
  ``eco_clone__33749_/B1`` 2.25 ns; ``place14564/X`` 282 fF).
- routing: 757 in the sign-off's router check (365 met1 shorts, 144 met1
  spacing); antenna 124 nets; DRC 233 in the GDS (m1.2 170); LVS 53 shorts and
  wires over the inner met1 of ``u_fetch.u_imem.u_bank1`` (175 points) and
  ``u_operand.u_regfile.u_copy_a`` (325 points), the second on ECO repair nets
  such as ``net18742``.

The worst path
==============

Read from the repaired ECO database before its route (``eco_repair_grt``,
placement parasitics, slow corner; the sign-off's path has the same cells):
``_52928_`` (x 2,821 um, y 520 um), a term of the pipeline's data-memory
decode, goes north through ``wire17871`` at the die's top edge (3,005, 996) to
the ECO's gates in the arbiter region (``eco_gate_25``, ``_71``, ``_69`` at
2,374 um), west through ``wire18759`` and ``wire18758`` to the base's row
multiplexer at the hub (``_33748_`` at 1,779 um, ``place14564``, ``_33749_``
at 1,837 um), and east again through six buffers (``place11558`` to
``place11554``, one of them ``wire17870`` at the die's top edge again) to lane
3 at 3,011 um. In the ECO's RTL the row select is ``host_row = grant_copy |
(attempt_copy & ~hrt_access_copy)``, and ``hrt_access_copy`` holds
``dmem_request_copy``, which decodes the address sum (``in_dmem``,
``misaligned``): a hard-real-time thread's access beats the host, so the lane
row cannot be chosen before the address is known. The path thus crosses the
block's east half three times. ``place14564``, a base buf_2 on it that drives
0.154 pF with a 1.17 ns slew, ends at its row's end, so the repair gives it
its old master back.

Checks and views
================

``make eco-checks``: scan shift (0 faults), macro pins (0 faults), clocks (0
faults), cells (32,687 logic cells), the ECO's SRAM pin check on its RTL and
the ECO bench pass. ``check-xprop`` on the ECO's final netlist fails:
``scan_out[2]``, ``[3]``, ``[4]`` and ``[7]`` are unknown in all 650 samples
with the inputs idle, since those chains end on data flops without reset
(``u_host_slave.host_wdata[11]``, ``u_fetch.g_thread[1].g_entry[0].word_q[20]``,
``u_fetch.g_thread[0].g_entry[0].word_q[19]``, ``u_host_slave.wdata_q[29]``)
that the idle bench never loads. The base's final netlist of clean-8, run
through the same bench by hand, gives the same four bits; the base's own
``check-xprop`` reads its synthesized netlist, where ``scan_out`` is tied low
before stitching, and passes. The interface defines ``scan_out`` in shift
mode only. The miss stays listed.

``make views REVISION=railhead_eco`` and ``make views-check
REVISION=railhead_eco``: 0 of 74 checks failed.
