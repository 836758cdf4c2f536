######
cts-10
######

Clock slew that the tree step leaves on long clock wires. The tree step of
commit ``881366b`` was run on place-14's placement (``3_place.odb`` SHA-1
``657e3166``) in a copy of the checkout on two threads, and again by a first
``make signoff`` of clean-2 on eight, which gave the same database
(``4_cts.odb`` ``5f37bd38``) and went on through the routing stage's global
route and repair. A second trial without the gate feeders ran the tree and the
routing stage's global route in the copy. The reference is the tree of commit
``4f9b5a1`` (cts-9, ``e92af184``). Neither change was kept.

Cause
=====

route-13's sign-off lists 382 pins over the 0.75 ns slew limit at ss (as well as
the SRAM pins, which the sign-off holds to its own limit). Mapped to their nets
in route-13's final database:

- ``clknet_1_1_0_clk_core_root``: a root-level clkbuf_16 at x 1,804 um drives
  the sixteen fetch entry gates, which the step's gated-branch rounds moved up
  the tree, in the instruction band at x 830 to 950 um, and two more gates. Its
  23 pins read up to 1.73 ns at ss (1.23 ns with global-route parasitics).
  ``clk_fabric_trunk_3``, ``clknet_1_0_0`` and ``clknet_3_2_0`` carry gates moved
  up the same way (1.54, 1.17, 1.02 ns).
- ``leaf_split18208``: the leaf split left three slot registers on one half, at
  (2,095, 441), (2,294, 245) and (2,312, 228) um, with the clkbuf_16 at (2,290,
  305): 1.41 ns at ss, and the clock pin of ``g_slot[1].wdata_q[13]`` at 949 ps at
  tt, the worst of the sign-off's clock slew check.
- ``scan_mode`` and ``net17180`` behind it (3.67 and 3.05 ns): nets that the
  SDC's case analysis holds, which the slew repair leaves alone.
- The rest are data nets behind wire buffers (buf_12, buf_16) that read 0.5 to
  0.73 ns with global-route parasitics and 0.9 to 1.45 ns extracted.

Change
======

- Gate feeders: after the gated-branch rounds, gates more than 300 um from
  their net's driver share a clkbuf_16 at their centre, one for each group
  spanning at most 250 um (30 buffers).
- The leaf split is repeated on halves still over 250 um, for up to three
  rounds, down to two sinks (99 leaves split against 53).
- The global-route step's slew repair runs with scan_mode's case analysis
  lifted (judged in clean-2).

Clock pins with placement parasitics
====================================

Each corner in a session of its own (``/var/cache`` analysis script, not
committed), every ``CLK`` pin of the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-9 tree (``e92af184``)
     - cts-10 tree (``5f37bd38``)
   * - Register clock pins over 150 ps at tt
     - 22 of 4,318
     - 6
   * - Worst register clock pin at tt (ns)
     - 0.209
     - 0.197
   * - Worst register clock pin at ss (ns)
     - 0.294
     - 0.278
   * - Worst clock gate clock pin at ss (ns)
     - 0.729
     - 0.570
   * - clk_fabric port registers from the mean (ns)
     - -0.189 to +0.482 (mean 3.73)
     - -0.158 to +0.594 (mean 4.55)
   * - clk_core port registers from the mean (ns)
     - -0.130 to +0.264
     - -0.134 to +0.257
   * - Worst slack after the tree, setup / hold (ns)
     - +0.01 / +0.05
     - +0.04 / +0.04

Placement parasitics read these clock wires at less than half of their
extracted slew, so the figures compare the two trees but do not predict the
sign-off's. clk_fabric's mean arrival moved 0.8 ns later and its latest port
register came within 6 ps of the 0.6 ns limit at placement parasitics; the port
registers' own buffering added one buffer instead of 24. Which of the new
buffers delayed clk_fabric was not read.

Global route
============

The routing stage (global route, then slew, setup and hold repair with
global-route parasitics, ``5_1_grt.log``), ten threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-9 tree
     - feeders and repeated splits
     - repeated splits only
   * - Overflow before the repair
     - 123
     - 179
     - not read
   * - Worst slack before the repair, setup / hold (ns)
     - -3.73 / -0.32
     - -3.82 / -0.42
     - not read
   * - Worst slack after the repair, setup / hold (ns)
     - -0.06 / +0.05
     - -1.64 / -0.01
     - -1.35 in the setup repair's 50th round, when it was stopped
   * - clk_fabric port registers from the mean after the tree (ns)
     - -0.19 to +0.48
     - -0.16 to +0.59
     - -0.20 to +0.68

With feeders and repeated splits, 33 endpoints missed at global-route
parasitics: enables of clock gates that the gated-branch rounds had moved up
(8 peripheral slot gates' east clones, 8 fetch issue gates, 2 slot gates),
``u_fetch.valid_q`` (8) and a few others. The worst, the enable of
``g_slot[2].u_slot_gate.u_cell_east`` (-1.65 ns), is launched by a register
whose clock arrives at 6.15 ns while the gate's own clock arrives at 3.72 ns.
A likely cause, not checked path by path: the gated-branch rounds budget each
move against the enable's setup slack before the leaf splits and the feeders
exist, and both change clock arrivals after that budget (extra split levels
make launching registers later, a feeder's sharper edge makes its gate
earlier). The tree step went back to cts-9's.
