######
cts-22
######

The tree of cts-21 with every clock gate left where placement put it, beside
its enable logic and up to 1 mm from its registers, and no clones, on the same
copy of clean-4's placement. It was meant to show whether the gates' move
to their registers is what raised the global-route overflow in cts-19 and
cts-20. The run was stopped after the tree stage. Not kept.

Each gate's own tree then runs from the enable logic to the registers, and the
builder balanced the longest of them with 140 delay buffers. The slew step
split 131 nets and added 77 repeaters on the long gate trees, which put up to
four more buffers in front of some branches. From ``4_cts.odb`` with placement
parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4's tree
     - cts-22
   * - clk_core registers, min / mean / max (ns)
     - 3.98 / 4.90 / 5.64
     - 5.53 / 8.25 / 9.80
   * - clk_fabric spread (ns)
     - 0.44
     - 1.25
   * - Port registers from their mean, clk_core / clk_fabric (ns)
     - 0.32 / 0.25
     - 0.64 / 0.80
   * - Worst slack after the tree's repair, setup / hold (ns)
     - +0.04 / +0.04
     - -1.74 / +0.04
   * - Hold buffers inserted by the tree's repair
     - 226
     - 1,227

A gate far from its registers makes its own branch the longest of the clock,
whatever the balancing, so the gates stay beside their registers. The overflow
question was not answered by this run, and the global route was not run.
