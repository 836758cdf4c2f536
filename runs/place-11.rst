########
place-11
########

The routing stage's global route (runs grt-3 and route-1 to route-5) left
1,727 of its 2,268 overflow inside the instruction banks, and detailed routing
later put its shorts there too. The congestion report names the nets: only 49,
and most of them run between the bank arbitration in the north of the hub's
west column and the banks' address pins at the column gap::

   net:u_fetch.bank_row\[15\]   68 gcells inside u_bank1
   net11543 (u_bank3/addr0[7] at x 753)   65 gcells
   net11534 (u_bank2/addr0[6] at x 712)   58 gcells

With both columns' left-edge pins (``addr0[8:2]``, ``csb0``, ``web0``,
``clk0``) at the column gap, every bank address crosses the band mouth and runs
up to 700 um along the band, and the router takes the short way over the
bank. The east column is now mirrored like the west one, so its left-edge pins
face the hub (``u_bank1`` MY, ``u_bank3`` R180).

All runs below start from the floorplan of commit d6461cb and are routed by
``make congestion``'s script (placed database, ten rounds, clock nets left out).
Global placement gave the same result on four threads as the main run on
eight.

.. list-table::
   :header-rows: 1

   * - Overflow
     - d6461cb
     - East banks facing the hub
   * - Instruction band mouth
     - 124
     - 25
   * - Instruction band
     - 86
     - 52
   * - Register channel
     - 39
     - 25
   * - Hub west column
     - 115
     - 3
   * - Hub east column and data band
     - 20
     - 18
   * - Over macros and rings
     - 214
     - 28
   * - Total
     - 598
     - 151

Before that, three other ways of relieving the mouth were tried on the same
floorplan. None was kept:

- A placement region over the band for the band's own cells. Global placement
  counted 170,228 um2 of fixed area against the region's 155,942 um2 wherever
  the region was drawn (``Utilization: -202.771 %``), and its overflow stayed at
  11.9.
- A second global placement with the band's cells held and the band closed to
  all other cells. Its overflow stopped near 0.48 for over 2,000 iterations.
- Placement caps on the hub side of the mouth (30% and 45% of the target
  density) and a band cap of 75%. They gave 2,407, 5,007 and 2,402 overflow,
  since the cells they displaced went into the band.

The scheduler's logic still fills the last 240 um of the band (about 400
cells), and its nets are about 200 of the 500 across the mouth. With the banks
turned, that is no longer where global routing overflows.
