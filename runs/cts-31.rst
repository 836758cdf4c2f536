######
cts-31
######

The tree of cts-26 (sources in ``runs/cts-26/``) on clean-5's placement, which
is clean-3's bit for bit (``3_place.odb`` SHA-1 ``86fe83d3``), through the tree
step and the routing stage's global route with its repair, on three threads.
clean-5's own tree and global route (the flow's tree) are the reference. Both
are measured on the global-routed database with placement parasitics, one
corner a session. Port registers are the flow's set (40 and 192), not the
sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-5's tree
     - cts-31
   * - clk_core spread at ss / tt / ff (ns)
     - 2.35 / 1.35 / 0.92
     - 0.55 / 0.31 / 0.20
   * - clk_fabric spread at ss (ns)
     - 0.80
     - 0.42
   * - clk_core mean latency at ss (ns)
     - 5.02
     - 5.68
   * - Port registers from their mean at ss, core / fabric (ns)
     - 0.28 / 0.58
     - 0.16 / 0.23
   * - Register clock pins over 150 ps at tt
     - 50
     - 0
   * - Worst clock-net slew at ss (ns)
     - 1.08 (``clknet_1_1_0_clk_core_root``)
     - 0.38
   * - Clock nets over 0.20 ns at ss
     - 89
     - 37
   * - Least SRAM lead over its capture flops at ss (ns)
     - -0.25 (register file copy a clocked after them)
     - +0.15
   * - Hold buffers at global route
     - 555
     - 48
   * - Setup at ss, flow's report with ``scan_en`` free (ns)
     - -0.25 (30 endpoints)
     - +0.13
   * - Function-mode setup at ss (ns)
     - +0.50
     - +0.42
   * - Global-route overflow, met1 / met2 / met3 / met4
     - 216 (26 / 83 / 104 / 3)
     - 391 (117 / 145 / 124 / 5)

Every clock figure improves as it did on clean-4's placement (cts-26), and
the hold buffers fall by a factor of ten. The overflow rises by 175, most of it
on met1 and met2, where the tree's clones, twins and delay cells add pins
beside the registers in the hub. On clean-4's placement the same tree had
lowered the overflow (293 to 273), so the two placements crowd different
tiles. With clean-3's routing already at 949 violations, a tree that adds 175
overflow is not put into the flow before a detailed route shows what it
costs. Detailed routing, extraction and the sign-off were not run.
