#####
cts-9
#####

A stronger buffer for the port registers' own clock, against the clock pin
slew that route-13 left. The tree and the routing stage's global route and
repair were run again on route-13's placement in copies of the checkout (six
and eight threads); nothing was detail-routed.

Cause
=====

Of route-13's 102 register clock pins over 150 ps at tt, 98 are registers on
port paths (pm_haddr, pm_hwdata, hs_hrdata and a few control registers) at 0.21
to 0.26 ns. The tree step delays early port registers by hanging them on a
clkbuf_2 of their own, which drives up to 12 of them over 40 to 70 um.

Trials
======

Only the buffer cell of that step changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - clkbuf_2 (route-13)
     - clkbuf_4
     - clkbuf_8
   * - Port clock buffers added
     - 32
     - 24
     - 37
   * - clk_fabric port registers from the mean after the tree (ns)
     - -0.21 to +0.44
     - -0.19 to +0.48
     - -0.15 to +0.42
   * - Worst clock slew behind a port clock buffer, ss, placement parasitics (ns)
     - 0.41
     - 0.24
     - 0.15
   * - Worst slack after the tree, setup / hold (ns)
     - +0.01 / +0.05
     - +0.01 / +0.05
     - +0.01 / +0.05
   * - Global route overflow before the repair
     - 133
     - 123
     - 223
   * - Worst slack after the routing stage's repair, setup / hold (ns)
     - -0.07 / +0.04
     - -0.06 / +0.05
     - -1.32 / -0.06

route-13's ratio of extracted slew at tt to placement slew at ss (0.26 to
0.41) puts clkbuf_4 at about 0.15 ns, on the limit, and clkbuf_8 near 0.10 ns.
clkbuf_8 needed more rounds of buffering, and its global route and repair ended
worse; which paths cost the slack was not read. clkbuf_4 went into the flow. ``make route`` on
that commit then rebuilt placement and tree on eight threads bit for bit
(``3_place.odb`` SHA-1 ``657e3166`` as route-13, ``4_cts.odb`` ``e92af184`` as
the trial) and ended the routing stage's repair at the same -0.06 / +0.05 ns.
Its detailed route was not run to the end, so the clock pin slew that clkbuf_4
gives after extraction is not known.

The other four pins over the limit are peripheral slot registers on one split
leaf (``leaf_split18208``): its clkbuf_16 stands at the centre of four sinks
spread over 217 x 212 um, one of them in the register channel, and the worst
reads 0.95 ns. That step was not changed.
