######
cts-28
######

The tree of cts-26 with the timer told of the twins after every round of the
slew step (``sta::network_changed_non_sdc``), and of the SRAM pins once they
hang, and with trunk buffers left out of the twinning. Eight rounds at most.
Same copy of clean-4's placement. Not kept.

The step now saw the nets its twins lengthened, as a fresh session does: the
twinning went on for eight rounds (93 twins against 38) and climbed the tree
until the trunk's last net carried the twins of the tree's first buffer across
the core.

.. list-table::
   :header-rows: 1

   * - Figure, tree stage with placement parasitics at ss
     - cts-26
     - cts-28
   * - Clock nets over 0.20 ns, worst
     - 31, 0.57 ns
     - 21, 0.69 ns (``clk_core_root``)
   * - clk_core mean, spread (ns)
     - 5.60, 0.54
     - 5.94, 0.55
   * - clk_fabric spread (ns)
     - 0.29
     - 0.46
   * - Hold buffers after the tree
     - 70
     - 52
   * - Global-route overflow
     - 273
     - 306
   * - Worst slack at global route before repair, setup / hold (ns)
     - -3.88 / -0.06
     - -3.07 / -0.18

Fewer nets over the limit, but a worse one at the top of the tree, 0.34 ns more
latency and 33 more overflow. The global route's repair was stopped.
