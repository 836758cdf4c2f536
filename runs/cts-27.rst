######
cts-27
######

The tree of cts-26 with the slew step judging each ``clkbuf_16`` net by its
load, reckoned from the net's box (0.215 fF/um on met3 and a tenth more) and
the pins' Liberty capacitance, against 0.12 pF, the load at which a
``clkbuf_16`` reaches 0.20 ns at ss. The timer of the step's own session had
kept the slew of nets from before their twins were connected (cts-26), and the
box does not depend on it. Trunk buffers were left out of the twinning. Same
copy of clean-4's placement. Not kept.

.. list-table::
   :header-rows: 1

   * - Figure, tree stage with placement parasitics at ss
     - cts-26
     - cts-27
   * - Drivers twinned
     - 38
     - 72
   * - clk_core registers, min / mean / max (ns)
     - 5.38 / 5.60 / 5.93
     - 5.70 / 5.97 / 6.25
   * - clk_fabric spread (ns)
     - 0.29
     - 0.46
   * - Clock nets over 0.20 ns, worst
     - 31, 0.57 ns
     - 30, 0.63 ns (``clk_core_root``)
   * - Least lead of an SRAM clock over its capture flops
     - +0.14 ns
     - +0.36 ns
   * - Global-route overflow
     - 273
     - 314
   * - Worst slack at global route before repair, setup / hold (ns)
     - -3.88 / -0.06
     - -3.43 / -0.49

Judged by load, the twinning climbed the tree round by round up to the net
that the trunk's last buffer drives, which then carried the twins of the
tree's first buffer across the core (0.63 ns). The count of nets over the limit
did not fall, the latency grew by 0.37 ns and the overflow by 41. The tree stays
at cts-26. A slew step that sees its own twins needs the timer to take the new
loads into account in the same session, which was not found. The global
route's repair was not waited for.
