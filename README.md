# Railhead-MTC

Railhead-MTC is the CPU of an industrial drive microcontroller: an RV32IM core
with eight hardware thread contexts that share one in-order pipeline and switch
threads on any cycle at no cost. A hardware scheduler picks one ready thread a
cycle by fixed priority, earliest deadline, least laxity or guaranteed
percentage. Threads wake on 32 event inputs and sleep on WFI. The host loads code
and sets up threads through an AHB-Lite slave, and threads reach peripherals
through an AHB-Lite master. The block is implemented flat on sky130hd at 80 MHz
with ten SRAM macros. **Neither revision is signed off.** The base revision's
last full builds (clean-3, and clean-5 on the current flow, which repeated it)
end SIGNOFF OPEN with routing, antennas, DRC, LVS, setup slack, clocks and
slew open, and the ECO revision has passed its function
sign-off, and its database stage adds 71 cells to clean-5's final database that
the sign-off's equivalence and frozen checks accept (eco-3); with buffering and
a clone of the select gate, the ECO's sign-off on clean-5's database (eco-4)
passes equivalence and its cell goal (119 of 150) but fails frozen placement
(18 base cells moved), setup (-5.83 ns at ss) and the base's physical checks. A full run with the clock tree that
keeps every gate beside its registers (clean-6) passed the clock checks and
lowered router violations from 949 to 630, but left one clock gate unclocked,
so that tree is not in the flow. Release 1.0 has not been made.

![Routed base revision with fill, run clean-3](runs/layout.png)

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

Base figures come from clean-3, `make signoff` in a fresh clone with an empty
build folder on commit `0c09c53` (runs/clean-3.rst), unless the last column
names another run. `runs/signoff.csv` is recorded from clean-3. A full run
of place-19's placement (clean-4, commit `6690954`) routed far worse and was
stopped, so the flow went back to clean-3's placement and routing at
`4d34b4f`. clean-5, `make signoff` in a fresh clone of `4d34b4f`, repeated
clean-3 bit for bit through placement, gave the same global-route overflow
and router counts, and ended SIGNOFF OPEN with every recorded figure
unchanged (`record` passed; runs/clean-5.rst), so the base figures below hold
for both runs. `signoff run --release` on clean-5's build gives SIGNOFF FAIL
with the same seven checks failed. ECO function figures come from `make
eco-function` on commit `4d987f2`, and its database figures from eco-1 to
eco-3. Timing, power and IR drop rest on the SRAMs'
typical-only Liberty with a 10% derate and are estimates.

