########
repair-2
########

The routed repair again, now with setup mended by sizing alone, on clean-2's
routed database (``5_4_more.odb``, after the repair stage's ten more router
iterations). Run with the scripts of commit ``f723ebc`` in a copy of the checkout
on four threads, then finish, GDS
and ``signoff run --only antenna,routing,slack,clocks,electrical,parasitics,drc,lvs``
on six.

Cause
=====

In repair-1 a setup buffer's new net was routed 177 um through the hub's west
column with 0.71 pF, and setup fell from -0.61 to -2.50 ns. Sizing changes no
net, so the setup repair now runs with ``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``, and repair_design is left out. Hold buffers stand beside
their sinks and stay.

The first attempt stopped in the second router iteration on a pin that the
repair had not touched::

   [ERROR DRT-1231] Pin u_periph_master.pm_haddr\[5\]$_DFF_PN0_/RESET_B does not have access point

The same pin stopped the diode trial of diodes-1. Running ``detailed_route`` a
second time in the same session, after destroying that net's wires, began from
24,742 violations where the first had 7,394. The detailed route of an ECO
(``flow/scripts/eco_route.tcl``) therefore runs each attempt in a session of its
own: on DRT-1231 it destroys the named net's wires, writes the database and
starts again. Here the second attempt went through.

Repair
======

From the stage's own log (flow timer, clean-2's extracted parasitics)::

   Repair before slow: setup -0.667 ns (tns -29.03), hold 0.003 ns (tns 0.00), slew 327, cap 25
   Repair before fast: setup 3.056 ns (tns 0.00), hold -0.066 ns (tns -0.33), slew 46, cap 24
   [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove
   final |  0 | 123 | 0 | 0 | 9 | +0.0% | -0.538 | -131.7 | -6.9 | 91 |
   [INFO RSZ-0032] Inserted 6 hold buffers.
   Nets to route after repair: 319

Sizing left the flow's own worst setup at -0.538 ns (a clock gate's enable in
fetch) but cut the endpoints that miss from 243 to 91. The detailed route took
ten iterations to 1,350 violations.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2
     - repair-2
   * - Setup at ss (ns, endpoints, total)
     - -0.878 (62, -22.1)
     - -0.415 (42, -7.5)
   * - Hold at ss / tt / ff (ns)
     - -0.046 / -0.123 / +0.028
     - +0.059 / -0.053 / +0.045
   * - Router violations (sign-off's count)
     - 1,215
     - 1,284
   * - DRC deck / LVS shorts
     - 294 / 73
     - 301 / 71
   * - Slew / capacitance misses at ss
     - 392 / 23
     - 385 / 23
   * - clk_fabric port registers from the mean (ns)
     - 0.84
     - 0.84
   * - Antenna nets
     - 659
     - 653

The worst setup path is now ``u_sched.state_q[5]`` to ``u_sched.key[36]``, in the
scheduler's select-and-update loop. Hold misses only at tt, on three host-bus
input registers (``hs_htrans[1]`` to ``u_host_slave.state_q[1]``, -0.053 ns),
which the flow, timing the slow and fast corners, does not see; the routed
repair therefore gets a hold margin of 0.15 ns in the flow, which was not run
here.

Outcome: the routed repair is on again (``ROUTED_REPAIR = 1``), sizing only for
setup.
