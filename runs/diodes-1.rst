########
diodes-1
########

A first antenna repair on the routed database with diodes only in free sites
(``flow/scripts/antenna_diodes.tcl``), on clean-2's ``5_4_more.odb``. Run in a
copy of the checkout on ten threads, with a version of the script that was never
committed (that of ``f723ebc`` with an incremental global route of the changed
nets), then finish, GDS and ``signoff run --only
antenna,routing,slack,clocks,electrical,parasitics,drc,lvs`` on six. Not kept:
the nets' new global routes wrecked timing.

Cause
=====

Three repairs had missed (route-7 and repair-1 stopped on DPL-0036, route-10 and
route-11 at global route lost up to 3.9 ns of setup). The stock repair legalizes
its diodes together with every other cell, and beside some SRAM pins no site is
left within reach. Once the fillers are out, 58% of the core's sites are free,
so the script puts each diode into the nearest free sites to the violating pin
(within 60 um, never beside conb_1) and moves nothing else.

clean-2's 752 violating pins all break a side-area rule. A diode (0.4347 um2)
lifts that limit from 400 to about 2,780, and each further diode by about 170,
so the script gives a pin as many diodes as its ratio needs with 10% to spare,
up to four. 153 pins would need more, the worst an instruction bank's clock pin
at 25,199 (its gate area is the 0.06 um2 that the LEF copies give), and are
left.

What ran
========

::

   [INFO ANT-0002] Found 659 net violations.
   Diodes placed: 625, on 507 nets
   [WARNING FLW-0925] 153 pins need more than four diodes

The changed nets lost their wires, were routed globally again
(``global_route -start_incremental`` and ``-end_incremental``) and then in
detail. The first detailed route stopped on DRT-1231 (see repair-2); the second
attempt, in a new session, went through ten iterations: 7,390 after the first,
2,849 after the tenth (clean-2's database: 1,277).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2
     - diodes-1
   * - Antenna nets
     - 659
     - 187
   * - Setup at ss (ns, endpoints)
     - -0.88 (62)
     - -7.42 (935)
   * - Hold at ss (ns, endpoints)
     - -0.046 (1)
     - -1.97 (619)
   * - Port registers from the mean, clk_core / clk_fabric (ns)
     - 0.44 / 0.84
     - 1.68 / 1.58
   * - Slew / capacitance misses at ss
     - 392 / 23
     - 885 / 56
   * - Wire length (m)
     - 2.77
     - 2.98
   * - Router violations / DRC deck / LVS shorts
     - 1,215 / 294 / 73
     - 2,837 / 736 / 39

The diodes took the antenna count down by 72%, but the new global routes of the
507 nets added 0.2 m of wire: the incremental global route sent them round the
crowded hub, up to 1 pF on a net (``place15676``, 1,004 fF), and the clock nets
among them lost their balance. The next trial (diodes-2) keeps the routing
stage's guides for the changed nets and routes them again only in detail.
