##########
longnets-1
##########

The nets of clean-8's final database that are routed the long way, routed
again in guides over their pins, on a copy of ``6_final.odb`` with three
threads, and the sign-off's ``clocks`` and ``slack`` checks on the result
(``signoff run signoff/railhead.toml --only clocks,slack`` with the copy as the
work folder's final database). The run looked at the clock-pin slew of
clean-8 and did not go on to finish, GDS or the other checks.

Cause
=====

clean-8's clock-pin slew of 585 ps sat on the read-data registers behind the
leaf net ``clknet_1_0__leaf_u_lsu.lane_clk``, whose pins lie within 175 x 156
um and whose wire is 1,765 um long. Eleven nets of the final database have
wires over three times their pin box plus 300 um, and 106 have guides that
long. The global route goes round the full hub channels and the detailed
router follows it, as eco-6 found for the ECO's nets.

Fix and result
==============

Each of the eleven lost its wire and got one guide per layer, li1 to met4,
over its pin box and 15 um, and the routed database was routed again for ten
rounds (``eco_route.tcl``):

.. list-table::
   :header-rows: 1

   * - Net
     - Pin box, half perimeter (um)
     - Wire in clean-8 (um)
     - Wire after (um)
   * - ``clknet_1_0__leaf_u_lsu.lane_clk``
     - 330
     - 1,765
     - 345
   * - ``clk_core_trunk_317353``
     - 463
     - 2,467
     - 622
   * - ``net14390``
     - 491
     - 2,543
     - 602
   * - ``net14285``
     - 362
     - 2,084
     - 384

::

   fail slew/func/tt_025C_1v80 158.84 ps (at most 150), u_operand.w2_data_q[16]$_DFF_P_/CLK; 1 of 4321 pins over
   fail setup/func/ss_100C_1v60 -0.4125 ns (at least 0), u_host_slave.host_addr[3]$_DFF_P_/Q to
        u_sched.miss_q[6]$_DFF_PN0_/D; 18 of 9180 endpoints miss, by 2.784 ns in all
   pass port_skew/func/ss_100C_1v60/clk_core 0.33472 ns (at most 0.5), mean 6.1
   pass hold/func/ff_n40C_1v95 0.055404 ns (at least 0)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - clean-8
     - longnets-1
   * - Setup at ss
     - -0.963 ns on 65 endpoints (20.03 ns in all)
     - -0.413 ns on 18 (2.78 ns in all)
   * - Clock pins over 150 ps at tt
     - 8 (585 ps)
     - 1 (158.8 ps)
   * - Mean clk_core arrival at ss
     - 7.00 ns
     - 6.10 ns
   * - Router violations after the last route
     - 799
     - 817
   * - Nets over three times their pin box plus 300 um
     - 11
     - 0

The flow now runs this as the last step of the repair stage
(``flow/scripts/long_nets.tcl`` and ``long_nets.py``, then a route), so the
next ``make signoff`` carries it. Not run here: routing, antenna, DRC, LVS,
electrical and the other checks on the rerouted database, and the step inside
``make`` from an empty build (its selection step alone was run through the
flow's ``run`` target on a copy of clean-8's ``5_4_diodes.odb`` and picked the
same eleven nets).
