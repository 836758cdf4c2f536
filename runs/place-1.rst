#######
place-1
#######

The first full-size netlist (commit 0f2ea0a, THREADS = 8) was synthesized and
placed on the planned floorplan. Synthesis gave 34,679 cells, so we keep
THREADS at 8: it is the value nearest the planned 38,000 cells once scan, the
clock tree and repair are added, and 6 or 7 threads would only move further
away.

Placed timing missed the period on ``clk_core``::

   wns max -2.85
   tns max -780.52
   clk_core period_min = 15.35 fmax = 65.15
   clk_fabric period_min = 15.94 fmax = 62.74

The worst paths ran from ``u_operand.source_b_q`` through the forwarding mux,
the 32-bit address adder and the trap and WFI logic in E into ``rh_sched``
(``miss_q``, the rank keys and the laxity counters), 45 to 48 levels deep.
Every instruction's trap cause fed the scheduler in the cycle of E.

Fix (commit 016ec95): traps now reach the scheduler, CAUSE and TRAP_PC from
the M register, one cycle after E, and fetch keeps the thread out of S for that
cycle. The data-memory region is compared on the operands without waiting for
the carry chain, and fetch arbitration is simpler. The bench and the mutation
check passed unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS clk_core (ns)
     - TNS clk_core (ns)
   * - place-1 (0f2ea0a)
     - -2.85
     - -780.5
   * - place-4 (016ec95)
     - +1.16
     - 0

Not checked in this run: hold, congestion and the picture.
