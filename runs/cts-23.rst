######
cts-23
######

The tree of cts-20 with the trunk inserted from the pin outwards and two
changes, run beside cts-24 on the same copy of clean-4's placement, which
differs from it in one flag. Not kept.

Change
======

- The builder gets ``-no_insertion_delay`` and ``-distance_between_buffers
  250``: it builds the gates' trees and the register tree but puts no delay
  chains of its own in the tree.
- A clock net still over 0.20 ns at ss after its driver is sized up gets a twin
  of its driver on the same input, and the loads are split between the two at
  the widest gap, each driver at the centre of its group (four rounds, 47
  twins). No branch gets deeper.
- The early branches get clkbuf_16 in series, as in cts-21 (six rounds, 412
  buffers).

Results
=======

The tree stage with placement parasitics at ss, and the routing stage's first
global route. Its repair was stopped by mistake together with cts-24, at -1.63
ns setup in its 1,440th round, so no figures after the repair are given.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4's tree
     - cts-23
   * - clk_core registers, min / mean / max (ns)
     - 3.98 / 4.90 / 5.64
     - 5.11 / 6.12 / 6.41
   * - clk_fabric spread (ns)
     - 0.44
     - 1.05
   * - Port registers from their mean, clk_core / clk_fabric (ns)
     - 0.32 / 0.25
     - 0.10 / 0.21
   * - Clock nets over 0.20 ns, worst
     - 88, 0.88 ns
     - 33, 0.56 ns (``clknet_0_clk_fabric_root``)
   * - Least lead of an SRAM clock over its capture flops
     - -0.40 ns
     - +0.30 ns
   * - Clock net half-perimeter (m)
     - 0.128
     - 0.110
   * - Hold buffers after the tree
     - 226
     - 242
   * - Global-route overflow, wire length
     - 293, 3.85 m
     - 271, 3.81 m
   * - Worst slack at global route before repair, setup / hold (ns)
     - -5.50 / -0.72
     - -3.06 / -0.14

This is the first tree of the series that routes with less overflow than
clean-4's. The early-branch step did not converge in six rounds: it stops at the
first branch that qualifies, and a clkbuf_16 gives only 0.3 ns, so 412 were
spent and clk_core still spread over 1.31 ns. The clk_fabric spread is three
registers on a net that also feeds two gates, which no branch-level delay can
reach.
