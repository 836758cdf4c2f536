########
place-21
########

place-19 with the SRAM input buses that reach three or four macros left to the
placer. Same clone, three threads. Not kept.

Reason
======

Seven of place-19's ten overflowed gcells carried the nets from the new
buffers in front of bank 3's ``din0`` pins, whose stubs share the edge gcells
with the read data. The buses broadcast to a whole array (the banks' write
data and mask from the host write register, the lanes' address and write
enable) got a buffer in front of every pin, 188 of the 290. Those buses held 8
of the 69 SRAM pins in repair-3's antenna report (4 bank ``din0``, 4 lane
``addr0``) and no timing or capacitance miss.

Result
======

``sram_pins.tcl`` skipped every net with three or more macros on it::

   u_fetch.u_imem.u_bank0           drivers moved  11, buffers   0, broadcast left  36, farthest   14.1
   u_lsu.u_dmem.u_lane0             drivers moved   8, buffers   1, broadcast left  11, farthest   17.1
   SRAM input buffers added: 102

.. list-table::
   :header-rows: 1

   * - Figure
     - place-19
     - place-21
   * - Worst slack at placement, clk_core / clk_fabric (ns)
     - +0.877 / +5.163
     - +1.201 / +6.426
   * - Global-route overflow
     - 10
     - 64 (data band 50, its mouth 8, instruction band and its mouth 2 each,
       hub east 1, over macros 1)
   * - Global-route wire length (um)
     - 3,373,189
     - 3,378,792
   * - Data band density
     - 18.2%
     - 19.7%
   * - Hub west / east: tiles of 0.35 pins per um2 or more
     - 61 / 48
     - 57 / 31
   * - repair-3's 30 worst tile positions: pins per um2, mean / max
     - 0.292 / 0.463
     - 0.249 / 0.427

Diagnosis
=========

The instruction band's edge gcells cleared (2 left), but the data band
overflowed: its report lists the multiplier's and the subtractor's nets
(``u_execute.u_mul.level4_q``, ``u_execute.u_difference.generate_bits``) at x
2,850 to 2,950 um, so part of execute landed in the data band beyond the
arbiter region. Nothing in the change touches execute. Global placement again
reverted at overflow 0.207 (``GPL-0999``), and the change of 188 fixed cells
was enough to move where it spilled. Since the bands' overflow swings between
4, 10, 64 and 143 with changes that do not touch them, the overflow count of
one placement is no measure of a setting here, and the bus buffers of place-19
stay.
