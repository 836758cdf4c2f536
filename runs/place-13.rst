########
place-13
########

The placement of commit b9dc8d4, which holds ``scan_mode`` in the flow SDC
(cts-7), synthesized and placed again by the committed scripts on four threads
and routed by ``make congestion``'s script:

.. list-table::
   :header-rows: 1

   * - Placed database
     - place-9
     - place-11
     - place-13
   * - Worst slack, both clocks (ns)
     - +0.98
     - +0.61
     - +0.88
   * - TNS (ns)
     - 0
     - 0
     - 0
   * - Overflow, instruction band mouth
     - 231
     - 25
     - 17
   * - Overflow, instruction band
     - 821
     - 52
     - 38
   * - Overflow, register channel
     - 234
     - 25
     - 37
   * - Overflow, hub columns
     - 1,536
     - 12
     - 13
   * - Overflow, data band and its mouth
     - not read
     - 9
     - 13
   * - Overflow, over macros and rings
     - 2,899
     - 28
     - 10
   * - Overflow, total
     - 5,733
     - 151
     - 128

The band mouth still overflows by 17 in 11 gcells. Its tree and the routing
stage's global route are those of cts-7 (1,039 overflow after thirty rounds).
Detailed routing of that global route left 67,946, 50,419 and 46,506
violations after its first three iterations, against 70,018, 53,797 and 49,208
in route-6. It was stopped there.

Cell padding of one site on each side in detailed placement
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``) was tried on this placement
against the met1 shorts that fill detailed routing's first iteration. It moved
cells 3.4 um on average and up to 431 um, and the routing stage's global route
then overflowed by 1,801 against 1,039. Its first three detailed-route
iterations left 73,834, 51,475 and 49,055 violations, where route-6 left 70,018,
53,797 and 49,208 and the tree of cts-7 without padding 67,946, 50,419 and
46,506, so the padding was not kept.
