#####
eco-2
#####

The ECO patch now starts where the host slot and the arbiter's select come
from, instead of at the fetch and scheduler registers. We ran the patch, placement,
clock leaves and scan (``make eco-patch``) on a copy of clean-5's clock-tree
database (``4_cts.odb``) with two threads, against the ECO's netlist from ``make
eco-synth`` in the same checkout (35,475 cells, as in eco-1). There was no routing.
The sign-off judged the result with ``--only equiv,frozen``, with the stage's
``eco_patch.odb`` standing in for the final database and clean-5's clock-tree
database as the ``[frozen]`` start.

Cause
=====

eco-1 stopped at fetch and the scheduler. That was not only because synthesis
reads the announcement's two inputs directly. Most of the 376 endpoints behind the
announcement also see the arbiter's select, since E's decisions (``decide_pop``,
``accept_valid``) read ``dmem_refused``, which the ECO changes. A proof of the slot
alone fails on those endpoints, and the eco-1 search, which takes one cut at a
time, did not find the pair. The first trial of this run showed it. With the slot replaced
alone, each proof failed on other endpoints, and some counterexamples had slot and
announcement both at 0::

   slot: counterexample with new slot 0, announcement 0, fails 16 endpoints:
         u_fetch.wait_decide_q[4]$_DFFE_PN0P_/D, u_sched.laxity_count_q[64]$_DFF_PN0_/D, ...

A second trap is that random signatures do not tell the grant apart from near
misses with the same seven sources. The first net that matched every signature
(``_07786_``) was wrong, and a counterexample exposed it.

Fix
===

``flow/scripts/eco_patch.py`` now starts with a step for the slot and the select
(``--slot u_lsu.host_d_q``, ``--select u_lsu.host_e_q``). All nets are found by
query on the database:

- The announcement is the driver of ``host_d_q``'s D pin, through any buffers.
  It must be a NOR2, and here it is ``_34217_`` = nor2(``_27143_``, ``net15189``).
- Every input pin on either NOR input's buffer tree that reaches only changed
  endpoints behind the announcement is rewired. Pins on input A take a constant 0
  and pins on input B take the inverse of the new slot, so their NOR is the slot.
  The announcement's own loads in that logic take the slot. A cut moves up to a
  buffer's input when all the buffer's loads are cut alike.
- ``host_e_q`` is read only through ``host_access = host_e_q & host_enable``, so
  its one load takes the new select, which already implies the enable.
- The slot and the select are nets of the new netlist, chosen by signature. Each
  counterexample then adds the slot and select values that suit it, and later
  choices must fit every such pattern. The two are proved together with Yosys on
  all 467 endpoints behind them.
- ``host_d_q`` takes an OR of the announcement and the slot, proved on its own.
  The announcement gate keeps a load, so no base cell is removed.

The search of eco-1 then handles what is left, which is the step counter
(three substitutions). The cones of the four new registers are copied from the
new netlist.

::

   slot: announcement host_dmem_announce = nor2(_27143_, net15189) at _34217_
   slot: 376 changed endpoints read the announcement
   slot: select u_lsu.host_e_q, 1 inputs, 115 changed and 0 unchanged endpoints behind them
   slot: new slot _07786_ (7 sources), new select _07789_ (271 sources)
   slot: proof of 467 endpoints failed in 11 s
   slot: counterexample with slot 0, select 0, announcement 0, fails 16 endpoints: ...; values that suit it: [(1, 0)]
   slot: new slot ~_27041_ (7 sources), new select _07789_ (271 sources)
   slot: proof of 467 endpoints passed in 98 s
   slot: _34501_/A take '0
   slot: _34728_/B, _36581_/A2, place14622/A take the inverse of _27041_
   slot: _34501_/B take _27041_
   slot: _34170_/B take _07789_
   slot: u_lsu.host_d_q/D as the OR of host_dmem_announce and the new slot: proved
   patch: 4 registers, 67 gates, 10 pins rewired
   unchanged by substitution, cones copied: 0 endpoints

