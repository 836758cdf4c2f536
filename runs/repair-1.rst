########
repair-1
########

The routed repair (``flow/scripts/routed_repair.tcl``) on route-13's routed
database, to see whether it can be turned on while detailed routing still
leaves violations. Run in a copy of the checkout at commit ``4f9b5a1`` on four
threads, from route-13's ``5_route.odb``. The Makefile kept it off because on
route-5 (13,772 violations) its first iteration had gone to 47,241.

Detailed routing on a routed database
=====================================

First, ``detailed_route -droute_end_iter 3`` alone on route-13's
``5_2_route.odb`` (four threads): the router kept the existing wires. Its
iterations 0 to 2 left the 2,487 violations as they were (one minute in all),
and iteration 3 brought them to 2,272 in 5.7 minutes. So the router continues
from a routed database rather than starting over. Driving single iterations
with ``-single_step_dr`` and ``drt::detailed_route_step_drt`` did nothing on
such a database (no markers, zero seconds an iteration) and was dropped.

Repair
======

From the stage's own log (``5_4_repair``), flow timer with route-13's extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Slew misses
     - Capacitance misses
   * - slow, before
     - -0.609
     - -50.62
     - +0.241
     - 322
     - 21
   * - fast, before
     - +2.984
     - 0
     - -0.075
     - 59
     - 20

repair_design, setup repair (no buffer removal) and hold repair took half a
minute and changed 206 cells (99 added, 107 resized, none removed); 472 nets
were routed again: global route incrementally, then ten iterations of detailed
routing that keep every other wire.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 8,953
     - 4,400
     - 4,019
     - 3,001
     - 2,688
     - 2,448
     - 2,295
     - 2,208
     - 2,039
     - 1,947
     - 1,427
   * - Minutes (four threads)
     - 2.3
     - 1.5
     - 1.1
     - 4.9
     - 3.6
     - 3.4
     - 3.3
     - 4.6
     - 4.2
     - 6.0
     - 7.2

The detailed route took 46 minutes and ended at 1,427 violations (696 met1
shorts, 367 met1 spacing, 213 met2 shorts, 141 met2 spacing), against route-13's
2,487.

Antenna round
=============

The stage then repaired antennas after detailed routing (667 nets): 10 of 743
diodes found no site within the legalizer's reach (DPL-0036, ``ANTENNA_1517``
and nine more), as in route-7, and the stage stopped before writing its
database. The antenna round was taken out of the stage (commit ``881366b``) and
the stage run again the same way; it repeated the repair and the detailed route
above (1,427 violations) and wrote its database.

After the repair
================

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Slew misses
     - Capacitance misses
   * - slow, after
     - -2.502
     - -662.32
     - +0.282
     - 355
     - 25
   * - fast, after
     - +2.256
     - 0
     - +0.050
     - 86
     - 22

Hold was mended, but setup fell from -0.61 to -2.50 ns. The worst path
(``u_host_slave.host_addr[2]`` to ``u_host_regs.reg_data_q[1]``) runs through
``rebuffer19307``, a buf_2 that the setup repair put at (1,612, 560) um to drive
two sinks at (1,614, 384) um, 177 um away; its new net was routed with 0.71 pF
and gives 5.29 ns of slew. The net crosses the hub's west column beside the
band mouth, where global routing overflows. How many endpoints go through that
net, and whether other new nets detour as well, was not read.

Decision
========

The routed repair stays off (commit ``4e173d5``), and the antenna round stays
out of it. Its detailed route on a routed database is the way to go on mending
the router's violations, but only once new nets can be routed without such
detours.
