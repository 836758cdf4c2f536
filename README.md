# Railhead-MTC

Railhead-MTC is the CPU of an industrial drive microcontroller: an RV32IM core
with eight hardware thread contexts that share one in-order pipeline and switch
threads on any cycle at no cost. A hardware scheduler picks one ready thread a
cycle by fixed priority, earliest deadline, least laxity or guaranteed
percentage. Threads wake on 32 event inputs and sleep on WFI. The host loads code
and sets up threads through an AHB-Lite slave, and threads reach peripherals
through an AHB-Lite master. The block is implemented flat on sky130hd at 80 MHz
with ten SRAM macros. It is not signed off: detailed routing stops after ten
iterations with violations left at the two mouths of the spine, and the routed
database of run clean-1 (`make signoff` from a clean checkout) is open in
routing, antennas, DRC, LVS, setup slack, clocks and slew.

![Routed block with fill, run clean-1](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column. clean-1 is `make
signoff` from a clean checkout of commit `f1bd9e6`: every stage from synthesis
to GDS, the whole sign-off in both modes and the project's own checks, and
`runs/signoff.csv` is recorded from it. The flow of the current commit adds to that of `f1bd9e6` a placement cap at
the instruction band's mouth (place-14), one site of padding beside every cell
at a density of 0.70 (place-15) and a wider legalization after global route
where the default reach fails; it has not been routed in this form, so the
routed figures below are clean-1's. route-9 (commit `de1fa6e`, continued from the placement of
place-13 in the build folder) gave the same figures; clean-1's placement is bit
for bit place-13's. route-8 is the flow of `ce75c6e` without the repair at
global-route parasitics, and cts-8 the tree of `ce75c6e`. route-10 tried
spreading by pin density and an antenna repair at global route, and was
reverted, and route-11 tried another antenna repair and was not kept (see Open). Timing, power and IR drop rest on the SRAMs'
typical-only Liberty with a 10% derate and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | bench, events run |
| Woken divide behind another woken divide | 82 cycles, the stated exception | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | sign-off, clean-1 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | sign-off, clean-1 |
| Bench on the synthesized and final netlists | pass | pass | sign-off, clean-1 |
| Equivalence, final netlist to synthesis and RTL | pass | pass | sign-off, clean-1 |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | +0.88 ns placed, +0.03 ns after the tree; -1.12 ns extracted (86 endpoints; -4.00 ns without the repair at global route) | place-13, cts-8, clean-1, route-8 |
| Hold at every corner | 0 or more | +0.04 ns after the tree; +0.002 ns extracted | cts-8, clean-1 |
| Registers on port paths | within 0.5 ns (clk_core), 0.6 ns (clk_fabric) of the mean | 0.72 and 0.64 ns extracted | clean-1 |
| Clock pin slew at tt | 150 ps | 531 ps on 74 pins | clean-1 |
| Port budgets, SDC, constraints and exceptions | as locked | pass | sign-off, clean-1 |
| Routing on met1 to met4, zero DRC | 0 | 305 global-route overflow; 2,577 router violations, 605 in the DRC deck (route-8: 1,943 and 491) | cts-8, clean-1, route-8 |
| Every macro pin connected | all inputs on routed nets | 0 faults | `scripts/check_macro_pins.py`, clean-1 |
| Antennas | 0 | 627 nets | clean-1 |
| LVS | clean | 132 shorts | clean-1 |
| Utilization (plan's definition) | 45% routed | 42.3% | route-9 (clean-1 not measured) |
| Outline | 3.5:1 | core 3,500.6 x 1,003.7 um (3.49:1), die 3,519.92 x 1,025.44 um | doc/floorplan.rst |
| Static IR drop per rail | 3% | 0.77% (VDD), 0.70% (VSS) at 82.7 mW on the workload | clean-1 |
| Synthesized cells | about 38,000 planned | 35,414 (32,489 logic) | clean-1 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric, flushed | `scripts/scan_shift.py`, clean-1 |

## Status

Closed:

- RTL of every unit at THREADS = 8, with the specification, interface and
  review table in `doc/`. The RTL is frozen at commit `1ac7907`, and the outline
  is derived from route-8's cell area (`doc/floorplan.rst`); it did not move.
- The self-checking testbench (twelve runs from the reference model's scripts),
  with coverage and mutants in CI. No mutant survives, and the bench passes on
  the synthesized and the final netlists.
- Constraints for `func` and `shift`, the sign-off configuration, and the flow
  from synthesis to GDS with the designed floorplan, pins, power grid, taps,
  eight scan chains and a clock tree whose gated branches are balanced against
  the free flops, gates cloned across the register file and port registers
  balanced.
- `make signoff` from a clean checkout (clean-1, commit `f1bd9e6`, about two
  hours on this machine) builds the block from the committed files to GDS and
  runs the whole sign-off in both modes and the project's own checks.
- On its routed database: design, size, bench, coverage, mutants, gate-level
  simulation, equivalence, RTL, structure, crossings, placement, macros, supply
  grid, extraction, corners, SDC, constraints, exceptions, power and IR drop
  pass the sign-off, and hold and removal pass at every corner. The project's
  own checks of `make signoff` (scan shift, four-state run, macro pins, clock
  tree, cell count) pass on it; the floorplan and scan targets check passed on
  route-9's equal database.

Open (each stands in `signoff/pending`):

- Routing is not clean. Detailed routing stops after ten iterations with 2,577
  violations (clean-1), 1,570 of them at the instruction band's mouth in the
  hub's west column. They follow the density of signal pins (runs/grt-6.rst);
  spreading the densest tiles by one site cut the worst tile from 441 to 110 in
  route-10, but with route-10's antenna repair the total rose to 2,836. With the gates across the register file cloned, the
  register channel's east mouth went from 2,399 to 382 (runs route-7, route-8),
  and it is 571 with the repair at global route. DRC (605) and LVS
  (132 shorts) follow from these.
- The placed design's global route (`make congestion`) still overflows at the
  instruction band's mouth. A cap on placement 60 um into the hub at the mouth
  (place-14) cut it from 17 to 4 and the total from 128 to 61, with placed
  slack +1.07 ns. With padding at 0.70 (place-15) the mouth has 3, all
  vertical beside the north-east bank's south-east corner, the total is 84,
  and placed slack +0.97 ns; tiles of 0.35 signal pins per um2 or more fell
  from 87 to 24.
- Timing after routing: setup -1.12 ns at ss on 86 endpoints, into the cloned
  peripheral slot gates' enables; 453 pins over the slew limit. The routing
  stage now repairs at global-route parasitics (route-8 without it: -4.00 ns on
  402 endpoints). The routed repair (`make repair ROUTED_REPAIR=1`) is off,
  since on a routing with violations its incremental detailed route starts
  over.
- 627 nets break the antenna rule (clean-1). No antenna is repaired in the
  flow, and global routing only counts them. Three repairs have been routed
  and judged, and each was dropped: after detailed routing (route-7, stopped
  on DPL-0036); at global route with a legalization reach of 1,500 um
  (route-10: 217 nets left, setup -2.81 ns, hold -0.27 ns, 1,099 slew misses);
  and at global route with jumpers first and diodes within the default reach
  (route-11: 309 nets left, setup -3.87 ns on 319 endpoints, 952 slew misses,
  the worst on a diode). The global route's rerouting after each repair costs
  more slack than the timing repair wins (route-11 reads +4.08 ns with
  placement parasitics and -2.26 ns at global route), and diodes beside the
  SRAM pins find no site within the legalizer's reach.
- Registers on port paths are 0.72 ns (clk_core) and 0.64 ns (clk_fabric) from
  the mean, and 74 clock pins exceed 150 ps of slew at tt.
- Utilization is 42.3% at the routed database against the 45% from which the
  plan derives the outline; the macro stacks fix the outline.
- The locked cell limit reads as a planned size of 76,000; the project holds
  synthesis to 1.5 times the planned 38,000 with its own check.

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
the flow through global placement (`make ci-flow`), `signoff run
signoff/railhead.toml --early` on the placed database, and
`scripts/check_floorplan.py` with its self-test. `make place`, `make cts`,
`make route`, `make repair` and `make gds` run the flow stage by stage (the
repair stage passes the routed database on unchanged unless `ROUTED_REPAIR=1`), and
`make signoff` runs the whole sign-off and the project's own checks
(`flow/checks.mk`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `railhead` |
| `tb/`, `tests/cases/` | testbench, its generated scripts and the test programs |
| `tests/` | benches of the project's own scan and four-state checks |
| `model/` | reference model, test assembler and script generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hook scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | table of runs and a record of each run that decided something |
