#######
route-3
#######

The routing stage with its own global-route step (commit of route-2's fix).
Global routing ended with overflow as intended, and the antenna repair of the
post-route hook then found and fixed its first round::

   worst slack max -8.13
   worst slack min -1.24
   [INFO GRT-0012] Found 1129 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 2488 diodes.
   [INFO GRT-0009] rerouting 2416 nets.

The reroute of those nets through the remaining overflow had not finished
after 28 minutes, and the run was stopped. Most of the violations are nets into
SRAM inputs, which carry a gate area in the flow's LEF copies. The repair now
waits for detailed routing and takes one round there
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``), and the hook only reports the count.

The slack at global-route parasitics is the first sign of what the overflow
costs. A separate session on the same tree read -4.53 ns, on an issue-gate
enable that runs from the fetch buffer flags through the scheduler's select.
Three of its nets carry 0.24 to 0.46 pF behind ``buf_4`` drivers (1.3 to 1.9 ns
each), which is 2 to 3 mm of wire for nets whose pins lie within the hub, so
they are routed round the congestion. The repair after placement could not see
that. Not run: detailed routing.
