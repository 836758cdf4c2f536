########
clean-11
########

``make signoff`` in a fresh clone of ``35b7192`` with an empty build folder and
an empty environment, eight threads and twelve for routing, on the 15-core
machine, started at 14:58. Against clean-8 it changes two flow steps and no
RTL of the base revision:

- The repair stage ends by routing again, in guides over their pins, the nets
  that the router took the long way (``aaa06b6``, run longnets-1 on a copy of
  clean-8's database). This is its first full run.
- The routing stage's global route stops after fifteen rounds in place of
  thirty (``35b7192``, DR-36, run grt-7).

clean-10, the same make on ``b8421f4``, ran beside it until its first detailed
route's tenth round and was then stopped (grt-7). Synthesis, placement and the
clock tree of clean-11 are clean-10's bit for bit (``3_place.odb`` and
``4_cts.odb`` have the same MD5 sums), and clean-10's are clean-8's (clean-9 of
the session before showed that through the diodes' route).

Stages
======

.. list-table::
   :header-rows: 1

   * - Figure (flow's own logs)
     - clean-8
     - clean-11
   * - First global route: overflow (router's table)
     - 698
     - 405
   * - The same: overflow in its report over macros
     - 557 of 714, on 91 nets
     - 169 of 348, on 80 nets
   * - The same: wire
     - 3,581,458 um
     - 3,464,959 um
   * - Setup at ss after the global-route stage (flow, estimate)
     - +0.02 ns
     - +0.09 ns
   * - Router violations after the routing stage's ten rounds
     - 1,722
     - 1,156
   * - After the repair stage's ten more
     - 1,071
     - 814
   * - Setup at ss before the routed repair (extracted)
     - -0.831 ns
     - -0.513 ns on 25 endpoints (19 cells sized up, 6 hold buffers)
   * - After the routed repair's route (ten rounds)
     - 926
     - 606
   * - Diodes
     - not read
     - 609 on 461 nets (130 pins would need more than four)
   * - After the diodes' route (ten rounds)
     - 799
     - 666
   * - Nets routed the long way, routed again in box guides
     - 11 (longnets-1, on a copy)
     - 5: ``net14285`` (2,105 um for a pin box of 362 um),
       ``clk_core_trunk_317353`` (2,150 for 463), ``net12995`` (2,019 for
       422), ``net14891`` (1,761 for 363) and
       ``clknet_1_0__leaf_u_lsu.lane_clk`` (1,768 for 330)
   * - Long-net route, after five rounds
     - 817 after ten (longnets-1)
     - 748

clean-11's first detailed route took 1 h 41 min; its tenth round alone took
about 17 minutes on one or two busy threads, and the repair stage's tenth
round about as long. The router's first route ended with its violations in
two places: 461 at x 2,200 to 2,400 um, y 400 to 600 um (the east end of the
register channel and the hub east column) and 403 at x 1,400 to 1,600 um, y
400 to 600 um (the instruction band's mouth and the hub west column), of
1,156, 823 of them on met1 (745 shorts, 410 spacing).

The long-net route, finish, GDS, the sign-off and the project's checks had
not ended when this record was written (19:55, 4 h 57 min after the start);
the figures above are the flow's own logs.
