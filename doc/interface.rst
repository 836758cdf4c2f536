######################
Railhead-MTC interface
######################

Railhead-MTC is an RV32IM core with eight hardware threads and a hardware
real-time scheduler. The host loads its memories, sets up its threads and
reads their status through an AHB-Lite slave on the north edge. Threads reach
peripherals through an AHB-Lite master on the south edge, where the event
inputs and deadline-miss outputs also lie. Clocks, resets and scan are on the
west edge. Both AHB ports run on ``clk_fabric`` (50 MHz), and the events and
deadline-miss outputs run on ``clk_core`` (80 MHz).

``THREADS`` is the number of thread contexts (8 planned, 6 to 8 allowed).
Everything below holds for any legal value, with thread numbers ``t`` from 0
to ``THREADS - 1``.


Ports
=====

Every input is registered at the block edge, except that the AHB
address-phase inputs pass one level of decode before their register. Every
output comes straight from a flop or is a constant. Budgets are the external
delays at ss, 1.60 V, 100 C, out of the clock period.

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 10 13 12 40

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 12.5 ns period, 40 ns in shift
     -
     - Core clock
   * - ``clk_fabric``
     - in
     - 1
     -
     - 20 ns period, 40 ns in shift
     -
     - AHB clock (HCLK), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - asynchronous
     -
     - Core reset, active low, asserted asynchronously and released through
       ``rh_reset_sync``
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - removal, 10.0 ns of 20
     -
     - AHB reset (HRESETn), active low, released synchronously to
       ``clk_fabric`` by the system
   * - ``scan_en``
     - in
     - 1
     - both
     - shift mode
     -
     - Scan shift enable and clock-gate test enable. Held at 0 in function.
   * - ``scan_mode``
     - in
     - 1
     - static
     - static
     -
     - Test mode. With 1 the reset ports drive the resets directly. Held at 0
       in function.
   * - ``scan_in``
     - in
     - 8
     - both
     - shift mode
     -
     - Chain inputs. Chains 0 to 6 are on ``clk_core`` and chain 7 on
       ``clk_fabric``.
   * - ``scan_out``
     - out
     - 8
     - both
     - shift mode
     - 0 before stitching
     - Chain outputs, numbered as ``scan_in``
   * - ``hs_hsel``
     - in
     - 1
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Slave select (HSEL)
   * - ``hs_haddr``
     - in
     - 16
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Byte address (HADDR[15:0])
   * - ``hs_htrans``
     - in
     - 2
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Transfer type (HTRANS)
   * - ``hs_hwrite``
     - in
     - 1
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Write (HWRITE)
   * - ``hs_hsize``
     - in
     - 3
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Transfer size (HSIZE)
   * - ``hs_hburst``
     - in
     - 3
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Burst type (HBURST), ignored
   * - ``hs_hprot``
     - in
     - 4
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Protection (HPROT), ignored
   * - ``hs_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Write data (HWDATA)
   * - ``hs_hready``
     - in
     - 1
     - ``clk_fabric``
     - 10.0 ns of 20
     -
     - Previous transfer done on the bus (HREADY)
   * - ``hs_hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - 9.0 ns of 20
     - 1
     - Transfer done (HREADYOUT)
   * - ``hs_hresp``
     - out
     - 1
     - ``clk_fabric``
     - 9.0 ns of 20
     - 0
     - Response, 0 OKAY, 1 ERROR (HRESP)
   * - ``hs_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - 9.0 ns of 20
     - 0
     - Read data (HRDATA)
   * - ``pm_haddr``
     - out
     - 32
     - ``clk_fabric``
     - 8.0 ns of 20
     - 0
     - Address (HADDR), the thread's full address
   * - ``pm_htrans``
     - out
     - 2
     - ``clk_fabric``
     - 8.0 ns of 20
     - 00
     - Transfer type, IDLE or NONSEQ only
   * - ``pm_hwrite``
     - out
     - 1
     - ``clk_fabric``
     - 8.0 ns of 20
     - 0
     - Write (HWRITE)
   * - ``pm_hsize``
     - out
     - 3
     - ``clk_fabric``
     - 8.0 ns of 20
     - 000
     - Size of the thread's access (HSIZE)
   * - ``pm_hburst``
     - out
     - 3
     - ``clk_fabric``
     - 8.0 ns of 20
     - 000
     - Always SINGLE
   * - ``pm_hprot``
     - out
     - 4
     - ``clk_fabric``
     - 8.0 ns of 20
     - 0011
     - Always data, privileged, non-bufferable, non-cacheable
   * - ``pm_hmastlock``
     - out
     - 1
     - ``clk_fabric``
     - 8.0 ns of 20
     - 0
     - Always 0
   * - ``pm_hwdata``
     - out
     - 32
     - ``clk_fabric``
     - 8.0 ns of 20
     - 0
     - Store data in the byte lanes of the address (HWDATA)
   * - ``pm_hrdata``
     - in
     - 32
     - ``clk_fabric``
     - 8.0 ns of 20
     -
     - Read data (HRDATA)
   * - ``pm_hready``
     - in
     - 1
     - ``clk_fabric``
     - 8.0 ns of 20
     -
     - Transfer done (HREADY)
   * - ``pm_hresp``
     - in
     - 1
     - ``clk_fabric``
     - 8.0 ns of 20
     -
     - Response, 0 OKAY, 1 ERROR (HRESP)
   * - ``event_in``
     - in
     - 32
     - ``clk_core``
     - 5.0 ns of 12.5
     -
     - Events, rising edge. They must be synchronous to ``clk_core``, since
       they are registered once without a synchronizer.
   * - ``deadline_miss``
     - out
     - 8
     - ``clk_core``
     - 5.6 ns of 12.5
     - 0
     - Miss flag of thread ``t`` on bit ``t``. Bits at and above ``THREADS``
       are tied low.

