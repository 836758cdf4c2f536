####
Runs
####

One row for each run of the flow that decided something. Slack is at the slow
corner (ss, 1.60 V, 100 C) with scan flops, clock gates, 5% OCV and the locked
uncertainty, from the flow's own timer with placement parasitics. Hold is at the
fast corner. Overflow is the global-route total of ``make congestion``. Cells
are placed standard cells without taps, and area is their area without taps.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 14 8 10 10 6 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS core / fabric (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - place-1
     - 0f2ea0a
     - detailed placement
     - -2.85 / +4.06
     - -780.5
     - not read
     - not run
     - not run
     - not read
     - 34,679 (synthesis)
   * - place-4
     - 016ec95
     - detailed placement
     - +1.16 / +6.36
     - 0
     - +0.14
     - 16,701
     - not run
     - 325,540
     - 40,053
   * - cts-1
     - be0e78a
     - clock tree and repair
     - -0.18 / +4.59
     - not read
     - +0.04
     - not run
     - not run
     - not read
     - not read
   * - grt-1
     - be0e78a
     - global route, stopped
     - 
     - 
     - 
     - still in rip-up after 31 min
     - not run
     - 
     - 
   * - place-6
     - e92ad00
     - detailed placement
     - +1.08 / +6.37
     - 0
     - +0.14
     - 17,014
     - not run
     - 325,721
     - 40,148

   * - place-7
     - 3dd22c0
     - detailed placement
     - +0.95 / +6.02
     - 0
     - +0.14
     - 8,575
     - not run
     - 320,564
     - 39,648
   * - cts-2
     - 3dd22c0
     - clock tree and repair
     - +0.02 (worst of both)
     - not read
     - +0.05
     - not run
     - not run
     - not read
     - not read

   * - grt-2
     - 3dd22c0
     - global route, stopped
     - 
     - 
     - 
     - not converging after 30 min
     - not run
     - 
     - 

   * - cts-3
     - 6f2fc14
     - clock tree and repair
     - -0.01 (worst of both)
     - not read
     - +0.02
     - not run
     - not run
     - not read
     - not read

Records: ``place-1.rst``, ``place-4.rst``, ``cts-1.rst``, ``place-6.rst``,
``place-7.rst``, ``cts-2.rst``, ``grt-2.rst``, ``cts-3.rst``. The layout picture ``layout.png`` is of place-7.
