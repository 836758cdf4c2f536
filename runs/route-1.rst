#######
route-1
#######

The routing stage on cts-5 (commit 05c5933): thirty rounds of global routing
left 2,352 overflow, mostly on met2 (1,253) and met1 (671), against 953 after
ten rounds of the same database in grt-3. The flow then repaired the design
with global-route parasitics, which buffers long wires along their routes, and
the legalizer could not place seven of those buffers::

   [INFO RSZ-0038] Inserted 408 buffers in 364 nets.
   [INFO DPL-0034] Detailed placement failed on the following 7 instances:
   [INFO DPL-0035]  wire19023
   [ERROR DPL-0036] Detailed placement failed.

The routes of some long nets cross the SRAMs, and a buffer placed on such a
route lies inside a macro, further from a free row than the legalizer
searches. The repair after global routing is skipped from now on
(``SKIP_INCREMENTAL_REPAIR``); timing was repaired after the tree and is read
again on the extracted database. Not run: detailed routing.