Reset values are those held while ``rst_fabric_n`` is low for the fabric
ports and while ``rst_core_n`` is low for ``deadline_miss``. After reset
``hs_hrdata`` changes only when a transfer that needed the core ends (in the
first cycle of a two-cycle ERROR response), and the master's address, control
and write data change only when a transfer starts.
They carry no meaning outside a read data phase or a transfer.


Host address map
================

The slave decodes ``hs_haddr[15:0]``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Address
     - Contents
     - Sizes
   * - 0x0000 to 0x1FFF
     - Instruction memory, 8 KB. Word ``i`` is at ``4*i`` and lies in bank
       ``addr[3:2]``.
     - Byte, halfword, word, read and write
   * - 0x2000 to 0x2FFF
     - Data memory, 4 KB, the same bytes that threads see at 0x0000_2000
     - Byte, halfword, word, read and write
   * - 0x3000 to 0x3037
     - Global registers
     - Word
   * - 0x3100 to 0x31FF
     - Thread registers, 0x20 bytes per thread at ``0x3100 + 0x20*t``
     - Word
   * - All other addresses
     - None, ERROR response
     -

Memory is little-endian. Instruction and data memory keep their contents
through both resets.


Global registers
================

Offsets are from 0x3000. Reserved bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 11 9 12 59

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [1:0] SCHEME, 0 FPP, 1 EDF, 2 LLF, 3 GP. Takes effect in the next core
       cycle.
   * - 0x004
     - STATE
     - RO
     - 0
     - [2t+1:2t] state of thread ``t``, 0 stopped, 1 running, 2 sleeping,
       3 halted
   * - 0x008
     - INFO
     - RO
     - ``THREADS``
     - [3:0] ``THREADS``
   * - 0x00C
     - START
     - WO
     - reads 0
     - [t] 1 starts thread ``t``
   * - 0x010
     - STOP
     - WO
     - reads 0
     - [t] 1 stops thread ``t``
   * - 0x014
     - MISS
     - RW1C
     - 0
     - [t] miss flag of thread ``t``, driving ``deadline_miss[t]``. Writing
       1 clears it.
   * - 0x018
     - PENDING
     - RO
     - 0
     - [e] pending bit of event ``e``
   * - 0x01C
     - HRT
     - RO
     - 0
     - [t] active hard-real-time flag of thread ``t``, loaded from HRTFLAG at
       START and at every event taken
   * - 0x020
     - EVMAP0
     - RW
     - 0
     - Events 0 to 7. Event ``e`` uses bits [4j+3:4j] with ``j = e mod 8``.
       Bit 4j+3 enables the event and bits [4j+2:4j] hold its thread.
   * - 0x024
     - EVMAP1
     - RW
     - 0
     - Events 8 to 15, as EVMAP0
   * - 0x028
     - EVMAP2
     - RW
     - 0
     - Events 16 to 23, as EVMAP0
   * - 0x02C
     - EVMAP3
     - RW
     - 0
     - Events 24 to 31, as EVMAP0
   * - 0x030
     - CYCLE
     - RO
     - 1
     - [31:0] core cycle counter, plus 1 every ``clk_core`` cycle, wrapping
   * - 0x034
     - INSTRET
     - RO
     - 0
     - [31:0] instructions retired by all threads, wrapping

