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
