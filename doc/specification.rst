##########################
Railhead-MTC specification
##########################

Railhead-MTC is the only CPU of an industrial drive microcontroller. It is an
RV32IM core with eight hardware thread contexts that share one in-order
pipeline, and the pipeline may change thread on any cycle at no cost. A thread
is started by the host, wakes on its events and sleeps on WFI, and a hardware
scheduler picks one ready thread every cycle by fixed priority, earliest
deadline, least laxity or guaranteed percentage, after the priority manager of
"Implementing Real-time Scheduling Within a Multithreaded Java
Microcontroller" (sections 2 and 4). The host loads code and data and sets up
threads through an AHB-Lite slave, and threads reach peripherals through an
AHB-Lite master. The block is hardened flat on sky130hd with ten SRAM macros.
The core clock runs at 80 MHz and the fabric clock at 50 MHz.

Ports, registers and address maps are given in the interface specification.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``rh_event``
     - Registers ``event_in``, keeps one pending bit per event, maps each
       event to a thread, and wakes a sleeping thread that has a pending event
   * - ``rh_sched``
     - Thread states, rank keys and counters, selection of one thread per
       cycle, ``deadline_miss``, and the host's thread-control registers
   * - ``rh_fetch``
     - Per-thread PC, start PC and two-word prefetch buffer with predecode
       bits, arbitration of the four instruction banks, and the D-stage
       instruction select by thread tag
   * - ``rh_decode``
     - RV32IM decode and register-file read addresses
   * - ``rh_operand``
     - Register-file read capture and forwarding by thread tag
   * - ``rh_execute``, ``rh_mul``
     - ALU, branches, address generation, and a two-stage 32 x 32 multiplier
   * - ``rh_div``
     - One shared divider, one quotient bit per cycle, with a result register
       per thread
   * - ``rh_lsu``
     - Data-memory port shared by the pipeline and the host, byte lanes, load
       alignment, the hard-real-time flag bank, peripheral accesses
   * - ``rh_host_slave``
     - AHB-Lite slave on ``clk_fabric`` and the host request bridge into the
       core domain
   * - ``rh_periph_master``
     - One request slot per thread in the core domain, and the AHB-Lite master
       on ``clk_fabric``
   * - ``rh_regfile``, ``rh_imem``, ``rh_dmem``
     - SRAM wrappers
   * - ``rh_clock_gate``, ``rh_sync``, ``rh_reset_sync``
     - Wrappers for the integrated clock gate, the two-flop synchronizer and
       the reset synchronizer

The number of thread contexts is the parameter ``THREADS``. We plan 8, and 6
to 8 are accepted at the same throughput. The value is fixed from the cell
count of the trial synthesis and is then used for every later run. At 8 the
synthesized netlist has 35,586 cells (32,619 without buffers and ties, run
place-7), and scan, the clock tree and repair bring the placed block to about
40,000, so 8 is the value nearest the planned 38,000 and we keep it. Unused
thread numbers are refused by the host interface, and their
``deadline_miss`` bits are tied low.


Threads
=======

A thread is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - stopped
     - State after core reset and after STOP. The thread is never selected.
   * - running
     - The thread may be selected whenever a whole instruction is buffered
       and it is not waiting.
   * - sleeping
     - The thread executed WFI with no pending event and waits for one.
   * - halted
     - The thread trapped. CAUSE and TRAP_PC hold the reason and the PC.

The host starts a stopped or halted thread with START, which takes effect
once nothing of the thread is outstanding. The thread then discards every
buffered and in-flight instruction word and runs from START_PC. STOP makes a
running or sleeping thread stopped at the end of the cycle of its register
write, while its instructions already past S complete. The interface
specification gives the full rules of both.

A trap halts the thread, and the trapping instruction has no effect. Only
START leaves the halted state, and events never wake a halted thread. There
are no interrupts, no CSRs and no privilege levels. FENCE and FENCE.I execute
as no-ops.

A sleeping thread keeps the word after its WFI in its buffer, and that word
is not refetched on wake. The host must therefore stop a thread, change its code and
start it again, because START is the only operation that discards buffered
words.


Events and wake
===============

The 32 inputs of ``event_in`` are synchronous to ``clk_core`` and are
registered once. A rising edge is a 0 in the register's previous value and a 1
now. An enabled event with a rising edge sets its pending bit. An edge on an
event that is still pending is an overrun and sets the miss flag of the
event's thread. Each event is mapped to one thread by a 3-bit thread number
and an enable bit.