The hard-real-time flags have no effect on arbitration in the base revision.
In the ECO revision they give the flagged threads priority over the host at
data memory.

INSTRET counts each instruction once, at the end of the W cycle of its
completing issue. For a divide or a peripheral access this is the second
issue, which collects the result. The first, accepting issue is not counted,
nor are refused or trapping issues.

Bits at and above ``THREADS`` in START, STOP and MISS are ignored on a write,
without an ERROR response, and MISS reads them as 0. The relation of CYCLE
and INSTRET to the pipeline is given under Events.


Thread registers
================

Thread ``t`` has eight registers at ``0x3100 + 0x20*t``. For ``t`` at or above
``THREADS`` every access gets ERROR. Reserved bits behave as in the global
registers.

.. list-table::
   :header-rows: 1
   :widths: 9 11 9 12 59

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - START_PC
     - RW
     - 0
     - [12:2] start address. Bits [1:0] read 0. Used at the next START.
   * - 0x04
     - PRIORITY
     - RW
     - 0
     - [2:0] fixed priority, 0 ranks first. Takes effect in the next cycle.
   * - 0x08
     - DEADLINE
     - RW
     - 0
     - [15:0] relative deadline in core cycles, loaded when an event is taken
   * - 0x0C
     - RUNTIME
     - RW
     - 0
     - [15:0] run time in core cycles for LLF, used when an event is taken
   * - 0x10
     - SHARE
     - RW
     - 0
     - [6:0] GP share in cycles per 100-cycle interval. Values above 100 act
       as 100. Loaded at the start of every interval.
   * - 0x14
     - HRTFLAG
     - RW
     - 0
     - [0] hard-real-time parameter, loaded into HRT at START and when an
       event is taken
   * - 0x18
     - CAUSE
     - RO
     - 0
     - [3:0] cause of the last trap, 0 for none. Cleared by START.
   * - 0x1C
     - TRAP_PC
     - RO
     - 0
     - [12:2] PC of the last trapping instruction. Kept by START.

Thread control
--------------

START with bit ``t`` set acts on a stopped or halted thread and does nothing
to a running or sleeping one. The thread stays in its state until it has
nothing outstanding (no instruction in the pipeline, no divide and no
peripheral transfer). It then discards every buffered and in-flight
instruction word, clears CAUSE and its deadline-valid bit, loads HRT from
HRTFLAG and becomes running at START_PC. Pending events are kept.

A START for a running or sleeping thread is dropped, not held, so it does
not apply when the thread stops later.

STOP with bit ``t`` set makes a running or sleeping thread stopped at the end
of the core cycle in which the register write is done. The thread can still
be selected in that cycle, and not after it. Instructions already past S
complete normally, and a divide or peripheral transfer in progress completes
with its result discarded. A STOP of a running or sleeping thread clears its
deadline-valid bit and wake-first flag. A halted thread keeps its deadline
until START. A STOP of a stopped or halted thread does not change its state,
but it cancels a START that is still waiting for the thread to become quiet.

Traps and WFI act only on running threads. A trap that reaches M after its
thread was stopped is not recorded, so the thread stays stopped and CAUSE and
TRAP_PC keep their values. A WFI that reaches E after the STOP neither sleeps
nor takes an event. If the trap reaches M in the very cycle of the STOP write,
CAUSE and TRAP_PC are written but the thread still ends stopped.


Thread address map
==================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Address
     - Contents
     - Access
   * - 0x0000_2000 to 0x0000_2FFF
     - Data memory, 4 KB
     - LB, LH, LW, LBU, LHU, SB, SH, SW, naturally aligned
   * - 0x0000_3000
     - CYCLE, as the host register
     - LW only
   * - 0x0000_3004
     - INSTRET, as the host register
     - LW only
   * - 0x0000_3008
     - THREAD_ID, the number of the thread that loads it
     - LW only
   * - 0x8000_0000 to 0xFFFF_FFFF
     - Peripheral space, through the master with the full address
     - All sizes, naturally aligned
   * - Every other address
     - Unmapped, traps
     -

