########
place-17
########

``make congestion`` with the routing stage's own global-route arguments. Until
this run the target stopped the router after ten rounds of rip-up, while the
routing stage runs thirty (``GLOBAL_ROUTE_ARGS`` in ``flow/config.mk``), and its
figure of 4 at the instruction band mouth (place-14) was the overflow still
left at the tenth round. No placement changed: the flow through placement is
that of place-14 and clean-2.

Change
======

- ``flow/scripts/congestion.tcl`` routes with ``GLOBAL_ROUTE_ARGS`` (thirty
  rounds, allowed congestion, a report every five rounds), as the routing stage
  does, and still leaves out the clock nets, which have no tree yet. It deletes
  the old congestion reports first, since the router writes one only when
  overflow is left.
- ``make congestion`` then runs ``make congestion-check``, which fails unless
  the router's final congestion table and the region table are in the log, and
  unless the total overflow agrees with the presence of the report that the
  region table reads. It was seen to fail on a missing log, on a log cut short
  before the tables, on a clean log beside a stray report, and on a log whose
  total was edited to 3 with no report.

Result
======

``make congestion`` on clean-2's placement (``3_place.odb`` SHA-1
``657e3166``, the same as place-14's), run in clean-2's build folder from the
commit that brings this record, on eight threads::

   Total           978766        346311           35.38%             0 /  0 /  0
   Total wirelength: 3104289 um

   OVERFLOW BY REGION (gcells, overflow)
   instruction band mouth        0       0
   data band mouth               0       0
   instruction band              0       0
   register channel              0       0
   data band                     0       0
   hub west column               0       0
   hub east column               0       0
   over macros and rings         0       0
   Total overflow at global route: 0

The same script on two placements of place-16's trials, in their own build
folders (``3_place.odb`` of N1, arbiter density 44, ``7af32798``, and of N2,
data band density 44, ``893aae62``), where ten rounds had left 22 and 10 at the
band mouth:

.. list-table::
   :header-rows: 1

   * - Placement
     - Band mouth, 10 rounds (place-16)
     - Band mouth, make congestion now
     - Total overflow now
   * - place-14 / clean-2
     - 4
     - 0
     - 0
   * - N1
     - 22
     - 0
     - 8 (all in the instruction band)
   * - N2
     - 10
     - 0
     - 5 (all in the instruction band)

Rounds and seeds
================

A scratch script (read the placed database, the routing stage's layer
settings, ``-skip_large_fanout_nets 200``, no timing loaded, so no critical
nets) routed clean-2's placement with 10, 15, 20 and 30 rounds, with three
random seeds at 30 rounds, and on eight threads against one:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Band mouth
     - Instruction band
     - Total overflow
     - Wire length (um)
   * - 10
     - 4
     - 24
     - not read
     - not read
   * - 15
     - 0
     - 4
     - 5
     - 3,103,495
   * - 20
     - 0
     - 1
     - 1
     - 3,116,233
   * - 30, one thread and eight
     - 0
     - 0
     - 0
     - 3,115,681
   * - 30, seeds 1, 2, 3
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 3,122,946, 3,109,395, 3,088,467

The same script at 30 rounds on T3's placement (full-height mouth cap,
``d5a1af7f``) left 0 at the mouth and 4 in the band (11 and 33 at ten rounds).

Outcome
=======

The placed design routes globally with no overflow at either band mouth, with
the routing stage's settings and on every placement tried, so the target of no
overflow at the band mouths at global route holds at placement. On clean-2's
placement, the flow's, nothing overflows anywhere; N1 and N2 keep 8 and 5
inside the instruction band, away from its mouth. The ten-round
figure of place-14 to place-16 measured how far the router had got, not the
floorplan: the spread of 4 to 22 between placements was spread in the router's
progress, and at thirty rounds every one of them reached 0 at the mouth.

Still open: after the tree, the routing stage's own global route (clock nets in,
thirty rounds) left 123 overflow in clean-2, and its congestion report puts 5
gcells of it at the instruction band mouth (the band's last gcell column,
x 1,421 to 1,428 um, one track over in each), 18 in the instruction band and 11
in the register channel. That is a routing figure of the block after the tree,
listed in signoff/pending; it was read from clean-2's report by the same region
table, and no change was made for it here.
