#####
cts-1
#####

A trial clock tree was built on the placement of commit be0e78a with the stock
tree builder and the post-tree repair of ``flow/scripts/post_cts.tcl``.

The stock tree put the 12 SRAM clock pins and the clock gates on one macro
tree. Insertion delay at the slow corner ran from 4.1 to 7.1 ns, with 3.47 ns
of skew. Repair then added 980 hold buffers and left ``clk_core`` at -0.18 ns
on clock-gate enables and ``clk_fabric`` at +4.59 ns::

   [INFO RSZ-0032] Inserted 980 hold buffers.
   worst slack max -4.29
   worst slack min 0.04

The -4.29 ns was the fabric reset into the core-side synchronizers: its 10 ns
input delay left 2.5 ns of the 12.5 ns crossing bound for the wire from the
west edge to the hub. Commit 0c6978b bounds that path from the reset's release
instead (22.5 ns, with its reason in ``constraints/func.sdc``); the early
sign-off run passes with it.

The project's clock check (``scripts/check_clocks.py``) on an earlier tree of
the same kind, built on the placement of commit 016ec95, gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Domain
     - Min (ns)
     - Max (ns)
     - Spread (ns)
   * - slow
     - clk_core
     - 5.742
     - 7.099
     - 1.358
   * - slow
     - clk_fabric
     - 5.344
     - 5.572
     - 0.228
   * - fast
     - clk_core
     - 2.168
     - 2.725
     - 0.557

The tree needs a trunk along the spine from the west-edge clock pins, with the
SRAM pins balanced against the flops that capture their read data, before the
routing stage is worth running. Not run: routing, sign-off timing.
