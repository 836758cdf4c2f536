########
place-10
########

In place-9 about 190 cells of the scheduler's ranking logic filled the last
140 um of the instruction band, under the band's placement cap, and 195 of the
500 nets across the band mouth were the scheduler's own. We tried a cap of its
own on that stretch (20% of the target density, room for the instruction
select only) to push the scheduler back into the hub.

.. list-table::
   :header-rows: 1

   * - Overflow (make congestion)
     - place-9
     - place-10
   * - Instruction band mouth
     - 231
     - 187
   * - Instruction band
     - 821
     - 2,420
   * - Register channel
     - 234
     - 384
   * - Hub west column
     - 1,441
     - 744
   * - Over macros and rings
     - 2,899
     - 6,305
   * - Total
     - 5,733
     - 10,192

The hub gained, but the fetch logic that the cap moved away from the mouth went
west along the band and its traffic tripled the band's overflow. The cap was
dropped. The run used the flow of commit 1ac7907 with the extra cap.