A sleeping thread with a pending event takes the lowest-numbered one. Its
pending bit clears, the thread's deadline counter loads DEADLINE, its laxity
counter loads DEADLINE minus RUNTIME (0 if negative), deadline-valid is set,
the active hard-real-time flag loads HRTFLAG and the thread is running again.
No redirect is made, since the word after the WFI is already buffered. A
sleeping thread fetches nothing, so the word after that is fetched in the
cycle after the wake.

WFI is decided when it is accepted in E. If an event of the thread is
pending, the lowest-numbered one is taken at once in the same way and the
thread continues. Otherwise the thread sleeps and its deadline-valid bit
clears, since its job is done. WFI, ECALL, EBREAK and every other
SYSTEM-opcode encoding are selectable only when the word after them is
buffered as well. Events for stopped or halted threads stay pending.

Several threads can wake in the same cycle, each taking its own
lowest-numbered pending event. Every take, including one made by WFI, sets
the thread's wake-first flag, which the divider uses (see Divider).


Scheduling
==========

Every cycle exactly one ready thread is selected if any is ready. A thread is
ready when it is running, a whole instruction is buffered and it is not
waiting. Each thread has a rank key, chosen by CTRL.SCHEME and built from
registered state at the start of the cycle. Ties go to the lower thread
number.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Scheme
     - Ranks first
     - Counter
   * - FPP
     - The lowest PRIORITY (3 bits)
     - None
   * - EDF
     - A thread with a valid deadline, then the lowest deadline counter
     - 16 bits, minus 1 every cycle while deadline-valid
   * - LLF
     - A thread with a valid deadline, then the lowest laxity counter
     - 16 bits, minus 1 every cycle in which the thread is not selected, while
       deadline-valid
   * - GP
     - A thread with budget left, then the lowest remaining budget
     - 7 bits, reloaded with SHARE every 100 cycles

The comparison picks the lowest value, as in the priority manager of
"Implementing Real-time Scheduling Within a Multithreaded Java
Microcontroller" (section 4). All counters run in every scheme, so a change of
scheme takes effect in the next cycle without a reload. Every counter
saturates at 0. A thread at zero deadline or zero laxity with a valid deadline
therefore ranks ahead of every thread with a higher count, and a thread at zero
GP budget ranks behind every thread with budget left.

The deadline-valid bit is set when the thread takes an event. It is cleared
when the thread sleeps and by START. A STOP of a running or sleeping thread
clears its deadline-valid bit and wake-first flag. A halted thread keeps its
deadline until START. Under EDF and LLF a thread without a valid deadline
ranks below every thread with one, so a background thread that never takes an
event cannot outrank a real-time job. When the
deadline counter of a thread with a valid deadline reaches 0, the thread's
miss flag is set, once per job. A job taken with a DEADLINE of 0 misses at
once. A trap leaves the deadline valid, so a halted job still misses. The
interface specification gives the cycle of every miss.

When the deadline-valid bit clears, the thread's deadline and laxity counters
clear with it. Under EDF and LLF all threads without a valid deadline
therefore tie, and the lower thread number goes first.

GP divides time into intervals of 100 core cycles, counted from core reset, so
SHARE is a percentage (values above 100 act as 100). Budgets reload at the end
of the last cycle of an interval, so every budget equals its SHARE in the
first cycle of the next one. An interval begins in every cycle whose CYCLE
value, as a thread's load reads it in E, is 1 modulo 100. Budgets are 0 until
the end of the first interval after core reset.

The selected thread's budget drops by one in every cycle except the last of
the interval, whose selection is not charged. A running thread that is not
selectable because it waits on pipeline latency is charged one unit in the
same way. This covers the wait after a held instruction until E decides it,
the multiply wait, and a buffer with no word at its head (after a redirect,
a START or a refill). Waits for the divider or for a peripheral transfer are
not charged, and neither is a ready thread that another thread outranks. A
WFI, ECALL, EBREAK or other SYSTEM-opcode encoding waiting for the word after
it is not charged. This follows the same paper (section 4), in which a thread
in latency counts as executing. A thread with no budget left still issues when
no thread with budget is ready.

Selection uses all pairwise comparisons of the keys in parallel (28 at eight
threads) and one AND per thread over its comparisons, not a comparator tree.
LLF keeps laxity as its own down-counter, so no subtraction sits in the loop.
Its load value, DEADLINE minus RUNTIME (0 if negative), is kept per thread
and is recomputed by one shared subtractor in the cycle after a DEADLINE or
RUNTIME write. The keys are registered from the next values of the counters,
the scheme and the priority, so the select logic starts from flops.
The select-and-update loop closes in one cycle. The scheduler also exports the
comparison matrix (keys only, without readiness), and the peripheral master
uses it to serve its slots in rank order.


