#########
Floorplan
#########

Railhead-MTC is a strip of 3.5:1 between the flash controller to the north and
the motor-timer block to the south. Ten SRAM macros take two thirds of the core,
and the logic lives in the bands and columns that they leave. Data flows west to
east along a middle spine: instruction memory band, scheduler and decode,
register-file read, execute, data memory band. The flow scripts in ``flow/``
place every macro, pin, strap and placement cap by querying the database and
the macro LEFs, so the figures below follow from the rules stated here.


Core size
=========

The core is 7,610 sites by 369 rows, 3,500.6 x 1,003.7 um, in a die of
3,519.9 x 1,025.4 um (about 10 um all round for the pins).

The height is set by the two-high macro stacks. Each stack needs its two
macros, the band between them and a 20 um routing ring at both core edges:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Column
     - Macros (um)
     - Band or channel (um)
     - Stack with rings (um)
   * - Instruction memory, 2 x 416.54
     - 833.1
     - 128.6
     - 1,003.7
   * - Register file, 2 x 397.5
     - 795.0
     - 168.3
     - 1,003.7
   * - Data memory, 2 x 446.46
     - 892.9
     - 64.1
     - 1,003.7

369 rows (1,003.7 um) is the least height that keeps every ring at 20 um or
more once the macro top edges sit on their routing grid (below). The width is
the sum of the columns:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Column
     - Width (um)
     - x from (um)
   * - West ring
     - 20.2
     - 9.7
   * - Instruction memory, 2 x 683.1 and a 40 um gap
     - 1,406.2
     - 29.9
   * - Hub west column
     - 364.3
     - 1,436.1
   * - Register file, 479.78
     - 479.8
     - 1,800.4
   * - Hub east column
     - 259.0
     - 2,280.2
   * - Data memory, 2 x 455.3 and a 40 um gap
     - 950.7
     - 2,539.2
   * - East ring
     - 20.3
     - 3,489.9

The core is 3.49:1. It is no smaller than the macros, rings and hub columns
need, so it stays fixed when the cell area moves.

The register-file column divides the hub between its west and east columns. At
widths of 304 and 319 um the west column held 148,000 um2 of cells (54% of its
rows) and the east column 119,000 um2 (41%) in run place-8, and the west
column overflowed in global routing while the east one did not. The column
therefore moved 60 um east, which brings them to about 45% and 52%.


Macros
======

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 30

   * - Instance
     - Orient
     - x (um)
     - y (um)
     - Faces
   * - ``u_fetch.u_imem.u_bank0``
     - MY
     - 29.90
     - 577.86
     - port 0 south, left-edge pins east
   * - ``u_fetch.u_imem.u_bank1``
     - MY
     - 753.02
     - 577.86
     - port 0 south, left-edge pins east
   * - ``u_fetch.u_imem.u_bank2``
     - R180
     - 29.90
     - 32.76
     - port 0 north, left-edge pins east
   * - ``u_fetch.u_imem.u_bank3``
     - R180
     - 753.02
     - 32.76
     - port 0 north, left-edge pins east
   * - ``u_operand.u_regfile.u_copy_a``
     - MX
     - 1,800.44
     - 596.90
     - read port south
   * - ``u_operand.u_regfile.u_copy_b``
     - R0
     - 1,800.44
     - 31.10
     - read port north
   * - ``u_lsu.u_dmem.u_lane0``
     - R0
     - 2,539.20
     - 547.94
     - port 0 south
   * - ``u_lsu.u_dmem.u_lane1``
     - R0
     - 3,034.62
     - 547.94
     - port 0 south
   * - ``u_lsu.u_dmem.u_lane2``
     - MX
     - 2,539.20
     - 37.34
     - port 0 north
   * - ``u_lsu.u_dmem.u_lane3``
     - MX
     - 3,034.62
     - 37.34
     - port 0 north

``flow/scripts/macros.tcl`` reads the side of ``din0``, ``dout1`` and ``csb0``
from each master and picks the orientation that turns them as listed:

- Port 0 of each instruction bank faces the band between the rows, where fetch
  arbitration, the prefetch buffers and the instruction select sit.
- Every bank is mirrored, so its left-edge pins (``addr0[8:2]``, ``csb0``,
  ``web0``, ``clk0``) face east. The west column's face the 40 um column gap
  and the east column's face the hub's west column, where the bank arbitration
  sits. Until run place-11 the east column faced the gap as well, and its bank
  addresses ran the length of the band from the hub (see Mouths and channels).
