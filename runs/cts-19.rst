######
cts-19
######

A clock tree that keeps every gate beside its registers and leaves the
balancing to the tree builder, tried on the placement of clean-4 (commit
``6690954``, ``3_place.odb`` SHA-1 ``c5f285e3``). The tree stage and the
routing stage's global route with its repair ran on a copy of that database in
a build folder of their own, on three threads. The reference is clean-4's own
tree and global route from the same placement (``4_cts.odb`` ``2283fd9b``).

Change
======

- ``pre_cts.tcl`` splits the registers of every clock gate into groups of at
  most 500 um (width plus height) by halving along the longer side, places the
  gate at the centre of the first group and a clone at the centre of each
  other one. No gate is moved up the tree afterwards.
- The tree builder runs without ``-clk_nets`` and without
  ``-no_insertion_delay``, so it starts at the clock ports and balances the
  gated branches against the free ones with delay buffers::

     [INFO CTS-0033] Balancing latency for clock clk_core
     [INFO CTS-0036]  inserted 70 delay buffers

- ``clock_taps.tcl`` builds the trunks after the tree as before, hangs each SRAM
  clock pin on the latest free net within 250 um that arrives 0.15 ns ahead of
  its capture flops, sizes clock drivers up where a net is over 0.20 ns at ss,
  and delays early port registers against the mean of all registers.

Results
=======

Clock figures are from the global-routed database (``5_1_grt.odb``) with
placement parasitics, each corner in a session of its own (an analysis script
outside the repository). Slack at global route is the routing stage's own
report, in which ``scan_en`` is free. Its worst endpoints are scan enables of
clock gates, which the sign-off's ``func`` mode holds, so the function-mode
figures are given as well. Port registers are the flow's own set (40 on
``clk_core``, 192 on ``clk_fabric``), not the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4's tree
     - cts-19
   * - Gates placed beside their registers, clones
     - none (11 clones across the register file, 125 and 1 gates moved up the tree)
     - 114, 71
   * - clk_core registers at ss, min / mean / max (ns)
     - 3.98 / 4.90 / 5.64
     - 4.01 / 5.11 / 5.94
   * - clk_core spread at ss / tt / ff (ns)
     - 1.66 / 0.95 / 0.65
     - 1.93 / 1.12 / 0.76
   * - clk_fabric spread at ss (ns)
     - 0.44
     - 0.50
   * - Port registers from their mean at ss, clk_core / clk_fabric (ns)
     - 0.32 / 0.25
     - 0.28 / 0.30
   * - Register clock pins over 150 ps at tt, worst
     - 13, 0.384 ns
     - 3, 0.278 ns
   * - Worst clock net at ss, clock nets over 0.20 ns
     - 0.88 ns (``clknet_1_1_0_clk_core_root``), 88
     - 0.56 ns (``delaynet_35_clk_core``), 52
   * - Least lead of an SRAM clock over its capture flops at ss
     - -0.40 ns (``u_bank0`` clocked after them)
     - +0.21 ns
   * - Global-route overflow, wire length
     - 293, 3.85 m
     - 533, 3.92 m
   * - Worst slack at global route before / after repair, setup
     - -5.50 / -1.17 ns
     - -4.32 / -1.84 ns
   * - Worst slack at global route after repair, hold
     - -0.31 ns
     - -0.02 ns
   * - Function mode, placement parasitics: setup at ss, hold at tt / ff (ns)
     - +0.04, +0.13 / +0.05
     - +0.03, +0.12 / +0.04
   * - Hold buffers after the tree, after global route
     - 226, 768
     - 697, 985

The builder balances in steps of one clkbuf_16 (0.3 to 0.4 ns at ss), so the
groups of registers behind each gate stayed 4.0 to 5.9 ns apart and the spread
grew. Halving the register groups down to 500 um left clones with one to four
registers. The overflow rose most at x 1,200 to 1,400 um, y 500 to 750 um (32 to
97), west of the hub where the fetch buffer gates were cloned, and the repair at
global route ended on scan enables of moved gates
(``u_lsu.u_lane_gate.u_cell_1/SCE``, -1.10 ns). The stage's trunk slew is
0.48 ns, because the balancer put a delay chain on the root net beside the pin,
so the trunk had to reach both ends.

Not kept. What was not run: detailed routing, extraction, the sign-off. The
gates' enable paths at global-route parasitics in function mode were not read.
