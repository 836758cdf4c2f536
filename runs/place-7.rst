#######
place-7
#######

The nets across the instruction band mouth were traced back to their flops.
Of 648 nets in place-4, 424 joined scheduler and host-register logic at both
ends: the hub's west column was full at the placement density of 0.50, so the
placer spread 110 scheduler parameter flops, 108 rank-key and counter flops and
about 10,000 um2 of their logic into the east end of the band and the register
channel. Those nets then filled the mouth, and the nets that found no track were
routed over the SRAMs, whose LEFs obstruct met1 to met4 almost everywhere.
Without that spill the mouth would carry about 220 nets against 378 tracks.

Fix (flow/config.mk): the placement density rises to 0.55 so the hub columns
hold their own logic, and the caps on the bands are rescaled so the bands keep
about the same share of their rows (instruction band 55%, register channel 15%,
data band 45% and arbiter region 45% of the target density). Placement fences
were tried again and failed: an inclusive region stopped global placement with
GPL-0301, and a fence for the scheduler stalled at an overflow of 0.81.

.. list-table::
   :header-rows: 1

   * - Region
     - place-6 (density 0.50)
     - place-7 (density 0.55)
   * - Instruction band mouth
     - 294
     - 369
   * - Instruction band
     - 3,276
     - 1,516
   * - Register channel
     - 600
     - 186
   * - Hub west column
     - 766
     - 769
   * - Over macros and rings
     - 11,953
     - 5,692
   * - Total overflow
     - 17,014
     - 8,575
   * - Nets across the band mouth
     - 651
     - 561
   * - WNS clk_core / clk_fabric (ns)
     - +1.08 / +6.37
     - +0.95 / +6.02

Overflow halved, with met1 down from 7,685 to 3,469, but the band and its mouth
still overflow. Variants of the caps between 0.52 and 0.60 scattered by 1,000
to 1,500 around this figure, so the halving is firm and the order among them is
not. The instruction band still carries the four banks' port 0 buses along its
length. Not run: clock tree, routing.
