#####
cts-6
#####

The tree of place-11's placement (east banks facing the hub) was built twice,
once with the clock gates moved up by the full lateness of their flops as in
cts-5, and once with each move held to the gate's enable slack less 0.1 ns
(``flow/scripts/clock_taps.tcl``). Moving a gate up takes the same time from
its enable path, and the full move left the peripheral slot gates' enables
0.65 ns short::

   final | ... |   -0.655 |     -110.9 |       -1.7 |      4 | u_periph_master.g_slot\[1\].u_slot_gate.u_cell/GATE
   [INFO RSZ-0032] Inserted 515 hold buffers.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement parasitics (ns)
     - Full move
     - Move held to enable slack
   * - Gates moved (rounds 1 and 2)
     - 114, 6
     - 113, 10
   * - Worst setup slack after repair
     - -0.65
     - -0.12
   * - Hold buffers in the database
     - 515
     - 1,096
   * - clk_core flops, min / mean / max
     - 3.93 / 5.16 / 6.13
     - 3.93 / 5.27 / 8.42
   * - clk_core, 5th to 95th percentile
     - 4.32 to 5.80
     - 4.32 to 6.32
   * - clk_fabric flops, min / mean / max
     - 3.10 / 3.51 / 3.90
     - 3.10 / 3.51 / 3.90

The held moves leave 210 flops, mostly behind the gates of peripheral slots 1,
3, 4 and 6 and one fetch entry, 0.5 to 3 ns after the rest of ``clk_core``.
The slot registers hold the request payload that the fabric side reads, and
that crossing is bounded without clock latency, but the scan chains run through
them. Their scan inputs started hold repair at -3.24 ns
(``u_periph_master.g_slot[3].wdata_q[4]$_DFF_P_/SCD``), and the repair added
about 580 more delay cells than with the full move, most of them in the south
of the hub's east column, where 40 um tiles reach 80 to 100% of their rows in
both trees. The remaining setup miss of -0.12 ns is again a slot gate's
enable (``accepted & rst_core_sync_n``, decided at the end of E). The hold
counter printed by the repair (328) counts less than the database holds, so the
table gives the instance count. Not read: extracted timing, the skew of the
ports' registers.