The new slot is ``~_27041_``, which is the grant announcement that eco-1 named. Only
one gate (``_34501_``, a nor3) reads the NOR's inputs outside the announcement,
and its fan-out reaches changed endpoints only, so no gate had to be cloned.

.. list-table:: Gates of the patch, each counted once
   :header-rows: 1

   * - Purpose
     - Gates
   * - grant announcement, its inverse and the OR into ``host_d_q``
     - 7
   * - new select (``host_access``, with the hard-real-time flag of the access)
     - 38
   * - step counter hold (``step_q``)
     - 11
   * - next state of ``host_wait_q`` and ``starve_q``
     - 11
   * - total
     - 67

Results
=======

Both stage runs were on clean-5's clock-tree database. The first used commit
``0e0249b`` and the second ``8c05dd3``. A rerun on ``234eec1``, whose changes are
only in comments, wrote the same patch file. eco-1's figures are from its routed
database, because its clock-tree run used clean-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1 (routed)
     - eco-2, first run
     - eco-2
   * - Cells added (gates + flops)
     - 1,843
     - 71
     - 71
   * - Cells removed
     - 1,959
     - 2 (``_34217_``, ``place14622``)
     - 0
   * - Pins rewired
     - 471
     - 15
     - 10
   * - New cells outside the arbiter region
     - 1,683
     - 33
     - 33
   * - Changed nets
     - 3,706
     - 138
     - 138
   * - Sign-off ``equiv``
     - not run
     - pass
     - pass

Sign-off of the second run (``build/signoff/eco-src-2``)::

   FAIL  frozen       5 of 6 items passed, 28 s
           fail clock_tree: 4 changes: u_lsu.host_wait_q$_DFFE_PN0P_ (added), u_lsu.starve_q[0]$_DFFE_PN0P_ (added),
                u_lsu.starve_q[1]$_DFFE_PN0P_ (added), u_lsu.starve_q[2]$_DFFE_PN0P_ (added)
   PASS  equiv        6 of 6 items passed, 31 s
           note: compared only with scan_en = 0

The frozen check counts 71 cells added, 0 removed, 0 moved and 0 resized, so the
``eco_cells`` figure is 71 against the specification's limit of 150. The first run
also failed ``placement`` on the two gates that it left without loads and then
removed. The only remaining ``frozen`` item is the four new flops on the
``clk_core`` leaf ``clknet_leaf_112_clk_core_root``, which the specification
requires. A scratch copy of the configuration under ``build/`` listed them in
``[frozen] except``. With that list, ``frozen`` passed (7 of 7) and the
``eco_cells`` goal item passed. The committed configuration still has no
``except`` list.

The project's scan-shift check (``make check-scan``) passed on the patched
database. Its chains are seven of 588 flops on ``clk_core`` and one of 206 on
``clk_fabric``, and the new flops went into core chains 0, 1, 3 and 5::

   clk_core: 7 chains of 588 to 588 flops
   clk_fabric: 1 chains of 206 to 206 flops
   PASS scan shift, 0 faults

Not run or failed
=================

- Routing, the timing repair, antenna diodes, finish and GDS (the rest of ``make
  eco``) did not run, so slack, router violations and the routed distance from
  the flag bank are not known. The stage was run on the clock-tree database, not on
  clean-5's final database.
- The sign-off ran only ``equiv`` and ``frozen``. The scratch run added
  ``goals``, and its three other goal items had no figures because their checks
  did not run.
- 33 of the new cells are placed outside the arbiter region, beside the flag
  bank, ``host_e_q`` and the step counter. The new select has 271 sources, so its
  38 gates are spread between the flag bank and the lanes.
- The choice of slot and select is checked against the counterexamples of the
  proofs. If the slot or the select register is renamed, or the announcement is not
  a NOR2, the step reports it and leaves everything to the search of eco-1.
