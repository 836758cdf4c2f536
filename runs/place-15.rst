########
place-15
########

A site of padding on either side of every standard cell, in global and detailed
placement, against the pin density that detailed routing fails on. Synthesized
and placed with the band mouth cap of place-14 in copies of the checkout on three
threads, and routed by ``make congestion``'s script. The chosen setting was then
placed again by ``make congestion`` in the build folder on eight threads, with
the same figures.

Cause
=====

On route-9, 20 um tiles with 0.35 signal pins per um2 or more held 1,465 of the
2,577 violations left after detailed routing, against fewer than two a tile
below 0.30 (runs/grt-6.rst). The band mouth cap does not change that: its
placement has 87 such tiles, 42 of them at 0.40 or more. Without padding the
placer abuts the one- and two-input gates of the wide multiplexers in the hub
columns, since no cell there is wider than its pins need.

Trials
======

Padding is ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``. Pin tiles are counted on the placed
database over 20 um tiles, as in grt-6.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-14 (no padding, density 0.55)
     - padding 1, density 0.55
     - padding 1, density 0.65
     - padding 1, density 0.70
   * - Worst slack at placement (ns)
     - +1.07
     - +0.04
     - +0.85
     - +0.97
   * - TNS (ns)
     - 0
     - 0
     - 0
     - 0
   * - Global-route wire length (um)
     - 3,074,391
     - 3,725,220
     - 3,612,626
     - 3,289,478
   * - Overflow, total
     - 61
     - 68
     - 933
     - 84
   * - Overflow, instruction band mouth
     - 4
     - 3
     - 118
     - 3
   * - Overflow, data band mouth
     - 0
     - 10
     - 26
     - 5
   * - Tiles of 0.30 / 0.35 / 0.40 pins per um2 or more
     - 200 / 87 / 42
     - 23 / 0 / 0
     - 101 / 13 / 1
     - 117 / 24 / 3
   * - Densest tile (pins per um2)
     - 0.593
     - 0.338
     - 0.405
     - 0.468

At 0.55 the padded cells need about 64% of the hub west column, more than the
density target allows, so global placement spread them over every column and
the nets grew by 21%. At 0.70 they fit, and the hub keeps its shape. The run
at 0.65 ended its ten rounds of rip-up with 933 overflow, most of it over the
macros and in the band; its placement was not examined further, and the cause
is not known.

Density 0.70 with one site of padding went into the flow, and was taken out
again after route-12 routed it worse than the cap alone (route-13). The band caps are
given in percent of ``PLACE_DENSITY``, so the band's cap rises to 0.385 of
padded area, about its old physical share. The overflow at the band mouth is 3
(three vertical gcells at the north-east bank's south-east corner, x 1,428 to
1,449 um, y 572.7 to 593.4 um), so the target of none is still not met.

The three gcells lie on the path of nets between the band's fetch logic and a
cluster of hub cells just north of it (x 1,446 to 1,500 um, y 615 to 770 um),
which turn north round the bank's corner. A trial that extended the cap 200 um
north along the bank's east edge, to push that cluster away, raised the mouth's
overflow to 20 and lowered placed slack to +0.69 ns: the traffic then crossed the
band's last gcell column (x 1,421 um) horizontally over the band's whole height,
with 16 to 22 tracks a gcell. It was not kept. The band's horizontal tracks into
the hub are nearly all used, so the mouth is limited by the band's height and
the traffic through it more than by the cells beside it.