- Copy A of the register file stands against the north ring in MX and copy B
  against the south ring in R0, so both read ports face the middle channel in
  line with the bands. The write-back bus reaches each port 0 through the ring.
- The data lanes face the data band with port 0. The left-edge pins of the west
  lanes face the hub's east column, where the arbiter sits.

Each macro is flush with its ring. Every macro top edge lies 0.8 um above a
multiple of 6.9 um in die coordinates, the offset with which sky130hd SRAM
blocks have routed clean (offsets of 2.5 and 3.6 um overflowed). x origins are
on the 0.46 um site grid.

Rings and keep-outs
-------------------

- The 20 um ring between every macro and the core edge carries routing only.
  The tied port 1 inputs that face the edge (3 on each instruction bank's top
  edge, 6 on the right edge of each west bank, 3 on each data lane's top edge
  and 9 on the right edge of the east lanes) are reached through it. The east
  banks' 6 right-edge inputs face the column gap.
- A 10 um keep-out surrounds every macro. ``flow/scripts/tapcell.tcl`` cuts the
  rows under each macro and its keep-out, and runs the cut on to the core edge
  where only the ring would be left, so the ring has no rows and no row shorter
  than 14 um stays beside a macro.
- Soft placement blockages cover the two 40 um column gaps of each array. Global
  placement leaves them to the left-edge pin wiring, and the legalizer may still
  use them.

Placement caps
--------------

Partial blockages cap what global placement may put in the bands and the
channel. The placer reads a cap as a share of its target density (0.55), so a
cap of 55% allows about 30% of the rows. At a target density of 0.5 the hub's
west column filled, and the placer spread scheduler logic into the band and the
channel (run place-7 has the count), so the target rose to 0.55 and the caps
were rescaled to keep the bands' share. The legalizer would treat them as hard blockages,
so they are removed before legalization.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Region
     - Cap
     - Meant for
   * - Instruction band
     - 55%
     - fetch and the D-stage instruction select, about 50,000 um2
   * - Register channel
     - 15%
     - operand capture and forwarding, about 12,000 um2
   * - Data band
     - 45%
     - lane drivers and capture flops
   * - Arbiter region, 160 x 160 um
     - 45%
     - data-memory arbiter, with room for the ECO

Without the caps the placer used the bands as overflow space for hub logic (the
scheduler's parameter registers ended up in the instruction band), which added
both cell pins and crossing nets where the tracks are fewest. In run place-4 the
arbiter region was placed at 32.7%.


Mouths and channels
===================

Every net between a band and the hub crosses the band mouth on a horizontal
layer, since the SRAMs block met1 to met4 over their whole area. A mouth offers
met1 at 0.34 um and met3 at 0.68 um. The routing stage derates met1 by 45% and
met3 by 10% (``flow/scripts/pre_global_route.tcl``), so a mouth of height h
carries about 1.6 h + 1.3 h tracks. The net count below takes every net with
pins on both sides of the mouth and at least one pin within its height.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 14 22

   * - Mouth
     - Height (um)
     - met1 tracks
     - met3 tracks
     - Derated total
     - Nets (run place-4)
   * - Instruction band, east end
     - 128.6
     - 378
     - 189
     - 378
     - 640
   * - Register channel, west side
     - 168.3
     - 494
     - 247
     - 494
     - 575
   * - Register channel, east side
     - 168.3
     - 494
     - 247
     - 494
     - 444
   * - Data band, west end
     - 64.1
     - 188
     - 94
     - 188
     - 278

The instruction band mouth carries 1.7 times its tracks and the register
channel's west side 1.2 times. Global routing of the placed database with the
routing stage's layer settings (``make congestion`` as it ran until place-17, ten rip-up rounds, clock
nets left out until the tree exists) gives this overflow, in gcells of 6.9 um:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Overflow, no caps (nocaps-4)
     - Overflow, caps (place-4)
     - Overflowed gcells (place-4)
   * - Instruction band mouth
     - 503
     - 460
     - 119
   * - Instruction band
     - 5,258
     - 2,901
     - 1,309
   * - Register channel
     - 4,366
     - 864
     - 561
   * - Data band mouth
     - 29
     - 64
     - 37
   * - Data band
     - 79
     - 261
     - 180
   * - Hub west column
     - 590
     - 803
     - 640
   * - Hub east column
     - 291
     - 76
     - 59
   * - Over macros and rings
     - 23,281
     - 11,272
     - 8,552
   * - Total
     - 36,885
     - 16,701
     -

