##########################
Railhead-MTC design review
##########################

The plan of Railhead-MTC was reviewed before design work by working concrete
cases through it, and every fault that held is listed below with its fix and
the testbench run, flow run or floorplan check that covers it, or the
reason it is not yet covered. DR-1 to DR-16
come from the first review, DR-17 to DR-22 from a second review of the
corrected plan, DR-23 and DR-24 from flow runs, DR-25 to DR-27 from
working the ECO revision's rule through the base revision's pipeline,
DR-28 to DR-34 from flow runs, DR-35 from working a core reset through
the host's memory writes, and DR-36 from reading a global route's overflow
by region.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Faults found in E came too late. A use issued two cycles behind a
       peripheral load read a stale register, a store behind a misaligned
       load still wrote memory, and a load that lost data memory to the host
       returned the host's data.
     - Serious
     - Loads, stores, divides, ECALL, EBREAK, WFI and encodings that
       predecode cannot clear keep their thread out of S until E has decided
       them. A refused access is dropped and its PC kept.
     - isa run (no store behind a misaligned load), periph run (use of a
       peripheral load one instruction later), events run host-slot sweep
       and host run (host data-memory traffic beside thread loads and
       stores)
   * - DR-2
     - Two threads dividing a cycle apart both reached the shared divider,
       and a divide result had no free register-file write slot.
     - Serious
     - A busy divider refuses the divide, and the thread is kept out of S
       until the divider is free. The result is collected by a second issue
       of the instruction, in the thread's own W slot.
     - divide run, four threads dividing together, results checked against
       the model
   * - DR-3
     - A second event arriving during its thread's handler was lost when the
       thread reached WFI, a reload on the edge hid the first job's miss, and
       an event restarted a trapped thread.
     - Serious
     - A pending bit per event, four thread states, WFI that sleeps only with
       nothing pending, parameters loaded when the event is taken, an overrun
       raising the miss flag, and a halted state left only by START.
     - events run: event during its handler, overrun, WFI racing its event
       (20 trials), events for a halted and a stopped thread
   * - DR-4
     - The 9-cycle event latency was not guaranteed. A redirect on wake put
       fetch on the path (10 cycles with a bank collision), WFI could issue as
       the only buffered word, and a handler's first peripheral access waited
       for another thread's transfer.
     - Serious
     - No redirect on wake, WFI selectable only with its successor buffered,
       redirects first at the banks, and one peripheral request slot per
       thread. The divider case is settled by DR-17.
     - events run, idle core, bank pressure, master busy and host-slot
       sweep (``FIGURE event_latency_cycles``)
   * - DR-5
     - Six threads spinning on taken branches issued 6 instructions in 7
       cycles (857 per mille), because a redirect was buffered one cycle
       late.
     - Serious
     - F2 writes the buffer directly, so a thread loses at most five cycles.
       Two redirects on one bank still cost a cycle, which the workload
       cannot cause.
     - workload run at eight threads (``FIGURE ipc_permille``), and its two
       windows of six and then eight threads spinning on taken branches
       (``FIGURE branch_ipc_permille``, which must be 1,000)
   * - DR-6
     - After an odd number of transfers a fabric-only reset put the bridge
       toggles out of step and a peripheral load returned 0. A core-only
       reset made the core repeat the host's last request, and a long core
       reset stalled the host bus.
     - Serious
     - Either reset clears the bridge control of both domains. The slave
       answers ERROR while the core is in reset, and pending peripheral
       accesses end in a bus-error trap on a fabric reset.
     - reset_core and reset_fabric runs, each reset in the wait states of
       a peripheral transfer and while a host write waits, with a host
       transfer in the first fabric cycle after it
   * - DR-7
     - A host write in the first cycle after the fabric reset was dropped
       with OKAY while a reset synchronizer still held the slave.
     - Serious
     - ``rst_fabric_n`` is released synchronously by the system and taken
       directly by fabric flops, with its removal timed. Only ``rst_core_n``
       passes a reset synchronizer.
     - reset_fabric run, host write in the first fabric cycle after
       ``rst_fabric_n`` rises, read back
   * - DR-8
     - A register-file copy blocked the instruction band's mouth, leaving
       about 148 tracks for about 290 nets.
     - Serious
     - The copies sit against the north and south rings with a middle
       channel in line with both bands, and nets are counted against tracks
       at every mouth.
     - global-route congestion of runs place-4 to place-17
       (``make congestion``) and the routing stages of route-5 to clean-2.
       At placement it passes: with the routing stage's thirty rounds the
       placed design routes with no overflow, the band mouths included
       (place-17; place-9 left 231 at the mouth, place-14 4 after ten
       rounds). After the tree it still fails: the routing stage's global
       route leaves 123 overflow in clean-2, 5 of it at the instruction band
       mouth (2,352 in route-1)
   * - DR-9
     - Macro arrays flush with the core edge left 54 tied port-1 pins with no
       track in front of them, and south pins over a macro could not reach
       logic.
     - Serious
     - A 20 um routing ring between every macro and the core edge, and all
       north and south pins over the hub's columns.
     - scripts/check_floorplan.py (ring, keep-outs, pin sides) and
       scripts/check_macro_pins.py (every macro input driven and routed: 486
       of 486 input nets on run route-5). The sign-off's routing check finds
       no open net on route-5, but its shorts and spacing faults are not yet
       cleared (DR-8).
   * - DR-10
     - The full partial-product reduction, or the 64-bit adder, in E missed
       the cycle by about 4 ns.
     - Serious
     - Booth encoding and four carry-save levels in E, the rest of the tree
       and the adder in M, and the multiplier beside execute.
     - placed timing report of the trial placement (runs/), worst
       multiplier path
   * - DR-11
     - A sleeping thread holding the first word of a handler ran the old word
       after the host rewrote the handler.
     - Minor
     - A thread's code changes only while it is stopped, and START refetches.
       DR-22 completes the rule.
     - host run, code replaced while its thread is stopped, then START
   * - DR-12
     - With fewer than eight threads, an event mapped to an absent thread was
       dropped silently.
     - Minor
     - The host gets ERROR for a thread number at or above ``THREADS``, and
       unused ``deadline_miss`` bits are tied low.
     - host run, absent-thread accesses. They are made only when
       ``THREADS`` is below 8, so at eight threads this is not yet covered
       (no thread number is out of range).
   * - DR-13
     - Deadline and laxity wrapped at zero, so the thread about to miss
       ranked last.
     - Minor
     - Deadline, laxity and GP budget saturate at zero. Zero deadline or
       laxity ranks first, and zero GP budget ranks behind any budget left.
     - edf run (a deadline that runs out, and eight jobs held past their
       deadlines), llf run (a laxity of 0), periph run ticket round with a
       GP budget of 0
   * - DR-14
     - The hard-real-time flags sat about 1 mm from the arbiter, so the ECO
       would route eight nets across the hub.
     - Minor
     - The flag bank sits beside the arbiter in the base revision.
     - run eco-1 (the ECO stage on clean-4's and clean-5's databases): the flag bank was
       placed 711 to 825 um west of the arbiter region (x from 1,545 to
       1,658 um against 2,369 um), so the fix does not hold in the layout.
       The ECO's cell count is in eco-3: 71 cells on clean-5's final
       database, 33 of them outside the arbiter region.
   * - DR-15
     - The plan's macro pin map was wrong, and it counted too few SRAM clock
       sinks.
     - Minor
     - The pin map is read from the LEF, and the clock tree has 12 SRAM
       sinks.
     - flow/scripts/macros.tcl, which reads the pin map from the LEF, and
       the clock-tree report with its 12 SRAM sinks, which has not yet been
       run
   * - DR-16
     - Execute did not fit between the register-file copies.
     - Minor
     - Execute sits in the hub's east column.
     - global-route congestion and placed timing report of the trial
       placement (runs/)
   * - DR-17
     - Under FPP a starved low-ranked thread that had started a divide held
       the divider for as long as it was not selected, since only its own
       second issue collected the result. A top-ranked woken thread whose
       first instruction was a divide was refused every time.
     - Serious
     - A result register per thread frees the divider when it finishes, and
       a woken thread's first instruction displaces a running divide, whose
       owner issues it again. A woken thread's divide keeps its wake-first
       flag until collected and cannot be displaced, so a second woken divide
       waits for it. The specification states this as the one exception to
       the latency goal.
     - divide run, woken divides against thread 7's low-ranked divides
       (``FIGURE event_latency_exception_cycles``), and two woken threads
       that both start with a divide, the second outranking the first and
       held to its limit of 82 cycles
   * - DR-18
     - A fabric-only reset, asserted asynchronously into core-domain bridge
       flops, could change the address of a host write while its write
       enable was still active and corrupt another data-memory word.
     - Serious
     - Bridge payload registers have no reset. Each domain synchronizes the
       other's reset, assertion included, and applies it as a synchronous
       clear of control flops. Flops that drive SRAM address and data pins
       have no reset.
     - reset_fabric run, fabric reset while a host write waits, with the
       words around it checked
   * - DR-19
     - After a core-only reset, the response of an old peripheral transfer
       could complete a new request.
     - Serious
     - The master's AHB state is outside the core reset, the open transfer's
       response is discarded, and no new transfer starts until the master is
       idle.
     - reset_core run, core reset in the wait states of a peripheral
       store, then new peripheral accesses
   * - DR-20
     - Under EDF or LLF a background thread that never takes an event sat at
       zero deadline or laxity and outranked every real-time thread.
     - Serious
     - A deadline-valid bit, set when an event is taken. A thread without it
       ranks below every thread with it.
     - edf and llf runs, thread 0 without a valid deadline finishes last
   * - DR-21
     - A first handler load refused in E because the host used data memory in
       that cycle was issued again and reached E in cycle 10.
     - Serious
     - Host accesses are announced three cycles ahead, and S withholds loads
       and stores only in the colliding cycle, so a withheld first load
       reaches E in cycle 7.
     - events run, host-slot sweep (``FIGURE event_latency_cycles``). In the
       ECO revision the grant is announced in the same way, so a
       hard-real-time first load that meets it reaches E in cycle 7. The ECO
       events run measured 6 in 42 of its 43 latencies and 7 in one trial of
       its grant sweep, and the model's unit test finds the grant on the
       first load's S cycle. DR-25 gives the case of a thread without the
       flag.
   * - DR-22
     - A sleeping thread ran one stale instruction after the host replaced
       its handler, because the buffered word was not refetched on wake.
     - Minor
     - The interface requires a stop and a restart for a code change, and
       START discards all buffered and in-flight words.
     - host run, handler replaced while its thread is stopped, then START
       and a new event
   * - DR-23
     - With both columns of instruction banks facing the column gap with their
       left-edge pins, every bank address ran from the arbitration in the hub
       along the band to the gap, and global routing detoured 49 such nets
       over the east banks (1,727 of 2,268 overflow).
     - Serious
     - Every bank is mirrored, so the east column's left-edge pins face the
       hub's west column, where the bank arbitration is placed, and only the
       west column's face the gap.
     - run place-11 (598 to 151 overflow at placement), the floorplan check
       (orientations)
   * - DR-24
     - Gates whose registers lie on both sides of the register file got
       H-trees whose upper buffers fell between the hubs. Legalization stacked
       those of about twenty gates at the register channel's east mouth, where
       the channel's traffic enters the hub, and detailed routing left half of
       its violations there.
     - Serious
     - Each such gate is cloned before the tree is built, and the clone clocks
       the registers east of the register file.
     - runs route-7 (cause), cts-8 (global-route overflow 1,039 to 305),
       route-8
   * - DR-25
     - In the ECO revision the host's ordinary tries are not announced,
       since S withholds by cycle for every thread and a hard-real-time
       access must not be held back. The first handler load of a thread
       whose flag is clear can then meet a try in E, is refused, and reaches
       E in cycle 10.
     - Serious
     - None within the ECO's limits. Withholding only unflagged threads
       would need the flags at the scheduler's select logic, far from the
       arbiter region and inside the one-cycle select loop. The
       specification states that the 9-cycle goal holds in the ECO revision
       for hard-real-time threads, and for other threads only when their
       first instruction is not a data-memory access or the host leaves
       data memory alone.
     - model unit test (a flag-clear first load refused, 10 cycles). The
       testbench does not measure it on the RTL.
   * - DR-26
     - The host's answer cycle is fixed by the step counter in
       ``rh_host_regs``, which sits in the hub's west column about 0.8 mm
       from the arbiter, and the grant's withhold enters fetch. The ECO
       cannot keep every changed cell in the arbiter region.
     - Minor
     - The step counter holds on one new net from the arbiter (about two
       gates in ``rh_host_regs``), and fetch's ``host_slot`` input moves
       from the host's announcement to the arbiter's grant announcement
       with no new cell in fetch. Both nets cross the hub and may need
       buffers. All other new cells, the four flops among them, are in
       ``rh_lsu``.
     - synthesis of the patched RTL (35,475 cells against 35,424, four
       more flops) and run eco-1, in which the flat netlist's fetch and
       scheduler logic reads the host's announcement also through gates
       that synthesis merged with the announcement's inputs, so no net of
       the database can simply take the grant announcement in its place;
       runs eco-2 and eco-3, which rewire the announcement's two inputs
       where they reach only changed endpoints, with the arbiter select,
       71 cells that the sign-off's equivalence accepts
   * - DR-27
     - The arbiter's choice depended on ``dmem_request``, which is decoded
       late in E from the address sum, and it selected the lane address,
       data and enables at the data-memory macro pins. In the base revision
       that select came from a flop. In eco-8 this path missed setup by
       4.236 ns at ss (``u_operand.source_b_q[4]`` to ``u_lane3/addr0[4]``),
       across the block from the sum to the arbiter region, back to the row
       multiplexers and out to the lanes.
     - Serious
     - The arbitration reads only the E registers: a legal load or store of
       a hard-real-time thread in E beats the host's try whatever its
       address (doc/specification.rst, ECO revision, Arbitration). The row
       and data select then comes from flops through a few gates, as in the
       base revision, and only the enables still wait for the decode.
     - run eco-8 (the fault); ``make eco-function``, host run: hard-real-time
       loads of the counter region hold the host until its grant, and the
       model's unit tests; the ECO's routed timing on the new rule has not
       run

   * - DR-28
     - Detailed routing left 1,238 violations in the hub columns of repair-3,
       978 of them met1 shorts and spacing faults at cell pins, in tiles of
       0.35 signal pins per um2 or more (7.7 a tile, against 0.01 below 0.20)
       where gates at drive 1 abut.
     - Serious
     - None that holds. Padding every cell (route-12), a density cap on the
       hub rows at the register channel (place-20) and a site of padding on
       the masters of 0.6 pins per um2 or more with the SRAM pin cells of
       DR-29 (place-19, routed in clean-4) were tried and not kept. The
       third routed far worse, so the next step is a floorplan redesign
       within the locked outline, reviewed before it runs.
     - runs place-18 (map), place-19 and clean-4 (293 global-route overflow
       after the tree and 8,398 router violations after ten rounds, against
       clean-3's 216 and 1,861)
   * - DR-29
     - Register-file read data reached its capture flops over up to 163 um
       at placement, and 26 read-data pins of repair-3 carried up to 248 fF
       against the macro's 27.56 fF. Most antenna pins left were SRAM inputs
       at the end of long nets.
     - Serious
     - None that holds. Placing the capture flops and the last driver of
       every SRAM input beside their pins before global placement (place-19)
       cut the read-data load to 7.2 fF at placement, but with the padding of
       DR-28 it routed far worse (clean-4), and it was taken out of the flow.
     - runs place-19 and clean-4; the bounds in doc/floorplan.rst, SRAM pin
       wires
   * - DR-30
     - The flow timed and repaired hold at ss and ff, and the sign-off also
       checks tt, where three host-bus input registers missed by 0.067 ns in
       repair-3. A blanket 0.15 ns margin at the flow's corners took 572
       buffers and failed legalization.
     - Serious
     - The flow times and repairs the typical corner as well (``CORNERS =
       slow typ fast``), so repair sees every corner that the sign-off
       checks.
     - run clean-3 (hold +0.196 ns at ss, +0.105 ns at tt, +0.045 ns at ff;
       28 hold buffers in the routed repair)
   * - DR-31
     - The routing stage and the repair stage run the detailed router four
       times for ten iterations, and each run starts the router's schedule
       again, so its later rip-up rounds with higher marker costs never run.
       The global route under it ends with 216 overflow after the tree.
     - Serious
     - None that fits a session. One run of twenty rounds on the router's
       own schedule (clean-4) took 5 to 10 minutes a round up to the eighth,
       then 13, 19 and over 27 minutes at 8,000 to 10,000 violations, and was
       stopped in the eleventh. The flow keeps ten rounds and ten more; the
       whole schedule needs the density of DR-28 fixed first.
     - runs clean-3 (1,861, 1,025, 980 and 949 violations after each run of
       ten) and clean-4
   * - DR-32
     - The project's clock check passed an SRAM read port clocked after its
       capture flops, since it looked only at whether a capture flop was
       found. clean-3 had 9 of its 10 read ports clocked so.
     - Minor
     - The check fails every read port whose earliest capture flop is
       clocked before the port's clock pin, at either corner. Its self-test
       delays the read port with the most margin by four delay cells and
       must see it fail.
     - the check's self-test on clean-4's tree (15 read-port faults over
       both corners, up to 0.40 ns at slow, with placement parasitics)
   * - DR-33
     - The tree builder drops one of two clock sinks that stand at the same
       point, without a message. In clean-6 the clock pin of
       ``u_periph_master.g_slot[6].u_slot_gate.u_cell`` was left unconnected,
       because the gate had been put at the same point as the gate of slot 3,
       and two registers had no clock.
     - Critical
     - Every clock gate is put on a site that no other cell holds before the
       builder runs, and the tree stage stops when any register, clock gate
       or SRAM clock pin has no net.
     - run cts-32 (the stop fails on clean-6's tree and passes on clean-5's);
       run clean-7
   * - DR-34
     - The ECO's repair times its new nets with placement parasitics, but the
       router takes some of them two to five times around: in eco-4 three
       repair nets with pin boxes up to 610 um wide came out 4.1 to 4.4 mm
       long, and setup fell from -1.24 ns after the repair to -5.83 ns at ss.
     - Serious
     - The incremental global route sees the hub channels full and goes
       round the macros (58 of 206 ECO nets on clean-8's routed database). A
       net whose guides exceed three times its pin box plus 300 um gets one
       guide per layer over its pin box, and the detailed router finds its
       way through. The same detour left a base clock leaf net 1,765 um long
       for a 175 x 156 um pin box in clean-8, which the base flow does not
       yet mend.
     - runs eco-4 and eco-5 (the fault), eco-6 (first ECO route with box
       guides: no ECO wire over three times its pin box), eco-8 (repairs and
       sign-off with box guides; its setup miss is DR-27's)
   * - DR-35
     - A core reset asserted in the port cycle of a host write cleared the
       host-slot flops at once, and those flops also selected the row and
       data of the data lanes (``host_e_q``) and of the instruction banks
       (``busy_q``, ``step_q`` and the slave's ``valid_q``). A lane that still
       sampled its chip select and write enable could write the host's word
       into another row. The ECO revision's lane select had the same fault
       through its arbitration flops.
     - Serious
     - Every select of a write's row, data or mask comes from flops without
       reset, copies of the control flops where those need a reset. The
       reset then clears only chip select and write enable.
     - ``make check-sram-pins`` on both revisions' RTL: SRAM pins stable
       between edges while a macro is selected for a write, and a core reset
       in the port cycle of a host write to each memory; run clean-8
   * - DR-36
     - The routing stage's global route kept its last round of rip-up, not
       its best. On clean-10's tree its reports after 5 to 30 rounds gave
       2,048, 381, 286, 337, 880 and 614 overflow, and it ended at 698, with
       557 of its report's 714 in gcells over macros: routes between the hub
       column and the instruction band cut across the banks' east corners,
       and the detailed router followed them over the banks (the net of
       clean-8's 191 LVS faults is one).
     - Serious
     - The global route stops after fifteen rounds (``GLOBAL_ROUTE_ARGS``).
       The routes that still cross the banks need a fix of their own.
     - run grt-7 (369 overflow, 141 over macros, on the same database);
       run clean-11 (405 overflow, 169 of 348 over macros; 1,156 router
       violations after ten rounds against clean-8's 1,722, 624 in the
       sign-off's check against 774, and no LVS wire over an instruction
       bank)
