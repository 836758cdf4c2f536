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
