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

Routing and repair
==================

The stage then went on as ``make eco`` runs it, still going when this record
was written:

- The first detailed route of the 138 changed nets (ten rounds, with the base's
  wiring kept) went from 5,267 violations after the first round to 993 after
  the last, against the base's 949.
- Before the repair, the worst setup through the ECO's cells, read from the
  extracted parasitics, is -117.0 ns at slow (-64.8 ns at typ, -32.4 ns at
  fast), and hold is +0.127, +0.006 and +0.025 ns. The worst path runs from
  ``u_lsu.host_wait_q`` to ``u_lsu.starve_q[2]`` through six new gates of the
  smallest drive (``o21ai_0``, ``nor2_1``, ``nand2_1``, ``inv_1``,
  ``a32oi_1``), each driving 0.43 to 0.98 pF with slews up to 50 ns::

     3    0.56    5.22    4.46   11.29 v u_lsu.host_wait_q$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
     3    0.98   50.68   41.08   52.38 ^ eco_gate_87/Y (sky130_fd_sc_hd__o21ai_0)
     3    0.07   10.14   18.18   70.56 v eco_gate_85/Y (sky130_fd_sc_hd__nor2_1)
     1    0.78   22.02   20.95   91.51 ^ eco_gate_121/Y (sky130_fd_sc_hd__nor2_1)

- The stage's repair only sizes the ECO's cells. It resized seven and stopped
  with setup unrepaired (RSZ-0062).

The new cells are placed by their connections, between the flag bank and the
lanes about 700 um apart, and their nets carry no buffers. The stage must
buffer the ECO's own nets (a design repair on them before sizing) and keep
the starvation counter's gates beside its flops. The repair's route, the
diodes, finish, GDS and the ECO's sign-off did not finish within the session.
