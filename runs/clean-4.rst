#######
clean-4
#######

``make signoff`` in a fresh clone with an empty build folder and an empty
environment (``env -i``), commit ``6690954``. It was the first full run of
place-19's placement (SRAM capture flops and input drivers pinned beside their
pins, pin-dense masters padded in legalization), and the first to route once on
the router's own schedule for twenty rounds, on twelve threads. It was stopped
in the eleventh round of detailed routing, 2 h 17 min after it started, because
the rounds had slowed to a pace that would not end within the session. No
routed database exists.

Global route
============

The routing stage's global route after the tree ended with 293 overflow
(clean-3: 216), most of it in the hub between x = 990 and 1,370 um and y = 460
and 560 um, on nets of the fetch buffers and the gated leaves of the thread
entries::

   met1    327349   152898   46.71%   2 / 0 /  36
   met2    274751   145960   53.12%   1 / 3 /  99
   met3    229150    87365   38.13%   2 / 0 / 133
   met4    147642    42078   28.50%   0 / 2 /  25
   Total   978892   428301   43.75%   5 / 5 / 293

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Minutes
   * - 1
     - 65,217
     - 5.4
   * - 2
     - 47,235
     - 6.0
   * - 3
     - 44,367
     - 6.0
   * - 4
     - 24,462
     - 10.5
   * - 5
     - 17,346
     - 9.1
   * - 6
     - 13,805
     - 8.7
   * - 7
     - 12,454
     - 8.0
   * - 8
     - 11,007
     - 8.4
   * - 9
     - 9,934
     - 13.0
   * - 10
     - 8,398
     - 18.6
   * - 11
     - not finished
     - over 27

clean-3 left 1,861 violations after its ten rounds on clean-3's placement, so
place-19's placement routes about four and a half times worse, and its global
route has 77 more overflow. The pinned capture flops and drivers put cells
where the SRAM pins already crowd the tracks, and the padding spreads the hub
columns into the channels that carry the band traffic. A ten-thread route of
this placement was not run, so the thread count's share in the difference is
not known; the global route's overflow does not depend on it.

The router's rounds grow longer from the ninth, as in route-6, while the count
falls by about 10% a round. Ten more rounds at 20 to 35 minutes would have
ended after the session.

Other figures
=============

- Placement to the tree: 11 min; global route with its repair: 7 min.
- ``scripts/check_clocks.py`` on its ``4_cts.odb`` (placement parasitics):
  clk_core 1.66 ns of spread at slow, clk_fabric 0.44 ns; 15 SRAM read-port
  faults over both corners, the instruction banks clocked up to 0.40 ns after
  their earliest capture flops at slow.

Decision
========

The flow goes back to clean-3's placement and routing (commit ``4d34b4f``):
no pinned SRAM cells, no pin padding, ten rounds of detailed routing and ten
more in the repair stage, ten threads. ``sram_pins.tcl``, ``release_pins.tcl``
and ``pin_padding.tcl`` are removed from the flow. DR-28, DR-29 and DR-31 stay
open.