Instruction memory cannot be read or written by loads and stores. The PC has
13 bits, so fetch covers words 0 to 2047, jump and branch targets are taken
modulo 8 KB, and sequential fetch wraps from 0x1FFC to 0. A JAL or JALR at
0x1FFC links 0x2000. A store to 0x0000_3000 to 0x0000_3FFF, or a load there
other than LW of these three words, is unmapped. Misaligned loads and stores
trap.

Registers x1 to x31 are undefined after reset. x0 reads 0.

Trap causes
-----------

A trap halts the thread and records its cause in CAUSE and the PC in TRAP_PC.
The trapping instruction has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - CAUSE
     - Trap
     - Raised by
   * - 1
     - Illegal instruction
     - Any encoding outside RV32IM, FENCE, FENCE.I, ECALL, EBREAK and WFI
       (0x10500073), including every CSR instruction, MRET, SRET and URET
   * - 2
     - Misaligned jump or branch target
     - A taken branch, JAL or JALR whose target has bit 1 set
   * - 3
     - Misaligned load
     - LH, LHU not on 2 bytes, LW not on 4 bytes
   * - 4
     - Misaligned store
     - SH not on 2 bytes, SW not on 4 bytes
   * - 5
     - Unmapped load
     - A load outside the mapped ranges
   * - 6
     - Unmapped store
     - A store outside the mapped ranges
   * - 7
     - ECALL
     - ECALL
   * - 8
     - EBREAK
     - EBREAK
   * - 9
     - Peripheral bus error on a load
     - ERROR response, or a fabric reset, during the load's transfer
   * - 10
     - Peripheral bus error on a store
     - ERROR response, or a fabric reset, during the store's transfer

An instruction with more than one cause records the first in this order:
illegal instruction, ECALL, EBREAK, misaligned target, misaligned access, bus
error, unmapped access. An access that is both misaligned and unmapped
therefore records the misaligned cause. A trap is found in E and reaches
CAUSE, TRAP_PC and STATE from M, one cycle later.


Host slave
==========

Transfers
---------

The slave takes an address phase when ``hs_hsel``, ``hs_hready`` and
``hs_htrans[1]`` are high (NONSEQ or SEQ). SEQ is treated as NONSEQ, so a
burst is a series of single transfers, and ``hs_hburst`` and ``hs_hprot`` are
ignored. IDLE and BUSY get a zero-wait OKAY.

Memory takes byte (``hs_hsize`` 0), halfword (1) and word (2) transfers,
naturally aligned. Registers take words only. Write data is taken from the
byte lanes of the address in the data phase. For a read, ``hs_hrdata``
carries the whole addressed word, so the addressed lanes hold the data.
``hs_hrdata`` carries no meaning in the data phase of a write.

Every memory and register transfer needs the core and is completed only
after the core has done it, so an OKAY write is visible to every later read by
the host or a thread. Such a transfer waits with ``hs_hreadyout`` low while
its request crosses into ``clk_core`` through ``rh_sync`` and its answer
crosses back. A write crosses one ``clk_fabric`` cycle later than a read,
because its data phase must deliver ``hs_hwdata`` first.

The core takes one request at a time. Core cycles are counted from the cycle
in which the core takes the request, which is cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Request
     - Answered in cycle
     - Work
   * - Error found by the core
     - 1
     - None
   * - Register
     - 2
     - Register read or write in cycle 1
   * - Instruction memory
     - 3
     - The host wins its bank's port in cycle 1
   * - Data memory
     - 6
     - Announced in cycle 1, data-memory port 0 in cycle 4

One guard cycle follows every answer before the core takes the next request.
With a 12.5 ns core clock and a 20 ns fabric clock, a read that the core
answers in one cycle sees 7 wait states (a data phase of 8 fabric cycles,
160 ns). Longer core work adds to this, rounded to whole fabric cycles, and
the synchronizers add or remove a cycle with the phase of the two clocks. The
data phases of the testbench's host transfers average about 10 fabric cycles.

Responses
---------

An ERROR response takes two cycles as AHB-Lite requires. Except in the last
case below, a transfer answered with ERROR changes nothing. The slave answers
ERROR to:

* a misaligned transfer, or ``hs_hsize`` above 2
* a register transfer that is not a word
* a write to a read-only register
* an address outside the map, including the gaps 0x3038 to 0x30FF and
  0x3200 to 0xFFFF
