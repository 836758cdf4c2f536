######
more-1
######

More detailed routing on a routed database, without any repair. The router was
run again, ``detailed_route -droute_end_iter 10`` with the stage's other
settings left at their defaults, on route-13's ``5_2_route.odb`` (commit
``4437e8b``'s flow) in a scratch session on four threads. Both databases were
then extracted (``extract_parasitics`` with the platform's rules, the SPEF read
back) and timed at ss alone with route-13's SDC, each in a session of its own.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0 to 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 2,487
     - 2,272
     - 2,226
     - 2,083
     - 2,083
     - 2,032
     - 1,998
     - 1,917
     - 1,513

The router keeps every wire of the routed database. Its first three iterations
left the violations as they were; from the fourth on it mends them with the
marker costs of its own schedule. The run took 44 minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Flow timer at ss, extracted
     - route-13 (``5_2_route.odb``)
     - more-1
   * - Worst setup slack (ns)
     - -0.61
     - -0.61
   * - Setup TNS (ns)
     - -50.62
     - -50.22
   * - Worst hold slack at ss (ns)
     - +0.24
     - +0.24
   * - Pins over the slew limit
     - 322
     - 322

Timing did not move, unlike the routed repair (repair-1), whose new nets detoured.
The repair stage now runs these iterations by default
(``flow/scripts/route_more.tcl``, commit ``5813f4e``); the DRC deck, LVS and
the sign-off's figures for it come from clean-2.
