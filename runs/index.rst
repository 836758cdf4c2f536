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

   * - place-8
     - a5498ed + rh_fetch of 1ac7907
     - detailed placement
     - not read
     - not read
     - not read
     - 7,704
     - not run
     - not read
     - not read
   * - place-9
     - 1ac7907
     - detailed placement
     - +0.98 (worst of both)
     - 0
     - not read
     - 5,733
     - not run
     - not read
     - not read
   * - place-10
     - 1ac7907 + mouth cap
     - detailed placement
     - not read
     - not read
     - not read
     - 10,192
     - not run
     - not read
     - not read
   * - cts-4
     - 1ac7907 on place-7
     - clock tree, no repair
     - -1.37 (worst of both, before repair)
     - not read
     - -0.48 (before repair)
     - not run
     - not run
     - not read
     - not read
   * - grt-3
     - 1ac7907
     - global route, stopped
     -
     -
     -
     - 33,810 to 68,133, not settling
     - not run
     -
     -

   * - cts-5
     - 05c5933
     - clock tree and repair
     - -0.17 (worst of both, a scan-enable path)
     - not read
     - +0.02
     - not run
     - not run
     - not read
     - not read

   * - route-1
     - 05c5933
     - global route and repair, stopped (DPL-0036)
     -
     -
     -
     - 2,352
     - not run
     -
     -
   * - route-2
     - 05c5933 + skipped repair
     - global route, stopped (GRT-0116)
     -
     -
     -
     - 2,352
     - not run
     -
     -
   * - route-3
     - 4d687e5 with repair at global route
     - antenna repair at global route, stopped
     - -8.13 (global-route parasitics)
     - not read
     - -1.24 (global-route parasitics)
     - not read
     - not run
     -
     -

   * - route-4
     - 4d687e5
     - detailed route, stopped in iteration 2
     -
     -
     -
     - 2,352
     - 55,560 (router)
     -
     -
   * - route-5
     - 4d687e5, five iterations, renamed
     - GDS and whole sign-off
     - -12.92 (ss, extracted)
     - -1,686 (ss)
     - -1.93 (ss), -0.75 (ff)
     - 2,352
     - 13,772 (checker), 4,518 (deck)
     - 348,584
     - 41,205

   * - place-11
     - d6461cb + east banks mirrored
     - detailed placement
     - +0.61 (worst of both)
     - 0.00
     - not read
     - 151
     - not run
     - not read
     - not read
   * - cts-6
     - place-11 + gate moves held to enable slack
     - clock tree and repair
     - -0.12 (worst of both, a slot gate's enable)
     - not read
     - +0.01
     - not run
     - not run
     - not read
     - 42,158 with hold buffers
   * - grt-4
     - cts-6
     - routing stage's global route
     - -7.19 (global-route parasitics)
     - not read
     - not read
     - 1,092 (routing stage, thirty rounds)
     - not run
     -
     -

   * - place-12
     - d0b9913 + target density 0.50
     - clock tree and repair
     - +0.96 placed, +0.02 after the tree
     - 0.00
     - +0.05
     - 15,113 (met1 and met2 derated 45% and 35%)
     - not run
     - not read
     - 41,474 with hold buffers
   * - cts-7
     - d0b9913 + ``scan_mode`` held + slew repair before the gate moves
     - clock tree and repair
     - +0.01 (worst of both)
     - not read
     - +0.04
     - 9,920 (derated 45% and 35%, without the slew repair)
     - not run
     - not read
     - not read

   * - route-6
     - d0b9913
     - detailed route, stopped in iteration 11
     -
     -
     -
     - 1,092
     - 5,288 (router, iteration 10)
     -
     -

   * - place-13
     - b9dc8d4
     - detailed placement
     - +0.88 (worst of both)
     - 0.00
     - not read
     - 128
     - not run
     - not read
     - not read

   * - grt-5
     - b9dc8d4
     - global route, layer derates
     - -4.52 to -10.02 (global route)
     - not read
     - not read
     - 8,379 to 42,796
     - not run
     - not read
     - not read

   * - route-7
     - d126578
     - detailed route, stopped by DPL-0036
     - -4.98 (global route)
     - not read
     - -1.91 (global route)
     - 1,039
     - 4,689 (router, iteration 10)
     - not read
     - not read

   * - cts-8
     - ce75c6e
     - clock tree
     - +0.03 (placement), -2.59 (global route)
     - 0.00 (placement)
     - +0.04
     - 305
     - not run
     - not read
     - not read

   * - route-8
     - ce75c6e
     - GDS and whole sign-off
     - -4.00 (ss, extracted)
     - -309.7 (ss)
     - -0.73 (ss), -0.26 (ff)
     - 305
     - 1,943 (router), 491 (deck)
     - 352,682
     - not read

   * - route-9
     - de1fa6e
     - GDS and whole sign-off
     - -1.12 (ss, extracted)
     - -37.5 (ss)
     - +0.002
     - 305
     - 2,577 (router), 605 (deck)
     - 364,388
     - not read

   * - grt-6
     - de1fa6e
     - routing stage, pin-density spreading
     - -0.33 (one round), -15.95 (three rounds, before repair), global route
     - not read
     - -0.09 (global route, one round)
     - 422 (one round), 3,673 (three rounds)
     - not run
     - not read
     - not read

   * - clean-1
     - f1bd9e6
     - clean checkout, GDS and whole sign-off
     - -1.12 (ss, extracted)
     - -37.5 (ss)
     - +0.002
     - 305
     - 2,577 (router), 605 (deck)
     - 364,388
     - 35,414 (synthesis)

   * - route-10
     - 43b732f
     - GDS and whole sign-off (flow then reverted)
     - -2.81 (ss, extracted)
     - -60.45 (ss)
     - -0.27 (ss), -0.15 (ff)
     - 422
     - 2,836 (router), 676 (deck)
     - not read
     - 35,414 (synthesis)

   * - route-11
     - 211118b with an antenna repair at global route (not committed)
     - GDS and whole sign-off (repair not kept)
     - -3.87 (ss, extracted)
     - -389.7 (ss)
     - pass
     - not read
     - 2,812 (router), 598 (deck)
     - not read
     - 35,414 (synthesis)
   * - place-14
     - 211118b with a cap at the band mouth (not committed)
     - detailed placement and make congestion
     - +1.07 (both clocks)
     - 0
     - not read
     - 61 (4 at the band mouth)
     - not run
     - not read
     - 35,414 (synthesis)
   * - place-15
     - this commit (band mouth cap, padding 1, density 0.70)
     - detailed placement and make congestion
     - +0.97 (both clocks)
     - 0
     - not read
     - 84 (3 at the band mouth)
     - not run
     - not read
     - 35,414 (synthesis)
   * - route-12
     - 2f4cf7d (cap and padding)
     - GDS and whole sign-off (padding not kept)
     - -3.25 (ss, extracted)
     - -584.7 (ss)
     - -0.086 (ff)
     - 247 (global route)
     - 2,854 (router), 637 (deck)
     - not read
     - 35,414 (synthesis)
   * - route-13
     - 4437e8b (cap, routed on five threads)
     - GDS and whole sign-off
     - -1.04 (ss, extracted)
     - -30.0 (ss)
     - -0.002 (ff)
     - 133 (global route)
     - 2,487 (router), 571 (deck)
     - not read
     - 35,414 (synthesis)
   * - cts-9
     - this commit (port clock buffer clkbuf_4)
     - global route and repair
     - -0.06 (both clocks, global route)
     - not read
     - +0.05
     - 123 (global route)
     - not run
     - not read
     - 35,414 (synthesis)
   * - cts-10
     - 881366b (gate feeders, repeated leaf splits; not kept)
     - global route and repair
     - -1.64 (global route, after repair)
     - not read
     - -0.01
     - 179 (global route)
     - not run
     - not read
     - 35,414 (synthesis)
   * - repair-1
     - 881366b (routed repair on route-13's database; not kept)
     - routed repair and incremental detailed route
     - -2.50 (ss, flow timer, extracted)
     - -662.3 (ss)
     - +0.050 (fast)
     - not run
     - 1,427 (router)
     - not read
     - 35,414 (synthesis)
   * - more-1
     - 4437e8b (ten more router iterations on route-13's database)
     - detailed route
     - -0.61 (ss, flow timer, extracted)
     - -50.2 (ss)
     - +0.24 (ss)
     - not run
     - 1,513 (router)
     - not read
     - 35,414 (synthesis)
   * - clean-2
     - 5813f4e (make signoff in a fresh clone)
     - GDS and whole sign-off
     - -0.88 (ss, extracted)
     - -22.1 (ss)
     - -0.123 (tt); +0.028 (ff)
     - 123 (global route)
     - 1,277 (router), 294 (deck)
     - not read
     - 35,414 (synthesis)
   * - place-16
     - b92d9c2 (five floorplan and cap trials at the band mouth; none kept)
     - detailed placement and make congestion
     - +0.47 to +1.08 / +5.06 to +6.01
     - 0
     - +0.13 to +0.16
     - 90 to 1,975 (14 to 164 at the band mouth)
     - not run
     - not read
     - 35,414 (synthesis)
   * - repair-2
     - f723ebc (routed repair, setup by sizing, on clean-2's database)
     - routed repair, incremental detailed route, GDS
     - -0.42 (ss, extracted)
     - -7.5 (ss)
     - -0.053 (tt); +0.045 (ff)
     - not run
     - 1,350 (router), 301 (deck)
     - not read
     - 35,414 (synthesis)
   * - diodes-1
     - f723ebc (diodes, nets routed globally again; not kept)
     - antenna diodes, detailed route, GDS
     - -7.42 (ss, extracted)
     - -2,155 (ss)
     - -1.97 (ss)
     - not run
     - 2,849 (router), 736 (deck)
     - not read
     - 35,414 (synthesis)
   * - diodes-2
     - f723ebc (diodes on repair-2's database, old guides)
     - antenna diodes, detailed route, GDS
     - -0.45 (ss, extracted)
     - -7.7 (ss)
     - -0.067 (tt); +0.046 (ff)
     - not run
     - 1,238 (router), 255 (deck)
     - not read
     - 35,414 (synthesis)
   * - repair-3
     - d08c0c5 (make signoff in clean-2's folder, repair stage on)
     - GDS and whole sign-off
     - -0.45 (ss, extracted)
     - -7.7 (ss)
     - -0.067 (tt); +0.046 (ff)
     - 123 (global route, clean-2)
     - 1,238 (router), 255 (deck)
     - not read
     - 35,414 (synthesis)
   * - cts-11
     - 8a69414 with no gate moves onto trunk nets (not kept)
     - GDS and whole sign-off
     - -0.84 (ss, extracted)
     - -13.3 (ss)
     - +0.096 (tt); +0.061 (ff)
     - not read
     - 1,082 (router), 242 (deck)
     - not read
     - 35,414 (synthesis)
   * - capbuf-1
     - 8a69414 with SRAM output buffers in the routed repair (not kept)
     - routed repair and ECO detailed route on repair-3's database
     - -2.18 (slow, extracted)
     - -317 (slow)
     - +0.050 (fast)
     - not run
     - 1,215 (router)
     - not read
     - 35,414 (synthesis)
   * - place-17
     - 8a69414 (make congestion with the routing stage's thirty rounds)
     - make congestion on clean-2's placement
     - +1.07 / +5.21 (place-14's placement, unchanged)
     - 0
     - not read
     - 0 (0 at the band mouths)
     - not run
     - not read
     - 35,414 (synthesis)
   * - place-18
     - 0c09c53 (clean-3's flow, three threads; map of repair-3's violations)
     - detailed placement, make congestion
     - +0.64 / +5.12
     - 0
     - +0.14
     - 4
     - not run
     - 319,574
     - 39,592
   * - place-19
     - b138c40 (SRAM pin cells, pin-dense masters padded)
     - detailed placement, make congestion
     - +0.88 / +5.16
     - 0
     - +0.17
     - 10
     - not run
     - 322,040
     - 39,895
   * - place-20
     - place-19 with a cap on the hub rows at the register channel (not kept)
     - detailed placement, make congestion
     - +0.82 / +5.21
     - 0
     - +0.16
     - 143
     - not run
     - 324,076
     - 40,073
   * - place-21
     - place-19 without buffers on buses to three or more macros (not kept)
     - detailed placement, make congestion
     - +1.20 / +6.43
     - 0
     - +0.15
     - 64
     - not run
     - 320,887
     - 39,706
   * - clean-3
     - 0c09c53 (make signoff in a fresh clone, typical corner in the flow)
     - GDS and whole sign-off
     - -0.50 (ss, extracted)
     - -18.2 (ss)
     - +0.045 (ff); +0.105 (tt)
     - 216 (global route after the tree)
     - 949 (router), 223 (deck)
     - 365,513
     - 42,701
   * - views-1
     - 9d9d747 (make views and views-check on repair-3's database)
     - hand-off views, read back
     - -0.445 (ss, netlist and SPEF in OpenSTA)
     - not read
     - +0.0375 (ss)
     - not run
     - not run
     - not read
     - 42,630 (netlist)
   * - views-2
     - 922764b (make views and views-check on clean-3's database)
     - hand-off views, read back
     - -0.502 (ss, netlist and SPEF in OpenSTA)
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - clean-4
     - 6690954 (place-19's placement, twenty rounds of routing, stopped)
     - detailed route, round 11
     - not read
     - not read
     - not read
     - 293 (routing stage, after the tree)
     - 8,398 after ten rounds
     - not read
     - not read
   * - cts-19
     - 6690954 with gates beside their registers and the builder's balancing (not kept)
     - global route and its repair, on clean-4's placement
     - -1.84 (flow's report at global route; function mode +0.03, placement parasitics)
     - not read
     - -0.02 (global route)
     - 533 (clean-4's tree 293)
     - not run
     - not read
     - not read
   * - cts-20
     - cts-19 with gates split at the widest gap, trunks before the tree and delay on early branches (not kept)
     - global route and its repair, on clean-4's placement
     - -1.98 (flow's report at global route; function mode -1.80, placement parasitics)
     - not read
     - -0.13 (global route)
     - 596
     - not run
     - not read
     - not read
   * - cts-21
     - cts-20 with clock nets split for slew (not kept)
     - clock tree and repair, global route stopped
     - -0.09 (after the tree)
     - not read
     - -0.02 (after the tree)
     - not run
     - not run
     - not read
     - not read
   * - cts-22
     - cts-21 with the gates left where placed (not kept)
     - clock tree and repair
     - -1.74 (after the tree)
     - -192.6
     - +0.04 (after the tree)
     - not run
     - not run
     - not read
     - not read
   * - cts-23
     - cts-20 with the trunk from the pin, twin drivers for slew and no balancing by the builder (not kept)
     - global route, its repair stopped
     - -3.06 (global route, before repair)
     - not read
     - -0.14 (global route, before repair)
     - 271
     - not run
     - not read
     - not read
   * - cts-24
     - cts-23 with the builder's balancing (not kept)
     - global route, its repair stopped
     - -3.87 (global route, before repair)
     - not read
     - -0.81 (global route, before repair)
     - 443
     - not run
     - not read
     - not read
   * - cts-25
     - cts-23 with delay cells on early branches (not kept)
     - global route and its repair, on clean-4's placement
     - -1.63 (flow's report at global route)
     - not read
     - -0.14 (global route)
     - 305
     - not run
     - not read
     - not read
   * - cts-26
     - cts-25 with twins placed before they are connected (not in the flow; its sources are in ``cts-26/``)
     - global route and its repair, on clean-4's placement
     - -0.90 (flow's report at global route; function mode +0.34, placement parasitics)
     - -6.2 (flow's set, placement parasitics)
     - -0.02 (global route); function mode +0.11 (tt), +0.04 (ff)
     - 273 (clean-4's tree 293)
     - not run
     - not read
     - not read
   * - cts-27
     - cts-26 with twins judged by load (not kept)
     - global route
     - -3.43 (global route, before repair)
     - not read
     - -0.49 (global route, before repair)
     - 314
     - not run
     - not read
     - not read
   * - cts-28
     - cts-26 with the timer told of the twins (not kept)
     - global route, its repair stopped
     - -3.07 (global route, before repair)
     - not read
     - -0.18 (global route, before repair)
     - 306
     - not run
     - not read
     - not read
   * - cts-29
     - cts-28 without a twin for the tree's first buffer (not kept)
     - global route, its repair stopped
     - -3.86 (global route, before repair)
     - not read
     - -0.54 (global route, before repair)
     - 303
     - not run
     - not read
     - not read
   * - cts-30
     - cts-29 with the first buffer's net split (not kept)
     - clock tree and repair
     - -0.02 (after the tree)
     - not read
     - +0.04 (after the tree)
     - not run
     - not run
     - not read
     - not read
   * - clean-5
     - 4d34b4f (make signoff in a fresh clone)
     - sign-off, SIGNOFF OPEN (22 passed), own clock check fails (DR-32)
     - -0.502 (sign-off, extracted, as clean-3)
     - -18.23 (sign-off)
     - +0.045 (ff, sign-off)
     - 216 (routing stage, after the tree)
     - 949 router, 223 deck (as clean-3)
     - 365,510
     - 35,414 (synthesis)
   * - cts-31
     - 4d34b4f with cts-26's tree (not in the flow)
     - global route and its repair, on clean-5's placement
     - +0.13 (flow's report at global route; function mode +0.42, placement parasitics)
     - not read
     - +0.055 (ff, placement parasitics)
     - 391 (clean-5's tree 216)
     - not run
     - not read
     - not read

   * - clean-6
     - 658988d, cts-26's tree in the flow (make signoff in a fresh clone)
     - sign-off, SIGNOFF FAIL (one clock gate left unclocked); tree taken out again
     - -1.153 (sign-off)
     - not read
     - +0.051 (sign-off)
     - 391 (routing stage, after the tree)
     - 630 router (594 in the check), 159 deck
     - not read
     - 35,414 (synthesis)
   * - cts-32
     - 28946be (tree stage of clean-6 again, with and without the fix)
     - tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - 35,414 (synthesis)
   * - clean-7
     - 28946be, cts-26's tree with each gate on a site of its own (make signoff in a fresh clone)
     - sign-off of the base, SIGNOFF FAIL (record only; seven checks open)
     - -0.756 (sign-off)
     - -7.37 (sign-off)
     - +0.047 (sign-off)
     - 260 (routing stage, after the tree)
     - 999 router (944 in the check), 233 deck
     - 369,813
     - 35,414 (synthesis)
   * - eco-6
     - bdc72a4 (ECO patch and first route on clean-8's 5_route.odb, box guides for long ECO nets)
     - ECO's first detailed route
     - not read
     - not read
     - not read
     - not read
     - 1,875 router (base 1,722)
     - not read
     - 18 registers and 75 gates added
   * - clean-8
     - 8194270, host selects without reset and a second repair after legalization (make signoff in a fresh clone)
     - sign-off of the base, SIGNOFF FAIL (record only; seven checks open)
     - -0.963 (sign-off)
     - -20.03 (sign-off)
     - +0.055 (sign-off)
     - 698 (routing stage, first global route)
     - 799 router (774 in the check), 179 deck
     - 368,650
     - 35,824 (synthesis)
   * - longnets-1
     - 2523a84 (clean-8's final database, its eleven long nets routed again in box guides)
     - sign-off's clocks and slack only
     - -0.413 (sign-off)
     - -2.78 (sign-off)
     - +0.055 (sign-off)
     - not run
     - 817 router
     - not read
     - 35,824 (synthesis)
   * - eco-7
     - 93e4e9b, then a04417c for the repair step (the ECO part of clean-8)
     - ECO's first repair; stopped there on a resized cell past its row's end, then passed with the fix
     - -2.875 through the ECO's cells (flow)
     - not read
     - +0.182 through the ECO's cells (flow)
     - not read
     - 1,648 router after the first ECO route
     - not read
     - 93 added before repair, 39 more by it
   * - eco-8
     - a04417c, 2061900 and c1081b2 for the sign-off's settings (the rest of clean-8's ECO part)
     - ECO revision to GDS, sign-off, checks and views
     - -4.236 at ss, 163 endpoints (sign-off)
     - -168.2 (sign-off)
     - +0.049 at ff (sign-off)
     - not read
     - 795 router, 757 in the sign-off's check, 233 in the deck
     - 370,543 (sign-off)
     - 139 added, 13 removed, 15 resized, 0 moved
   * - clean-10
     - b8421f4 (make signoff in a fresh clone)
     - first detailed route, stopped in its tenth round for clean-11
     - not read
     - not read
     - not read
     - 698 (routing stage, first global route)
     - 2,202 router after nine rounds
     - not read
     - 35,824 (synthesis)
   * - grt-7
     - b8421f4 (clean-10's tree database, global route outside the flow on four threads)
     - global route only, read by region
     - not read
     - not read
     - not read
     - 698 in the stage (557 of its report's 714 over macros); 761 outside the flow, 697 with met2 at 0.1
     - not run
     - not read
     - not read
   * - clean-11
     - 35b7192, global route stopped after fifteen rounds (make signoff in a fresh clone)
     - sign-off of the base, SIGNOFF FAIL (record only; seven checks open); views and ECO part not read
     - -0.481 (sign-off)
     - -4.129 (sign-off)
     - +0.057 (sign-off)
     - 405 (routing stage, first global route)
     - 659 router (624 in the check), 129 deck
     - 366,356
     - 35,824 (synthesis)
   * - clean-12
     - 99a66f1, clean-11's flow (make gds in a fresh clone)
     - GDS of the base, for the DRC windows around the SRAMs; sign-off not run
     - not read
     - not read
     - not read
     - 405 (routing stage, first global route)
     - 21 in the DRC windows around the SRAMs (via3.2 at lane 0); router and deck not read
     - not read
     - 35,824 (synthesis)

Records: ``place-1.rst``, ``place-4.rst``, ``cts-1.rst``, ``place-6.rst``,
``place-7.rst``, ``cts-2.rst``, ``grt-2.rst``, ``cts-3.rst``, ``place-8.rst``, ``place-9.rst``, ``place-10.rst``, ``cts-4.rst``, ``grt-3.rst``, ``cts-5.rst``, ``route-1.rst``, ``route-2.rst``, ``route-3.rst``, ``route-4.rst``, ``route-5.rst``, ``place-11.rst``, ``cts-6.rst``, ``grt-4.rst``, ``place-12.rst``, ``cts-7.rst``, ``route-6.rst``, ``place-13.rst``, ``grt-5.rst``, ``route-7.rst``, ``cts-8.rst``, ``route-8.rst``, ``route-9.rst``, ``grt-6.rst``, ``clean-1.rst``, ``route-10.rst``, ``route-11.rst``, ``place-14.rst``, ``place-15.rst``, ``route-12.rst``, ``route-13.rst``, ``cts-9.rst``, ``cts-10.rst``, ``repair-1.rst``, ``more-1.rst``, ``clean-2.rst``, ``place-16.rst``, ``repair-2.rst``, ``diodes-1.rst``, ``diodes-2.rst``, ``repair-3.rst``, ``place-17.rst``, ``cts-11.rst``, ``capbuf-1.rst``, ``place-18.rst``, ``place-19.rst``, ``place-20.rst``, ``place-21.rst``, ``views-1.rst``, ``clean-3.rst`` (with views-2), ``clean-4.rst``, ``cts-19.rst``, ``cts-20.rst``, ``cts-21.rst``, ``cts-22.rst``, ``cts-23.rst``, ``cts-24.rst``, ``cts-25.rst``, ``cts-26.rst``, ``cts-27.rst``, ``cts-28.rst``, ``cts-29.rst``, ``cts-30.rst`` (with the sources of cts-26's tree in ``cts-26/``), ``cts-31.rst``, ``clean-5.rst``, ``eco-1.rst``, ``eco-2.rst``, ``eco-3.rst`` (the ECO revision's database stage), ``clean-6.rst``, ``eco-4.rst``, ``cts-32.rst``, ``eco-5.rst``, ``clean-7.rst``, ``eco-6.rst``, ``clean-8.rst``, ``longnets-1.rst``, ``eco-7.rst``, ``eco-8.rst``, ``grt-7.rst``, ``clean-11.rst``, ``clean-12.rst``. The layout picture ``layout.png`` is of clean-11 (``make picture DB=6_final``), and ``place-18-density.png`` maps repair-3's density, pin density and router violations.
