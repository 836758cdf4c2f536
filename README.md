# Railhead-MTC

Railhead-MTC is the CPU of an industrial drive microcontroller: an RV32IM core
with eight hardware thread contexts that share one in-order pipeline and switch
threads on any cycle at no cost. A hardware scheduler picks one ready thread a
cycle by fixed priority, earliest deadline, least laxity or guaranteed
percentage. Threads wake on 32 event inputs and sleep on WFI. The host loads code
and sets up threads through an AHB-Lite slave, and threads reach peripherals
through an AHB-Lite master. The block is implemented flat on sky130hd at 80 MHz
with ten SRAM macros. **Neither revision is signed off.** The base revision's
last full build (clean-7, commit `28946be`) ends SIGNOFF FAIL: routing,
antennas, DRC, LVS, setup slack, one clock pin's slew and slew and
capacitance are open, and the record check failed against the previous
record. Its clock tree keeps every gate beside its registers, the logic
checks (equivalence, RTL, structure, crossings) pass, and port registers lie
within 0.30 ns of their mean. The ECO revision has passed its function
sign-off, and on clean-5's final database its stage passes equivalence,
frozen placement and the cell goal (102 of 150, eco-5), but setup misses by
10.14 ns at ss, since the ECO's routes take some of its nets the long way.
Release 1.0 has not been made.

![Routed base revision with fill, run clean-7](runs/layout.png)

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

Base figures come from clean-7, `make signoff` in a fresh clone with an empty
build folder on commit `28946be` (runs/clean-7.rst), unless the last column
names another run. `runs/signoff.csv` is recorded from clean-7. ECO function figures come from `make eco-function` on commit
`4d987f2`, and its database figures from eco-5 (the ECO stage on clean-5's
final database; the ECO part of clean-7 had not ended when these figures
were written). Timing, power and IR drop rest on the SRAMs' typical-only
Liberty with a 10% derate and are estimates.

