#######
clean-2
#######

``make signoff`` in a fresh clone with an empty build folder under
``/var/cache``, ending on commit ``5813f4e``: the flow of cts-9 (port registers'
own clock buffer a clkbuf_4), scan_mode released for the global-route step's
slew repair, and the repair stage going on with ten more iterations of
detailed routing (more-1). Eight threads, ten for routing.

How it ran
==========

The clone started on commit ``f50912f`` (gate feeders, repeated leaf splits,
routed repair on). Synthesis, floorplan and placement ran once and gave
place-14's placement (``3_place.odb`` SHA-1 ``657e3166``). The tree and the
routing stage's global route of that commit ended the repair at -1.64 ns, and
the run was stopped (cts-10). ``make signoff`` was started again on commit
``c5c630e`` (cts-9's tree step): the stamps, which follow the content of each
stage's inputs, ran it again from the tree (``4_cts.odb`` ``e92af184``, as
cts-9). The routing stage ran to its end, and the make was then to be stopped
before its repair stage, which still had the routed repair on (repair-1 had
shown it ending at -2.50 ns). The stop signal missed that make, which went on
with the routed repair beside a second ``make signoff`` on commit ``5813f4e``.
The second make ran the repair stage (``route_more.tcl``, writing
``5_4_more.odb`` SHA-1 ``b9d99aa0``), the finish, the GDS and the sign-off;
the first make's routed repair then wrote over ``5_route.odb`` and the final
files, and its own sign-off began. It was killed. ``5_route.odb`` and its SDC
were copied back from ``5_4_more.odb``, the final files were deleted, and a
third ``make signoff`` on ``5813f4e`` ran the finish, the GDS, the whole
sign-off and the project's own checks. The figures below are from that last
make; its sign-off gave the same figures as the second make's.

Routing
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - clean-2
   * - Global route overflow (routing stage)
     - 133
     - 123
   * - Worst slack after the global-route repair, setup / hold (ns)
     - -0.07 / +0.04
     - -0.15 / +0.04
   * - Router violations after the routing stage's ten iterations
     - 2,487
     - 2,342
   * - Router violations after the repair stage's ten more
     - not run
     - 1,277
   * - Sign-off router rules (met1 shorts, met1 spacing, met2 shorts, others)
     - not read here
     - 1,215 (657, 319, 125, 114)
   * - Net shorts (sign-off)
     - 553
     - 285
   * - DRC deck
     - 571
     - 294 (m1.2 218, m2.2 45, m1.7 11, m3.2 11, others 9)
   * - LVS shorts
     - 137
     - 73
   * - Antenna nets
     - 666
     - 659

scan_mode's net, with global-route parasitics at ss: 3.41 ns of slew in
route-13's routing stage, 0.24 ns in clean-2's (a buffer, ``wire18993``, now
drives it); ``net17180`` behind it went from 2.53 to 0.41 ns.

Sign-off
========

SIGNOFF OPEN, 22 checks passed; open: routing, antenna, drc, lvs, slack, clocks,
electrical. The record check passed against ``runs/signoff.csv`` (route-13's). ``signoff run
signoff/railhead.toml --record`` on the same files then wrote clean-2's figures
to ``runs/signoff.csv`` (SIGNOFF OPEN, 21 passed, record not compared).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - clean-2
   * - Setup at ss
     - -1.04 ns, 87 endpoints, -30.0 ns in all
     - -0.88 ns, 62 endpoints, -22.1 ns in all
       (``u_fetch.d_thread[0]`` to ``u_decode.o_control[5]``)
   * - Hold
     - -0.002 ns at ff on one endpoint
     - +0.028 ns at ff; -0.046 ns at ss (one endpoint) and -0.123 ns at tt
       (four), from ``hs_hsize[2]`` to ``u_host_slave.state_q[3]``
   * - Port registers from the mean at ss
     - clk_core 0.52 ns, clk_fabric within 0.6 ns
     - clk_core 0.44 ns; clk_fabric 0.84 ns (42 of 206 over,
       ``u_host_slave.hs_hrdata[3]`` early at 3.78 ns against a mean of 4.62)
   * - Clock pin slew at tt
     - 949 ps on 102 of 4,318 pins
     - 213 ps on 10 (worst ``u_host_slave.u_acknowledge_sync.q``)
   * - Pins over the slew limit at ss
     - 414 (worst 3.67 ns on scan_mode's net)
     - 392 (worst 1.89 ns at ``clk_fabric_trunk_buffer_317985/A``)
   * - Pins over the capacitance limit at ss
     - 21
     - 23 (register-file read data, up to 258 fF)
   * - Power on the workload, IR drop
     - 82.6 mW, 0.77%
     - 82.6 mW, 0.77%
   * - Line and branch coverage
     - 99.6% and 99.3%
     - 99.6% and 99.3%

The project's own checks passed: scan shift (0 faults), four-state run (0
unknown outputs), macro pins (0 faults), clock tree (0 faults) and cells (32,489
logic cells against 57,000).

Reading
=======

The extra routing iterations did not move clock arrivals: extracted in
sessions of their own, the routing stage's and the repair stage's databases
gave the same arrivals and slews on the clk_fabric registers and trunk (within
2 ps) and the same worst slack (-0.68 and -0.67 ns with the flow timer). So the
clk_fabric port spread and the new hold misses at ss and tt come with the tree
of cts-9 (route-13's tree, with clkbuf_2 port clock buffers, passed at 0.56 ns).
A likely cause, not checked register by register: a clkbuf_4 delays the early
registers less than a clkbuf_2 did, so they stay early once extracted; at
placement parasitics that tree put them within -0.19 to +0.48 ns of the mean,
and extracted they reach 0.84 ns. clk_fabric's trunk net
still carries two gates that the tree step moved up (1.89 ns of slew at the
next trunk buffer). Neither was changed in this run.
