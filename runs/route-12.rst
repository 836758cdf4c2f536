########
route-12
########

``make signoff`` in the build folder on the flow of commit ``2f4cf7d``: the
band mouth cap (place-14), one site of padding beside every cell at density
0.70 (place-15), and the wider legalization after global route where the
default reach fails. Eight threads, ten for routing, as the Makefile fixes.
Placement was place-15's, bit for bit (``3_place.odb`` SHA-1 ``16aecc01``).

The first try of this flow, with the cap alone and before the fallback was
written, stopped in the routing stage on a repair buffer over an SRAM::

   [INFO DPL-0035]  wire18699
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 23 DPL-0036

With the fallback, the cap alone was routed as route-13.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1
     - route-13 (cap only)
     - route-12 (cap and padding)
   * - Global route overflow, before repair
     - 305
     - 133
     - 247
   * - Global route wire length (um)
     - not read
     - 3,580,837
     - 3,856,354
   * - Worst slack after the stage's repair, setup / hold (ns)
     - -0.26 / -0.14
     - -0.07 / +0.04
     - -0.91 / -0.11
   * - Router violations after ten iterations
     - 2,577
     - 2,487
     - 2,854

Sign-off of route-12::

   SIGNOFF FAIL railhead (not signed off): 22 passed; failed: record; open:
   routing, antenna, drc, lvs, slack, clocks, electrical

   fail setup/func/ss_100C_1v60: -3.2521 ns (at least 0),
        u_fetch.valid_q[2]$_DFFE_PN0P_/Q to u_sched.key[100]$_DFF_PN0_/D;
        431 of 9132 endpoints miss, by 584.7 ns in all
   fail hold/func/ff_n40C_1v95: -0.086317 ns (at least 0),
        u_operand.w1_data_q[10]$_DFF_P_/Q to u_operand.w2_data_q[10]$_DFF_P_/D
   fail port_skew/func/ss_100C_1v60/clk_core: 0.90412 ns (at most 0.5)
   fail port_skew/func/ss_100C_1v60/clk_fabric: 0.75114 ns (at most 0.6)
   fail slew/func/tt_025C_1v80: 1200.2 ps (at most 150),
        u_host_slave.host_wdata[22]$_DFF_P_/CLK; 16 of 4318 pins over
   fail nets: 664 nets break an antenna rule
   OPEN  lvs   11 of 12 items passed (222 shorts)
   OPEN  drc   3 of 10 items passed (637 violations, m1.2 428, m2.2 168)

The record fails because setup and wire length moved beyond the recorded
clean-1 figures.

Diagnosis
=========

The padded cells fit the hub columns, but the nets between them are longer,
and the global route grew by 8% (3.58 to 3.86 million um) where tracks were
already short. Gcells with overflow before the repair rose in the instruction
band (27 to 51), the register channel (13 to 37) and the hub west column (0 to
31).
Nets then detour round the mouth. The worst path starts at a placement buffer
(``place17320``, buf_4) in the hub that drives a nor4_4 in the band 338 um away
through 0.68 pF of global route, with 2.8 ns of slew. Detailed routing did not
gain from the lower pin density: its violations stayed in the hub columns
(2,038 in the west one, 625 in the east one; 1,525 met1 shorts and 651 met1
spacing), and the total rose.

The padding was taken out of the flow again. Density goes back to 0.55, and
the cap and the legalization fallback stay (route-13).