Pipeline
========

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F1
     - Each of the four instruction banks serves one request, and the bank
       address goes to the macro.
   * - F2
     - Read data arrives after the falling edge and is written at once into the
       thread's buffer, which sits in the instruction-memory band.
   * - S
     - The scheduler selects a ready thread and sets its wait from the
       predecode bits. The buffer head is consumed in the same cycle, unless
       the instruction keeps its thread out of S until E decides it.
   * - D
     - Instruction select by thread tag, decode, register-file read addresses
       ``{thread, rs1}`` and ``{thread, rs2}`` to the macros.
   * - O
     - Register-file data arrives after the falling edge and is captured at
       once.
   * - E
     - Forwarding, ALU, branch resolution, address generation. The
       data-memory address and byte enables go to the macros. Loads, stores,
       divides and peripheral accesses are accepted or refused here.
       Multiplier stage 1 (Booth encoding and four carry-save levels).
   * - M
     - Data-memory read data captured. Multiplier stage 2 (the rest of the
       tree and the 64-bit adder).
   * - W
     - Load alignment, and the register-file write through port 0 of both
       copies.

A thread asks for one word a cycle, the first in address order that its buffer
lacks and that is not already being fetched. Each bank serves, in this order:
the host, the redirect leaving E, threads that were started or whose redirect
lost its bank (lowest thread number first), and then prefetches. The prefetch
search starts at thread 0 in the first cycle after core reset and one thread
higher in every later cycle, wrapping from the highest thread (7) to 0. It
takes the lowest-numbered request at or above that thread, and otherwise the
lowest-numbered request. A thread whose START applies in cycle ``c`` fetches
its first word in ``c+1`` and is selectable from ``c+3``, one cycle later for
each lower-numbered thread started on the same bank in that cycle. A buffer
holds two words, and entry ``pc[2]`` holds the word at ``pc``. A thread's two
buffered words therefore sit in different entries, and each entry is written
from two banks only.

Results are forwarded by thread tag from execute, memory and write-back. A
register-file write and a read of the same entry in one cycle are resolved by
forwarding the written value, since the macro's read result is undefined in
that case.

Issue rules
-----------

A thread's wait after it is selected at S in cycle ``t``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Instruction
     - Next S of the same thread, at the earliest
   * - ALU, LUI, AUIPC, FENCE, FENCE.I
     - t+1
   * - MUL, MULH, MULHSU, MULHU
     - t+2 (consumer forwarded from W)
   * - Load or store to data memory or a counter, accepted
     - t+4 (load consumer forwarded from W)
   * - Branch not taken
     - t+4
   * - JAL, JALR, branch taken
     - t+6 (E at t+3, F1 at t+4, buffer written at the end of t+5)
   * - DIV, DIVU, REM, REMU
     - Issued again to collect once the divide is done. If refused, kept out
       of S until the divider is free.
   * - Load or store to peripheral space
     - Issued again to collect once the transfer is done
   * - WFI
     - t+4 if it takes an event at once, otherwise after the wake
   * - ECALL, EBREAK, and encodings that predecode cannot clear
     - The thread halts (see below)

Nothing is cancelled after S. Every instruction that can still be refused,
trap or redirect after S (loads, stores, branches, jumps, divides, ECALL,
EBREAK, WFI and any encoding that predecode cannot clear) keeps its thread out
of S until E has decided it, so no younger instruction of the same thread is
ever behind it. A refused instruction is dropped without write-back and the
thread's PC stays on it, so it is simply issued again.

A trap is found in E and acts from M, one cycle later. The scheduler, CAUSE
and TRAP_PC see it in that cycle, and the thread is kept out of S in between.

The table gives the earliest next issue. The buffer adds a limit of its own:
a word consumed at S in cycle ``t`` is replaced by F1 in ``t+1`` and the
buffer write at the end of ``t+2``. The word of an instruction that keeps its
thread out of S until E decides it stays buffered until E accepts it in
``t+3`` (for a divide or a peripheral access, until the E cycle of its second
issue), so its replacement is fetched in ``t+4`` at the earliest. A single
thread running straight-line ALU code therefore issues in two of every three
cycles. With several threads running the other threads fill those cycles, so
the pipeline still issues every cycle (see Throughput).

Results that finish outside the pipeline are collected by a second issue of
the same instruction, which writes in the thread's own W slot. The first,
accepting issue is not counted as retired. The second is counted once it
completes.

Divider
-------

