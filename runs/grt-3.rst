#####
grt-3
#####

The routing stage's global route on the first tree of place-9 (commit 1ac7907)
did not settle. Its overflow rose and fell between rounds and each round ended
by dropping the double-spacing rule of another clock root net::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fetch.g_thread\[4\].g_entry\[1\].u_entry_gate.gated_clk
   [INFO GRT-0102] Start extra iteration 1/10

.. list-table::
   :header-rows: 1

   * - Rip-up round
     - 5
     - 10
     - 15
   * - Overflow
     - 47,090
     - 33,810
     - 68,133

It was stopped in its second set of thirty rounds. Two causes were found by
routing the tree's database with ``make congestion``'s script, clock nets
included, ten rounds each:

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow
     - Hub west column
     - Band and mouth
     - Over macros
   * - Placed database, no clock nets (place-9)
     - 5,733
     - 1,441
     - 1,052
     - 2,899
   * - Tree without root rules, met1 and met2 derated 45% and 35%
     - 10,055
     - 2,402
     - 1,265
     - 5,276
   * - Same, met1 and met2 derated 20% (the platform's value)
     - 1,043
     - 185
     - 229
     - 398
   * - Same, and clock nets allowed on met2
     - 953
     - 174
     - 229
     - 332

- The tree gave every root net a double-spacing rule, and the moved clock gates
  hang on those upper nets with long wires through the hub. The tree is now
  built with ``-apply_ndr none``.
- The derating of met1 and met2, set earlier to speed up detailed routing, left
  the hub too few tracks once the clock nets were in, and the router detoured
  the rest over the SRAMs. met1 and met2 now keep the platform's 20%, and the
  clock nets may use met2 to met4.

Whether detailed routing can carry what the lighter derating promises is
decided by the next routed run.