The caps halve the overflow, but the instruction band and its mouth still
overflowed, and the overflow over the macros is the router's detour for the
nets that found no track in the bands. Two changes followed. The instruction
select and predecode were split by band half, so that entry 0 of every buffer
stays with the west banks and entry 1 with the east banks (run place-8), and
the register-file column moved 60 um east to widen the hub's west column (run
place-9). The total fell from 8,575 (place-7) to 5,733 at placement.

With the clock nets in and met1 and met2 derated by the platform's 20%, thirty
rounds of the routing stage left 2,352 overflow (runs grt-3 and route-1). Its
congestion report puts 1,727 of 2,268 inside the east instruction banks, on
only 49 nets. Most of them were bank addresses from the arbitration in the
hub's west column to the banks' left-edge pins at the column gap, which the
router took over the bank rather than along the band. With the east column
mirrored so that those pins face the hub (run place-11), the same stage leaves
1,092, and its report 778, with 394 on 25 nets over the banks and most of the
rest at the register file's and the banks' pin edges (run grt-4). With met1 and
met2 derated as detailed routing finds them the overflow is still 9,436, so the
hub columns stay short of tracks once cell pins are counted.

Later floorplans (the band mouth cap of place-14) left 4 at the instruction
band mouth after ten rounds. Since run place-17 ``make congestion`` routes with
the routing stage's own thirty rounds, and the placed design then routes with no
overflow at all (clean-2's placement; none at the mouths on two other
placements, whose ten-round figures were 22 and 10). After the tree, with the
clock nets in, the routing stage's global route still leaves 123 overflow, 5 of
it at the instruction band mouth (clean-2).

Density in the hub columns
==========================

Detailed routing fails in the hub columns, not in the bands. Of the 1,238
violations that the router left on repair-3's routed database, 703 are met1
shorts and 275 met1 spacing faults, and 849 of those 978 lie within 1 um of a
pin of one of their own nets, so they are pin-access faults. Counted in tiles
of 20 um (``make density-map``, run place-18), they follow the density of
signal pins far more than the cell density:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Signal pins per um2 of rows
     - Tiles
     - Violations
     - Per tile
   * - below 0.20
     - 1,390
     - 8
     - 0.01
   * - 0.20 to 0.30
     - 576
     - 329
     - 0.57
   * - 0.30 to 0.35
     - 118
     - 182
     - 1.54
   * - 0.35 and more
     - 94
     - 719
     - 7.65

Tiles of 80% cell density and more hold fewer violations (0.40 a tile) than
tiles of 60 to 80% (1.2 to 2.0), so density alone is not the cause. In the 30
tiles with ten violations or more, the one- to four-input gates at drive 1
(``nand2_1``, ``nor2_1``, ``nand3_1`` and the like, about 0.8 pins per um2)
make up 61% of the cells, against 48% in tiles of 50% density or more without
violations. Repair buffers are 14% of the cells there and 16% elsewhere, and
the diodes 0.27 and 0.23 a tile, so neither piles up. Fill is inserted after
detailed routing and plays no part.

We tried keeping pin-dense cells apart rather than spreading the hub. Every
master with 0.6 signal pins per um2 or more got one site of padding on its
right in legalization (place-19), so no two such gates abutted. Routed together
with the SRAM pin cells below (clean-4), that placement left 293 global-route
overflow after the tree and 8,398 router violations after ten rounds, against
clean-3's 216 and 1,861, so the flow no longer pads. Padding every cell
(place-15, route-12) lengthened the global route by 8% and routed worse, and a
density cap on the hub rows in line with the register channel (place-20)
pushed hub logic into the instruction band, which then overflowed. The hub
columns need a floorplan change within the locked outline.


SRAM pin wires
==============

In place-19 the capture flop of every read-data bit of the register file and
the data memory, and the last driver of every SRAM input, were placed beside
their pins before global placement and held there until the repair at
placement. A driver whose only load was the macro was moved, and a net that
also reached another macro or other logic got a ``buf_4`` for this macro's
pins. That placement routed far worse (clean-4), so the flow no longer does
it, and the wires below are left to the placer as in clean-3. Instruction-bank read data goes to the prefetch entries of all
eight threads and the host read register behind a bank select, nine flops a
bit, so those flops stay with the placer in the instruction band.