The divider is shared by all threads and produces one quotient bit per cycle.
A divide accepted in E in cycle ``s`` starts it. The divider is busy in cycles
``s`` to ``s+33`` (32 quotient bits and a sign fix-up) and takes a new divide
from ``s+34``. In ``s+34`` the result is written into the owner's own result
register, and the owner's second issue, which takes the result from that
register, can be selected from ``s+35``. Divide by zero and overflow give the
standard RISC-V results.

A divide that reaches E while the divider is busy is refused, and its thread
is kept out of S until the divider is free. It then issues the divide again.

The first instruction of a thread after a wake displaces a running divide,
unless that divide is the first instruction of another woken thread and has
not yet been collected. To decide this, each thread has a wake-first flag. It
is set when the thread takes an event, and it is cleared when an instruction
of the thread leaves E without being refused and without waiting on the
divider or a peripheral transfer, by START, and by a STOP of a running or
sleeping thread. A woken thread's divide therefore keeps the flag until its
result is collected, and no other woken thread can displace it. The displaced
owner issues its divide again later and the divide restarts from the
beginning. The displaced owner can be selected in the next cycle, and its
divide is refused while the divider is busy. The result registers keep a
starved low-ranked thread under FPP from holding the divider after its divide
has finished, and the displacement keeps a woken thread's first divide inside
the event-latency budget.

Peripheral accesses
-------------------

A load or store to peripheral space is accepted in E into the thread's own
request slot, which is always free, because the thread waits for it. The
master serves the slots one AHB transfer at a time, in scheduler rank order.
When the transfer is done, the instruction issues again and collects the
data. An ERROR response traps the thread. Peripheral stores are not posted.

Host access to data memory
--------------------------

In the base revision the host wins data memory, but every host access is
announced three cycles ahead. The request is scheduled for the E cycle three
cycles later, and S withholds loads and stores only in the one cycle whose E
would fall on it. The host access then uses data-memory port 0 in that E
cycle. A thread's load or store is therefore never refused by the host, and
a load or store selected one cycle later runs normally.

Host accesses to instruction memory use port 0 of the bank and win over fetch
for that cycle. The fetch tries again in the next cycle.


Memories
========

All ten macros come from the sky130 SRAM macro set. Their Liberty models are
typical only, so macro timing carries a 10% derate, and figures that rest on
it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Memory
     - Macros
     - Organization and ports
   * - Register file
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um),
       ``u_copy_a`` and ``u_copy_b``
     - 256 words, one per ``{thread[2:0], register[4:0]}``. Port 0 writes
       both copies together with all four mask bits set. Port 1 reads rs1 from
       copy A and rs2 from copy B, clocked by ``clk_core``. ``dout0`` is left
       open.
   * - Instruction memory
     - 4 x ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um),
       ``u_bank0`` to ``u_bank3``
     - 8 KB, interleaved by word (bank ``pc[3:2]``, row ``pc[12:4]``). Port 0
       serves fetch and host accesses, with the write mask per byte for host
       byte and halfword writes. Port 1 is tied off (``csb1`` 1, ``addr1`` 0,
       ``clk1`` 0) and ``dout1`` is left open.
   * - Data memory
     - 4 x ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (455.3 x 446.46 um),
       ``u_lane0`` to ``u_lane3``
     - 4 KB, one byte lane per macro (lane ``addr[1:0]``, row
       ``addr[11:2]``). Port 0 serves the pipeline and the host. ``csb0``
       selects the lane and ``wmask0`` is tied to 1. Port 1 is tied off as
       above and ``dout1`` is left open.

Macro area is 381,425 um2 for the register file, 1,138,154 um2 for
instruction memory and 813,093 um2 for data memory, 2.333 mm2 in all. Every
macro input is driven by logic or a tie cell, and every supply pin reaches
the grid. The clock tree has 12 SRAM sinks, ``clk0`` of all ten macros and
``clk1`` of both register-file copies. Only the chip-select and write-enable
terms of a macro come from flops with a reset. The flops that drive address,
data and mask pins have no reset, and neither do the flops that select which
row, data word or mask a write uses. Where such a select is also a control
flop with a reset (the host slot and the arbitration of data memory), a copy
without reset that takes the same next state steers the pins. An
asynchronous reset can therefore clear a write but never move it to another
address. The row of a read may change while a reset is asserted, since the
read is discarded.

.. include:: floorplan.rst


Clocks, resets and crossings
============================

