# Railhead-MTC

Railhead-MTC is the CPU of an industrial drive microcontroller: an RV32IM core
with eight hardware thread contexts that share one in-order pipeline and switch
threads on any cycle at no cost. A hardware scheduler picks one ready thread a
cycle by fixed priority, earliest deadline, least laxity or guaranteed
percentage. Threads wake on 32 event inputs and sleep on WFI. The host loads code
and sets up threads through an AHB-Lite slave, and threads reach peripherals
through an AHB-Lite master. The block is implemented flat on sky130hd at 80 MHz
with ten SRAM macros. It is not signed off: detailed routing does not yet
converge in the hub, so the last routed database failed routing, DRC, LVS and
timing.

![Placed block, run place-13](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column. route-5 is the routing of
commit `4d687e5` stopped after five detailed-route iterations, and it is the
last database that the whole sign-off judged (`runs/signoff.csv`). place-11,
grt-4, cts-7 and place-13 are later runs of commits `d0b9913` and `b9dc8d4`
(see `runs/`), and route-6 is the detailed routing of grt-4, stopped in its
eleventh iteration. Timing, power and IR drop rest on the SRAMs' typical-only
Liberty with a 10% derate and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | bench, events run |
| Woken divide behind another woken divide | 82 cycles, the stated exception | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | sign-off, route-5 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | sign-off, route-5 |
| Bench on the synthesized and final netlists | pass | pass | sign-off, route-5 |
| Equivalence, final netlist to synthesis and RTL | pass | pass | sign-off, route-5 |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | +0.88 ns placed, +0.01 ns after the tree; -12.92 ns extracted | place-13, cts-7, route-5 |
| Hold at every corner | 0 or more | +0.04 ns after the tree; -1.93 ns (ss) and -0.75 ns (ff) extracted | cts-7, route-5 |
| Registers on port paths | within 0.5 ns (clk_core), 0.6 ns (clk_fabric) of the mean | 0.46 ns after the tree; 0.69 and 2.26 ns extracted | cts-5, route-5 |
| Port budgets, SDC, constraints and exceptions | as locked | pass | sign-off, route-5 |
| Routing on met1 to met4, zero DRC | 0 | 1,092 global-route overflow (2,352 in route-5); 13,772 router violations, 4,518 in the DRC deck | grt-4, route-5 |
| Every macro pin connected | all inputs on routed nets | 486 of 486 | `scripts/check_macro_pins.py`, route-5 |
| Antennas | 0 | 693 nets | route-5 |
| LVS | clean | 445 shorts | route-5 |
| Utilization (plan's definition) | 45% routed | 40.6% | route-5 |
| Outline | 3.5:1 | core 3,500.6 x 1,003.7 um (3.49:1) | doc/floorplan.rst |
| Static IR drop per rail | 3% | 0.75% at 81.3 mW on the workload | route-5 |
| Synthesized cells | about 38,000 planned | 35,414 (32,489 logic) | route-5 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric, flushed | `scripts/scan_shift.py`, route-5 |

## Status

Closed:

- RTL of every unit at THREADS = 8, with the specification, interface and
  review table in `doc/`.
- The self-checking testbench (twelve runs from the reference model's scripts),
  with coverage and mutants in CI. No mutant survives, and the bench passes on
  the synthesized and the final netlists.
- Constraints for `func` and `shift`, the sign-off configuration, and the flow
  from synthesis to GDS with the designed floorplan, pins, power grid, taps,
  eight scan chains and a clock tree whose gated branches are balanced against
  the free flops.
- On the routed database: equivalence, structure, crossings, placement, macros,
  supply grid, extraction, power and IR drop pass the sign-off, and the
  project's own checks (scan shift, four-state run, macro pins, clock tree, cell
  count, floorplan and scan targets) pass.

Open (each stands in `signoff/pending`):

- Routing is not clean. With the east instruction banks mirrored so that their
  address pins face the hub, the routing stage's global route leaves 1,092
  overflow (2,352 before), 394 of it on 25 nets over the banks, and detailed
  routing falls faster than before (5,288 violations after ten iterations in
  run route-6), but no routed database of the current flow exists yet. Routing, DRC,
  LVS, antennas, slack, clock skew at the port registers and slew all still
  stand with route-5's figures. With met1 and met2 derated as detailed routing
  finds them the hub columns are short of tracks (global-route overflow 9,436),
  and their fullest 40 um tiles hold 95% of their rows after the tree.
- Timing, slew and hold after routing are repaired by its own stage
  (`make repair`), which has run only on a copy of route-5.
- Utilization is 40.6% at the routed database against the 45% from which the
  plan derives the outline; the macro stacks fix the outline.
- The locked cell limit reads as a planned size of 76,000; the project holds
  synthesis to 1.5 times the planned 38,000 with its own check.
- The RTL is not frozen.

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
`make route`, `make repair` and `make gds` run the flow stage by stage, and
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
