#######
place-6
#######

Commit e92ad00 moved the D-stage instruction select and the START_PC registers
into ``rh_fetch``, so that the 512 buffered instruction bits and the 88 start PC
bits no longer leave the instruction band. Bits at ``rh_fetch``'s boundary fell
from 785 to 219 in a hierarchical synthesis.

Placed timing stayed where it was::

   setup clk_core   wns 1.080509
   setup clk_fabric wns 6.368225
   tns max 0.000
   worst slack min 0.143

but the band did not get lighter. The count of nets across the instruction band
mouth stayed at 651 (640 in place-4), and global routing overflowed as before:

.. list-table::
   :header-rows: 1

   * - Region
     - place-4 (016ec95)
     - place-6 (e92ad00)
   * - Instruction band mouth
     - 460
     - 294
   * - Instruction band
     - 2,901
     - 3,276
   * - Register channel
     - 864
     - 600
   * - Hub west column
     - 803
     - 766
   * - Over macros and rings
     - 11,272
     - 11,953
   * - Total
     - 16,701
     - 17,014

The placer had already put the select next to the buffers, so the wide bus never
crossed the mouth. A classification of the nets across the mouth shows
scheduler, decode and host-register logic spread from the hub's west column
into the east end of the band, together with the four banks' port 0 buses that
run along the band to the buffers. The cause is the amount of logic that the
hub's west column and the band must hold, not one bus. Routing is not started
until the overflow is gone. Not run: clock tree, routing.