``clk_core`` (80 MHz) and ``clk_fabric`` (50 MHz) are asynchronous.
``clk_fabric`` must not be faster than ``clk_core``. The cycle figures hold at
80 and 50 MHz. The host slave and the peripheral master are on ``clk_fabric``,
and everything else, including all macros, is on ``clk_core``. The SRAM clock
pins are sinks of the ``clk_core`` tree, clocked at least 0.15 ns ahead of the
flops that capture their data.

Every crossing is a toggle passed through ``rh_sync`` (two flops), or data
held stable in the source domain and sampled only after the synchronized
toggle has arrived. Crossing paths are constrained with ``set_max_delay
-ignore_clock_latency`` of one destination period (12.5 ns into the core, 20 ns
into the fabric) and ``set_false_path -hold``. Clock groups are not used. The
destination samples held data only after its toggle has passed both
synchronizer flops, more than one destination period after the toggle
changed, so the data has settled when its path is shorter than one
destination period.

``rst_fabric_n`` is the AHB reset. The system releases it synchronously to
``clk_fabric``, so fabric flops take it directly, and its removal is timed
against an input delay. The first AHB transfer after its release is accepted.
``rst_core_n`` is asserted asynchronously and released through
``rh_reset_sync`` on ``clk_core``. With ``scan_mode`` high both ports drive
their resets directly.

Each domain sees the other's reset through an ``rh_sync``, on assertion as
well as on release, and applies it as a synchronous clear of its own bridge
control flops. Bridge payload registers (address and data held for the other
domain) have no reset. A reset of one domain can then never change the
address or data under a write that the other domain is still performing.

The peripheral master's AHB state is reset only by ``rst_fabric_n``. After a
core-only reset the master finishes the transfer it has started, discards its
response and takes no new request until it is idle. After a fabric reset,
every slot with a pending transfer completes with a bus error. The behaviour of
every port while either reset is held is given in the interface
specification.


Clock gates and scan
====================

Clock gates are instances of ``rh_clock_gate``, each holding one
``sky130_fd_sc_hd__sdlclkp`` cell with its test enable on ``scan_en``. They
sit on the prefetch buffers and thread context registers, the event and
scheduler parameter registers, the multiplier and divider operand registers
and the bridge data registers.

The design has full scan in eight chains. Seven are on ``clk_core`` and one is
on ``clk_fabric``, so no chain mixes domains, and lengths are balanced within
each domain. No chain ends on the first flop of a synchronizer. In the shift
mode both clock ports run at 40 ns (25 MHz) with ``scan_en`` and
``scan_mode`` held at 1. With about 3,600 flops, of which roughly 250 are in
the fabric halves of the two bridges, a core chain holds about 480 flops. The
scan insertion step of the flow gives the actual lengths.


Budgets
=======

Core cycle
----------

The period is 12.5 ns at ss, 1.60 V, 100 C. We take the flop figures from the
ss Liberty for ``dfxtp_1`` at a clock slew of about 0.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - ns
     - Left
   * - Period
     - 12.50
     - 12.50
   * - Setup uncertainty, 3% of the period
     - 0.375
     - 12.13
   * - Clock to output
     - 0.80
     - 11.33
   * - Setup
     - 0.30
     - 11.03
   * - 5% OCV on the data path (11.03 / 1.05)
     - 0.52
     - 10.50

This leaves about 10.5 ns of logic, or eight to nine full-adder delays of
1.2 ns. A scan flop (``sdfxtp_1``) needs 0.18 ns more setup than ``dfxtp_1``,
so the logic of a scanned path has about 10.3 ns.

In E the forwarding mux and the operand fanout take about 2.4 ns. The full
partial-product reduction of the multiplier would need Booth encoding (about
1.4 ns) and six carry-save levels (7.2 ns), 11.0 ns in all with the
forwarding. Booth encoding and four levels take 2.4 + 1.4 + 4.8 = 8.6 ns and
fit, leaving four carry-save rows in the stage register. M holds the last two
levels (2.4 ns) and the 64-bit adder (about 4 ns). The placed-timing run gives
the worst multiplier path.

Half-cycle SRAM paths
---------------------

SRAM read data leaves the macro after the falling edge of its clock and is
captured at the next rising edge, so each ``dout`` wire has half a cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - ns
     - Left
   * - Half period
     - 6.25
     - 6.25
   * - Falling edge to ``dout``, 0.53 ns typical at 27.6 fF with the 10% derate
     - 0.58
     - 5.67
   * - Setup uncertainty
     - 0.375
     - 5.30
   * - Capture flop setup
     - 0.30
     - 5.00
   * - Skew allowed between the macro clock pin and its capture flops
     - 0.15
     - 4.85
   * - 5% OCV on wire and buffers (4.85 / 1.05)
     - 0.23
     - 4.62

