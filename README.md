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

![Routed block with fill, run clean-2](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column. clean-2 is `make
signoff` in a fresh clone with an empty build folder, ending on commit
`5813f4e`, the current flow: every stage from synthesis to GDS, the whole
sign-off in both modes and the project's own checks, on eight threads and ten
for routing. Its make was started again twice as the flow changed during the
run (the stamps follow each stage's input content, so only changed stages ran
again), and a stray make's routed repair wrote over its routed database once,
which was copied back from the repair stage's own output before the finish
(runs/clean-2.rst). clean-1 is `make signoff` from a clean checkout of commit
`f1bd9e6`, the flow before the band mouth cap. route-13 is the cap's flow
(`4437e8b`), routed on five threads in a copy of the checkout.
`runs/signoff.csv` is recorded from clean-2 (`signoff run
signoff/railhead.toml --record`, SIGNOFF OPEN). Against route-13, clean-2 adds
the port registers' clkbuf_4 clock buffer (cts-9), scan_mode's nets in the
global-route step's slew repair, and ten more iterations of detailed routing on
the routed database (more-1). Tried and not kept: gate feeders and repeated
leaf splits in the tree step (cts-10), and the routed repair (repair-1).
route-10 and route-11 tried antenna repairs (see Open). Timing, power and IR
drop rest on the SRAMs' typical-only Liberty with a 10% derate and are
estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, eight threads | 1,000 per mille | 1,000 | bench, workload run |
| Taken branches, six and eight threads spinning | 1,000 per mille | 1,000 | bench, workload run |
| Event latency, top-ranked thread | 9 cycles at most | 7 | bench, events run |
| Woken divide behind another woken divide | 82 cycles, the stated exception | 82 | bench, divide run |
| Line and branch coverage | 90% | 99.6% and 99.3% | sign-off, clean-2 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | sign-off, clean-2 |
| Bench on the synthesized and final netlists | pass | pass | sign-off, clean-2 |
| Equivalence, final netlist to synthesis and RTL | pass | pass | sign-off, clean-2 |
| Core clock, 12.5 ns at ss with OCV | setup slack 0 or more | +1.07 ns placed; -0.15 ns after the repair at global route; -0.88 ns extracted (62 endpoints; route-13 -1.04 ns) | place-14, clean-2 |
| Hold at every corner | 0 or more | +0.04 ns after the repair at global route; extracted +0.028 ns at ff, but -0.046 ns at ss (one endpoint) and -0.123 ns at tt (four), from hs_hsize[2] (route-13: -0.002 ns at ff) | clean-2 |
| Registers on port paths | within 0.5 ns (clk_core), 0.6 ns (clk_fabric) of the mean | 0.44 ns and 0.84 ns extracted (42 of 206 clk_fabric port registers over; route-13 0.52 and 0.56) | clean-2 |
| Clock pin slew at tt | 150 ps | 213 ps on 10 pins (route-13 949 ps on 102) | clean-2 |
| Port budgets, SDC, constraints and exceptions | as locked | pass | sign-off, clean-2 |
| Routing on met1 to met4, zero DRC | 0 | 123 global-route overflow; 1,277 router violations after twenty iterations, 294 in the DRC deck (route-13 133, 2,487 and 571) | clean-2 |
| Every macro pin connected | all inputs on routed nets | 0 faults | `scripts/check_macro_pins.py`, clean-2 |
| Antennas | 0 | 659 nets (route-13 666) | clean-2 |
| LVS | clean | 73 shorts (route-13 137) | clean-2 |
| Utilization (plan's definition) | 45% routed | 42.3% | route-9 (clean-1 not measured) |
| Outline | 3.5:1 | core 3,500.6 x 1,003.7 um (3.49:1), die 3,519.92 x 1,025.44 um | doc/floorplan.rst |
| Static IR drop per rail | 3% | 0.77% at 82.6 mW on the workload | clean-2 |
| Synthesized cells | about 38,000 planned | 35,414 (32,489 logic) | clean-1; 32,489 logic in clean-2 |
| Scan | 8 chains | 7 of 587 or 588 on clk_core, 1 of 206 on clk_fabric, flushed | `scripts/scan_shift.py`, clean-2 |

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
  hours on this machine; clean-2 in a fresh clone ending on `5813f4e`, see
  above) builds the block from the committed files to GDS and runs the whole
  sign-off in both modes and the project's own checks.
- On clean-2's routed database: design, size, bench, coverage, mutants,
  gate-level simulation, equivalence, RTL, structure, crossings, placement,
  macros, supply grid, extraction, corners, SDC, constraints, exceptions, power
  and IR drop pass the sign-off, and removal passes at every corner. The
  project's own checks of `make signoff` (scan shift, four-state run, macro
  pins, clock tree, cell count) pass on it; the floorplan and scan targets
  check passed on route-9's database (clean-1's placement), and on this
  commit's placement (the same as clean-2's) in CI.

