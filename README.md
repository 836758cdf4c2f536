# Railhead-MTC

Railhead-MTC is the CPU of an industrial drive microcontroller: an RV32IM core
with eight hardware thread contexts that share one in-order pipeline and switch
threads on any cycle at no cost. A hardware scheduler picks one ready thread a
cycle by fixed priority, earliest deadline, least laxity or guaranteed
percentage. Threads wake on 32 event inputs and sleep on WFI. The host loads code
and sets up threads through an AHB-Lite slave, and threads reach peripherals
through an AHB-Lite master. The block is implemented flat on sky130hd at 80 MHz
with ten SRAM macros. **Neither revision is signed off.** The base revision's
last full build (clean-11, commit `35b7192`) ends SIGNOFF FAIL: routing,
antennas, DRC, LVS, setup slack (-0.481 ns), clock-pin slew (153 ps on one
pin) and slew and capacitance are open, and the record check failed against
clean-8's record, whose figures it improves (`--record` on the same build
then gave SIGNOFF OPEN with 22 passed). The logic checks (equivalence, RTL,
structure, crossings) pass, port registers lie within 0.36 ns of their mean,
and a core reset can no longer move the row of an SRAM write (DR-35). The ECO
revision, built on clean-8's final database (eco-8), ends SIGNOFF OPEN with
23 checks passed: equivalence, RTL, gate-level bench, frozen base and the
150-cell limit (139 cells added, none moved) pass; setup misses by 4.236 ns
at ss, and routing, antennas, DRC, LVS, clock-pin slew and slew and
capacitance are open as in the base. Since
`77d7885` the ECO's arbitration
reads only the E registers, so that its lane row select no longer waits for
the address decode (DR-27); that RTL passes the ECO's function sign-off but
has not yet been laid out. Release 1.0 has not been made.

![Routed base revision with fill, run clean-11](runs/layout.png)

## Revisions

- `railhead`, the base revision: host accesses to data memory win over thread
  loads and stores. Its RTL is in `rtl/` and is frozen.
- `railhead_eco`, the ECO revision: accesses of threads whose hard-real-time
  flag is set win over the host, and the host waits with `hs_hreadyout` low
  until a 3-bit starvation counter grants it once (doc/specification.rst and
  doc/interface.rst, sections on the ECO revision). Its RTL, model and bench are
  patches in `eco/` that `make eco-src` applies to a copy under `build/eco/src`.
  Both revisions have the same ports, pins and outline; the chip instantiates
  one of them (doc/integration.rst).

## Targets and results

Base figures come from clean-11, `make signoff` in a fresh clone with an empty
build folder on commit `35b7192` (runs/clean-11.rst), unless the last column
names another run; its base RTL is clean-8's. `runs/signoff.csv` is recorded
from clean-11 for the base and from eco-8 for the ECO revision. The
database handed off for the base is clean-11's, and its integration notes
(doc/integration.rst) are generated from that database and its sign-off. The
ECO revision's column, its `runs/signoff.csv` rows and its integration notes
(doc/integration_eco.rst) all describe eco-8's database, built on clean-8's
from the ECO RTL before `77d7885`; that database is no longer on this
machine, so no database of the ECO revision can be handed off until the ECO
stage runs again. ECO function
figures come from `make eco-function` on commit `77d7885`, and its database
figures from eco-8, on the RTL before `77d7885`, the ECO part of
clean-8's `make signoff` (stage at `a04417c`, run to the end from its first
repair, eco-7), signed off with the settings of `c1081b2` (runs/eco-8.rst). Timing, power and IR drop rest on the SRAMs' typical-only
Liberty with a 10% derate and are estimates.

