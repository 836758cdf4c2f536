#######
place-8
#######

In place-7 the two entries of every thread's buffer lay mixed along the whole
instruction band, although entry 0 is only ever written from the west banks
(0 and 2) and entry 1 only from the east banks (1 and 3). Two things tied them
together: each thread's head word was muxed from both entries before it was
predecoded, and the D-stage select ORed all sixteen entries in one tree, which
synthesis was free to pair across the halves. So every word crossed the middle
of the band.

Fix (``rtl/rh_fetch.sv``): each entry is predecoded on its own and only the four
class bits are muxed by the head pointer, and the select forms an even word and
an odd word (kept apart by ``keep``) that meet in a final 2:1 mux on
``d_pc[2]``. The bench passes unchanged (16 of 16 items). The run used the
floorplan of place-7 with this RTL.

.. list-table::
   :header-rows: 1

   * - Entry flops by x (um)
     - 0-400
     - 400-800
     - 800-1,200
     - 1,200-1,436
   * - place-7, entry 0 / entry 1
     - 14 / 6
     - 114 / 120
     - 95 / 99
     - 33 / 31
   * - place-8, entry 0 / entry 1
     - 89 / 0
     - 107 / 120
     - 60 / 115
     - 0 / 21

.. list-table::
   :header-rows: 1

   * - Overflow (make congestion)
     - place-7
     - place-8
   * - Instruction band mouth
     - 369
     - 170
   * - Instruction band
     - 1,516
     - 701
   * - Register channel
     - 186
     - 212
   * - Hub west column
     - 769
     - 1,554
   * - Hub east column
     - not split out
     - 103
   * - Over macros and rings
     - 5,692
     - 4,907
   * - Total
     - 8,575
     - 7,704

The band halved, and the congestion moved into the hub's west column, which now
held 148,000 um2 of cells (54% of its rows) against 119,000 um2 (41%) in the
east column. That led to place-9.
