######
cts-25
######

The tree of cts-23 with delay chains of clock delay cells on the early branches
and a chain of its own for registers that share a net with later branches, on
the same copy of clean-4's placement. Not kept.

Change
======

- The step walks the tree once from the pin and gives each branch the delay it
  still needs after what its ancestors got: ``clkdlybuf4s50_1`` (0.8 ns at ss)
  and ``clkdlybuf4s25_1`` (0.48 ns) as the budget allows, then a ``clkbuf_16``
  that drives the branch. The delay cells take 10 um2 against 25 um2 for a
  ``clkbuf_16``, which gives only 0.3 ns.
- Registers on a net that also feeds gates get their chain through
  ``insert_buffer -load_pins``, since the net itself cannot be delayed (the
  three clk_fabric registers of cts-23).
- The SRAM step skips nets driven by a delay cell, and checks every read port
  again once all are hung.

Two runs before this one were stopped after the tree: the tree walk stopped at
delay cells, whose name it did not match as a buffer, and the first walk gave
only the highest qualifying branch a chain in each round.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4's tree
     - cts-23
     - cts-25
   * - clk_core registers at ss, min / mean / max (ns)
     - 3.98 / 4.90 / 5.64
     - 5.11 / 6.12 / 6.41
     - 5.58 / 5.84 / 6.15
   * - Spread at ss / tt, clk_core (ns)
     - 1.66 / 0.95
     - 1.31 / not read
     - 0.57 / 0.33
   * - Spread at ss, clk_fabric (ns)
     - 0.44
     - 1.05
     - 0.33
   * - Port registers from their mean at ss, clk_core / clk_fabric (ns)
     - 0.32 / 0.25
     - 0.10 / 0.21
     - 0.17 / 0.07
   * - Register clock pins over 150 ps at tt
     - 13
     - not read
     - none (worst 0.109 ns)
   * - Clock nets over 0.20 ns at ss, worst
     - 88, 0.88 ns
     - 33, 0.56 ns
     - 38, 0.56 ns
   * - Early-branch cells, hold buffers after the tree
     - none, 226
     - 412, 242
     - 373, 56
   * - Global-route overflow, wire length
     - 293, 3.85 m
     - 271, 3.81 m
     - 305, 3.84 m
   * - Worst slack at global route before repair, setup / hold (ns)
     - -5.50 / -0.72
     - -3.06 / -0.14
     - -3.60 / -0.14
   * - Worst slack at global route after repair, setup / hold (ns)
     - -1.17 / -0.31
     - not run
     - -1.63 / -0.14

The clock figures are from the tree stage's database with placement
parasitics, the rest from the routing stage's report.

The clock nets over the limit did not fall: in the stage's own session a net
whose driver got a twin kept the slew it had before the twin was connected, so
the step did not see the upper nets that the twins had made longer. A fresh
session on the same database reads 19 such nets where the step's session read
2 (cts-26 and cts-27).