Read data leaves a macro after the falling edge and is captured at the next
rising edge. The half cycle (6.25 ns) less the macro's output delay (0.484 ns at
its largest load, 0.53 ns with the 10% derate) and the 0.375 ns of
uncertainty leaves over 5 ns, far more
than any wire in the core needs, so the bound on the output wire is the
macro's capacitance limit of 27.56 fF, the last point of its delay table. A
flop's D pin takes 1.7 fF. In repair-3's extracted parasitics a read-data net
carried 0.20 fF per um of the distance from its pin to its farthest load
(median), and 0.245 fF per um at the 90th percentile, since routes detour.

Inputs carry 0.06 um2 of gate in the macro LEF copies. met3 and met4 are
0.8 um thick, so a wire on them has 1.6 um2 of side area per um of length. The side-area
ratio limit of 400 then allows 15 um on one layer without the driver's
diffusion, and the 2,956 that a ``buf_4`` output (0.891 um2 of diffusion)
gives allows 111 um.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Wire
     - Bound
     - Derived from
     - Placed (place-19)
   * - Read data, pin to capture flop
     - 50 um
     - (27.56 - 1.7) fF / 0.245 fF/um = 105 um, halved for detours
     - 30 um at most (register file), 32 um (data memory)
   * - Input, driver to pin
     - 111 um from a ``buf_4`` (15 um on a layer that the driver does not reach)
     - antenna side-area ratio
     - 35 um at most (instruction banks, data lanes), 269 um (register file port 0)

Read data of the instruction banks runs up to 163 um to its farthest load and
puts 1 to 7 pins a bank over 27.56 fF at placement, in place-19 as in
clean-3. The register file's port 0 (write data, write address, enables) faces
the routing ring, which has no rows, so its buffers stand at the corners of the
hub columns, up to 269 um from the pins. Those wires exceed the antenna bound
by the floorplan, and their pins keep needing diodes or a layer change near
the macro.


Utilization
===========

Utilization is the standard-cell area (taps, ties, clock and repair buffers
included, fill and decap excluded) over the rows that remain after the macros,
their keep-outs, the ring and the short rows are cut, 0.8863 mm2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database (run place-4)
     - Cells
     - Area (um2)
     - Utilization
   * - Synthesis netlist, no taps
     - 35,529
     - 247,700
     - 27.9%
   * - Placed, with 12,001 taps
     - 52,054
     - 340,556
     - 38.4%
   * - Routed (run route-5), with taps and fill left out
     - not read
     - 364,000
     - 40.6%
   * - Routed (run route-8), with taps and fill left out
     - not read
     - 368,000
     - 41.0%
   * - Routed (run route-9, repair at global route), with taps and fill left out
     - not read
     - 379,000
     - 42.3%

The tree and hold repair added about 2 points, and neither route-5 nor route-8
repaired timing after global routing, so the routed database stands at 41.0%
against the 45% that the plan assumes. The placeable area is counted here as the
core less the macros with their keep-outs and the ring (0.896 mm2), and the
table's earlier rows use the rows that remain (0.8863 mm2).


Outline at RTL freeze
=====================

The outline is derived from the cell area of the routed database at RTL freeze
(run route-8, 0.368 mm2). At 45% that area needs 0.818 mm2 of placeable area.
The height cannot go below 1,003.7 um, since the two-high macro stacks with
their bands and rings need it (see Core size), and at 3.5:1 that height gives a
core of 3,500.6 um, whose placeable area is 0.896 mm2. That is more than the
cells need, so the least outline the macros allow is kept, and the outline did
not move:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - From
   * - Cell area, routed
     - 0.368 mm2
     - route-8
   * - Placeable area needed at 45%
     - 0.818 mm2
     - cell area / 0.45
   * - Least core height
     - 1,003.7 um
     - macro stacks, bands, rings
   * - Core at 3.5:1
     - 3,500.6 x 1,003.7 um
     - 7,610 sites by 369 rows
   * - Placeable area of that core
     - 0.896 mm2
     - core less macros, keep-outs and ring
   * - Die
     - 3,519.92 x 1,025.44 um
     - core with about 10 um for the pins
   * - Utilization
     - 41.0%
     - below the plan's 45%

A core large enough to need a taller outline would take 0.403 mm2 of cells.
route-9, which adds the repair at global routing, holds 0.379 mm2 and needs
0.842 mm2, so the outline stands.


