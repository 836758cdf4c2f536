#######
place-9
#######

After place-8 the hub's west column held 54% of its rows against 41% in the
east column, and the west column carried most of the overflow (1,554 against
103). The register-file column was therefore moved 60 um east
(``flow/scripts/macros.tcl``: hub columns of 364 and 259 um), so that the west
column gains room and vertical tracks and the east column still holds execute,
the multiplier, the divider, the load/store unit and the arbiter region.

.. list-table::
   :header-rows: 1

   * - Overflow (make congestion)
     - place-8
     - place-9
   * - Instruction band mouth
     - 170
     - 231
   * - Instruction band
     - 701
     - 821
   * - Register channel
     - 212
     - 234
   * - Hub west column
     - 1,554
     - 1,441
   * - Hub east column
     - 103
     - 95
   * - Over macros and rings
     - 4,907
     - 2,899
   * - Total
     - 7,704
     - 5,733

The detours over the macros fell by 2,000 and the hub by a little. Placed
timing (``3_detailed_place.rpt``): worst slack +0.98 ns, TNS 0, 39,803 cells
with taps. The congestion figures come from a run of commit 1ac7907 in a build
folder of its own. The flow's own placement of that commit, which the later
stages used, was not routed by ``make congestion``.

What was left at the band mouth is the subject of place-10, and the rest was
found only once the clock nets were routed (grt-3).