Open (each stands in `signoff/pending`):

- Routing is not clean. The routing stage's ten iterations leave 2,342
  violations, and the repair stage's ten more on the routed database (more-1)
  1,277 (clean-2; route-13 2,487 after ten), most of them met1 shorts and
  spacing in the hub columns. In clean-1 they followed the density of signal
  pins (runs/grt-6.rst), but one site of padding beside every cell, which
  removed most pin-dense tiles, routed worse (route-12: 2,854, setup -3.25 ns),
  and derating met1 in the hub columns detours nets over the SRAMs (grt-5,
  route-13). DRC (294) and LVS (73 shorts) follow from these.
- The placed design's global route (`make congestion`) still overflows at the
  instruction band's mouth. A cap on placement 60 um into the hub at the mouth
  (place-14) cut it from 17 to 4 and the total from 128 to 61, with placed
  slack +1.07 ns, and it is in the flow; the routing stage's global route
  (30 rounds, clocks in) then has 123 overflow in clean-2 (route-13 133, 2 of
  them at the band mouth; clean-1 305). In `make congestion` three of the four gcells
  left lie at the north-east bank's south-east corner, where the band's
  traffic turns north into the hub; pushing the hub cells there away (place-15)
  moved the overflow onto the band's last column instead (20).
- Timing after routing: setup -0.88 ns at ss on 62 endpoints (clean-2), hold
  -0.046 ns at ss and -0.123 ns at tt on the host bus input hs_hsize[2] (ff
  passes), 392 pins over the slew limit at ss (worst 1.89 ns on clk_fabric's
  trunk, which carries two gates that the tree step moved up) and 23 over
  capacitance (register-file read data). The routing stage repairs at
  global-route parasitics (route-8 without it: -4.00 ns on 402 endpoints).
  The routed repair is on again with setup mended by sizing alone: on
  clean-2's database it reached -0.42 ns at ss and left hold missing only at
  tt (-0.053 ns, repair-2, in a copy of the checkout).
- 659 nets break the antenna rule in clean-2. The repair stage now puts up to
  four diodes beside each violating pin, in sites left free, and routes those
  nets again within their old guides: on repair-2's database that left 175 nets
  with setup at -0.45 ns (diodes-2, run in a copy of the checkout; diodes-1,
  with the nets routed globally again, lost 6.5 ns). The pins left would need
  more than four diodes, mostly on nets into the SRAMs and on the longest met4
  nets. Earlier repairs that legalized their diodes with every other cell
  stopped on DPL-0036 (route-7, repair-1) or lost up to 3.9 ns of setup at
  global route (route-10, route-11).
- Registers on port paths are 0.84 ns from the mean on clk_fabric (clean-2,
  42 of 206 over, the host slave's read-data registers early; clk_core 0.44 ns
  passes), and 10 clock pins exceed 150 ps of slew at tt (worst 213 ps; route-13
  949 ps on 102). The port registers' own clkbuf_4 buffers (cts-9) brought the
  slew down but likely leave the early registers early once extracted
  (route-13's clkbuf_2 passed clk_fabric at 0.56 ns). Feeders for gates moved
  up the tree and repeated leaf splits cut clock slew at placement but broke
  setup into those gates' enables at global route (cts-10), and were dropped.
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
repair stage runs ten more iterations of detailed routing on the routed
database, repairs timing from its extracted parasitics, which `ROUTED_REPAIR=0`
leaves out, and puts diodes on the pins that break an antenna rule), and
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