Pins
====

Pins are placed by ``flow/scripts/pins.tcl`` as constraints for the pin placer,
on met3 on the west edge and on met2 on the north and south edges. Each span is
taken from the placed macros, with 15 um kept clear at both ends.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Span
   * - West
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - instruction band mouth, y 464.3 to 562.9
   * - North
     - ``hs_*`` (97)
     - hub west column, x 1,451.1 to 1,785.4
   * - South
     - ``event_in[31:0]``, ``deadline_miss[7:0]``
     - hub west column, x 1,451.1 to 1,785.4
   * - South
     - ``pm_*`` (112)
     - hub east column, x 2,295.2 to 2,524.2

No signal is routed above met4 (``MAX_ROUTING_LAYER``). met5 carries only the
power grid.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - met1
     - horizontal
     - 0.48
     - 2.72
     - followpins on every row
   * - met4
     - vertical
     - 1.6
     - 54.4
     - from the rails to met5, cut around the macros
   * - met5
     - horizontal
     - 1.6
     - 54.4
     - block supply pins, 18 for VDD and 19 for VSS, to the die edge

The met5 straps run the whole length of the block and are its supply pins. The
chip grid feeds each rail at both ends of every strap and nowhere else. Where a
strap crosses a macro it is joined to the macro's met4 ring, so the SRAMs draw
their current straight from met5.

The drop estimate takes 80 mW at 1.8 V (44.4 mA a rail) shared by 18 straps
(VDD has 18, VSS 19),
with the macros at their budgets (5 mW for each 512x32 and 256x32, 2 mW for each
1024x8) over their columns, and the logic split 25% in the instruction band,
65% in the hub and 10% in the data band. A 1.6 um met5 strap has 17.8 mohm/um,
so a 3.5 mm strap fed at both ends drops 22.7 mV (1.26%) at x = 1,820 um. With
all the logic in the hub it would be 1.44%, and with a uniform load 1.07%. The
met4 straps add about 0.05 mV over their 27 um to the next met5 strap, and the
met1 rails about 0.01 mV between met4 straps. The total stays under half of the
3% that the specification allows, so we keep the narrowest met5 strap (1.6 um)
at 18 or 19 a rail. The met4 pitch is twice the stock one, because met4 only carries
the current over 27 um and its tracks are needed for signals.


Taps
====

``sky130_fd_sc_hd__tapvpwrvgnd_1`` cells are placed by the tapcell command at a
distance of 14 um, staggered between alternate rows, so that every cell lies
within 15 um of a tap along both of its wells. The row cutting above leaves no
row shorter than 14 um, so no row beside a macro goes without a tap. The early
sign-off run judges the rule on the placed database.


Scan
====

Every flop is replaced by its ``sky130_fd_sc_hd__sdf*`` twin right after the
floorplan is made (``flow/scripts/scan_replace.tcl``), with ``SCE`` on
``scan_en``. Enable flops (``edfxtp``) are kept out of synthesis, because their
scan twin puts a second mux in the data path. Clock gates come from the
``rh_clock_gate`` wrappers with ``scan_en`` as test enable, so the flow infers
none.

The chains are stitched after the first global placement
(``flow/scripts/scan_stitch.tcl``). The flops of each clock are sorted into
horizontal bands of equal count, one a chain. A chain runs east along the lower
half of its band and back west along the upper half, so both of its ends lie
near the west edge, where ``scan_in`` and ``scan_out`` are. A chain never ends on
an ``rh_sync`` or ``rh_reset_sync`` first stage (``meta_q``). ``scan_out`` is
tied low in the RTL, and the stitch moves it from its tie cell to the last flop
of its chain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Chain
     - Clock
     - Flops
     - Band (south to north)
   * - 0 to 6
     - ``clk_core``
     - 587 or 588
     - seven bands of equal count over the 4,111 core flops
   * - 7
     - ``clk_fabric``
     - 206
     - all fabric flops

The counts are from run place-4. Chain lengths within a clock differ by one
flop at most. Every flop is in a chain, and the flow stops if a flop is clocked
by neither clock.


Clock structure
===============

Both clock pins enter on the west edge in the instruction band mouth.

- ``clk_core`` clocks 4,111 flops, 109 clock gates (``rh_clock_gate``) and 12
  SRAM clock pins: ``clk0`` of all ten macros and ``clk1`` of both register-file
  copies. The instruction and data memories' ``clk1`` are tied low in the RTL and
  stay off the tree.
