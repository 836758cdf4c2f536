########
place-19
########

SRAM pin cells placed before global placement, and a site of padding on the
pin-dense masters in legalization. ``make place``, ``make congestion`` and
``make place-report`` in this clone on three threads (the flow uses eight;
place-18 showed that three give clean-3's placement bit for bit). This is the
flow of this branch: ``make place`` on the final commit gave the same
``3_place.odb`` again (SHA-1 ``c5f285e3``) and the same reports.

Change
======

- ``flow/scripts/sram_pins.tcl`` (hook before the first global placement)
  finds by query every read-data bit that goes straight to one flop, and every
  SRAM input with its driver, and places the flop or driver on the nearest
  free sites beside the pin, FIRM. A driver that also feeds other macros or
  other logic is left alone and a ``buf_4`` drives this macro's pins instead.
  ``release_pins.tcl`` (hook before the repair) makes them PLACED again.
- ``flow/scripts/pin_padding.tcl``, sourced before legalization, pads every
  master of 0.6 signal pins per um2 or more by a site on its right.

The tool's lines::

   u_operand.u_regfile.u_copy_a     capture flops  32, farthest   20.5
   u_lsu.u_dmem.u_lane0             capture flops   8, farthest   19.0
   u_fetch.u_imem.u_bank0           drivers moved  11, buffers  36, farthest   15.8
   u_lsu.u_dmem.u_lane0             drivers moved   8, buffers  12, farthest   17.1
   u_operand.u_regfile.u_copy_a     drivers moved   1, buffers  49, farthest  256.1
   SRAM input buffers added: 290
   SRAM pin cells released: 464
   Pin-dense masters padded by one site: 30
   [INFO DPL-0312] Found 0 edge spacing violations and 0 padding violations.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-3 (place-18)
     - place-19
   * - Worst slack at placement, clk_core / clk_fabric (ns)
     - +0.644 / +5.120
     - +0.877 / +5.163
   * - Hold at placement (ns)
     - +0.138
     - +0.166
   * - Global-route overflow (make congestion)
     - 4 (instruction band)
     - 10 (instruction band 7, data band 3)
   * - Global-route wire length (um)
     - 3,185,578
     - 3,373,189
   * - Detailed-placement HPWL (um), average displacement
     - 2,047,036, 2.2 um
     - 2,114,664, 2.5 um
   * - Pin-dense cells abutting another
     - 5,746
     - 0
   * - Hub west: tiles of 0.30 / 0.35 / 0.40 pins per um2, densest tile
     - 115 / 63 / 22, 0.515
     - 128 / 61 / 15, 0.458
   * - Hub east: the same
     - 85 / 22 / 6, 0.502
     - 117 / 48 / 12, 0.463
   * - repair-3's 30 worst tile positions: pins per um2, mean / max
     - 0.312 / 0.502
     - 0.292 / 0.463
   * - Register-file read data, pin to farthest load (um), max
     - 151 and 163
     - 30 and 28
   * - Data-memory read data, max (um)
     - 126 to 154
     - 19 to 32
   * - Read-data load, register file and data memory (fF), max
     - 30.5 (5 pins over 27.56)
     - 7.2 (none over)
   * - Instruction-bank read-data pins over 27.56 fF
     - 13
     - 14
   * - Input driver to pin (um), max: instruction banks, data lanes, register file
     - 1,075, 987, 974
     - 35, 31, 269
   * - Cells without taps, area (um2)
     - 39,592, 319,574
     - 39,895, 322,040

Diagnosis
=========

The pin cells did what they were placed for: every register-file and
data-memory read-data wire is under 33 um and 7.2 fF, and every input of the
instruction banks and the data lanes is driven from within 35 um. The
register file's port 0 still is not, since it faces the ring (see
doc/floorplan.rst, SRAM pin wires). Placed slack rose by 0.23 ns.

The padding leaves no two pin-dense cells side by side, which is what the
router failed on. It barely changes the 20 um tile figures, because the
legalizer moves cells by 2.5 um on average and keeps them in their tile. In the
hub east column more tiles reach 0.35 pins per um2 than in clean-3. Its rows in
line with the register channel went from 0.35 to 0.42 density and the channel
from 14.8% to 18.3%, most likely because the forwarding logic follows the
capture flops, which now sit in the channel.

The global route is 5.9% longer. Nets driven by synthesized cells got 4%
shorter in HPWL (778,185 against 809,746 um); the growth is in the nets of
buffers (1,336,501 against 1,237,322 um), 18,711 um of it on the new SRAM
input buffers' own nets. All ten overflowed gcells are one track over, in the
row that holds a macro edge (y 448.5 to 455.4 um on the south instruction
banks, y 483 to 490 um on lane 2), the kind that clean-3 has four of. Seven
carry the nets from the new buffers in front of bank 3's ``din0`` pins, whose
stubs share the edge gcells with the read data.

Global placement reverted to an earlier iteration at overflow 0.195 here and at
0.200 in clean-3 (``GPL-0999``), so it never converges on this floorplan, and
the band contents move with any change (place-20, place-21).

Kept. The padding is set only for the placement stage's legalization. The
later stages legalize without it, so their buffers may fill a padded site;
sourcing ``pin_padding.tcl`` beside ``tie_padding.tcl`` in the tree, global
route and repair stages would hold it, and those hooks were not changed here.
Not run: the tree, routing and sign-off, which decide whether the padding
clears the router's violations. The CI checks passed on this placement:
``make ci-flow``, ``scripts/check_floorplan.py --self-test`` (9 passed) and
``signoff run --early`` (SIGNOFF PARTIAL, 4 passed).

Routed
======

The first full run of this placement, clean-4, left 293 global-route overflow
after the tree (clean-3: 216) and 8,398 router violations after ten rounds
(clean-3: 1,861), and was stopped. The three scripts were taken out of the flow
at commit ``4d34b4f``.