| Target (specification) | Limit | Base, `railhead` | ECO, `railhead_eco` | Run |
|---|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | 7 in the bench; 10 for a thread without the hard-real-time flag whose first instruction is a refused load (model only, DR-25) | bench, events run; model unit test |
| Woken divide behind another woken divide | 82 cycles, the stated exception | 82 | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | 99.75% and 99.55% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | 30, 20 | sign-off |
| Bench on the synthesized and final netlists | pass | pass | not run (no ECO final database) | sign-off, clean-3 |
| Equivalence, final netlist to synthesis and RTL | pass | pass | pass (6 of 6) for the 71-cell patch of clean-5's final database, before routing; eco-1's 73-cell patch failed (456 of 4,322 registers) | sign-off, clean-3; eco-3 |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | -0.50 ns extracted, 94 endpoints (repair-3 -0.45 ns on 41) | -5.83 ns, 714 endpoints (eco-4, on clean-5's database) | clean-3, eco-4 |
| Hold at every corner | 0 or more | +0.196 ns at ss, +0.105 ns at tt, +0.045 ns at ff | not run | clean-3 |
| Registers on port paths | within 0.5 ns (clk_core), 0.6 ns (clk_fabric) of the mean | 0.97 ns and 0.72 ns (repair-3 0.45 and 0.85) | not run | clean-3 |
| Clock pin slew at tt | 150 ps | 218 ps on 60 pins (repair-3 213 on 10) | not run | clean-3 |
| Slew and capacitance at every corner | Liberty and 0.75 ns | 589 slew and 27 capacitance misses at ss | not run | clean-3 |
| Port budgets, SDC, constraints and exceptions | as locked | pass | not run | sign-off, clean-3 |
| Routing on met1 to met4, zero DRC | 0 | 949 router violations after forty iterations, 912 in the sign-off's check, 223 in the DRC deck; global-route overflow 216 after the tree | 720 in the sign-off's check, 163 in the DRC deck (eco-4) | clean-3, eco-4 |
| Every macro pin connected | all inputs on routed nets | 0 faults | not run | `scripts/check_macro_pins.py`, clean-3 |
| Antennas | 0 | 164 nets (repair-3 175) | not run | clean-3 |
| LVS | clean | 64 shorts (repair-3 70) | not run | clean-3 |
| Utilization (plan's definition) | 45% routed | 40.8% (365,513 um2 of cells over 0.896 mm2) | not run | clean-3 |
| Outline | 3.5:1, die at most 3,609,500 um2 | die 3,519.92 x 1,025.44 um (3,609,467 um2), core 3.49:1 | same outline | clean-3 |
| Static IR drop per rail | 3% | 0.77% at 82.5 mW on the workload | not run | clean-3 |
| Synthesized cells | about 38,000 planned, 76,000 ceiling | 35,414 (32,489 logic) | 35,475 in a flat synthesis of the patched RTL (4 more flops) | clean-3; synthesis of the ECO RTL |
| ECO cells added or moved | 150 at most | n/a | 71 added (4 flops, 67 gates), none removed or moved, on clean-5's final database; `frozen` passes; eco-1 had copied 1,843; with the select clone and repair buffers 101 added and 18 moved (eco-4, goal 119; `frozen` placement fails) | eco-3, eco-4 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric, flushed | not run | `scripts/scan_shift.py`, clean-3 |

## Status

Closed:

- RTL of every unit at THREADS = 8, with the specification, interface and
  review table in `doc/`. The RTL is frozen at commit `1ac7907`.
- The self-checking testbench (twelve runs from the reference model's scripts),
  with coverage and mutants in CI for both revisions.
- Constraints for `func` and `shift`, the sign-off configuration, and the flow
  from synthesis to GDS with the designed floorplan, pins, power grid, taps,
  eight scan chains, a clock tree with trunks and port registers balanced, a
  repair stage that goes on routing, mends timing from extracted parasitics and
  puts diodes on antenna pins.
- `make signoff` from a fresh clone in an empty environment builds the block
  to GDS in one run of 3 h 44 min and runs the sign-off and the project's
  checks (clean-3); clean-5 repeated it bit for bit through placement and in
  the router's counts. Hold passes at every corner since the flow times the
  typical corner too.
- The ECO revision's rule, RTL, model and bench patches, and its function
  sign-off (lock, design, bench, coverage, mutants) in CI.
- Hand-off views: `make views` writes GDS, abstract LEF, Liberty at ss and ff,
  netlists, SPEF at three corners and the SDC of each mode, and `make
  views-check` reads them back (views-1 on repair-3; views-2 on clean-3).
- Integration notes for the chip team (doc/integration.rst).

Open (each stands in `signoff/pending`):

- Routing is not clean: 949 router violations after forty iterations in four
  runs of ten (clean-3), met1 shorts and spacing at cell pins in the hub
  columns, in tiles of 0.35 signal pins per um2 or more (place-18's map of
  repair-3). DRC (223) and LVS (64 shorts) follow from them. Each run of the
  router starts its schedule again, so its later rounds never run; one run
  of the schedule (clean-4) slowed to 19 to over 27 minutes a round from the
  tenth and could not end within a session. After the tree the global route
  leaves 216 overflow, most of it at the instruction band mouth. Pinning SRAM
  pin cells and padding pin-dense cells (place-19) routed far worse (clean-4)
  and is not used.
- Setup -0.50 ns at ss (94 endpoints), worst from a thread-select register of
  fetch to decode's control register, under a tree net with 1.3 pF and over
  1 ns of slew (`clkbuf_1_1_0_clk_core_root`).
- The clock tree: the tree step moves clock gates up the tree onto nets of the
  upper levels and the trunk. That loads those nets, leaves clock pins at
  218 ps of slew at tt, and port registers 0.97 ns (clk_core) and 0.72 ns
  (clk_fabric) from their mean. A redesign that keeps every gate beside its
  registers and balances by delay cells (cts-26, sources in `runs/cts-26/`)
  cut the clk_core spread at global route from 2.35 to 0.55 ns and the hold
  buffers from 555 to 48 on clean-3's placement, but raised the overflow from
  216 to 391 (cts-31), so it is not in the flow until a detailed route shows
  its cost. The clock check now fails SRAM read ports clocked after their
  capture flops (DR-32), which the flow's tree does at placement.
- 164 nets break the antenna rule, most on long nets into SRAM inputs; 589 slew
  and 27 capacitance misses at ss.
- Utilization is 40.8% against the 45% from which the plan derives the
  outline; the macro stacks fix the outline.
- The ECO revision's physical sign-off: its stage (`make eco`) patches at the
  source of the host announcement and the arbiter select, 71 cells that the
  sign-off's equivalence and frozen checks accept on clean-5's final database
  before routing (eco-3). Routed, the new gates of the smallest drive reach
  across the hub without buffers, and setup through them misses by 117 ns at
  slow; the stage's sizing-only repair cannot mend that. The hard-real-time flag bank lies over 700 um from the arbiter
  region, so DR-14's fix does not hold, and 33 new cells stand outside the
  region. The ECO's views and `signoff run --release` of the ECO revision
  have not run. In the ECO revision a thread without the hard-real-time flag can
  take 10 cycles to its first handler instruction when that is a data-memory
  load refused for the host (DR-25).
- The locked limits file of the ECO revision has no `[frozen]` table and no
  150-cell limit, so both stand in `signoff/railhead_eco.toml`; its `except`
  list is empty until the stage's final run names the cells that move.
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
`scripts/check_floorplan.py` with its self-test. `make place`, `make cts`,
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
| `doc/` | specification, interface, floorplan, design review, [integration notes](doc/integration.rst) |
| `runs/` | table of runs and a record of each run that decided something |