| Target (specification) | Limit | Base, `railhead` | ECO, `railhead_eco` | Run |
|---|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | 7 in the bench; 10 for a thread without the hard-real-time flag whose first instruction is a refused load (model only, DR-25) | bench, events run; model unit test |
| Woken divide behind a lower-ranked thread's woken divide | 82 cycles, the stated exception | 82 | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | 99.76% and 99.56% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | 30, 20 | sign-off |
| Bench on the synthesized and final netlists | pass | pass | pass | sign-off, clean-11; eco-8 |
| Equivalence, final netlist to synthesis and RTL | pass | pass | pass (6 of 6) | sign-off, clean-11; eco-8 |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | -0.481 ns extracted, 27 endpoints (clean-8 -0.963 ns on 65) | -4.236 ns, 163 endpoints; the lane row select waited for the pipeline's data-memory decode, which `77d7885` takes out of the select (not laid out yet) | clean-11, eco-8 |
| Hold at every corner | 0 or more | +0.307 ns at ss, +0.139 ns at tt, +0.057 ns at ff | +0.311 ns at ss, +0.121 ns at tt, +0.049 ns at ff | clean-11, eco-8 |
| Registers on port paths | within 0.5 ns (clk_core), 0.6 ns (clk_fabric) of the mean | 0.28 and 0.36 ns | 0.34 ns | clean-11, eco-8 |
| Clock pin slew at tt | 150 ps | 153.05 ps on 1 pin (clean-8 585 ps on 8, from one leaf net routed 1,765 um for a 175 x 156 um pin box) | 585.83 ps on clean-8's 8 pins | clean-11, eco-8 |
| Slew and capacitance at every corner | Liberty and 0.75 ns | 306 slew and 16 capacitance misses at ss (clean-8 389 and 19) | 471 and 26 at ss | clean-11, eco-8 |
| Port budgets, SDC, constraints and exceptions | as locked | pass | pass | sign-off, clean-11; eco-8 |
| Routing on met1 to met4, zero DRC | 0 | 659 router violations after fifty iterations, 624 in the sign-off's check, 129 in the DRC deck; first global route's overflow 405 (clean-8 774, 179 and 698) | 795 router violations after the stage's last route, 757 in the sign-off's check, 233 in the DRC deck | clean-11, eco-8 |
| DRC around each SRAM, the kit's deck with pin and fill shapes as metal | 0 | 21 markers: via3.2 at (2,545.46, 552.78) um at lane 0's ring corner, 20 metal markers at two instruction banks' east corners and a register-file copy's north edge | not run | `scripts/drc_windows.py`, clean-12 (`99a66f1`, clean-11's flow) |
| Every macro pin connected | all inputs on routed nets | 0 faults | not run | `scripts/check_macro_pins.py`, clean-11 |
| Antennas | 0 | 159 nets (clean-8 137) | 124 nets | clean-11, eco-8 |
| LVS | clean | 45 shorts and one wire at a register-file copy's inner met1 (clean-8 57 shorts and 191 over an instruction bank) | 53 shorts, wires over the inner met1 of an instruction bank and a register-file copy | clean-11, eco-8 |
| Utilization (plan's definition) | 45% routed | 40.9% (366,356 um2 of cells over 0.896 mm2) | not read | clean-11 |
| Outline | 3.5:1, die at most 3,609,500 um2 | die 3,519.92 x 1,025.44 um (3,609,467 um2), core 3.49:1 | same outline | clean-11 |
| Static IR drop per rail | 3% | 0.79% at 84.9 mW on the workload | 0.80% at 85.4 mW | clean-11, eco-8 |
| Synthesized cells | about 38,000 planned, 76,000 ceiling | 35,824 (32,884 logic) | 35,720 in the flow's synthesis of the patched RTL of `77d7885` (18 more flops) | clean-11; synthesis of the ECO RTL |
| ECO cells added or moved | 150 at most | n/a | 139 added (the patch adds 93 before its repairs), none moved; 13 base cells removed and 15 resized; `frozen` passes | eco-8 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric, flushed | not run | `scripts/scan_shift.py`, clean-11 |
| SRAM row, data and mask pins stable under a core reset during a write | no change between edges | pass | pass | `scripts/sram_pins.py` on both revisions' RTL (fails on `656eb1b`) |
| RTL signals without a driver or with several | none | pass | pass | `scripts/rtl_drivers.py` on both revisions' RTL (fails with the tie of `pm_hmastlock` removed) |

## Status

Closed:

- RTL of every unit at THREADS = 8, with the specification, interface and
  review table in `doc/`. The RTL was frozen at commit `1ac7907` and changed
  once since, in `8194270`, so that the selects of an SRAM write's row and
  data come from flops without reset (DR-35).
- The self-checking testbench (twelve runs from the reference model's scripts),
  with coverage and mutants in CI for both revisions. The GP run holds eight
  CYCLE samples of a thread with a share of 1 to exactly 400 cycles apart, so
  an interval of 99 cycles fails it.
- `scripts/rtl_drivers.py` (`make check-rtl-drivers`, in CI for both
  revisions) fails on any RTL signal without a driver or with several.
  Synthesis ties an undriven net to 0, so a floating output shows only in the
  RTL, never in the netlist, the layout or the two-state bench.
- Constraints for `func` and `shift`, the sign-off configuration, and the flow
  from synthesis to GDS with the designed floorplan, pins, power grid, taps,
  eight scan chains, a clock tree with trunks and port registers balanced, a
  repair stage that goes on routing, mends timing from extracted parasitics and
  puts diodes on antenna pins.
- `make signoff` from a fresh clone in an empty environment builds the block
  to GDS in one run of 3 h 44 min and runs the sign-off and the project's
  checks (clean-3); clean-5 repeated it bit for bit through placement and in
  the router's counts. clean-8 ran the same way on this 15-core machine in
  3 h 0 min to GDS, with twelve threads for routing, and clean-11 in 5 h 38
  min, most of it in the slow last rounds of its five detailed routes. Hold
  passes at every corner since the flow times the typical corner too.
- The clock tree keeps every clock gate beside its registers, on a site of its
  own, and balances the branches by delay cells; the tree stage stops on any
  clock pin without a net (DR-33). Port registers lie within 0.36 ns of their
  mean, every SRAM read port is clocked ahead of its capture flops, and the
  logic checks pass (clean-11).
- A core reset clears only the chip select and write enable of an SRAM
  write. `scripts/sram_pins.py` (`make check-sram-pins`, in CI for both
  revisions) fails on the RTL of `656eb1b` and passes on both revisions now.
- The ECO revision's rule, RTL, model and bench patches, and its function
  sign-off (lock, design, bench, coverage, mutants) in CI. Since `77d7885` a
  load or store of a hard-real-time thread in E beats the host whatever its
  address, so the arbitration reads only the E registers; the host run's
  counter-region case fails on the previous rule and passes on this one.
- Hand-off views: `make views` writes GDS, abstract LEF, Liberty at ss and ff,
  netlists, SPEF at three corners and the SDC of each mode, and `make
  views-check` reads them back (views-1 on repair-3; views-2 on clean-3; 0 of
  74 checks failed on clean-8, on eco-8 and on clean-11's base).
- Integration notes for the chip team, generated by `make integration-notes`
  from a run's final database and sign-off reports: doc/integration.rst for
  the base revision (clean-11) and doc/integration_eco.rst for the ECO
  revision (eco-8, `REVISION=railhead_eco`). The generator names a sign-off
  report by its place in a checkout's build folder and stops if the notes
  would print a path of the machine that ran it (it stopped on a copy of
  clean-11's sign-off report with such a path added to a routing item).

Open (each stands in `signoff/pending`):

- Routing is not clean: 659 router violations after fifty iterations in five
  runs of ten, 624 in the sign-off's check (clean-11; clean-8 774), met1
  shorts and spacing at cell pins, most at the east end of the register
  channel and at the instruction band's mouth. DRC (129) and LVS (45 shorts,
  and one wire at a register-file copy's inner met1) follow from them. Each
  run of the router starts its schedule again, so its later rounds never
  run, and each run's tenth round takes 15 to 20 minutes on one or two busy
  threads. The first global route of clean-8 reported 698 overflow, 557 of
  its report's 714 over macros: the router kept its last round of rip-up,
  not its best, and its routes between the hub column and the instruction
  band cut across the banks' east corners, where the detailed router
  followed them (grt-7, DR-36). Since `35b7192` the global route stops after
  fifteen rounds: clean-11 gave 405 overflow (169 over macros) and fewer
  router violations than clean-8 after every route (1,156 against 1,722
  after the first), and the 191 LVS wires over an instruction bank are gone.
  Pinning SRAM pin cells and padding pin-dense cells (place-19) routed far
  worse (clean-4) and is not used.
- Setup -0.481 ns at ss (27 endpoints), worst into the enable of a clock gate
  whose clock arrives ahead of its registers. The repair after global routing
  ends at +0.09 ns, the routed database reads -0.513 ns before the routed
  repair, which only sizes cells (clean-11).
- Clock-pin slew 153.05 ps at tt on one pin against 150. The repair stage's
  long-net step routed five nets taken the long way again in guides over
  their pins, the data lanes' read-clock leaf among them (585 ps on 8 pins
  in clean-8).
- 159 nets break the antenna rule after 609 diodes, most on long nets into
  SRAM inputs and event registers (clean-8 137); 306 slew and 16 capacitance
  misses at ss.
- The sign-off's DRC takes the kit's SRAMs as black boxes and checks spacing
  only to their metal, so a via of the block beside an SRAM's own via is
  never judged there. `scripts/drc_windows.py` (`make check-drc-windows`, in
  `make checks` and `make eco-checks`) runs the kit's deck on a window around
  each SRAM of the final GDS instead, with pin and fill shapes drawn as metal.
  Its self-test adds a via3 0.1 um from an SRAM's own and finds via3.2 there.
  On clean-12's GDS (`make gds` on `99a66f1`, which repeats clean-11's
  counts) it finds 21 markers: via3.2 at (2,545.46, 552.78) um, beside the
  via3 array at the south-west corner of lane 0's supply ring, and 20 metal
  spacing and width markers at the east corners of two instruction banks and
  at a register-file copy's north edge. They are not yet compared with the
  sign-off's own DRC markers, and the ECO revision has no GDS to check.
- Utilization is 40.9% against the 45% from which the plan derives the
  outline; the macro stacks fix the outline.
- The ECO revision's physical sign-off (eco-8, SIGNOFF OPEN). Its RTL selects
  the lane row and data from copies without reset, and its stage (`make eco`)
  patches at the source of the host announcement, the arbiter select and the
  row select (18 registers and 75 gates on clean-8's database), gives nets
  that the incremental global route takes around the macros guides over
  their pins (eco-6, DR-34), and repairs twice from extracted parasitics.
  Setup misses by 4.236 ns at ss on 163 endpoints: a hard-real-time thread's
  data-memory access beat the host, so the lane row select waited for the
  pipeline's data-memory decode, and that path ran from the decode near the
  lanes to the ECO's gates in the arbiter region, west to the base's row
  multiplexers at the hub and east again to the lanes. `77d7885` decides from
  the E registers instead (DR-27); the ECO stage has not yet run on that
  RTL to its end, so the figures here are eco-8's; on clean-11's database
  the stage's patch with that RTL gave 18 registers and 60 gates, and the
  run was stopped in its first route. The ECO's cells are centred 456 um
  from the hard-real-time flag bank, so DR-14's fix does not hold. Routing,
  antennas, DRC, LVS, clock-pin slew and slew and capacitance are open as in
  the base. The ECO's views read back with 0 of 74 checks failed, and its
  integration notes are in doc/integration_eco.rst. `make eco-checks` fails
  its four-state check on the final netlist: `scan_out[2]`, `[3]`, `[4]` and
  `[7]` stay unknown with idle inputs, since those chains end on data flops
  without reset; clean-8's base final netlist shows the same, while the
  base's own check reads the synthesized netlist. `signoff run --release` of
  either revision has not run. In the ECO revision a thread without the
  hard-real-time flag can take 10 cycles to its first handler instruction
  when that is a data-memory load refused for the host (DR-25).
- The locked limits file of the ECO revision has no `[frozen]` table and no
  150-cell limit, so both stand in `signoff/railhead_eco.toml`, whose
  `except` list names the ECO's 18 registers and the 13 base cells that its
  patch removes (eco-8).
- The lock check reads N/A in a clone outside the project's working folder,
  where the locked limits cannot be found.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS signs the block off. It also uses OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Test command

```
bash .ci/run
```

It runs `signoff run signoff/railhead.toml --only lock,design,bench,coverage,mutants`,
the same checks of the ECO revision (`make eco-function`),
the flow through global placement (`make ci-flow`), `signoff run
signoff/railhead.toml --early` on the placed database, and
`scripts/check_floorplan.py` with its self-test, and `scripts/sram_pins.py`
and `scripts/rtl_drivers.py` on the RTL of both revisions, each with its
self-test on the base. `make place`, `make cts`,
`make route`, `make repair` and `make gds` run the flow stage by stage (the
repair stage runs ten more iterations of detailed routing on the routed
database, repairs timing from its extracted parasitics, which `ROUTED_REPAIR=0`
leaves out, and puts diodes on the pins that break an antenna rule), and
`make signoff` runs the whole sign-off and the project's own checks
(`flow/checks.mk`), then builds and signs off the ECO revision on the base's
final database (`make eco`, `flow/eco.mk`; `ECO_BASE_DB` names another base
database). `make congestion` routes the placed design globally with
the routing stage's settings and tables its overflow by region. `make views` builds the hand-off views of a revision
(`REVISION=railhead` or `railhead_eco`) into `build/handoff/`, and `make
views-check` reads them back; `make signoff` runs both after the sign-off.
`make density-map` draws density, pin density and router violations by tile.
`make integration-notes RUN=NAME` writes doc/integration.rst from its template
and a run's final database and sign-off reports (`REVISION=railhead_eco`:
doc/integration_eco.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `railhead` |
| `eco/` | the ECO revision's patches to the RTL, model and bench, and its design description |
| `tb/`, `tests/cases/` | testbench, its generated scripts and the test programs |
| `tests/` | benches of the project's own scan and four-state checks |
| `model/` | reference model, test assembler and script generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hook scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, design review, integration notes of the [base](doc/integration.rst) and [ECO](doc/integration_eco.rst) revisions |
| `runs/` | table of runs and a record of each run that decided something |
