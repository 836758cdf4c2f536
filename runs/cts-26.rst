######
cts-26
######

The tree of cts-25 with each twin placed before it is connected and the
original driver left where it stands, on the same copy of clean-4's placement. Its sources
are in ``runs/cts-26/``: the tree step's two scripts and the clock-tree section
of the flow configuration, which replace their namesakes in ``flow/``. The
flow does not use them, since no detailed route of this tree has run.

Results
=======

Clock figures are from the global-routed database with placement parasitics,
one corner a session, with the function-mode slack (``scan_en`` held at 0) beside
the routing stage's own report, in which ``scan_en`` is free.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4's tree
     - cts-26
   * - Clock gates beside their registers, clones
     - none (125 moved up the tree)
     - 114, 52
   * - clk_core registers at ss, min / mean / max (ns)
     - 3.98 / 4.90 / 5.64
     - 5.48 / 5.70 / 6.03
   * - clk_core spread at ss / tt / ff (ns)
     - 1.66 / 0.95 / 0.65
     - 0.54 / 0.30 / 0.21
   * - clk_fabric spread at ss / tt / ff (ns)
     - 0.44 / 0.26 / 0.18
     - 0.29 / 0.16 / 0.11
   * - Port registers from their mean at ss, clk_core / clk_fabric (ns)
     - 0.32 / 0.25
     - 0.11 / 0.20
   * - Register clock pins over 150 ps at tt, worst
     - 13, 0.384 ns
     - none, 0.108 ns
   * - Clock nets over 0.20 ns at ss, worst
     - 88, 0.88 ns (``clknet_1_1_0_clk_core_root``)
     - 30, 0.57 ns (``clknet_0_clk_fabric_root``)
   * - Least lead of an SRAM clock over its capture flops at ss / tt / ff
     - -0.40 / -0.27 / -0.20 ns
     - +0.14 / +0.04 / +0.03 ns
   * - Clock net half-perimeter (m)
     - 0.128
     - 0.111
   * - Global-route overflow, wire length
     - 293, 3.85 m
     - 273, 3.81 m
   * - Worst slack at global route before / after repair, setup (ns)
     - -5.50 / -1.17
     - -3.88 / -0.90
   * - Worst slack at global route before / after repair, hold (ns)
     - -0.72 / -0.31
     - -0.06 / -0.02
   * - Function mode, placement parasitics: setup at ss, hold at tt / ff (ns)
     - +0.04, +0.13 / +0.05
     - +0.34, +0.11 / +0.04
   * - Hold buffers after the tree, after global route
     - 226, 768
     - 70, 109

::

   Clock net slew, round 1: 104 drivers sized up, 32 drivers twinned
   Early branches, round 1: 247 cells added
   [INFO RSZ-0032] Inserted 70 hold buffers.
   Total           978663        422411           43.16%             5 /  4 / 273

Every clock of the tree now stays within 0.54 ns at ss, the sign-off's 150 ps
at the register clock pins holds at tt with placement parasitics, and every SRAM
is clocked ahead of its capture flops at all three corners. The balance costs
0.8 ns of latency on clk_core (5.70 against 4.90 ns at ss). With the spread
gone, the tree needs 70 hold buffers instead of 226, and the routing stage's
repair adds 39 instead of 542. The overflow at x 1,200 to 1,400 um, y 500 to
750 um, is back at clean-4's level.

What is left:

- 30 clock nets are over 0.20 ns at ss. They are upper nets of the register
  tree, whose loads the twins moved apart after the slew step had judged them
  (in its session the timer kept their slew from before the twins), and
  ``clknet_0_clk_fabric_root`` at 0.57 ns. cts-27 judges the load from the
  net's box instead.
- The routing stage's repair at global route ends on the scan enables of
  fetch buffer gates (``u_fetch.g_thread[4].g_entry[0].u_entry_gate.u_cell``),
  which the function mode holds. The enables themselves were not read at
  global-route parasitics in function mode.

Not run: detailed routing, extraction, the sign-off, whose port-register set
(53 and 206 registers in clean-3) differs from the flow's (40 and 192).

Clock slew limit
================

The tree step aims every clock net at 0.20 ns at ss with placement parasitics
(``RAILHEAD_CLOCK_SLEW``). The sign-off holds register clock pins to 150 ps at
tt, and every net to the SDC's 0.75 ns at every corner.

- A ``clkbuf_16`` makes its edge 1.5 times as slow at ss as at tt for the same
  load (sky130hd Liberty tables at 0.105 pF: 0.187 ns at ss, 0.123 ns at tt).
- On the leaves, the extracted slew at tt was 0.26 to 0.41 times the placement
  slew at ss (route-13, run cts-9). 0.20 ns at ss then gives at most 0.08 ns at
  tt, which leaves room for leaves that route worse than route-13's.
- On long upper nets the extracted slew was more than twice the placement
  figure (run cts-10). At two and a half times, 0.20 ns becomes 0.5 ns
  extracted at ss, which leaves a third of the 0.75 ns limit.

A ``clkbuf_16`` meets 0.20 ns at ss up to about 0.12 pF, which is about 450 um
of clock wire with its loads. The trunk's 500 um spacing sits at that limit, and
the builder's 250 um spacing below it.
