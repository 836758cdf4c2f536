#######
clean-6
#######

``make signoff`` in a fresh clone of ``658988d`` with an empty environment,
ten routing threads, 3 h 47 min in all. The flow's clock tree was cts-26's
(every clock gate beside its registers, gates cloned per 500 um group, the
builder's balancing off, delay cells on early branches). The checkout was
moved to ``42d9ff4`` during detailed routing, which changes only the ECO
stage's scripts. Placement repeated clean-5 bit for bit.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - clean-5
     - clean-6
   * - Global-route overflow after the tree
     - 216
     - 391
   * - Router violations after 10 / 20 / 30 / 40 rounds (flow)
     - 1,861 / 1,025 / 980 / 949
     - 1,921 / 975 / 818 / 630
   * - Router check
     - 912
     - 594
   * - DRC deck
     - 223
     - 159
   * - LVS shorts
     - 64
     - 61
   * - Antenna nets
     - 164
     - 148
   * - Slew / capacitance misses at ss
     - 589 / 27
     - 482 / 20
   * - Port registers from their mean
     - 0.97 ns
     - 0.36 ns
   * - clocks (sign-off)
     - open
     - every item passes
   * - Setup at ss
     - -0.502 ns, 94 endpoints
     - -1.153 ns, 28 endpoints
   * - Hold (worst corner)
     - +0.045 ns
     - +0.051 ns

Verdict: SIGNOFF FAIL, 16 passed; failed equiv, rtl, structure, crossings,
clocks (only because the pending row no longer fails), constrained and
record. The tree step left the clock pin of
``u_periph_master.g_slot[6].u_slot_gate.u_cell`` undriven::

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_periph_master.g_slot[6].u_slot_gate.u_cell.CLK
   fail clocks: 2 of 4318 registers' clocks and edges differ from the synthesised netlist: u_periph_master.g_slot[6].wdata_q[13], u_periph_master.g_slot[6].wdata_q[6]

The worst setup path ends on the enable of a cloned gate
(``u_operand.source_b_q[0]`` to ``u_periph_master.g_slot[4].u_slot_gate.u_cell_1/GATE``).
The rtl check also reports 170 registers and 40 SRAM inputs whose next state
differs from the RTL, not yet traced. The scan check fails chain 1, which holds
the unclocked registers. The ECO stage then stopped in its patch step, since
the patch tool maps the base's cells to the synthesized netlist and the cloned
gates have no partner there::

   KeyError: ('u_host_slave.u_response_gate.u_cell_1', 'GATE')

So the ECO revision's sign-off failed on a missing database. The tree is taken
out of the flow again (clean-5's tree) until the unconnected clone and the
ECO's mapping of cloned gates are fixed. Its routing, clock, antenna and
electrical gains stand as the measure of what it gives.
