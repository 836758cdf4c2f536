######
cts-24
######

cts-23 without ``-no_insertion_delay``, so that the builder balances the gated
branches with delay chains of its own before the early-branch step, run beside
it on the same copy of clean-4's placement. Not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-23
     - cts-24
   * - Builder's delay buffers, early-branch buffers
     - none, 412
     - 62, 107
   * - clk_core registers, min / mean / max (ns)
     - 5.11 / 6.12 / 6.41
     - 6.65 / 6.95 / 7.17
   * - Clock nets over 0.20 ns, worst
     - 33, 0.56 ns
     - 43, 0.67 ns
   * - Least lead of an SRAM clock over its capture flops
     - +0.30 ns
     - -0.03 ns
   * - Clock net half-perimeter (m)
     - 0.110
     - 0.124
   * - Hold buffers after the tree
     - 242
     - 302
   * - Global-route overflow, wire length
     - 271, 3.81 m
     - 443, 3.90 m
   * - Overflow at x 1,200 to 1,400 um, y 500 to 750 um
     - under 48
     - 89
   * - Worst slack at global route before repair, setup / hold (ns)
     - -3.06 / -0.14
     - -3.87 / -0.81

The builder's chains run between distant branch points (in cts-20,
``delaynet_28_clk_core`` runs 480 um from (1,169, 563) to (1,446, 764) um) and
cross the instruction band mouth west of the hub. With everything else equal they add
170 overflow, most of it in that mouth. They are the main cause of the rise in
cts-19 and cts-20, with the 71 clones of cts-19 and the early-branch buffers of
cts-20 on top, and the tree keeps ``-no_insertion_delay`` from here on. The
global route's repair was stopped by mistake, so no figures after it are given.
An SRAM was clocked 0.03 ns after a capture flop because its net got slower when
a second SRAM was hung on it, which the SRAM step now checks once all hang.