* a thread register of a thread at or above ``THREADS``
* an EVMAP write that enables an event for a thread at or above
  ``THREADS`` (the whole write is dropped)
* every NONSEQ or SEQ transfer while the core is in reset, as seen in the
  fabric domain
* a transfer that is waiting for the core when the core is reset

In the last case a write may or may not have been done, even if the core had
already done it, and the host must treat the addressed word as unknown. A read
of a write-only register returns 0 with OKAY.

The slave answers a misaligned transfer, an ``hs_hsize`` above 2 and every
transfer while the core is in reset by itself, with the two-cycle ERROR
response starting in the first cycle of the data phase. Every other ERROR is
decided by the core and comes after the round trip of the table above.


Peripheral master
=================

The master makes one single transfer at a time. It drives NONSEQ in the
address phase and IDLE otherwise, never BUSY or SEQ. ``pm_hburst`` is
SINGLE, ``pm_hprot`` is 0011 and ``pm_hmastlock`` is 0. ``pm_haddr`` is the
thread's full 32-bit address and ``pm_hsize`` its access size. Store data is
driven in the byte lanes of the address in the data phase. A load takes its
bytes from the lanes of its address in ``pm_hrdata`` and extends them as the
load requires. Every address phase follows at least one IDLE cycle, and it
never overlaps the previous transfer's data phase. The master assumes that
the address phase ends after one cycle, so every slave on this bus must
answer IDLE transfers with zero wait states, as AHB-Lite requires.

The slave may insert any number of wait states, and the thread simply waits.
An ERROR response traps the thread (cause 9 for a load, 10 for a store). A
store answered with ERROR may or may not have changed the peripheral. Stores
are not posted, so a thread's next instruction issues only after its store's
response.

Each thread has one request slot. When the master is free it takes the
waiting slot of the highest-ranked thread under the current scheme, with ties
to the lower thread number. A low-ranked thread can therefore wait for as
long as higher-ranked threads keep requesting.


Events
======

An event is a rising edge of ``event_in[e]``, seen as a 0 followed by a 1 in
the edge register, which samples every core cycle. The edge is sampled at the
clock edge that first captures the 1. An input that is high for one cycle
and low for one cycle between pulses is therefore enough.

* An edge on an enabled event sets its pending bit. An edge on a disabled
  event is ignored.
* An edge on an event whose pending bit is still set is an overrun. It sets
  the miss flag of the event's thread, and the pending bit stays set.
* Disabling an event leaves its pending bit as it is. Pending bits are
  cleared only when their event is taken, and by core reset.
* An event is taken by its thread when the thread wakes from sleep, or at once
  when the thread's WFI reaches E while the event is pending. The
  lowest-numbered pending event of the thread is taken first. Taking it
  clears its pending bit, loads the thread's deadline and laxity counters from
  DEADLINE and RUNTIME as the specification describes, and loads HRT from
  HRTFLAG.
* Events of stopped or halted threads stay pending. A thread takes them after
  START, at its first WFI.
* A pending event whose enable has been cleared wakes nobody and stays
  pending. An edge on it is ignored.
* An edge in the cycle in which its event is taken is a new event. The
  pending bit is set again and no overrun is raised.
* The edge register resets to 0, so an input that is already high when the
  core reset ends gives an edge in the first cycle. It is ignored, since
  every event is disabled after a core reset.

Latency
-------