- ``clk_fabric`` clocks 206 flops and 5 clock gates in the host slave and the
  peripheral master.
- Every SRAM read is captured half a cycle after the falling edge, so an SRAM
  clock pin must never be clocked after the flops that capture its data, or the
  half-cycle path loses the difference.

The tree is built around ORFS's tree builder in three steps, and the repair
stage after routing routes the longest clock nets again:

- ``flow/scripts/pre_cts.tcl`` puts a ``clkbuf_16`` beside each clock pin,
  because the port's ``buf_2`` driver cannot drive a net across the strip, and a
  straight trunk of ``clkbuf_16`` at most 500 um apart from there to the centre
  of the clock's registers. It takes the 12 SRAM clock pins off the clock and
  notes, for each read port, the flops within four cells of its read data. It
  places every clock gate at the centre of its registers, on a site that no
  other cell holds. The registers of a gate that span more than 500 um (width
  plus height) are split at the widest gap until no group spans more, and each
  further group gets a clone of the gate.
- The builder makes one tree below the trunk's end and one below each clock
  gate, with sink clustering, a buffer at most every 250 um and no non-default
  rule, and does not count the delay below a gate when it balances
  (``-no_insertion_delay``).
- ``flow/scripts/post_cts.tcl`` stops the stage if a register or clock-gate
  clock pin has no net, then runs ``flow/scripts/clock_taps.tcl``. That script
  holds every clock net to 0.20 ns of slew at ss with placement parasitics, by
  sizing its driver up to ``clkbuf_16`` or ``sdlclkp_4`` or by giving the driver
  a twin for the loads beyond the widest gap. It delays each branch whose
  registers all arrive more than 0.40 ns ahead of the latest register of their
  clock with ``clkdlybuf4s50_1`` (0.8 ns at ss) and ``clkdlybuf4s25_1`` (0.48 ns)
  cells and a ``clkbuf_16`` at the branch's top. It joins each SRAM clock pin to
  the latest ungated net whose driver lies within 250 um and that still arrives
  0.15 ns ahead of the earliest flop that captures its read data, and moves the
  pin up the tree while it arrives later once all pins hang. Early registers on
  port paths then share a ``clkbuf_4`` until none lies more than 0.2 ns ahead of
  the mean arrival of its clock's registers. ``post_cts.tcl`` then reads the SDC
  again with the tree built (the port budgets count from the mean clock
  arrival), repairs setup and hold with a 0.05 ns hold margin, legalizes, and
  stops the stage if any clock pin, SRAM pins included, has no net.

After detailed routing, the repair stage takes the wire off every net whose
wire is longer than three times its pin box plus 300 um, clock nets included,
and routes it again in guides over that box and 15 um around it.

In clean-11, 109 ``clk_core`` and 5 ``clk_fabric`` gates got 54 clones, the
slew step sized 106 drivers and twinned 37, the branch step added 287 cells,
and every SRAM read port was clocked 0.22 to 1.32 ns ahead of its capture
flops. The sign-off gave a mean arrival at ss of 5.98 ns on ``clk_core`` and
4.34 ns on ``clk_fabric``. The long-net step routed 5 nets again, a
``clk_core`` trunk and the data lanes' read-clock leaf among them.


Runs quoted here
================

All runs are at full size with the slow and fast corners, on eight threads
unless noted. Runs up to place-7 share one RTL, and later runs the RTL with the
instruction select split by band half.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Flow
   * - place-4
     - ``make place`` as committed (a rerun gave the same figures)
   * - nocaps-4
     - as place-4, with every placement cap off
   * - place-8, place-9
     - ``make congestion`` in a build folder of its own, see runs/
   * - grt-3
     - the tree step and ``make congestion``'s global route on its database
   * - route-1 to route-5
     - the routing stage; route-5 on fourteen threads with five detailed-route
       iterations, see runs/
   * - place-11, cts-6, grt-4
     - the floorplan with the east banks facing the hub, its tree and the
       routing stage's global route, in build folders of their own, see runs/
   * - place-18 to place-21
     - ``make density-map`` on repair-3's routed database, then ``make
       place``, ``make congestion`` and ``make place-report`` on three
       threads, see runs/
   * - clean-11
     - ``make signoff`` in a fresh clone with an empty build folder, see
       runs/