About 4.6 ns is left for the wire and buffers from each ``dout`` pin to its
capture flop. The ``dout`` pins are characterized up to 27.6 fF, so each gets
a buffer at the pin, and the clock-tree run must keep the 0.15 ns skew.

Ports and crossings
-------------------

The time inside the block is the period less the external delay and the setup
uncertainty (3% of the period). For an input it covers the wire, buffers and
setup of the first register, plus one level of decode for the AHB
address-phase inputs. For an output it covers clock insertion, clock to
output and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Path
     - Period (ns)
     - External (ns)
     - Uncertainty (ns)
     - Inside (ns)
   * - Host slave inputs
     - 20.0
     - 10.0
     - 0.6
     - 9.4
   * - Host slave outputs
     - 20.0
     - 9.0
     - 0.6
     - 10.4
   * - Peripheral master inputs and outputs
     - 20.0
     - 8.0
     - 0.6
     - 11.4
   * - ``event_in``
     - 12.5
     - 5.0
     - 0.375
     - 7.125
   * - ``deadline_miss``
     - 12.5
     - 5.6
     - 0.375
     - 6.525

The north and south pins lie over the hub columns, beside the logic they
serve, so these paths are mostly short wires. The placed-timing run gives
their slack.

Event latency
-------------

Latency is counted from the clock edge ``n`` that first samples an event high.
Cycle 1 begins at edge ``n``, and the latency is ``k - n + 1`` when the first
handler instruction starts E at edge ``k``. A load of CYCLE executed as that
instruction returns ``k``, which is how the testbench measures it. The
requirement is 9 cycles for a sleeping thread that ranks first once woken.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 1
     - The ``rh_event`` register holds the new 1, the edge is detected and the
       pending bit is set at the end of the cycle.
   * - 2
     - The thread wakes and its parameters load.
   * - 3
     - S selects the thread. The word after its WFI is already buffered and no
       fetch is needed.
   * - 4
     - D
   * - 5
     - O
   * - 6
     - E of the first handler instruction
   * - 7 to 9
     - Margin

This leaves three cycles in hand. The kind of the first handler instruction
matters as follows.

* A peripheral access is accepted in cycle 6 into the thread's own slot, and
  its bus transfer follows the one in progress.
* A divide displaces a running divide and is accepted in cycle 6.
* A load or store selected in the one cycle announced for a host data-memory
  access is withheld for that cycle and reaches E in cycle 7. A refusal in E
  would instead have cost a full reissue (E in cycle 10), which the
  announcement avoids.

There is one exception to the goal, which we state as a limit of the design.
When the first handler instruction is a divide and the divider is running
the first instruction of another woken thread, also a divide, the new divide
is refused. Its thread is kept out of S until the divider is free, and the
divide reaches E again 38 cycles after the running divide was accepted, at
the earliest.

The events run prints ``FIGURE event_latency_cycles N`` for each event it
measures, and sign-off holds the largest to the goal. The divide run wakes a
thread whose first instruction is a divide while a low-ranked thread's
divides hold the divider, and takes the latency at the load of CYCLE that
follows the divide. It prints ``FIGURE event_latency_exception_cycles N``,
which is kept out of the worst case, and measured 48 cycles: the divide is
accepted in cycle 6 and the load reaches E 42 cycles later, after the divide,
its second issue and the load's own wait. The same run then wakes two
top-ranked threads, 4 cycles apart, whose first instructions are both divides.
The second one's divide is refused and reaches E again 38 cycles after the
first was accepted, and its CYCLE load follows 42 cycles after that, so the
limit, for a second thread that outranks the first, is 6 + 38 + 42 - 4 = 82
cycles. The run checks that bound and prints it as the last
``event_latency_exception_cycles`` figure, so sign-off records 82.

Throughput
----------

A thread that is selected at ``t`` is selectable again by ``t+6`` at the
latest, unless it divides or accesses a peripheral, so it loses at most five
cycles on its own. Only one thread is selected per cycle, so in any cycle at
most five threads are still inside such a wait. With eight threads at least
three are past it, and one of them issues as long as its buffer holds a whole
instruction. A single thread refills its buffer only fast enough for two
issues in three cycles, but the other threads issue in the cycle it misses.
The four banks fetch up to four words per cycle against one consumed, and a
redirect claims its bank ahead of prefetches. Only one
redirect leaves E per cycle, so two redirects can meet on one bank only with a
START or a host instruction-memory access, neither of which happens in the
workload. Rank decides only which ready thread issues, so this holds under
every scheme. The same count shows that six threads are the least that keeps one
instruction issuing every cycle, which is why 6 to 8 are accepted.

