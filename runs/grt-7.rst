#####
grt-7
#####

Where the routing stage's first global route puts its overflow. Read on
clean-10's tree database (``4_cts.odb`` of ``make signoff`` on ``b8421f4``),
whose routing stage repeats clean-8's global route: 698 overflow in the
router's final table (met1 201, met2 278, met3 204, met4 15), as in clean-8.

Runs
====

- The routing stage's own congestion report of clean-10 (``congestion.rpt``),
  read by region.
- The same database routed globally again outside the flow, with the
  routing stage's layer settings (``pre_global_route.tcl``) and thirty
  rounds, on four threads: 761 overflow in the router's table (the stage
  repairs timing between its routes, so its count differs). Its guides were
  dumped for the nets in capacity-0 gcells and for a window of x 700 to
  1,900 um and y 250 to 900 um.
- The same with met2's adjustment at 0.1 in place of 0.2: 697.
- The same with ``-use_cugr``: 71,394 wire overflow on 26,469 nets, not
  comparable and not followed.
- The same with fifteen rounds in place of thirty, since the stage's own
  reports after every fifth round gave 2,048, 381, 286, 337, 880 and 614:
  the router keeps its last round, not its best.

Findings
========

- 557 of the 714 overflow that the stage's report lists lie in gcells of
  capacity 0, over macros, on 91 nets: 290 over the east end of the north
  instruction bank ``u_bank1`` (x 1,250 to 1,436 um, y 573 to 718 um), 102
  over the east end of the south bank ``u_bank3`` (y 331 to 442 um), 112
  over the banks' band edges at x 800 to 1,160 um, and the rest over the
  data lanes and register-file copies. The other 157 lie in the instruction
  band, most at x 900 to 1,500 um, y 400 to 600 um.
- In the run outside the flow, 562 of 739 lie in capacity-0 gcells, on 54
  nets: 10 reach SRAM pins, 11 are clock trunks and leaves, 3 are scan
  links, the rest logic between the band and the hub. With met2 at 0.1 it
  is 474 on 44 nets, so the hub column's vertical capacity is not what
  sends them over the banks.
- Each of these nets joins a cell in the hub west column, 30 to 400 um
  above or below the band's mouth (y 442 to 573 um), to a pin in the band.
  The router takes it diagonally over the bank's corner in place of down
  the column and through the mouth, which is as short: the overflow of one
  on each empty macro gcell costs it less than a second track through the
  mouth. ``net10451``, from ``place10460`` at (1,475, 768) to
  ``u_bank1/addr0[0]`` at (1,356, 578), leaves the pin downwards for one
  gcell and then runs on met2 and met1 up over the bank to y 724 and out
  east. In clean-8 the detailed router followed that guide: its 191 LVS
  faults and the router check's met3 and met4 shorts at the bank's east end
  are this net and ``d_pc[2]``, ``clk_core_trunk_417354`` among the others.

- Fifteen rounds end at 369 overflow (met1 to met4 together), 141 of its
  report's 352 over macros on 58 nets, with 3,431,984 um of wire against
  3,556,177 um after thirty rounds.

clean-10 itself (``make signoff`` in a fresh clone of ``b8421f4``, its
placement and tree bit for bit clean-8's) was stopped in its first detailed
route's tenth round, at 2,202 violations after nine (52,726, 39,570, 36,259,
14,644, 8,037, 5,125, 3,727, 3,051, 2,672 and 2,202), to free the machine
for clean-11.

Fix
===

The routing stage's global route stops after fifteen rounds
(``GLOBAL_ROUTE_ARGS`` in flow/config.mk) since commit ``35b7192``;
clean-11 is the first full run with it. What is left over the macros and in
the mouth still needs a fix of its own: the hub cells that talk to the band
placed at the mouth's height, or the router held off the macros.
