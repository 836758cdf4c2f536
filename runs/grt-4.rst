#####
grt-4
#####

The routing stage's global route (``flow/scripts/global_route.tcl``, thirty
rounds, met1 and met2 derated 20%) on the tree of cts-6, with the east banks
facing the hub (place-11) and the gates moved up within their enable slack.
It ran on ten threads in 6 minutes, where route-1's took 45, and left 1,092
overflow against 2,352::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            327359        160212           48.94%             3 /  0 / 151
   met2            274751        156563           56.98%             1 /  2 / 359
   met3            229150         92380           40.31%             3 /  1 / 557
   met4            147642         44206           29.94%             1 /  1 / 25
   [INFO GRT-0303] Global routing runtime = 00:06:18

.. list-table::
   :header-rows: 1

   * - Overflow in the congestion report
     - route-4 and route-5
     - grt-4
   * - Inside the instruction banks (nets)
     - 1,727 (49)
     - 394 (25)
   * - Macro pin edges
     - 302
     - 209
   * - Instruction band and mouth
     - 125
     - 77
   * - Hub columns and register channel
     - 114
     - 98
   * - Total
     - 2,268
     - 778

The rounds do not settle. The snapshots every five rounds read 2,348, 606, 581,
505, 1,386 and 707, and the router keeps the last. The nets left over the banks
are again bank addresses of the west column, the fetch word selects and two
host write-data bits. Most of the edge overflow is vertical, at the register
file's read ports in the channel and along the south banks' port 0.

With met1 and met2 derated 45% and 35% (fifteen rounds on the same database)
the overflow is 9,436, with 710 in the hub's west column, 928 in its east
column and 5,923 over the macros. The tracks that global routing counts on met1
and met2 are therefore largely taken by cell pins in detailed routing, which is
where route-5 failed.

Timing at global-route parasitics, slow corner: the worst ``clk_core`` path
(-7.19 ns) ends on a fetch entry gate's enable behind a ``nor2_1`` that drives
0.32 pF of detoured wire. The asynchronous (-2.35 ns) and path-delay (-1.23 ns)
misses start at ``scan_mode`` and ``scan_en``, which the flow leaves free and
which the sign-off's ``func`` mode holds at 0.