Event latency is counted in core cycles. Cycle 1 begins at the edge ``n`` that
samples the event high. If the first handler instruction (the word after the
thread's WFI) starts E at edge ``k``, the latency is ``k - n + 1``. The goal
and its cycle budget are given in the specification.

Edges are numbered from edge 0, the first rising ``clk_core`` edge at which
``rst_core_n`` is sampled high (with ``scan_mode`` low). A load of CYCLE
whose E cycle begins at edge ``k`` returns exactly ``k`` modulo 2^32, so a
handler whose first instruction loads CYCLE records ``k`` directly. The reset
synchronizer holds the core for one more edge, which is why CYCLE resets
to 1. A host read of CYCLE has no fixed offset to this numbering, because
of the crossing.

A load of INSTRET in E returns the count of the completing issues whose W
cycle has ended. Instructions of any thread that are in M or W during the
load's E cycle are not yet counted.


Deadline miss
=============

``deadline_miss[t]`` follows the MISS flag of thread ``t`` through one more
flop, so it rises and falls one core cycle after the flag. The flag is set:

* at the edge at which a valid deadline counter steps from 1 to 0, unless in
  that cycle the job ends (WFI sleeps), the thread takes a new event, or START
  or STOP clears the deadline. This is DEADLINE edges after the end of the
  cycle in which the event was taken. For an event that wakes a sleeping
  thread and is sampled at edge ``n``, MISS is set at edge ``n + 2 +
  DEADLINE``.
* at the end of the take cycle when the event is taken with DEADLINE 0
* at the end of cycle 1 of an overrun edge, so at edge ``n + 1``

The flag stays set until the host writes 1 to its MISS bit or the core is
reset. A trap leaves the deadline valid and the counter running, so a halted
job also misses its deadline.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host and thread on one data-memory word
     - They never share a cycle. The host access has its own E cycle,
       announced three cycles ahead, and S withholds loads and stores that
       would fall on it, so no thread access is refused. The accesses take
       effect in the order of their E cycles. The host cannot choose its cycle
       against a thread's, so the order seen at the ports is free. Each access
       of up to a word is done in one cycle, so neither sees part of the
       other.
   * - Host write and fetch on one instruction bank
     - The host wins the bank for that cycle, and the fetch tries again in the
       next. A running thread may hold either the old or the new word. The
       host must stop every thread that may execute the words it changes,
       write them, and start the threads again. START discards all buffered
       and in-flight words of the thread. A sleeping thread's buffered word
       is not refetched on wake.
   * - Two threads on the divider
     - The first divide to reach E takes the divider. A later one is refused,
       and its thread is kept out of S until the divider is free. The first
       instruction of a woken thread displaces a running divide, unless that
       divide is the first instruction of another woken thread and has not
       yet been collected. The displaced owner issues its divide again and it
       restarts from the beginning. The displaced owner can be selected in the
       next cycle, and its divide is refused while the divider is busy.
   * - Two threads on the peripheral master
     - One transfer at a time, taken in rank order when the master is free,
       ties to the lower thread number
   * - An event and WFI of its thread in the same cycle
     - WFI sees the pending bits at the start of its E cycle. If the event is
       already pending it is taken at once, otherwise the thread sleeps and
       wakes in the next cycle. The event is neither lost nor taken twice, and
       the latency is the same either way.
   * - Two events of one thread pending together
     - The lower-numbered event is taken first and the other stays pending
   * - Events of several sleeping threads pending together
     - Every thread wakes in the same cycle with its own lowest-numbered event
   * - An edge of an event in the cycle in which it is taken
     - The event is taken and is pending again, with no overrun
   * - MISS clear and a new miss of the same thread in one cycle
     - The new miss wins, and the flag stays set
   * - Register-file write and read of one entry in one cycle
     - The read returns the value being written
   * - START for a thread with something outstanding
     - START waits until the thread's instructions, divide and peripheral
       transfer are done, then applies. STATE shows the old state until then.
   * - STOP and a START that is waiting for the same thread
     - STOP cancels the START. If the START applies in the cycle of the STOP
       write, the START wins and the thread is running.
   * - STOP and an event taken by the same thread in one cycle
     - STOP wins. The thread is stopped and the event stays pending.
   * - STOP during a peripheral access
     - The thread stops at once. The access is still made on the bus, even if
       it was waiting in its slot and had not started, so a store takes
       effect at the peripheral. Load data or an ERROR response is discarded
       without a trap. The slot stays busy until the transfer ends, and START
       waits for that.
   * - STOP during a divide
     - The divide runs to its end and its result is discarded
   * - EVMAP write and an edge of the same event in one cycle
     - The edge is handled with the old or the new mapping, so the order is
       free
   * - START and an event of the same thread
     - The event stays pending and is taken at the thread's first WFI
   * - DEADLINE or RUNTIME write and an event taken by the same thread
     - The laxity load value is recomputed in the cycle after the write. An
       event taken in that cycle loads the new DEADLINE into the deadline
       counter but the old laxity value.


Resets
======

Each reset can be asserted alone. No port accepts a transfer while the logic
behind it is in reset. Instruction and data memory keep their contents
through both resets, except a word whose write is cut by the reset. Each
reset must be held low for at least four cycles of the slower clock
(``clk_fabric``), so that the other domain's synchronizer sees it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - While ``rst_core_n`` is low, fabric running
     - While ``rst_fabric_n`` is low, core running
   * - ``hs_*``
     - Every NONSEQ or SEQ transfer gets ERROR once the slave sees the core
       reset, two ``clk_fabric`` edges after assertion. A transfer already
       waiting for the core gets ERROR. IDLE and BUSY get OKAY.
     - ``hs_hreadyout`` is 1 and ``hs_hresp`` 0. Nothing is sampled. A host
       request that has crossed into the core is dropped, and a write is done
       in full or not at all, never at another address.
   * - ``pm_*``
     - A transfer already on the bus completes and its response is
       discarded. The master then stays IDLE.
     - ``pm_htrans`` is IDLE. Every slot that is busy when the core sees the
       reset completes with a bus error, and its thread traps (cause 9 or
       10). An access accepted after that waits in its slot and is served
       once the reset ends.
   * - ``event_in``
     - Ignored. Edges during reset are lost.
     - Sampled as usual
   * - ``deadline_miss``
     - 0
     - Follows MISS as usual

A core reset alone returns every core register, counter, pending bit and
thread state to its reset value, so all threads are stopped and every event is
disabled. The register file is undefined afterwards. A fabric reset alone
leaves threads, scheduling and events running. Only peripheral accesses that
are pending when the core sees the reset fail, and the host's own request in
flight is dropped.

After the reset
---------------

* After ``rst_fabric_n`` rises, a transfer in the first ``clk_fabric`` cycle
  is accepted and served, as long as the core is out of reset.
* After ``rst_core_n`` rises, the release passes ``rh_reset_sync`` (two
  ``clk_core`` edges) and then an ``rh_sync`` into the fabric domain (two
  ``clk_fabric`` edges). Until then the slave answers ERROR, for about 2
  ``clk_core`` cycles plus 2 to 3 ``clk_fabric`` cycles after the rise, or
  about 4 ``clk_fabric`` cycles at 80 and 50 MHz. A transfer in the first
  ``clk_fabric`` cycle after the release therefore gets ERROR. The first
  transfer after that time is served normally.
* After a core reset, the core accepts peripheral accesses into their slots as
  usual, but none reaches the bus until the master has finished any transfer
  it started before the reset.
* After a fabric reset the master is idle and serves the slots at once.


ECO revision
============

The ECO revision has the same ports, registers and address maps. Only the
host's data-memory transfers and the loads and stores of threads differ, as
below. Cycles are core cycles counted as in the host request table, where the
core takes the request in cycle 0.

Host data-memory transfers
--------------------------

A host data-memory transfer is answered in cycle ``6 + w``, where ``w`` is
the number of E cycles that the host waits for data-memory port 0 from its
first try in cycle 4. ``w`` is 0 unless a load or store of a thread with
HRT set is in E in cycle 4, whatever its address, and it is at most 10. ``hs_hreadyout`` stays low for the whole wait,
so a data phase can grow by up to seven ``clk_fabric`` cycles. The ECO
revision's specification gives the arbitration and the starvation counter.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome in the ECO revision
   * - Host and a thread with HRT set on data memory in one E cycle
     - The thread's access is made and the host waits. The order of the
       two accesses is that of their E cycles, so the thread's comes first.
   * - Host and a thread with HRT set, loading or storing outside data
       memory, in one E cycle
     - The thread's load or store goes on, the port stays unused in that
       cycle, and the host waits as for a data-memory access. The same holds
       for a misaligned load or store, which traps.
   * - Host and a thread with HRT clear on data memory in one E cycle
     - The host's access is made. The thread's access is refused and issued
       again, and it takes effect after the host's.
   * - Host grant and a load or store of any thread
     - The grant is announced three cycles ahead, and S withholds every load
       and store for one cycle, so the two never share an E cycle and no
       access is refused for a grant. Each host request gets at most one
       grant.
   * - HRT of a thread changing while the host waits
     - The flag registered at the start of each E cycle decides that cycle
   * - Core reset while the host waits
     - The transfer gets ERROR. A write that has not had its port cycle is
       not done.
   * - Fabric reset while the host waits
     - The request is dropped. A write is done in full if it had its port
       cycle before the core saw the reset, and not at all otherwise. The
       next request starts a new count.

As in the base revision, the host cannot choose its cycle against a thread's,
so the order of a host access and a thread access to one word is free at the
ports. The outcomes above are what a testbench that measures the host's wait
or the threads' retries can see.
