######
cts-20
######

The tree of cts-19 with three changes, on the same copy of clean-4's placement
(``3_place.odb`` ``c5f285e3``), tree stage and the routing stage's global route
on three threads. Not kept.

Change
======

- Registers of a gate are split at the widest gap along the longer side of
  their box, not at the median, so a gate whose registers lie on both sides of
  the register file splits there (52 clones against 71, none with a single
  register).
- The trunks are built before the tree, so that the builder's delay buffers
  hang below the trunk's end and not beside the pin.
- After the tree, a branch whose registers all arrive more than 0.40 ns ahead
  of the latest register of their clock gets a clkbuf_16 at its top, round by
  round (ten rounds, 125 buffers).

The trunk was inserted in the wrong order: each ``insert_buffer`` on the root
net goes between the last repeater and the loads, so inserting from the far
end sent the clock 1,780 um to the tree's centre and back in four hops (2.85
ns from the pin to the tree at ss, against about 1.9 ns for a straight trunk)::

   0.537  0.666 ^ clk_core_root_buffer/X (sky130_fd_sc_hd__clkbuf_16)
   0.845  1.510 ^ clk_core_trunk_buffer_418230/X (sky130_fd_sc_hd__clkbuf_16)
   ...
   0.570  2.846 ^ clk_core_trunk_buffer_118233/X (sky130_fd_sc_hd__clkbuf_16)

Results
=======

Figures as in cts-19: the global-routed database with placement parasitics,
one corner a session, and the routing stage's own report at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4's tree
     - cts-19
     - cts-20
   * - clk_core registers at ss, min / mean / max (ns)
     - 3.98 / 4.90 / 5.64
     - 4.01 / 5.11 / 5.94
     - 7.32 / 7.61 / 7.88
   * - clk_core spread at ss / tt / ff (ns)
     - 1.66 / 0.95 / 0.65
     - 1.93 / 1.12 / 0.76
     - 0.56 / 0.32 / 0.24
   * - clk_fabric spread at ss (ns)
     - 0.44
     - 0.50
     - 0.29
   * - Port registers from their mean at ss, clk_core / clk_fabric (ns)
     - 0.32 / 0.25
     - 0.28 / 0.30
     - 0.15 / 0.17
   * - Register clock pins over 150 ps at tt, worst
     - 13, 0.384 ns
     - 3, 0.278 ns
     - 3, 0.278 ns
   * - Worst clock net at ss, clock nets over 0.20 ns
     - 0.88 ns, 88
     - 0.56 ns, 52
     - 0.67 ns (``clk_fabric_trunk_4``), 59
   * - Least lead of an SRAM clock over its capture flops at ss
     - -0.40 ns
     - +0.21 ns
     - +0.18 ns
   * - Global-route overflow, wire length
     - 293, 3.85 m
     - 533, 3.92 m
     - 596, 3.86 m
   * - Worst slack at global route after repair, setup / hold (ns)
     - -1.17 / -0.31
     - -1.84 / -0.02
     - -1.98 / -0.13
   * - Function mode, placement parasitics: setup at ss, hold at tt / ff (ns)
     - +0.04, +0.13 / +0.05
     - +0.03, +0.12 / +0.04
     - -1.80, +0.09 / +0.01
   * - Hold buffers after the tree, after global route
     - 226, 768
     - 697, 985
     - 396, 1,010

The delay on early branches brought the registers of each clock within 0.56 ns
at ss and 0.32 ns at tt, but every register then arrives as late as the latest
gated branch, and the wrong trunk added about 1 ns to that. With 7.6 ns of
latency the 5% derates take about 0.4 ns more from paths that part early in the
tree, for setup and hold alike, and the hold buffers rose. The function-mode
setup misses at ss end in the multiplier (``u_execute.w_result[11]`` to
``u_mul.level4_q[149]``, -1.80 ns) and on fetch issue gate enables (-0.60 ns).

Overflow rose again at x 1,200 to 1,400 um, y 500 to 750 um (156 against 32 for
clean-4's tree). The nets in most of its overflowing gcells there are the
builder's delay chains (``delaynet_28_clk_core`` in 39) and data nets behind
placement buffers, in the fetch region where the buffer-entry gates and their
clones now stand.

Not run: detailed routing, extraction, the sign-off. The hold buffers' places
were not mapped.
