#####
grt-2
#####

The routing stage's global route was started on the tree of cts-2 (place-7,
commit 3dd22c0) with the flow's settings: 30 congestion iterations, with the
tree's non-default rules dropped where the router found congestion::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fetch.host_capture_clk
   [INFO GRT-0102] Start extra iteration 8/30

After about 30 minutes it was in its fourth round of extra iterations without
converging and was stopped. This agrees with the 8,575 overflow that ten rounds
left at placement (place-7): the instruction band and its mouth cannot carry
the four banks' port 0 buses and the fetch traffic along the band, so detailed
routing is not worth starting on this floorplan.

What would close it is more horizontal track along the band, which means a
taller band and so a taller core, or less traffic along it (the buffers grouped
by bank, so that each bank's read data stays near its own port). Either changes
the floorplan or the fetch unit and needs a review before it is taken. Not run:
detailed routing and everything after it.
