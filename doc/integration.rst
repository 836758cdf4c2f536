########################
Railhead-MTC integration
########################

Railhead-MTC is delivered as a hard block for the strip between the flash
controller to the north and the motor-timer block to the south. It holds the
whole CPU with its ten SRAM macros, routes its signals on met1 to met4 and takes its
supply from met5 straps that run the whole length of the block, so the chip's
met5 grid joins it at the west and east edges only. There are two revisions,
the base revision ``railhead`` and the ECO revision ``railhead_eco``. They have
the same ports, pins, outline and straps, and the chip instantiates one of
them.


Status
======

Neither revision is signed off. The sign-off of the base revision ends SIGNOFF
OPEN, with routing, antennas, DRC, LVS, setup and hold slack, clocks and slew
open. Each open item stands with its figure in ``signoff/pending``, and the
README gives the same figures against the targets.

The figures in these notes come from run repair-3, the best routed database of
the base revision (``make signoff`` on commit ``d08c0c5``, from the repair stage
on, in the build folder of run clean-2). We read the final database with
``openroad -python`` and took the rest from that run's sign-off reports, as
listed under Sources at the end. The tables are replaced from each later
``make signoff``. The ECO revision has not been built yet, so no figure of it
is given.

``make views`` writes the hand-off views of a revision into
``build/handoff/REVISION/`` (``REVISION`` is ``railhead`` or ``railhead_eco``),
and ``make views-check`` reads each one back with the tool that consumes it and
holds it to the database (run views-1 on repair-3's database):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - Layout
     - GDS of the routed block with fill, and an abstract LEF with every
       signal pin on its edge and the met5 straps as ``VDD`` and ``VSS`` pins
   * - Timing models
     - Liberty at the slow and fast corners, each written with only its own
       corner loaded, for the functional mode
   * - Netlists
     - Verilog with and without supply pins
   * - Parasitics
     - SPEF at the slow (max RC), typical and fast (min RC) corners
   * - Constraints
     - the SDC of each mode and corner as the sign-off applied it

The timing models carry no on-chip-variation derate and list ``VDD`` and
``VSS`` as plain input pins. The LEF obstructs every layer over the whole
block, met5 included, apart from the strap pins.


Outline and pins
================

.. list-table:: Outline (repair-3)
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Die
     - 3,519.92 x 1,025.44 um (3.6095 mm2), origin at the lower left corner
   * - Core
     - (9.66, 10.88) to (3,510.26, 1,014.56), 3,500.60 x 1,003.68 um
   * - Aspect ratio
     - 3.43:1 for the die, 3.49:1 for the core
   * - Signal routing
     - met1 to met4, no signal wire on met5
   * - Supply
     - met1 rails, met4 straps, met5 straps that are the block's supply pins

Every layer up to met4 carries the block's signals and met5 carries its straps,
so no chip wire may cross the block. The east edge has no pins.

.. list-table:: Pins (repair-3)
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pin centres (um)
   * - West
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - met3
     - y 465.46 to 562.02
   * - North
     - ``hs_*``
     - 97
     - met2
     - x 1,451.99 to 1,785.03
   * - South
     - ``event_in[31:0]``, ``deadline_miss[7:0]``
     - 40
     - met2
     - x 1,451.99 to 1,785.03
   * - South
     - ``pm_*``
     - 112
     - met2
     - x 2,295.63 to 2,516.43

Pins sit on the die edge. A met2 pin is 0.14 um wide and 0.485 um deep, and a
met3 pin 0.30 um wide and 0.80 um deep. Neighbouring pins are at least 0.92 um
apart on met2 and 1.36 um on met3, two routing tracks in both cases.

``flow/scripts/pins.tcl`` holds each group to a span taken from the placed
macros, 15 um inside the hub column or band mouth that it serves: y 464.30 to
562.86 on the west edge, x 1,451.12 to 1,785.44 over the hub's west column
(north and south) and x 2,295.22 to 2,524.20 over the hub's east column
(south). The pin placer picks each pin's place inside its span, so a pin can
move between builds of the base revision. The spans are fixed, and the chip
must take exact positions from the DEF of the build that it instantiates. The
ECO revision keeps the base revision's pins.


Power
=====

The block has no core ring. Its met5 straps are horizontal, 1.6 um
wide and run from x = 0 to x = 3,519.92, the whole die. Each strap is a pin of
its net, drawn over its full length with a 1.6 x 1.6 um square at each end.
The chip's met5 grid must continue every strap from both of its ends, at the
same y and 1.6 um wide or wider. Nothing else feeds the block, and the sign-off
analysed it with the supply applied at exactly these 74 ends (``[power]`` in
``signoff/railhead.toml``, at x = 0.80 and x = 3,519.12).

The straps alternate, 27.2 um apart. VSS has 19 straps at y = 24.48 + 54.4 k
(k = 0 to 18) and VDD has 18 at y = 51.68 + 54.4 k (k = 0 to 17). Inside the
block, met4 straps at 54.4 um take the current down to the met1 rails, and each
SRAM's met4 ring is joined to the met5 straps that cross it.

At the workload's power each rail carries 45.9 mA. The table gives the current
that enters or leaves at each end, from the sign-off's static analysis.

.. csv-table:: Strap ends (repair-3, workload at tt)
   :header: "y (um)", "Net", "West end (mA)", "East end (mA)"
   :widths: 25 25 25 25

   "24.48", VSS, 0.48, 0.53
   "51.68", VDD, 0.67, 0.63
   "78.88", VSS, 0.65, 0.60
   "106.08", VDD, 0.82, 0.70
   "133.28", VSS, 0.91, 0.70
   "160.48", VDD, 1.34, 0.92
   "187.68", VSS, 1.84, 1.07
   "214.88", VDD, 3.03, 1.66
   "242.08", VSS, 4.88, 2.30
   "269.28", VDD, 2.93, 2.90
   "296.48", VSS, 1.81, 1.79
   "323.68", VDD, 1.32, 1.29
   "350.88", VSS, 0.91, 0.92
   "378.08", VDD, 0.82, 0.82
   "405.28", VSS, 0.66, 0.67
   "432.48", VDD, 0.68, 0.69
   "459.68", VSS, 0.77, 0.59
   "486.88", VDD, 1.03, 0.75
   "514.08", VSS, 0.81, 0.81
   "541.28", VDD, 1.02, 0.76
   "568.48", VSS, 0.78, 0.59
   "595.68", VDD, 0.68, 0.68
   "622.88", VSS, 0.66, 0.66
   "650.08", VDD, 0.82, 0.81
   "677.28", VSS, 0.91, 0.90
   "704.48", VDD, 1.33, 1.25
   "731.68", VSS, 1.82, 1.72
   "758.88", VDD, 2.97, 2.72
   "786.08", VSS, 4.87, 2.47
   "813.28", VDD, 2.97, 1.76
   "840.48", VSS, 1.82, 1.12
   "867.68", VDD, 1.32, 0.96
   "894.88", VSS, 0.90, 0.72
   "922.08", VDD, 0.81, 0.72
   "949.28", VSS, 0.64, 0.61
   "976.48", VDD, 0.66, 0.65
   "1,003.68", VSS, 0.47, 0.53

The west ends carry 25.2 mA of VDD and 26.6 mA of VSS, the east ends 20.7 and
19.3 mA. The largest current at one end is 4.88 mA (VSS, y = 242.08, west).

The specification allows a static drop of 3% per rail (54 mV at 1.8 V) from
the chip's supply to any cell. The block's own drop and the chip's drop up to
the strap ends add, so the chip's grid gets what the block leaves:

.. list-table:: Static drop at 45.9 mA a rail (repair-3)
   :header-rows: 1
   :widths: 12 40 16 32

   * - Rail
     - Worst drop in the block
     - Share of 3%
     - Left for the chip's grid
   * - VDD
     - 13.9 mV (0.77%)
     - 26%
     - 40.1 mV (2.23%)
   * - VSS
     - 12.5 mV (0.70%)
     - 23%
     - 41.5 mV (2.30%)

Both worst points lie in the register file's copy A, at (2,040.33, 795.65).
The current and the drop rest on the SRAMs' typical-only models and are
estimates (see Estimates).


Clocks
======

Both clocks enter on the west edge in the instruction band mouth and are
asynchronous to each other. Every crossing passes an ``rh_sync`` or is a word
held until a synchronized toggle qualifies it, so the chip may run them at any
phase.

.. list-table:: Clocks (repair-3)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``clk_core``
     - ``clk_fabric``
   * - Pin
     - met3, y 553.86
     - met3, y 476.34
   * - Period in function
     - 12.5 ns (80 MHz)
     - 20.0 ns (50 MHz)
   * - Period in shift
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
   * - Setup uncertainty, function and shift
     - 0.375 ns, 1.2 ns
     - 0.6 ns, 1.2 ns
   * - Hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - Sinks
     - 4,112 registers and 12 SRAM clock pins
     - 206 registers
   * - Mean arrival at the registers, ss, tt and ff
     - 5.33, 2.99 and 1.94 ns
     - 4.63, 2.60 and 1.67 ns
   * - Port registers from the mean at ss, and the limit
     - 0.45 ns (0.5)
     - 0.85 ns (0.6), open

Clock pins reach 213 ps of slew at tt against a limit of 150 ps (10 of 4,318
pins), which is open as well.

The port budgets below count from the mean arrival of the clock at the block's
registers, not from the clock pin. At chip level the block's clock pin is
therefore a sink with the insertion delay above, and the chip's tree must
balance it against the registers that exchange data with the block.


Resets
======

.. list-table:: Resets (repair-3)
   :header-rows: 1
   :widths: 16 22 28 34

   * - Port
     - Assertion
     - Release
     - Timed in the sign-off
   * - ``rst_core_n``
     - Asynchronous, at any time
     - Through ``rh_reset_sync``, two ``clk_core`` edges
     - ``set_max_delay`` 12.5 ns, no hold check. Recovery slack +9.95 ns at
       ss.
   * - ``rst_fabric_n`` (HRESETn)
     - Synchronous to ``clk_fabric``
     - Synchronous to ``clk_fabric``, within 10.0 ns of the edge
     - Input delay 10.0 ns (max) and 0.0 ns (min). Recovery slack +2.64 ns at
       ss, removal +0.287 ns at tt.

Both resets are active low, and either can be asserted alone. The rules that
the chip's reset controller and boot code must follow are these:

- Each reset is held low for at least four ``clk_fabric`` cycles (80 ns at
  50 MHz), so that the other domain's synchronizer sees it.
- After ``rst_fabric_n`` rises, a transfer in the first ``clk_fabric`` cycle is
  served, provided the core is out of reset.
- After ``rst_core_n`` rises, the slave answers every transfer with ERROR for
  two ``clk_core`` cycles plus two to three ``clk_fabric`` cycles, about four
  ``clk_fabric`` cycles at 80 and 50 MHz. Boot code must wait that long or
  repeat a transfer that gets ERROR.
- Instruction and data memory keep their contents through both resets, except
  a word whose write the reset cuts. The register file is undefined after a
  core reset.
- With ``scan_mode`` high both reset ports drive the flops directly, without
  the synchronizer. In function ``scan_mode`` and ``scan_en`` are held at 0.


Scan
====

The block has full scan in eight chains. Chains 0 to 6 are on ``clk_core`` and
chain 7 on ``clk_fabric``, so no chain mixes clocks and none needs a lockup
latch. The lengths below were traced from ``scan_out`` back to ``scan_in`` in
the final database, and ``scripts/scan_shift.py`` measured the same lengths in
its simulation of repair-3's netlist.

.. list-table:: Chains (repair-3)
   :header-rows: 1
   :widths: 12 22 14 26 26

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` pin, y (um)
     - ``scan_out`` pin, y (um)
   * - 0
     - ``clk_core``
     - 587
     - 466.82
     - 473.62
   * - 1
     - ``clk_core``
     - 587
     - 468.18
     - 474.98
   * - 2
     - ``clk_core``
     - 588
     - 469.54
     - 534.82
   * - 3
     - ``clk_core``
     - 587
     - 484.50
     - 494.02
   * - 4
     - ``clk_core``
     - 588
     - 536.18
     - 545.70
   * - 5
     - ``clk_core``
     - 587
     - 560.66
     - 559.30
   * - 6
     - ``clk_core``
     - 588
     - 557.94
     - 562.02
   * - 7
     - ``clk_fabric``
     - 206
     - 470.90
     - 556.58

The chains hold all 4,318 flops of the block, and none inverts. The chains are
stitched after global placement (``flow/scripts/scan_stitch.tcl``), so the lengths and the
order of flops can change between builds and must be taken from the netlist
of the build that the chip instantiates.

The tester works the chains as follows:

- ``scan_mode`` is 1 for the whole test. Both reset ports then reach the flops
  directly and are held high while the chains shift.
- ``scan_en`` at 1 shifts every chain and opens every clock gate, since it is
  the gates' test enable.
- Both clocks run at 40 ns (25 MHz) during shift. ``scan_in`` and ``scan_out``
  are budgeted at 20 ns of the 40 against the chain's own clock.
- A full load or unload takes 588 shift cycles (23.52 us). Chain 7 is loaded
  by the last 206 of them and unloaded by the first 206.

The sign-off times only function (``scan_mode`` and ``scan_en`` at 0) and
shift (both at 1). The shift mode times the functional paths too, at 40 ns
with ``scan_mode`` at 1, but a capture cycle with ``scan_en`` at 0 and a change
of ``scan_en`` are not timed. The tester should therefore change ``scan_en``
with both clocks low and capture at the shift period, the case nearest to what
was timed.

The SRAMs are not in the chains, and their selects are not gated by
``scan_mode``, so the macros can be read and written while the chains shift.
Memory contents must be reloaded after a scan test.


Port budgets
============

Every input, the clocks included, was timed with a ``sky130_fd_sc_hd__buf_2``
driving it and every port with a 10 fF load. A chip net with a weaker driver or a larger load must be
timed again at chip level. External delays count from the mean clock arrival
(see Clocks). The slack columns give the worst port path of repair-3, setup
at ss and hold at the corner named, in the function mode except for the scan
ports, whose slack is from the shift mode.

.. list-table:: Port budgets (repair-3)
   :header-rows: 1
   :widths: 26 12 20 18 24

   * - Ports
     - Clock
     - External delay, max and min (ns)
     - Setup slack at ss (ns)
     - Hold slack, worst corner (ns)
   * - ``hs_hsel``, ``hs_haddr``, ``hs_htrans``, ``hs_hwrite``, ``hs_hsize``,
       ``hs_hburst``, ``hs_hprot``, ``hs_hwdata``, ``hs_hready``
     - ``clk_fabric``
     - 10.0, 0.0
     - +5.46
     - -0.067 at tt (3 registers), open
   * - ``hs_hreadyout``, ``hs_hresp``, ``hs_hrdata``
     - ``clk_fabric``
     - 9.0, 0.0
     - +6.79
     - +0.235 at ff
   * - ``pm_hrdata``, ``pm_hready``, ``pm_hresp``
     - ``clk_fabric``
     - 8.0, 0.0
     - +7.65
     - +0.080 at tt
   * - ``pm_haddr``, ``pm_htrans``, ``pm_hwrite``, ``pm_hsize``,
       ``pm_hburst``, ``pm_hprot``, ``pm_hmastlock``, ``pm_hwdata``
     - ``clk_fabric``
     - 8.0, 0.0
     - +5.88
     - +0.135 at ff
   * - ``event_in``
     - ``clk_core``
     - 5.0, 0.0
     - +3.91
     - +0.048 at ff
   * - ``deadline_miss``
     - ``clk_core``
     - 5.6, 0.0
     - +4.50
     - +0.350 at ff
   * - ``rst_fabric_n``
     - ``clk_fabric``
     - 10.0, 0.0
     - +2.64 (recovery)
     - +0.287 at tt (removal)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 20.0, 0.0 in shift (6.25 in function)
     - +14.93
     - +0.150 at ff
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_fabric``
     - 20.0, 0.0 in shift (10.0 in function)
     - +13.36
     - +0.306 at tt
   * - ``scan_en``, ``scan_mode``
     - ``clk_core``
     - 6.25, 0.0
     - held constant
     - held constant
   * - ``rst_core_n``
     - none
     - ``set_max_delay`` 12.5 ns (40 ns in shift)
     - +9.95 (recovery)
     - not checked

The functional ports keep their budgets in the shift mode. The host inputs
miss hold at tt by 0.067 ns (``hs_htrans[1]`` into
``u_host_slave.state_q[1]``), a corner that the flow of repair-3 did not time.
The flow now times and repairs it as well, and until a build shows the miss
closed the host bus must hold its inputs at least 0.07 ns past the block's
mean ``clk_fabric`` arrival at tt.


Revisions
=========

The revisions differ only in the arbitration of data memory between the host
and the threads.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``railhead``
     - ``railhead_eco``
   * - Data memory, host against threads
     - The host wins. Each host access is announced three cycles ahead, so no
       thread access is refused.
     - Threads whose active hard-real-time flag is set win, and the host waits.
       A 3-bit starvation counter grants the host once.
   * - Host transfer to data memory
     - Answered in core cycle 6 after the core takes it, plus both crossings
     - More wait states (``hs_hreadyout`` low) while hard-real-time threads
       win
   * - Every other port and transfer
     - As the interface specification gives
     - Same protocol
   * - Cells
     - 35,414 after synthesis
     - The base revision's, with at most 150 cells added or moved around the
       data-memory arbiter
   * - Macros, clock tree, pins, straps, outline, placement
     - As above
     - Frozen from the base revision
   * - Scan chains
     - As above
     - The ECO's flops join existing chains, so the lengths come from its own
       netlist
   * - Sign-off configuration
     - ``signoff/railhead.toml``
     - Its own, with the same limits and a ``[frozen]`` table
   * - Status
     - Not signed off, figures from repair-3
     - Not built yet

The exact rule of the ECO revision, with the bound on the host's wait, is
given in the section ECO revision of the specification and in the ECO
revision's section of the interface specification.

Choosing a revision is choosing which GDS, netlist, parasitics, constraints and
views the chip instantiates. The ports, pins, outline and straps are the same,
so the chip's floorplan, grid and wiring do not change with the choice. Scan
patterns and chip-level timing must come from the chosen revision's own
files. Both revisions are delivered because the new rule awaits the customer's
functional-safety review.


Behaviour that system software must know
========================================

The interface specification defines every case below. These are the ones that
a programmer would not expect:

- A STOP written in the cycle in which a waiting START applies loses, and the
  thread ends running. Software must read STATE after a STOP and stop again if
  the thread is still running. A START for a running or sleeping thread is
  dropped, not held.
- STOP during a peripheral access stops the thread at once, but the access is
  still made on the bus, even one still waiting in its slot. A stopped thread's
  store therefore reaches the peripheral, and START waits until the transfer
  ends.
- A trap that reaches M in the cycle of the STOP write sets CAUSE and TRAP_PC,
  but the thread still ends stopped.
- A sleeping thread keeps the word after its WFI and does not fetch it again on
  wake, and a running thread may hold either the old or the new word while the
  host writes instruction memory. Software must therefore stop a thread, write
  its code and start it again.
- In the base revision the order of a host access and a thread access to one
  data-memory word is free.
- A host transfer waiting for the core when the core is reset gets ERROR, and a
  write may or may not have been done. A peripheral store answered with ERROR
  may or may not have changed the peripheral.
- The peripheral master serves its slots in scheduler rank order, so a
  low-ranked thread waits as long as higher-ranked threads keep requesting.
- A DEADLINE or RUNTIME write takes effect on the laxity load one cycle later.
  An event taken in that cycle loads the new DEADLINE with the old laxity. An
  EVMAP write in the cycle of an edge on the same event applies the old or the
  new mapping.
- ``event_in`` has no synchronizer and must be synchronous to ``clk_core``.
  Edges during a core reset are lost.
- A woken thread whose first instruction is a divide, behind another woken
  thread's divide, misses the 9-cycle event latency. The stated limit of that
  case is 82 cycles for a second thread that outranks the first, and the bench
  measured 82 (repair-3).
- The hard-real-time flags (HRT) have no effect on arbitration in the base
  revision.


Estimates
=========

The SRAM macros have typical-only Liberty models. The sign-off derates them by
10% at every corner, and the figures below rest on them, so they are estimates:

- Timing of every path that touches an SRAM, among them the half-cycle read
  paths from the macros' ``dout`` pins and the address and data paths into
  them.
- The delay of the register file's read-data pins, which are characterized up
  to 27.6 fF and drive up to 248 fF (26 pins over capacitance at ss).
- Power, 82.6 mW at tt on the workload, of which 59.3 mW is in the macros
  (their typical Liberty plus the specification's 5 mW for each 512x32 and
  256x32 macro and 2 mW for each 1024x8). The activity comes from a
  simulation without cell delays, so glitch power is left out.
- Everything that follows from that power: the 45.9 mA a rail, the strap-end
  currents, the static drop and the chip's share of the 3%.


Sources
=======

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figures
     - Read from (run repair-3)
   * - Outline, pins, straps, macro edges, chain lengths
     - ``6_final.odb``, read with ``openroad -python``. The chains were traced
       with the database reader of ``scripts/scan_shift.py``.
   * - Chain lengths by simulation
     - The logs of ``scripts/scan_shift.py`` (two seeds, 1,376 shift cycles)
   * - Current, drop, strap-end currents
     - ``build/signoff/railhead/ir/``, the logs and ``VDD.current.csv`` and
       ``VSS.current.csv`` (current in the outermost met5 segment of each strap)
   * - Clock arrival, spread, slew, sinks, slack, power, cell count
     - ``build/signoff/railhead/report.json`` and
       ``build/signoff/railhead/timing/MODE/CORNER/sta.tsv``
   * - Budgets, uncertainties, driver and load
     - ``constraints/func.sdc``, ``constraints/shift.sdc``,
       ``signoff/railhead.toml`` and ``signoff/railhead.limits.toml``
