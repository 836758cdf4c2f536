#######
place-4
#######

Placement of commit 016ec95 met the period with margin and showed that the
instruction band cannot carry its traffic.

Timing at the slow corner::

   setup clk_core   wns 1.162531
   setup clk_fabric wns 6.356914
   tns max 0.000
   worst slack min 0.142

The worst ``clk_core`` path runs from ``u_sched.u_event.event_map[23]`` to
``u_sched.miss_q[7]``, 32 stages of which 11 are buffers, arriving at 10.27 ns.
The placed design has 40,053 cells and 12,001 taps, 38.4% of the rows by the
plan's definition of utilization.

Global routing of the placed database (``make congestion``) overflows. Without
placement caps the total was 36,885, and with partial blockages that cap the
bands during global placement (instruction band 70%, register channel 40%, data
band 50%, arbiter region 50%, removed before legalization) it fell to 16,701:

.. list-table::
   :header-rows: 1

   * - Region
     - No caps (nocaps-4)
     - Caps (place-4)
   * - Instruction band mouth
     - 503
     - 460
   * - Instruction band
     - 5,258
     - 2,901
   * - Register channel
     - 4,366
     - 864
   * - Hub west column
     - 590
     - 803
   * - Over macros and rings
     - 23,281
     - 11,272

The count of nets across the instruction band mouth is 640 against about 378
usable horizontal tracks. The overflow over the macros is the router's detour
for nets that found no track in the bands. A stock global route of this
database (grt-1) was still in its rip-up rounds after 31 minutes and was
stopped.

Fence regions for the bands were tried and dropped: with them, global placement
put cells over the macros. Not run: clock tree, routing.