The workload run has every thread looping over ALU, load, store, multiply and
branch instructions, with no divide, no peripheral access and no host access
in the measured window. It prints ``FIGURE ipc_permille N``, instructions
retired per 1,000 cycles taken from CYCLE and INSTRET, and the goal is
1,000 per mille. The run measured 1,000 per mille at eight threads.

Size
----

We estimate about 3,600 flops. Roughly 300 are per thread (prefetch buffer,
scheduler counters and parameters, peripheral slot, divide result), 2,400 at
eight threads, and about 1,200 are shared (pipeline registers, multiplier
rows, event unit, bridges, counters). The estimate of about 38,000 cells is
about 10.5 cells per flop, and at about 10 um2 per cell it gives 0.38 mm2
before clock-tree and repair buffers. The trial synthesis run gives the actual count
and fixes ``THREADS``. The outline, utilization and placeable area are
derived in the floorplan.


RTL freeze and outline
----------------------

The RTL is frozen at commit ``1ac7907``, the last commit that changed
``rtl/``. The whole sign-off of the routed database of run route-8 found no
fault in function, equivalence, structure or crossings that called for an RTL
change. From the freeze on, an RTL change needs a reason from a report, a review
or a failing test, and the reason is recorded with the change in ``runs/``.

At the freeze the routed database holds 0.368 mm2 of cells, which needs 0.818
mm2 of placeable area at 45%. The least outline at 3.5:1 that the macro stacks
allow already gives 0.896 mm2, so the outline is kept. The die is 3,519.92 x
1,025.44 um (3.6095 mm2), the core 3,500.6 x 1,003.7 um, and utilization is
41.0%.


ECO revision
============

In the ECO revision, accesses of threads whose active hard-real-time flag is
set win data memory over the host. The host then waits with
``hs_hreadyout`` low until a 3-bit starvation counter grants it once. The
flags already sit in a bank beside the data-memory arbiter in the base
revision, and the thread tag of every access is brought there, so the change
adds a flag select, the counter and the grant logic in ``rh_lsu``. It is
limited to 150 cells, and its flops join existing clock-tree leaves and scan
chains. Macros, clock tree and all other placement stay frozen. The RTL,
reference model and testbench of the ECO are patches in ``eco/`` on the
frozen sources, and ``make eco-src`` applies them to a copy.

Arbitration
-----------

A host data-memory request is announced in cycle 1 as in the base revision,
and the host first tries data-memory port 0 in the E cycle of the issue it was
announced with, cycle 4. S withholds nothing for this try. In that E cycle and
in every later one until the host is served:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - In E with the host's try
     - Outcome
   * - No load or store
     - The host takes the port.
   * - A data-memory access of a thread whose HRT flag is clear
     - The host takes the port. The access is refused and issued again, so
       its thread loses three cycles.
   * - Any other load or store of a thread whose HRT flag is clear
     - The host takes the port. The load or store goes on as in the base
       revision.
   * - A load or store of a thread whose HRT flag is set, at any address
     - The host waits, and the starvation counter counts one. A data-memory
       access takes the port. A load or store outside data memory, or a
       misaligned one, leaves the port unused in that cycle.

The flag is HRT as registered at the start of the E cycle. The rule reads
only the E stage's registers: whether a legal load or store is in E, and
its thread's flag. It does not wait for the address, because the decision
selects the row and data of all four lanes, 72 macro pins, and the address
sum's decode comes too late in the cycle for that. With the decision after
the decode, setup missed by 4.236 ns at ss (run eco-8, DR-27 in the design
review). A hard-real-time thread that loads from peripherals or the counter
region therefore holds the host off as a data-memory load does, and the
grant bounds the wait in the same way.

The counter counts the losses of the request in service, so it counts
cycles in a row, since the host is served in the first E cycle without a
hard-real-time load or store. When it reaches 7 the host stops trying, and
in the next cycle a grant is announced in the same way as the base
revision's host slot. S withholds every load and store in that cycle, those
of hard-real-time threads included, and the host takes the port in the E
cycle of that issue, three cycles later. A grant therefore never meets a
thread access in E. A hard-real-time load or store that would have been
selected in the announcement cycle is selected one cycle later and is never
refused. The longest wait is seven losses (cycles 4 to 10) and the grant
(announced in cycle 11, port in cycle 14).

The counter clears when the host is served, by a try or by the grant, when the
host slave drops the request, and by core reset. Every request starts from 0,
so it gets at most one grant. The host's step in ``rh_host_regs`` waits while
the host waits, and the answer follows its port cycle by two cycles as in the
base revision. A request served in cycle ``4 + w`` is answered in cycle
``6 + w``, with ``w`` at most 10.

