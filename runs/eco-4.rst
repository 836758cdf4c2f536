#####
eco-4
#####

The ECO stage of ``42d9ff4`` on a copy of clean-5's final database, run step by
step outside make on five threads. Against eco-3 the stage now clones the
data-memory select gate into the arbiter region, draws every new cell that
lies on a path leaving and re-entering the region into it, and buffers the
ECO's own nets before sizing.

Cause
=====

After eco-3's sizing-only repair had failed, a design repair on eco-3's routed
database brought setup through the ECO's cells from -117 ns to -2.7 ns at
slow. The remaining path ran from the region to the select gate
``_34170_``, which sits at the host slot (x 1,615 um), and back to the lanes
through a chain of six buffers (4 ns). The clone (``eco_clone__34170_``) is
placed beside the chain's first buffer inside the region and drives it, and
the arbitration gates follow it into the region.

Results
=======

::

   patch: 4 registers, 67 gates, 10 pins rewired
   clone of _34170_ beside place14237, which it now drives
   New cells drawn into the arbiter region: 8
   New cells outside the arbiter region: 22

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3 placement
     - eco-4
   * - Setup through ECO cells at slow, placement parasitics, after repair
     - -1.89 ns
     - -0.26 ns
   * - Router violations after the first ECO route
     - 993
     - 1,006
   * - Setup through ECO cells at slow, extracted, before / after repair
     - -117.0 / -2.7 ns (design repair on eco-3's route)
     - -28.4 / -1.24 ns
   * - Cells added (patch, clone, repair buffers)
     - 71 + 32
     - 72 + 29
   * - Cells resized by the repair
     - 53
     - 47

The worst path left runs from ``u_operand.source_b_q[0]`` through the
arbitration gates to ``_34170_`` at the host slot and its inverter
``_34171_``, whose loads select the lane address (``u_lane2/addr0[8]``),
so the address multiplexer's place, not the ECO's gates, sets it.

The stage first stopped in the diode step (``antenna_diodes.tcl``,
``invalid command name "NULL"``, 191 antenna pins to protect), because the base
database already holds diodes under the names that the step gives. With names
that skip those already taken (``a3f23fa``) the step placed 42 diodes on 36
nets of eco-4's repaired database, and the stage went on from there. Whether
the resized base cells keep the ``[frozen]`` placement was not checked.

Sign-off
========

The rest of the stage (repair route, diodes, their route, finish, GDS) ran
on ten threads, and the sign-off judged the result against clean-5's final
database (``signoff run signoff/railhead_eco.toml -D base=...``)::

   Router violations: 751, of which 49 on the ECO's changed nets
   ECO cells centred at (2184.9, 578.6) um, 579.7 um from the flag bank
   SIGNOFF FAIL railhead_eco (not signed off): 21 passed; failed: frozen, routing, antenna, drc, lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco-4
   * - cells_added / removed / resized / moved
     - 101 / 0 / 27 / 18
   * - Goal eco_cells (added + moved, at most 150)
     - 119, passes
   * - equiv, rtl, gatesim
     - pass
   * - frozen placement
     - fails, 18 base cells moved (the repair resized them and legalization
       moved them, for example ``_30285_`` by 14 um)
   * - Setup at ss
     - -5.83 ns, 714 endpoints (``u_host_slave.host_valid`` to
       ``u_lane2/addr0[8]``)
   * - Slew misses at ss
     - 711, worst ``wire19300/A`` 5.86 ns and ``eco_gate_91/A1`` 5.02 ns
   * - Router check / DRC deck / LVS shorts / antenna nets
     - 720 / 163 / 46 / 157

The stage's own report (-1.24 ns through the ECO's cells after repair) did
not hold after the repair's route and the diodes: a repair buffer and the
step counter's input (``eco_gate_91``, outside the region) are left with slews
of 5 to 6 ns at slow. The repair must run again after the last route, and
base cells that it resizes must keep their place or be named in ``except``.
