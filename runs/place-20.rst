########
place-20
########

place-19 with a cap on global placement in the hub rows in line with the
register channel. Same clone, three threads. Not kept.

Reason
======

In place-19 and in clean-3 the hub west column's rows at the register
channel's height (x 1,506 to 1,790 um, y 438.6 to 586.9 um) held 0.52 of
their row area in cells and 0.26 signal pins per um2, against a column mean
of 0.45 and 0.185. Those rows carry the traffic between the instruction band,
the register channel and the data band, and two of repair-3's three hot spots
lie in them. The east counterpart is the 80 um between the register file and
the arbiter region, the channel's east mouth.

Change
======

A hook before the full global placement (``hub_density.tcl``, not kept)
created two partial blockages over those rows at 70% of ``PLACE_DENSITY``,
which timing-driven placement raises to about 0.63, so the rows would come to
the column's mean::

   hub west spine      1506.12   438.60  1790.44   586.90 at 70%
   hub east spine      2290.22   438.60  2369.20   586.90 at 70%

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - place-19
     - place-20
   * - Worst slack at placement, clk_core / clk_fabric (ns)
     - +0.877 / +5.163
     - +0.815 / +5.213
   * - Global-route overflow
     - 10
     - 143 (instruction band 76, its mouth 15, data band 22, its mouth 7, over
       macros 22, hub east 1)
   * - Global-route wire length (um)
     - 3,373,189
     - 3,446,839
   * - Hub west spine: density, pins per um2
     - 0.52, 0.256
     - 0.39, 0.200
   * - Hub west: tiles of 0.30 / 0.35 / 0.40 pins per um2, densest
     - 128 / 61 / 15, 0.458
     - 90 / 25 / 5, 0.557
   * - Hub east: the same
     - 117 / 48 / 12, 0.463
     - 105 / 37 / 9, 0.420
   * - repair-3's 30 worst tile positions: pins per um2, mean / max
     - 0.292 / 0.463
     - 0.211 / 0.325
   * - Instruction band: cells, density
     - 4,562, 28.2%
     - 4,881, 29.5%

::

   Total           978535        388526           39.70%             4 /  3 / 143

Diagnosis
=========

The cap did thin the hub rows, and the pin-dense tiles in the hub west column
fell from 61 to 25. The cells it pushed out did not all go north and south in
the column: 319 more went into the instruction band, whose own cap (55% of the
target) still had room, and the band and both mouths overflowed. This is the
failure of route-12 in a smaller form: spreading the hub lengthens the nets
through the mouths, where tracks are fewest. The cap was taken out again.
