# Railhead-MTC

Railhead-MTC is the CPU of an industrial drive microcontroller: an RV32IM core
with eight hardware thread contexts that share one in-order pipeline and switch
threads on any cycle at no cost. A hardware scheduler picks one ready thread a
cycle by fixed priority, earliest deadline, least laxity or guaranteed
percentage. Threads wake on 32 event inputs and sleep on WFI. The host loads code
and sets up threads through an AHB-Lite slave, and threads reach peripherals
through an AHB-Lite master. The block is implemented flat on sky130hd at 80 MHz
with ten SRAM macros. It is not signed off: detailed routing leaves violations
in the hub columns after forty iterations (ten in the routing stage, ten more on
the routed database, ten after the routed timing repair and ten after the
antenna diodes), and the routed database is open in routing, antennas, DRC, LVS,
setup and hold slack, clocks and slew.

![Routed block with fill, run repair-3](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column. repair-3 is `make
signoff` on commit `d08c0c5` in the build folder of clean-2, whose stamps
matched every stage up to routing, so that only the repair stage and what
follows ran again on clean-2's routed database: ten more router iterations,
the routed repair (setup by sizing, hold by buffers, from extracted
parasitics), the antenna diodes, finish, GDS, the whole sign-off in both modes
and the project's own checks, on ten threads for routing. clean-2 is `make
signoff` in a fresh clone with an empty build folder, ending on commit
`5813f4e`, every stage from synthesis to GDS (runs/clean-2.rst).
`runs/signoff.csv` is recorded from repair-3 (`signoff run
signoff/railhead.toml --record`, SIGNOFF OPEN). Against clean-2, repair-3 adds
the routed repair with setup mended by sizing alone (repair-2) and up to four
diodes beside each pin that breaks an antenna rule, put into free sites and
routed within the nets' old guides (diodes-2). Tried and not kept: diodes whose
nets were routed globally again (diodes-1), a 0.15 ns hold margin in the routed
repair (repair-3's first attempt), five floorplan changes at the band mouth
(place-16), a tree step that keeps clock gates off the trunk nets (cts-11: hold
at tt and port registers better, setup -0.84 ns and clock slew worse) and
buffers on SRAM outputs in the routed repair (capbuf-1: a rerouted net
detoured, setup -2.18 ns). Timing, power and IR drop rest on the SRAMs' typical-only Liberty
with a 10% derate and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | bench, events run |
| Woken divide behind another woken divide | 82 cycles, the stated exception | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | sign-off, repair-3 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | sign-off, repair-3 |
| Bench on the synthesized and final netlists | pass | pass | sign-off, repair-3 |
| Equivalence, final netlist to synthesis and RTL | pass | pass | sign-off, repair-3 |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | +1.07 ns placed; -0.15 ns after the repair at global route; -0.45 ns extracted (41 endpoints; clean-2 -0.88 ns on 62) | place-14, clean-2, repair-3 |
| Hold at every corner | 0 or more | +0.037 ns at ss, +0.046 ns at ff, -0.067 ns at tt (3 host-bus input registers; clean-2 -0.123 ns) | repair-3 |
| Registers on port paths | within 0.5 ns (clk_core), 0.6 ns (clk_fabric) of the mean | 0.45 ns and 0.85 ns extracted (42 of 206 clk_fabric port registers over) | repair-3 |
| Clock pin slew at tt | 150 ps | 213 ps on 10 pins | repair-3 |
| Port budgets, SDC, constraints and exceptions | as locked | pass | sign-off, repair-3 |
| Routing on met1 to met4, zero DRC | 0 | global-route overflow 0 placed (place-17), 123 after the tree (clean-2); 1,238 router violations after forty iterations, 255 in the DRC deck (clean-2 1,277 and 294) | place-17, clean-2, repair-3 |
| Every macro pin connected | all inputs on routed nets | 0 faults | `scripts/check_macro_pins.py`, repair-3 |
| Antennas | 0 | 175 nets (clean-2 659) | repair-3 |
| LVS | clean | 70 shorts (clean-2 73) | repair-3 |
| Utilization (plan's definition) | 45% routed | 42.3% | route-9 (later runs not measured) |
| Outline | 3.5:1 | core 3,500.6 x 1,003.7 um (3.49:1), die 3,519.92 x 1,025.44 um | doc/floorplan.rst |
| Static IR drop per rail | 3% | 0.77% at 82.6 mW on the workload | repair-3 |
| Synthesized cells | about 38,000 planned | 35,414 (32,489 logic) | clean-1; 32,489 logic in clean-2 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric, flushed | `scripts/scan_shift.py`, repair-3 |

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
  balanced. The repair stage goes on routing the routed database, mends setup
  and hold from its extracted parasitics and puts diodes on the pins that break
  an antenna rule.
- `make signoff` from a clean checkout (clean-1, commit `f1bd9e6`; clean-2 in a
  fresh clone ending on `5813f4e`) builds the block from the committed files to
  GDS and runs the whole sign-off in both modes and the project's own checks;
  repair-3 ran it again from the repair stage on (see above).
- The placed design routes globally with no overflow, the band mouths
  included, with the routing stage's thirty rounds (`make congestion`,
  place-17, on clean-2's placement). The figure of 4 at the instruction band
  mouth of place-14 to place-16 was the overflow left after ten rounds, where
  `make congestion` used to stop.
- On repair-3's routed database: design, size, bench, coverage, mutants,
  gate-level simulation, equivalence, RTL, structure, crossings, placement,
  macros, supply grid, extraction, corners, SDC, constraints, exceptions, power,
  IR drop and goals pass the sign-off. The project's own checks of `make signoff` (scan shift, four-state run, macro
  pins, clock tree, cell count) pass on it; the floorplan and scan
  targets check passes on this commit's placement (clean-2's) in CI.

Open (each stands in `signoff/pending`):

- Routing is not clean. The routing stage's ten iterations leave 2,342
  violations and the repair stage's ten more 1,277 (more-1). The routed repair
  and the diodes route their changed nets again with ten iterations each, and
  end at 1,238 (repair-3), most of them met1 shorts and spacing in the hub
  columns. In clean-1 they followed the density of signal pins (runs/grt-6.rst),
  but one site of padding beside every cell routed worse (route-12: 2,854, setup
  -3.25 ns), and derating met1 in the hub columns detours nets over the SRAMs
  (grt-5, route-13). DRC (255) and LVS (70 shorts) follow from these.
- After the tree, with the clock nets in, the routing stage's global route
  leaves 123 overflow after its thirty rounds (clean-2), 5 of it at the
  instruction band mouth, 18 in the band and 11 in the register channel.
- Timing after routing: setup -0.45 ns at ss on 41 endpoints, worst from
  u_fetch.d_thread[0] to u_decode.o_control[11] (repair-3; clean-2 -0.88 ns).
  The routed repair mends setup by sizing only, since its setup buffers' new nets detoured (repair-1: -2.50 ns).
  Hold misses only at tt (-0.067 ns on 3 host-bus input registers),
  a corner that the flow does not time; a 0.15 ns hold margin took 572 buffers
  and failed the padding check. 428 pins are over the slew limit at ss
  (worst on clk_fabric's trunk) and 26 over capacitance (register-file read
  data).
- 175 nets break the antenna rule (clean-2 659). The repair stage puts
  diodes on every pin that four diodes can lift (diodes-2); most pins left need
  more, mostly on nets into the SRAMs (whose inputs the LEF copies give 0.06 um2
  of gate) and on the longest met4 nets, and a few are new on the rerouted nets
  or have a diode joined above the violating layer.
- Registers on port paths are 0.85 ns from the mean on clk_fabric
  (42 of 206 over; clk_core 0.45 ns passes), and
  10 clock pins exceed 150 ps of slew at tt (worst 213 ps).
  The cause was read in repair-2's extracted timing: the clk_fabric trunk net
  after its second buffer carries 0.91 pF to two clock gates that the tree step
  moved up, 0.9 and 1.8 mm away, and with 1.25 ns of slew their delays differ by
  0.6 ns. Feeders for moved gates and repeated leaf splits cut slew at placement
  but broke the gates' enables at global route (cts-10).
- Utilization is 42.3% at the routed database against the 45% from which the
  plan derives the outline; the macro stacks fix the outline.
- The locked cell limit of 76,000 is the sign-off's ceiling on synthesis
  (size ratio 1.0); the project's own check holds synthesis to 1.5 times the
  planned 38,000 as well.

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
repair stage runs ten more iterations of detailed routing on the routed
database, repairs timing from its extracted parasitics, which `ROUTED_REPAIR=0`
leaves out, and puts diodes on the pins that break an antenna rule), and
`make signoff` runs the whole sign-off and the project's own checks
(`flow/checks.mk`). `make congestion` routes the placed design globally with
the routing stage's settings and tables its overflow by region.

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
| `doc/` | specification, interface, floorplan, design review, [integration notes](doc/integration.rst) |
| `runs/` | table of runs and a record of each run that decided something |
