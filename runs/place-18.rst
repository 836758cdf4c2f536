########
place-18
########

Where detailed routing fails on the routed database, and the placement that
the next trials are measured against. No flow change.

Map
===

``make density-map`` (``flow/scripts/density_map.tcl`` and
``density_map.py``) read repair-3's routed database (``5_route.odb``, the
diodes' database) and the router's report of its last ten iterations
(``5_4_diodes_drc.rpt``), in tiles of 20 um. Tiles with rows on less than
half their area are left out. The picture is ``runs/place-18-density.png``:
cell density (0 to 1.0), signal pins per um2 of rows (0 to 0.5) and router
violations per tile (0 to 30), top to bottom, macros in grey.

.. image:: place-18-density.png

::

   violations: 1238 (Short met1 703, Metal Spacing met1 275, Short met2 158,
     Metal Spacing met2 74, Short met3 13, Metal Spacing met3 9, Short met4 4,
     Cut Spacing mcon 2)
   correlation with violations per tile: cell density 0.09, pins per um2 0.17

   worst tiles (x, y, violations, density, pins per um2)
     2320    560   163 0.73 0.410
     2340    560   115 0.63 0.367
     1500    480    97 0.55 0.398

The sign-off's own router check on the same database counts 655 met1 shorts
and 268 met1 spacing faults (1,173 in all), and the router's report 703 and
275.

.. list-table::
   :header-rows: 1

   * - Signal pins per um2
     - Tiles
     - Violations
     - Per tile
   * - below 0.20
     - 1,390
     - 8
     - 0.01
   * - 0.20 to 0.30
     - 576
     - 329
     - 0.57
   * - 0.30 to 0.35
     - 118
     - 182
     - 1.54
   * - 0.35 to 0.40
     - 53
     - 406
     - 7.66
   * - 0.40 and more
     - 41
     - 313
     - 7.63

Diagnosis
=========

Every violation lies in a hub column. The three hot spots are the register
channel's east mouth (x 2,300 to 2,360 um, y 420 to 600 um, about 500
violations), the hub west column at the instruction band's height just east
of the mouth cap (x 1,440 to 1,660 um, y 440 to 520 um) and a cluster above
the band (x 1,480 to 1,620 um, y 600 to 760 um). Of the 978 met1 faults, 849
lie within 1 um of a pin of one of their own nets, so they are pin access, as
grt-6 found on route-9. The global route has no overflow there.

Cell density predicts little (tiles of 80% or more hold 0.40 violations a
tile, tiles of 70 to 80% 1.99). The tiles with ten violations or more hold 42
cells each against 29 in dense clean tiles, and 61% of them are the gates that
``pin_padding.tcl`` now selects (``nand2_1`` 24.5%, ``nor2_1`` 12.9%,
``nand3_1`` 6.4%; 48% in dense clean tiles). Repair buffers are 14% of the
cells there and 16% elsewhere, diodes 0.27 and 0.23 a tile: neither piles up.
Fill comes after detailed routing. The same tiles were already pin-dense at
placement: on clean-2's placement, tiles of 0.35 pins per um2 or more held 719
of the 1,238.

Baseline
========

clean-3's flow (commit ``0c09c53``) placed again in this clone on three
threads, where the flow uses eight. Synthesis and placement came out bit for
bit as clean-3's (``3_place.odb`` SHA-1 ``86fe83d3``). ``make congestion``
and ``make place-report`` on it::

   Total           978634        356048           36.38%             0 /  2 /  4
   Total wirelength: 3185578 um
   instruction band              4       4
   setup clk_core   wns 0.643666
   setup clk_fabric wns 5.12039
   worst slack min 0.138

So the current placement does not route globally without overflow: four
vertical gcells at y 448.5 to 455.4 um, the row that holds the top edge of the
south instruction banks, are one track over, as in place-14. Its hub tiles:

.. list-table::
   :header-rows: 1

   * - Hub column
     - Density mean / 95th percentile / max
     - Pins per um2 mean / max
     - Tiles of 0.30 / 0.35 / 0.40 pins per um2 or more
   * - west
     - 0.44 / 0.70 / 0.82
     - 0.184 / 0.515
     - 115 / 63 / 22
   * - east
     - 0.46 / 0.67 / 0.90
     - 0.197 / 0.502
     - 85 / 22 / 6

The SRAM pins of the same placement (``make place-report``): register-file
read data reaches its farthest load over up to 163 um, and 1 to 3 read-data pins
of each register-file copy, 0 to 1 of each data lane and 2 to 6 of each
instruction bank carry more than 27.56 fF. Inputs are driven from up to
1,075 um away (median 91 to 452 um by macro).

Not run here: the tree, routing and sign-off of this placement.
