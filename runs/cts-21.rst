######
cts-21
######

The tree of cts-20 with the trunk inserted from the pin outwards and a slew
step that splits a clock net instead of only sizing its driver, on the same
copy of clean-4's placement. The tree stage ran to its end, and the global
route was stopped. Not kept.

Change
======

- A clock net still over 0.20 ns at ss after its driver is sized up is split in
  two at the widest gap of its loads, each half behind a new clkbuf_16 at its
  centre. A net with fewer loads got a clkbuf_16 halfway along its wire. In the
  first attempt that repeater went in every round on nets whose loads lie on
  both sides of the driver, 16 a round, and the run was stopped.
- The builder gets ``-distance_between_buffers 250``.
- The early branches get as many clkbuf_16 in series as the gap allows (0.3 ns
  each at ss), six rounds at most.

Results
=======

From the tree stage's ``4_cts.odb`` with placement parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4's tree
     - cts-20
     - cts-21
   * - clk_core registers, min / mean / max (ns)
     - 3.98 / 4.90 / 5.64
     - 7.30 / 7.59 / 7.84
     - 7.64 / 8.66 / 9.32
   * - Clock nets over 0.20 ns, worst
     - 88, 0.88 ns
     - 57, 0.74 ns
     - 23, 0.37 ns
   * - Nets split, early-branch buffers
     - none
     - none, 125
     - 88, 109
   * - Hold buffers after the tree
     - 226
     - 396
     - 325

Every split puts one more clkbuf_16 (0.3 to 0.4 ns at ss) in front of half a
branch, so the split branches became the latest, and the early-branch step
then delayed the rest of the clock to meet them. The slew fell to 23 nets over
the target, but the latency rose to 8.7 ns and the spread stayed at 1.68 ns,
because the step ran out of rounds. A slew repair must not change the depth of
a branch, which led to cts-23's twin drivers.

Not run: the global route, whose figures would say nothing about a tree of
this latency.