| Target (specification) | Limit | Base, `railhead` | ECO, `railhead_eco` | Run |
|---|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | 7 in the bench; 10 for a thread without the hard-real-time flag whose first instruction is a refused load (model only, DR-25) | bench, events run; model unit test |
| Woken divide behind a lower-ranked thread's woken divide | 82 cycles, the stated exception | 82 | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | 99.75% and 99.55% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | 30, 20 | sign-off |
| Bench on the synthesized and final netlists | pass | pass | pass (eco-5) | sign-off, clean-7; eco-5 |
| Equivalence, final netlist to synthesis and RTL | pass | pass | pass (6 of 6) | sign-off, clean-7; eco-5 |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | -0.756 ns extracted, 30 endpoints (clean-5 -0.50 ns on 94) | -10.14 ns, 832 endpoints | clean-7, eco-5 |
| Hold at every corner | 0 or more | +0.341 ns at ss, +0.141 ns at tt, +0.047 ns at ff | +0.037 ns at ff | clean-7, eco-5 |
| Registers on port paths | within 0.5 ns (clk_core), 0.6 ns (clk_fabric) of the mean | 0.30 ns (clean-5 0.97 and 0.72) | 0.97 ns (clean-5's tree) | clean-7, eco-5 |
| Clock pin slew at tt | 150 ps | 154 ps on 1 pin (clean-5 218 on 60) | 221 ps (clean-5's tree) | clean-7, eco-5 |
| Slew and capacitance at every corner | Liberty and 0.75 ns | 415 slew and 26 capacitance misses at ss | 783 and 45 at ss | clean-7, eco-5 |
| Port budgets, SDC, constraints and exceptions | as locked | pass | pass | sign-off, clean-7; eco-5 |
| Routing on met1 to met4, zero DRC | 0 | 999 router violations after forty iterations, 944 in the sign-off's check, 233 in the DRC deck; global-route overflow 260 after the tree (clean-6 594 and 159) | 707 in the sign-off's check, 171 in the DRC deck | clean-7, eco-5 |
| Every macro pin connected | all inputs on routed nets | 0 faults | not run | `scripts/check_macro_pins.py`, clean-7 |
| Antennas | 0 | 144 nets (clean-5 164) | 155 nets | clean-7, eco-5 |
| LVS | clean | 59 shorts (clean-5 64) | 47 shorts | clean-7, eco-5 |
| Utilization (plan's definition) | 45% routed | 41.3% (369,813 um2 of cells over 0.896 mm2) | not read | clean-7 |
| Outline | 3.5:1, die at most 3,609,500 um2 | die 3,519.92 x 1,025.44 um (3,609,467 um2), core 3.49:1 | same outline | clean-7 |
| Static IR drop per rail | 3% | 0.81% at 86.0 mW on the workload | 0.77% at 82.8 mW | clean-7, eco-5 |
| Synthesized cells | about 38,000 planned, 76,000 ceiling | 35,414 (32,489 logic) | 35,475 in a flat synthesis of the patched RTL (4 more flops) | clean-7; synthesis of the ECO RTL |
| ECO cells added or moved | 150 at most | n/a | 102 added, 9 base cells resized, none moved or removed, `frozen` passes (eco-5; eco-4 moved 18) | eco-5 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric, flushed | not run | `scripts/scan_shift.py`, clean-7 |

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
  the router's counts. clean-7 ran the same way with the current tree in
  4 h 21 min to GDS. Hold passes at every corner since the flow times the
  typical corner too.
- The clock tree keeps every clock gate beside its registers, on a site of its
  own, and balances the branches by delay cells; the tree stage stops on any
  clock pin without a net (DR-33). Port registers lie within 0.30 ns of their
  mean, every SRAM read port is clocked ahead of its capture flops, and the
  logic checks pass (clean-7).
- The ECO revision's rule, RTL, model and bench patches, and its function
  sign-off (lock, design, bench, coverage, mutants) in CI.
- Hand-off views: `make views` writes GDS, abstract LEF, Liberty at ss and ff,
  netlists, SPEF at three corners and the SDC of each mode, and `make
  views-check` reads them back (views-1 on repair-3; views-2 on clean-3; 0 of
  74 checks failed on clean-7).
- Integration notes for the chip team (doc/integration.rst).

Open (each stands in `signoff/pending`):

- Routing is not clean: 999 router violations after forty iterations in four
  runs of ten, 944 in the sign-off's check (clean-7; clean-6 with the same
  tree 594), met1 shorts and spacing at cell pins in the hub columns and the
  arbiter region. DRC (233) and LVS (59 shorts) follow from them. Each run of
  the router starts its schedule again, so its later rounds never run; one run
  of the schedule (clean-4) slowed to 19 to over 27 minutes a round from the
  tenth and could not end within a session. After the tree the global route
  leaves 260 overflow, most of it beside the east instruction banks. Pinning
  SRAM pin cells and padding pin-dense cells (place-19) routed far worse
  (clean-4) and is not used.
- Setup -0.756 ns at ss (30 endpoints), worst into the enable of a clock gate
  cloned 800 um from its enable logic, whose clock arrives about 1.5 ns ahead
  of its registers. A setup margin for the repair after global routing did
  not help, because legalization then moved a repair buffer 170 um.
- One clock pin at 154 ps of slew at tt against 150 (clean-7).
- 144 nets break the antenna rule, most on long nets into SRAM inputs; 415 slew
  and 26 capacitance misses at ss.
- Utilization is 41.3% against the 45% from which the plan derives the
  outline; the macro stacks fix the outline.
- The ECO revision's physical sign-off: its stage (`make eco`) patches at the
  source of the host announcement and the arbiter select, clones the select
  gate into the arbiter region and repairs twice from extracted parasitics.
  On clean-5's final database (eco-5) equivalence, frozen placement and the
  cell goal pass, but the ECO's incremental routes take 18 of its nets 1.8 to
  5.0 mm for pin boxes of 0.16 to 0.67 mm, and setup misses by 10.14 ns at ss
  (DR-34, cause not found). The hard-real-time flag bank lies 580 um from the
  ECO's cells, so DR-14's fix does not hold. The ECO's views and `signoff run
  --release` of the ECO revision have not run. In the ECO revision a thread
  without the hard-real-time flag can take 10 cycles to its first handler
  instruction when that is a data-memory load refused for the host (DR-25).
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
