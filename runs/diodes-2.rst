########
diodes-2
########

The diodes of diodes-1, with the changed nets routed again only in detail, on
repair-2's database (clean-2's routed database after the routed repair). Run
with the scripts of commit ``f723ebc`` in a copy of the checkout on ten threads, then finish, GDS and ``signoff run
--only antenna,routing,slack,clocks,electrical,parasitics,drc,lvs`` on five.
This is the repair stage's antenna step as it now stands in the flow.

Change
======

In diodes-1 the incremental global route detoured the 507 changed nets round
the hub and cost 6.5 ns of setup. The routed database still holds every net's
guides from the routing stage (41,908 of 42,143 nets), so the changed nets now
lose their wires and keep their guides, and the detailed router extends the
guides to the diodes. No global route runs.

::

   [INFO ANT-0002] Found 653 net violations.
   Diodes placed: 611, on 501 nets
   [WARNING FLW-0925] 153 pins need more than four diodes

The detailed route stopped once on DRT-1231 at the same reset pin as in
repair-2 and went through on the second attempt. Its first iteration left 2,688
violations (diodes-1: 7,390), its tenth 1,238.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - repair-2
     - diodes-2
   * - Antenna nets
     - 653
     - 175
   * - Setup at ss (ns, endpoints, total)
     - -0.415 (42, -7.5)
     - -0.445 (41, -7.7)
   * - Hold at ss / tt / ff (ns)
     - +0.059 / -0.053 / +0.045
     - +0.037 / -0.067 / +0.046
   * - Slew / capacitance misses at ss
     - 385 / 23
     - 428 / 26
   * - clk_fabric port registers from the mean (ns)
     - 0.84
     - 0.85
   * - Wire length (m)
     - 2.768
     - 2.770
   * - Router violations / DRC deck / LVS shorts
     - 1,284 / 301 / 71
     - 1,173 / 255 / 70

Of the 180 pins left, 151 are those that would need more than four diodes (the
nets into the SRAMs and the longest met4 nets), 15 have their diodes and still
break the rule (the router joined the diode above the violating layer), and 14
are new on rerouted nets. A second round would take the last 29.

Outcome: the repair stage runs this step after the routed repair.
