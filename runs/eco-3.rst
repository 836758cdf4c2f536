#####
eco-3
#####

The ECO stage (``make eco``, commit ``a173c51``, eight threads) on a copy of
clean-5's final database (``6_final.odb``, SHA-1 ``a79c9f3f``), with the ECO's
netlist from ``make eco-synth`` (35,475 cells). The patch step is eco-2's: the
host slot and the arbiter select are rewired at their source, and nothing is
copied from the new netlist's fetch or scheduler.

Patch
=====

::

   patch: 4 registers, 67 gates, 10 pins rewired
   ECO cells: 71, of which 4 registers
   Dead gates removed: 0
   New cells outside the arbiter region: 33
   Fillers put back: 85141, displaced by new cells: 109
   Changed nets: 138

The sign-off judged the patched database before routing (``eco_patch.odb`` in
place of the final database, ``--only equiv,frozen``), against clean-5's final
database as the ``[frozen]`` start::

   PASS  equiv        6 of 6 items passed, 26 s
   PASS  frozen       7 of 7 items passed, 43 s
         note: clock_tree: frozen.except allows 4 changes

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - cells_added
     - 71
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 67

The cell goal (``cells_added + cells_moved``, at most 150) is 71.
