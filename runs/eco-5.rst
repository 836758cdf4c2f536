#####
eco-5
#####

The ECO stage on a copy of clean-5's final database, on five threads, with the
stage of ``28946be`` and two changes against eco-4: the repair runs a second
time on the routed and extracted database after the first repair's route, and
a base cell that the repair resized is locked in place, or gets its old master
back where its new one would overlap a neighbour. In this run the old masters
went back after sizing. ``d73fa80`` moves that step before sizing, after this
run had shown the cost.

Cause
=====

eco-4's sign-off failed frozen placement, because legalization moved 18 base
cells that the repair had resized, and its setup fell from -1.24 ns after the
repair to -5.83 ns at ss once the repair's nets were routed. The routed lengths
of eco-4's repair nets explain the second point:

.. list-table::
   :header-rows: 1

   * - Net (eco-4, final database)
     - Routed length (um)
     - Pin box (um)
   * - ``_27111_`` (``_34168_`` to ``wire19300`` and ``place15204``)
     - 4,080
     - 280 x 200
   * - ``net19288`` (``wire19297`` to four ECO gates)
     - 4,433
     - 610 x 80
   * - ``net19291`` (``wire19300`` to ``eco_gate_121``)
     - 4,181
     - 460 x 10

About half of each length is met1. The repair times new nets with placement
parasitics, so it did not see these routes.

Results
=======

::

   ECO before: worst slack through ECO cells, setup -28.391 ns, hold 0.419 ns
   ECO after: worst slack through ECO cells, setup -1.243 ns, hold 0.157 ns
   Resized base cells kept in place: 26, given their old master back: 21
   ECO before: worst slack through ECO cells, setup -10.769 ns, hold 0.330 ns
   ECO after: worst slack through ECO cells, setup -2.186 ns, hold 0.205 ns
   Resized base cells kept in place: 11, given their old master back: 19
   Router violations: 736, of which 51 on the ECO's changed nets

The second repair started from -10.77 ns, so the first repair's route had
again taken its nets the long way. In the final database ``net14614``, whose
six pins lie within 180 x 175 um in the west hub, is routed 5,043 um long
between x 747 and 1,797 um and y 30 and 1,000 um, and ``net19273`` 2,246 um.
Old masters that went back after sizing undid part of the repair, for
example ``_34168_`` (nand2_4 back to nand2_1) on a net of about 1 pF.

Sign-off: ``signoff run signoff/railhead_eco.toml -D base=<clean-5's build>
-j 5``, SIGNOFF FAIL with 22 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-4
     - eco-5
   * - ``frozen``
     - fail (18 base cells moved)
     - pass (none moved, 9 resized)
   * - ECO cells (goal 150)
     - 119
     - 102
   * - ``equiv``
     - 6 of 6
     - 6 of 6
   * - Setup at ss (ns)
     - -5.83, 714 endpoints
     - -10.14, 832 endpoints (``u_host_slave.host_valid`` to ``u_lane2/addr0[8]``)
   * - Slew misses at ss, worst
     - 711, 5.86 ns
     - 783, 9.13 ns (``wire19297/A``)
   * - Capacitance misses at ss, worst
     - not read
     - 45, 999 fF (``place14623/X``)
   * - Router violations in the check, DRC, LVS shorts, antenna nets
     - 720, 163, 46, 157
     - 707, 171, 47, 155

Frozen placement is fixed. Setup is worse. With the old masters put back
before sizing (the order of ``d73fa80``), one step run again on eco-5's first
repaired database gave -3.77 ns after the design repair and -3.02 ns after
sizing at slow, where this run's order gave -2.19 ns before its reverts. That
step was not routed.

Open
====

The cause of the long routes is not found. Counting every routed net whose
wire is longer than three times the half-perimeter of its pins plus 300 um
gives 14 of 42,039 nets in clean-5's final database, 32 after the ECO's first
route and 18 among the ECO's own nets after the first repair's route (1.8 to
5.0 mm for pin boxes of 0.16 to 0.67 mm), so the ECO's incremental global
routes make them. Two tests on eco-5's databases decided nothing:

- A global route of the five worst nets in a session of its own, with and
  without the routing stage's layer adjustments and with ``-infinite_cap``,
  wrote the same guides as the routed wires for every setting.
- In the second repair step, the 18 nets were connected again at one pin and
  their wires removed before the incremental global route. 17 of them kept
  guides of exactly the same length, so the route did not take them up or
  laid them the same way. The step was not kept.

The ECO's sessions also route globally without the routing stage's layer
adjustments and clock-layer rule (``pre_global_route.tcl`` is not sourced
there); whether that causes the detours is not tested.