Resets in the wait
------------------

* A core reset clears the request, the counter and a grant in flight with the
  rest of the core. The slave answers the waiting transfer with ERROR, as in
  the base revision. A write whose port cycle has not come is not done.
* A fabric reset makes the slave drop the request, which the core sees two
  core cycles later. From then on the host no longer tries, the counter is 0,
  and a grant already announced leaves its port cycle unused. A write is done
  in full if its port cycle came before the drop, and not at all otherwise.
* The first transfer after either reset ends is served as in the base
  revision, and its request starts with the counter at 0.

Size
----

The change adds 18 flops. Four in ``rh_lsu`` (``host_wait_q`` and the three
bits of ``starve_q``) are, like ``host_e_q`` beside them, on ``clk_core``
outside every clock gate with an asynchronous reset, so they map to
``dfrtp`` and the flow's scan step makes them ``sdfrtp`` in a core chain.
The other 14 are copies without reset that select the lanes' row and data,
so that a core reset cannot move a write (DR-35): ``host_wait_copy_q``,
``starve_copy_q`` and the eight bits of ``hrt_copy_q`` in ``rh_lsu``,
``e_valid_copy_q`` in ``rh_execute`` and ``aborted_copy_q`` in
``rh_host_regs``. The flow's synthesis of the whole patched RTL gives 35,730
cells with the ten macros and 4,453 flops, against 35,834 cells and 4,435
flops for the base revision, but its mapping of the rest of the design moves
as well, so only the ECO stage's patch measures the change on the database.
On clean-8's database, with the arbitration on the decoded address, the
patch added 93 cells and its repairs 46 more (run eco-8).

Event latency
-------------

The first handler load of a hard-real-time thread is never refused for the
host. It wins every try, and when its S cycle is the announcement cycle of a
grant it is withheld for that cycle, selected in cycle 4 and in E in cycle 7,
within the goal of 9. The first handler load of a thread whose flag is clear
can meet a try in E and be refused, and it then reaches E in cycle 10. In the
ECO revision the goal of 9 cycles therefore holds for hard-real-time threads
and for every first instruction that is not a data-memory access, but not for
a data-memory access of a thread without the flag while the host accesses data
memory. The base revision's announcement cannot be kept for these threads,
because S withholds by cycle for all threads at once, and a withhold that
spared only the flagged threads would need the flags at the scheduler, far
from the arbiter region.

Verification
------------

The ECO revision has its own testbench and model, patched from the base
ones, and keeps the base revision's twelve runs. Every base check stays in
its run, and the ECO's directed cases are added to four of them. Streaming
threads for these cases run an unrolled loop of 240 loads of one word, so
that six or seven of them keep a load in E in almost every cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - ECO cases
   * - host
     - A read with no traffic gives the reference wait. With seven streaming
       hard-real-time threads, four reads, a write and a read of the
       written word each wait for their own grant (10 E cycles in the
       model). The five reads are checked on the RTL, where they waited 6
       or 7 fabric cycles more than the reference. With the flags clear the
       reads are served at their first try, and the model counts the refused
       loads. Last, the seven threads, flagged again, load a word of the
       counter region, so they never use the port: two reads each wait for
       their grant again, 6 or 7 fabric cycles more than the reference on
       the RTL. With the arbitration on the decoded address instead, these
       two reads were served at their first try and the run failed.
   * - events
     - Thread 0, hard real time and ranked first, wakes 24 times with a
       data-memory load as its first instruction while seven streaming
       hard-real-time threads starve a host write in flight, with the event
       swept against the write. The base runs' host-slot sweep now shows the
       hard-real-time first load winning (6 cycles).
   * - reset_core
     - A core reset after the fourth loss of a waiting host write: ERROR,
       the write is not done, and a data-memory access in the first fabric
       cycle after the reset still gets ERROR.
   * - reset_fabric
     - A fabric reset that the core sees after the fifth loss of a waiting
       host write: the write is not done, the streams go on, and a
       data-memory read in the first fabric cycle after the reset waits for
       a grant of its own.

The testbench checks each wait against the model's E cycles converted to
fabric cycles, with two cycles either way for the crossings. It measures the
host's wait only in fabric cycles, so it cannot tell a grant after six
losses from one after seven. The model's unit tests check the count exactly,
the grant on a hard-real-time first load, the 10-cycle case of a thread
without the flag, and loads of the counter region, which hold the host off
for flagged threads and not for others.
