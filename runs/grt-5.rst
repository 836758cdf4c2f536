#####
grt-5
#####

Global route of the cts-7 tree (commit b9dc8d4) with heavier layer derates, to
see whether the tracks that detailed routing lacks in the hubs can be found by
global routing. Each trial ran the committed ``flow/scripts/global_route.tcl``
with its own copy of the layer settings, thirty rounds, on the same database.
The regional trial derated met1 by 50% and met2 by 40% only over the three
places where route-7's detailed routing left most of its violations (hub east
at the channel mouth, hub west at the band mouth and beside the channel).

.. list-table::
   :header-rows: 1

   * - Derate met1 / met2 / met3 / met4
     - Overflow
     - met1 / met2 / met3 / met4
     - Worst slack at global-route parasitics (ns)
   * - 0.2 / 0.2 / 0.1 / 0.1 (committed)
     - 1,039
     - 226 / 350 / 450 / 13
     - -4.98
   * - 0.6 / 0.45 / 0.2 / 0.15
     - 42,796
     - 12,648 / 15,300 / 10,335 / 4,513
     - -4.93
   * - 0.4 / 0.2 / 0.1 / 0.1
     - 8,379
     - 2,041 / 4,532 / 1,509 / 297
     - -4.72
   * - 0.4 / 0.3 / 0.1 / 0.1
     - 9,628
     - 2,401 / 4,687 / 1,942 / 598
     - -4.52
   * - committed, plus 0.5 / 0.4 over the three places
     - 14,431
     - 3,588 / 7,654 / 2,419 / 770
     - -10.02

The regional trial also lengthened the wiring from 4,106,438 to 4,738,485 um::

   met1            313977        185823           59.18%             6 /  1 / 3588
   met2            262828        177275           67.45%             1 / 15 / 7654
   [INFO GRT-0018] Total wirelength: 4738485 um

Every derate that takes tracks from met1 or met2 in the hubs, or only at the
channel and band mouths, turns into thousands of overflow and detours, so the
traffic through the mouths has no other way. None of these settings was kept.
The cause of the crowding at the channel mouth is taken up in route-7.
