#####
cts-7
#####

The slot-gate miss left by cts-6 turned out not to be the gate's enable. It
started at ``scan_mode``, which the flow left free with a half-cycle input
budget, and ran through the core reset bypass into the ``& rst_core_sync_n``
term of the enable::

   Startpoint: scan_mode (input port clocked by clk_core)
   Endpoint: u_periph_master.g_slot[1].u_slot_gate.u_cell
   ...
     1    0.13    2.75    2.32   15.37 ^ _32092_/Y (sky130_fd_sc_hd__nor4_4)
                                 -0.12   slack (VIOLATED)

Both modes of the sign-off hold ``scan_mode`` constant, so the path exists in
neither, but the tree step held the gates back for it, and the placement and
tree repairs spent effort on it (the recovery misses of grt-4 start there as
well). The flow SDC now holds ``scan_mode`` at 0 and leaves only ``scan_en``
free. The real enable path then showed the second cause: its last gate, a
``nor2_1``, drove 0.12 pF of wire to the slot gate with a 3.45 ns slew, so its
slack read 2.7 ns worse than a buffer would leave it. The tree step now runs
``repair_design`` before it measures the enables.

All three runs are the floorplan of place-11 and the flow of d0b9913 with the
changes named. The placement of the second and third runs is one, synthesized
with the new SDC.

.. list-table::
   :header-rows: 1

   * - After the tree, slow corner, placement parasitics
     - cts-6
     - ``scan_mode`` held
     - and ``repair_design`` first
   * - Worst setup slack (ns)
     - -0.12
     - +0.01
     - +0.01
   * - Hold buffers in the database
     - 1,096
     - 957
     - 535
   * - Worst hold before repair (ns)
     - -3.24
     - -3.01
     - -1.13
   * - clk_core flops, min / mean / max
     - 3.93 / 5.27 / 8.42
     - 4.17 / 5.28 / 8.39
     - 4.17 / 5.25 / 6.26
   * - clk_core, 5th to 95th percentile
     - 4.32 to 6.32
     - 4.46 to 5.93
     - 4.46 to 5.92
   * - clk_fabric flops, min / mean / max
     - 3.10 / 3.51 / 3.90
     - 2.93 / 3.76 / 4.19
     - 2.93 / 3.76 / 4.19

The worst hold endpoints before repair are still scan inputs of peripheral
slot registers (``u_periph_master.g_slot[5].wdata_q[17]$_DFF_P_/SCD``), where
the chain passes from a flop on the free tree into a gated branch. The hub's
east column still has 40 um tiles at 95% of their rows. With met1 and met2
derated 45% and 35% (fifteen rounds), the second run's global route overflows
by 9,920, against 9,436 for cts-6. Not run: the routing stage on these trees.
