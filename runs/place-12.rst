########
place-12
########

After the tree of cts-6, 40 um tiles in the south of the hub's east column held
80 to 100% of their rows in cells, and the hub columns averaged 53 and 54%,
while the bands and the register channel stayed at 15 to 31%. Global placement
fills the hubs to its target density (0.55), and the repair, tree and hold
buffers added later push the fullest tiles past what detailed routing can
reach. This run lowered the target to 0.50 and raised the caps so that the
bands and the channel keep the same absolute share (band 61%, channel 17%,
data band and arbiter region 50%), on the floorplan of place-11.

Both trees were routed globally with met1 and met2 derated 45% and 35%, fifteen
rounds, as a stand-in for the tracks that detailed routing finds (see grt-4).

.. list-table::
   :header-rows: 1

   * - After the tree
     - place-11, cts-6
     - place-12
   * - Placed worst slack (ns)
     - +0.61
     - +0.96
   * - Worst slack after the tree (ns)
     - -0.12
     - +0.02
   * - Hold buffers in the database
     - 1,096
     - 145
   * - Hub west, hub east, band, channel, data band (share of rows)
     - 53, 54, 31, 21, 15%
     - 52, 48, 33, 18, 23%
   * - Fullest 40 um tile
     - 100%
     - 86%
   * - Overflow, hub west column
     - 710
     - 593
   * - Overflow, hub east column
     - 928
     - 86
   * - Overflow, instruction band and mouth
     - 1,275
     - 2,415
   * - Overflow, over macros and rings
     - 5,923
     - 11,216
   * - Overflow, total
     - 9,436
     - 15,113

The lower target relieved the hub's east column, but the band took 3,300 um2
more cells and its overflow, with the detours over the banks that follow it,
doubled. The setting was not kept. The hold buffers fell to 145, for a reason
not traced. Not run: the routing stage's own global route and detailed routing
on this placement.
