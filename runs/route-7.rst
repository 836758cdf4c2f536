#######
route-7
#######

The routing stage of the current flow (tree of cts-7, commit b9dc8d4 with
detailed routing capped at ten iterations, as committed in d126578) on ten
threads. Global routing left 1,039 overflow, as in place-13. Detailed routing
took 100 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 67,946
     - 50,419
     - 46,506
     - 24,658
     - 16,074
     - 12,370
     - 10,341
     - 9,492
     - 7,892
     - 6,729
     - 4,689
   * - Minutes
     - 6
     - 6
     - 6
     - 11
     - 9
     - 7
     - 6
     - 5
     - 12
     - 15
     - 18

The stock stage then repairs antennas and legalizes the diodes, and five of them
found no site::

   [INFO GRT-0012] Found 738 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 5 instances:
   [ERROR DPL-0036] Detailed placement failed.
   Error: detail_route.tcl, 71 DPL-0036

The stage stopped without writing a database. That repair is now skipped
(``SKIP_ANTENNA_REPAIR_POST_DRT``), and route-8 is the same run with it
skipped.

Where the violations are
========================

Of the 4,689 violations left after iteration 10, 3,403 are on met1 and 923 on
met2, 3,124 are shorts and 1,560 spacing. They lie almost all in two places:

.. list-table::
   :header-rows: 1

   * - Place
     - After iteration 5
     - After iteration 10
   * - Hub east at the register channel's mouth (x 2,280 to 2,440, y 380 to 620 um)
     - 4,825
     - 2,399
   * - Hub west at the instruction band's mouth (x 1,436 to 1,620, y 420 to 700 um)
     - 3,729
     - 1,263
   * - One 40 um tile of the first (x 2,320 to 2,360, y 440 to 480 um)
     - 920
     - 1,161
   * - Everywhere else
     - 3,816
     - 1,027

The last iterations slow down because only these places are left, and one
tile grows. The nets in that tile are mostly clock nets of the peripheral slot
gates and nets of their neighbours, and the tile holds 13 ``clkbuf_16`` within
30 um.

Cause
=====

The tree builder makes an H-tree for each gated clock net. Nineteen gates clock
registers on both sides of the register file: the eight peripheral slot gates
(67 registers each, spread from x 1,682 to 2,522 um, 660 um of wire to the
average sink), the eight result gates of the execute unit and three more of the
peripheral master. The upper levels of their trees fall over the register file,
and legalization puts those buffers at the channel's mouths, all at the same
spots, since the trees share their sink regions. The hub-east mouth held 80
``clkbuf_16`` after the tree (cts-7). The same place is where the channel's
traffic enters the hub: about 520 nets cross x = 2,290 um there, against about
750 horizontal tracks in the channel and the rings.

Global routing cannot move that traffic elsewhere (run grt-5). The fix is
taken up in cts-8.
