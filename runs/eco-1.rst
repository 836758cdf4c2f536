#####
eco-1
#####

The ECO stage (``make eco``, ``flow/eco.mk``) on copies of clean-4's and
clean-5's databases, with ``ECO_BASE_DB`` naming the copy, three threads.
clean-5 started at 04:05 on commit ``4d34b4f``, so its final database did not
exist while this record was written. What ran:

- the patch, placement, clock leaves and scan on the clock-tree database of
  clean-4, the stopped run (commit ``6690954``), then equivalence, frozen
  and the project's scan-shift check on that result;
- the whole stage on clean-5's ``5_route.odb``, copied at 06:00 after
  the routing stage's ten rounds and before its repair stage.

The synthesized netlist of the patched RTL has 35,475 cells, 4 flops more than
the base (``host_wait_q`` and ``starve_q``, all ``dfrtp`` on ``clk_core``
outside every clock gate).

Patch
=====

``flow/scripts/eco_patch.py`` compares the new netlist with the database by
simulation over 3,072 random patterns, with supports, and proves every
substitution it takes with Yosys. The endpoints whose next state changes:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - scheduler (keys, laxity counts, budgets, wake order) and fetch
       registers behind ``host_slot``
     - 384
   * - data-memory lane pins (row address, write data, chip and write
       selects) and ``lane_read_q``
     - 81
   * - host step counter (``step_q``), ``host_d_q``, ``m_write`` and
       ``m_retire``
     - 6
   * - total
     - 471

On the first clock-tree database the patch took the arbiter's select net and the
step counter's inputs as substitutions and copied small cones elsewhere: 69 gates
and 4 flops, 11 gates swept. Sign-off equivalence of that database against the
new netlist::

   FAIL  equiv        5 of 6 items passed, 24 s
         fail registers: 456 of 4322 registers' next states differ from the
         synthesised netlist: u_fetch.d_held, u_fetch.d_pc[10], ...

The macro inputs (lane pins) passed, the fetch and scheduler registers did not.
The substitution that replaced the host announcement net with the grant for
fetch looked right on random patterns only because the grant needs seven
losses in a row. The patch has since required a proof for every substitution.

The proofs then show why no compact patch was found for fetch. In the flat
netlist the announcement is ``nor2(net16698, net15423)``, and synthesis built
part of fetch's withhold logic from those two inputs directly (11 and 662 gates
that do not pass through the announcement net). Replacing all loads of the
announcement with the grant announcement (``~_27041_``) fails on fetch and
scheduler keys, with counterexamples in which the announcement is 1 and the
grant 0. Within the ten-minute search no cut was proved for the 376 endpoints
behind the announcement, and the search did not reach the lane select, so the
stage copied the cones of all 471 endpoints from the new netlist. A separate
run on clean-5's clock-tree database that accepted a
substitution for as few as one endpoint in a hundred, with up to 60 proofs
each, still refuted the grant announcement at that cut.

Stage on clean-5's routed database
==================================

::

   search stopped after 10 minutes
   patch: 4 registers, 1839 gates, 471 pins rewired
   ECO cells: 1843, of which 4 registers
   Dead gates removed: 1959
   New cells outside the arbiter region: 1683
   Fillers put back: 83506, displaced by new cells: 1995
   Changed nets: 3706

.. list-table::
   :header-rows: 1

   * - Figure
     - First clock-tree database
     - Routed database
   * - Cells added (gates + flops)
     - 73
     - 1,843
   * - Gates removed
     - 11
     - 1,959
   * - New cells outside the arbiter region
     - 35
     - 1,683
   * - Changed nets
     - 141
     - 3,706

The routed run adds twelve times the specification's limit of 150 cells. The
four flops take the nearest
``clk_core`` leaf outside every clock gate (``clknet_leaf_112_clk_core_root``,
45 to 67 um away) and go one each into the four shortest core chains, which
ends with all seven core chains at 588 flops. The project's scan-shift check
passed on the clock-tree result (7 chains of 588, 1 of 206).

Flag bank
=========

In clean-4's placement the hard-real-time flags (``u_lsu.hrt_flags``) lie at x
from 1,545 to 1,658 um, 711 um and more west of the arbiter region (x from
2,369 to 2,529 um, the floorplan's 160 um square beside the west lanes), and
``host_e_q`` at 1,426 um. The ECO's select logic is driven from there, so
design review DR-14's fix does not hold in the layout. The routed distance is
written by ``flow/scripts/eco_report.tcl`` at the end of the stage.

Not run or failed
=================

- The stage on clean-5's final database, and ``signoff run
  signoff/railhead_eco.toml``, did not run: the database did not exist yet.
- The routed run above was in the first detailed routing of its 3,706 changed
  nets (``eco_route.tcl``) when this record was written, after 14 minutes of
  incremental global routing. Its timing repair (sizing of the ECO's own
  cells), antenna diodes, finish, GDS and report (``eco_report.tcl``, with the
  routed distance from the flag bank and the router violations on the changed
  nets) had not run, so slack and router violations are not known. The run
  was stopped at 06:58 in that first detailed route, since it could not end in
  time and clean-5 needed the machine.
- The cell goal of 150 fails by construction while the fetch cut is not found,
  and the ``[frozen]`` table has no ``except`` list yet, since its names come
  from the final run.
- Equivalence of the routed run was not checked.

Next
====

In the RTL, fetch and the scheduler read the host's data-memory slot only
through ``host_slot``, so in the flat netlist their logic is a function of the
announcement's two inputs (``net16698`` and ``net15423``) only through their
NOR, unless synthesis used a relation between those inputs and other signals
of fetch. The next trial patches at the source: it gives the gate inputs that
lie only in the cones of the changed fetch and scheduler registers a copy of
the two nets whose NOR is the grant announcement (one input tied, the other
driven by the inverted grant), clones the few gates that also feed unchanged
endpoints, and proves the result with the sign-off's equivalence. Whether
synthesis used such a relation is what the proof will show.
