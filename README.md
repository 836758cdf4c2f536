# Railhead-MTC

Railhead-MTC is the CPU of an industrial drive microcontroller: an RV32IM core
with eight hardware thread contexts that share one in-order pipeline and switch
threads on any cycle at no cost. A hardware scheduler picks one ready thread a
cycle by fixed priority, earliest deadline, least laxity or guaranteed
percentage. Threads wake on 32 event inputs and sleep on WFI. The host loads code
and sets up threads through an AHB-Lite slave, and threads reach peripherals
through an AHB-Lite master. The block is implemented flat on sky130hd at 80 MHz
with ten SRAM macros. It is not signed off: global routing still overflows in
the hub, and the routed database is the first to be judged as a whole.

![Placed block, run place-9](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column, on commit `4d687e5` unless
the run says otherwise. Placement and routing figures rest on the SRAMs'
typical-only Liberty with a 10% derate and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | bench, events run |
| Woken divide behind another woken divide | 82 cycles, the stated exception | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | `signoff --only coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | `signoff --only mutants` |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | +0.98 ns placed; -0.17 ns after the tree (a scan-enable path that `func` does not time); -4.5 to -8.1 ns at global-route parasitics | place-9, cts-5, route-3 |
| Fabric clock, 20 ns | setup slack 0 or more | met at placement and after the tree | place-9, cts-5 |
| Hold at the fast corner | 0 or more | +0.02 ns after the tree and repair | cts-5 |
| Registers on port paths | within 500 ps of the mean arrival | within 0.46 ns at the slow corner, placement parasitics | cts-5 |
| Port budgets, SDC and exceptions | as locked | pass before routing | `signoff --early` |
| Routing on met1 to met4, no overflow | 0 | 2,352 at global route | route-1 |
| Utilization (plan's definition) | 45% routed | 37.9% placed | place-7 |
| Outline | 3.5:1 | core 3,500.6 x 1,003.7 um (3.49:1) | doc/floorplan.rst |
| Static IR drop per rail | 3% | 1.26% hand estimate, met5 only | doc/floorplan.rst |
| Synthesized cells | about 38,000 planned | 35,586 (32,619 logic) | synthesis of place-7 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric | `scripts/scan_shift.py` on place-4 |

## Status

Closed:

- RTL of every unit at THREADS = 8, with the specification, interface and
  review table in `doc/`.
- The self-checking testbench (twelve runs from the reference model's scripts),
  with coverage and mutants in CI. No mutant survives.
- Constraints for `func` and `shift`, the sign-off configuration, and the flow
  through placement with the designed floorplan, pins, power grid, taps and
  eight scan chains.
- A clock tree whose gated branches are balanced against the free flops, with
  the SRAM clocks hung ahead of their capture flops.
- The project's own checks (scan shift, four-state run, macro pins, clock tree,
  cell count, floorplan and scan targets), each with a self-test.

Open (each stands in `signoff/pending`):

- Global routing leaves 2,352 overflow, mostly on met2 in the hub's west column
  and at the instruction band mouth. Nets routed round it are 2 to 3 mm long,
  and setup at global-route parasitics is 4.5 to 8 ns short. The hub's west
  column carries the scheduler, the host slave and the fetch program counters,
  and the traffic between the band and the hub meets there.
- Detailed routing, GDS and the whole sign-off run on the routed database are
  in progress; see `runs/index.rst` for the latest routed run.
- Utilization is 37.9% at placement against 45% at the routed database.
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
`make route` and `make gds` run the flow stage by stage, and `make signoff` runs
the whole sign-off and the project's own checks (`flow/checks.mk`).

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
