#####
cts-5
#####

The clock tree of place-9 with the moved clock gates of cts-4, built without
root rules (commit 05c5933), then repaired at placement parasitics::

   Gated branches, round 1: 114 gates moved up
   [INFO RSZ-0032] Inserted 125 hold buffers.
   worst slack max -0.17
   worst slack min 0.02

.. list-table::
   :header-rows: 1

   * - Slow corner (ns)
     - cts-3
     - cts-5
   * - clk_core flops, min / mean / max
     - 3.74 / 5.00 / 6.23
     - 3.89 / 4.73 / 5.41
   * - clk_core, 5th to 95th percentile
     - not read
     - 4.43 to 5.08
   * - clk_fabric flops, min / mean / max
     - spread 2.35
     - 3.11 / 3.52 / 3.98
   * - ``event_in`` and ``deadline_miss`` registers
     - not read
     - 4.52 to 5.10
   * - ``hs_*`` and ``pm_*`` registers
     - not read
     - 3.11 to 3.98
   * - Setup violations before repair
     - not read
     - 5 endpoints, -0.86
   * - Hold buffers
     - 569
     - 125

The one setup miss left (-0.17 ns) ends on the scan enable of the multiplier's
row gate, ``u_execute.u_mul.u_rows_gate.u_cell/SCE``. The flow leaves
``scan_en`` free so that shift paths are repaired, and the gate now takes its
clock 1.3 ns earlier. In the ``func`` mode of the sign-off ``scan_en`` is held at
0 and the path does not exist, and in ``shift`` the period is 40 ns. Not run:
extracted timing.
