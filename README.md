# Railhead-MTC

Railhead-MTC is the CPU of an industrial drive microcontroller: an RV32IM core
with eight hardware thread contexts that share one in-order pipeline and switch
threads on any cycle at no cost. A hardware scheduler picks one ready thread a
cycle by fixed priority, earliest deadline, least laxity or guaranteed
percentage. Threads wake on 32 event inputs and sleep on WFI. The host loads code
and sets up threads through an AHB-Lite slave, and threads reach peripherals
through an AHB-Lite master. The block is implemented flat on sky130hd at 80 MHz
with ten SRAM macros. It is not signed off: detailed routing stops after ten
iterations with violations left in the hub columns, and the routed database of
run route-13 is open in routing, antennas, DRC, LVS, setup and hold slack,
clocks and slew.

![Routed block with fill, run route-13](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column. route-13 is the flow of
commit `4437e8b` (cap on placement at the instruction band's mouth, and a
wider legalization after global route where the default reach fails), placed
and given its tree by `make signoff` in the build folder and routed, streamed
and signed off in a copy of the checkout with five routing threads where the
Makefile fixes ten; a rerun by `make` can route differently in detail. clean-1
is `make signoff` from a clean checkout of commit `f1bd9e6`, the flow before
the cap: every stage from synthesis to GDS, the whole sign-off in both modes
and the project's own checks. `runs/signoff.csv` was recorded from clean-1 and
is now recorded from route-13 (`signoff run signoff/railhead.toml --record`,
SIGNOFF OPEN), since the cap moved the wire length by 3.3%. route-12 added one
site of padding beside every cell and routed worse, and was reverted. The
current commit differs from it only in the port registers' clock buffer
(clkbuf_4 for clkbuf_2, run cts-9), judged at global route and not yet routed.
route-8 is the flow of `ce75c6e` without the repair at global-route parasitics, and
cts-8 the tree of `ce75c6e`. route-10 and route-11 tried antenna repairs (see
Open). Timing, power and IR drop rest on the SRAMs' typical-only Liberty with a
10% derate and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | bench, events run |
| Woken divide behind another woken divide | 82 cycles, the stated exception | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | sign-off, clean-1 (same RTL and bench in route-13, passed) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | sign-off, clean-1 |
| Bench on the synthesized and final netlists | pass | pass | sign-off, clean-1 |
| Equivalence, final netlist to synthesis and RTL | pass | pass | sign-off, clean-1 |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | +1.07 ns placed; -0.07 ns after the repair at global route; -1.04 ns extracted (87 endpoints; clean-1 -1.12 ns) | place-14, route-13, clean-1 |
| Hold at every corner | 0 or more | +0.04 ns after the repair at global route; -0.002 ns extracted at ff on one endpoint (clean-1 +0.002 ns) | route-13, clean-1 |
| Registers on port paths | within 0.5 ns (clk_core), 0.6 ns (clk_fabric) of the mean | 0.52 ns and within 0.6 ns extracted (clean-1 0.72 and 0.64) | route-13 |
| Clock pin slew at tt | 150 ps | 949 ps on 102 pins (clean-1 531 ps on 74) | route-13 |
| Port budgets, SDC, constraints and exceptions | as locked | pass | sign-off, clean-1 |
| Routing on met1 to met4, zero DRC | 0 | 133 global-route overflow; 2,487 router violations, 571 in the DRC deck (clean-1 305, 2,577 and 605) | route-13 |
| Every macro pin connected | all inputs on routed nets | 0 faults | `scripts/check_macro_pins.py`, clean-1 and route-13 |
| Antennas | 0 | 666 nets (clean-1 627) | route-13 |
| LVS | clean | 137 shorts (clean-1 132) | route-13 |
| Utilization (plan's definition) | 45% routed | 42.3% | route-9 (clean-1 not measured) |
| Outline | 3.5:1 | core 3,500.6 x 1,003.7 um (3.49:1), die 3,519.92 x 1,025.44 um | doc/floorplan.rst |
| Static IR drop per rail | 3% | 0.77% at 82.6 mW on the workload (clean-1 0.77% at 82.7 mW) | route-13 |
| Synthesized cells | about 38,000 planned | 35,414 (32,489 logic) | clean-1 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric, flushed | `scripts/scan_shift.py`, clean-1 and route-13 |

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
- On route-13's routed database: design, size, bench, coverage, mutants,
  gate-level simulation, equivalence, RTL, structure, crossings, placement,
  macros, supply grid, extraction, corners, SDC, constraints, exceptions, power
  and IR drop pass the sign-off, and removal passes at every corner. The
  project's own checks of `make signoff` (scan shift, four-state run, macro
  pins, clock tree, cell count) pass on it; the floorplan and scan targets
  check passed on route-9's database (clean-1's placement), and on this
  commit's placement in CI.

Open (each stands in `signoff/pending`):

- Routing is not clean. Detailed routing stops after ten iterations with 2,487
  violations (route-13; clean-1 2,577), 1,433 in the hub's west column and 878
  in the east one, most of them met1 shorts and spacing; the worst 40 um tile
  is now at the register channel's east mouth (561). In clean-1 they followed
  the density of signal pins (runs/grt-6.rst), but one site of padding beside
  every cell, which removed most pin-dense tiles, routed worse (route-12: 2,854,
  setup -3.25 ns), and derating met1 in the hub columns detours nets over the
  SRAMs (grt-5, route-13). DRC (571) and LVS (137 shorts) follow from these.
- The placed design's global route (`make congestion`) still overflows at the
  instruction band's mouth. A cap on placement 60 um into the hub at the mouth
  (place-14) cut it from 17 to 4 and the total from 128 to 61, with placed
  slack +1.07 ns, and it is in the flow; the routing stage's global route
  (30 rounds, clocks in) then has 133 overflow against clean-1's 305, 2 of
  them at the band mouth (route-13). In `make congestion` three of the four gcells
  left lie at the north-east bank's south-east corner, where the band's
  traffic turns north into the hub; pushing the hub cells there away (place-15)
  moved the overflow onto the band's last column instead (20).
- Timing after routing: setup -1.04 ns at ss on 87 endpoints (route-13), hold
  -0.002 ns at ff on one endpoint, and 414 pins over the slew limit. The routing
  stage now repairs at global-route parasitics (route-8 without it: -4.00 ns on
  402 endpoints). The routed repair (`make repair ROUTED_REPAIR=1`) is off,
  since on a routing with violations its incremental detailed route starts
  over.
- 666 nets break the antenna rule (route-13; clean-1 627). No antenna is repaired in the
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
- Registers on port paths are 0.52 ns from the mean on clk_core (route-13;
  clk_fabric passes), and 102 clock pins exceed 150 ps of slew at tt (worst
  949 ps, behind a peripheral slot gate). The gates that the tree step moves
  up onto the root nets hang on long wires, and the port registers' own
  clkbuf_2 buffers give 0.21 to 0.26 ns at tt: 98 of the 102 pins are such
  port registers. The flow now uses clkbuf_4 there (cts-9: 0.24 against
  0.41 ns at ss with placement parasitics, about the limit once extracted),
  not yet routed.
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
