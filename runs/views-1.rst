#######
views-1
#######

The hand-off views of the base revision, built by ``make views`` from
repair-3's routed database and read back by ``make views-check``. repair-3 is
``make signoff`` on commit ``d08c0c5``. Its ``6_final.odb`` (SHA-1
``9d5677c3``) and ``6_final.gds`` were copied into the build folder of the
commit that brings this record, so the rules ran on the best routed database
and not on a fresh build. That database is not signed off, and every timing
figure below rests on the SRAMs' typical-only Liberty with its 10% derate, so
the figures are estimates.

Change
======

- The Makefile target that copies the SRAM Liberty and LEF files for the flow
  is now ``macro-views``, and every stage depends on it under that name. The
  copies are unchanged: all six are byte for byte those of repair-3.
- ``flow/views.mk`` builds the views of one revision into
  ``build/handoff/REVISION``. ``REVISION`` (``railhead`` or ``railhead_eco``)
  names the revision, ``HANDOFF_WORK`` the build folder that holds its
  database, and ``HANDOFF_ODB`` and ``HANDOFF_GDS`` its final database and
  GDS. Each view is written by its own OpenROAD session on one thread under
  ``nice``, with a log in ``build/handoff/logs/REVISION``.
- ``make views-check`` reads every view with the tool that consumes it and
  holds it to the database (``flow/scripts/views_check.py``). It rebuilds
  nothing, so a missing view fails, and a session that can't run fails.
- ``make signoff`` builds the base revision's views after the sign-off command
  and the project's own checks, and then runs the read-back. The recipe fails
  when any of the three fails.

Views
=====

``make views`` took 2 min 58 s (one session at a time) and ``make -j2 views``
1 min 34 s.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - File
     - Bytes
     - Contents
   * - ``railhead.gds``
     - 90,502,924
     - the flow's ``6_final.gds``, byte for byte
   * - ``railhead.lef``
     - 47,598
     - abstract, one obstruction over the block on every layer from nwell to met5
   * - ``railhead.v``
     - 5,579,659
     - netlist without supplies, fill, tap and decap cells
   * - ``railhead.pg.v``
     - 17,889,861
     - netlist with ``VDD`` and ``VSS`` and every cell
   * - ``railhead_ss_100C_1v60.spef``
     - 59,728,083
     - max RC rules
   * - ``railhead_tt_025C_1v80.spef``
     - 58,679,065
     - nominal RC rules
   * - ``railhead_ff_n40C_1v95.spef``
     - 57,797,195
     - min RC rules
   * - ``railhead_func_*.sdc`` (3)
     - 129,738 to 131,818
     - functional mode at each corner
   * - ``railhead_shift_*.sdc`` (3)
     - 128,980 to 131,016
     - scan shift at each corner
   * - ``railhead_ss_100C_1v60.lib``
     - 204,890
     - timing model, slow corner, functional mode
   * - ``railhead_ff_n40C_1v95.lib``
     - 204,860
     - timing model, fast corner, functional mode

- The SPEF files are extracted with the kit's ``*.calibre`` rules and its
  typical via resistances. Below their four header lines they equal the
  sign-off's own ``parasitics/CORNER.spef`` of repair-3.
- Each SDC is the committed SDC of its mode, sourced on the routed database
  with that corner's parasitics and the tree built, and written back. The
  port budgets then name the register that the sign-off's helper picked
  at that corner as ``-reference_pin``. All six files equal the sign-off's
  ``timing/MODE/CORNER/effective.sdc`` line for line, except that ``set_load``
  reads 0.010 here and 10.000000 there, since the sign-off's session writes in
  fF. Neither file sets units, so the values hold with the kit's Liberty units
  (ns, pF).
- Each model is written in a session that has loaded its corner alone, from
  the functional SDC without the driving cells of ``clk_core`` and
  ``clk_fabric``. The session checks that exactly these two lines were
  dropped.

Read-back
=========

``make views-check`` passed 74 of 74 checks in 2 min 16 s, on two sessions at
a time (``build/handoff/logs/railhead/check.txt``)::

   INFO  database                         build/railhead/results/sky130hd/railhead/base/6_final.odb: top railhead, die 3519.92 x 1025.44 um, 273 pins (271 signal), 140051 instances (42630 with signal pins, 10 SRAMs)
   PASS  LEF                              signal pins on their edges: west 22, north 97, south 152
   PASS  LEF                              supply pins VDD 18 straps, VSS 19 straps on met5
   PASS  GDS (KLayout)                    273 pin labels, database 273 pins
   PASS  netlist+SPEF+SDC func ss_100C_1v60 worst setup slack -0.4451 ns, database with the committed SDC -0.4451 ns
   PASS  Liberty ff_n40C_1v95             clk_fabric to hs_hrdata[0] rise at 0.01 pF: model 2.0970 ns, database 2.0972 ns

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Read by
     - Held to the database
   * - LEF
     - OpenROAD
     - size 3,519.92 x 1,025.44 um as the die; 273 pins with the database's
       names, directions, uses and shapes; every signal pin on the edge that
       the specification names; ``VDD`` and ``VSS`` on met5 only
   * - GDS
     - KLayout
     - top cell ``railhead``, extent the die, 10 SRAM instances, 273 pin labels
       each on its pin's shape
   * - Netlist, SPEF, SDC
     - OpenSTA
     - 271 ports and 42,630 cells; SDC read with no warning and two clocks;
       worst setup and hold slack of each mode and corner equal to the
       database's with the committed SDC, to 0.1 ps
   * - Netlist with supplies
     - OpenSTA
     - 273 ports and 140,051 cells. Fill and tap cells have no Liberty and are
       read as black boxes
   * - Liberty
     - OpenSTA
     - library name, 273 pins, signal pin directions, and the arc below

The arc is ``clk_fabric`` to ``hs_hrdata[0]`` with propagated clocks, an ideal
clock port and 0.01 pF on the output, read from the model in a one-instance
top. The database is timed under the model's conditions: no driving cell on
the clock ports and no derates, since ``write_timing_model`` sets the SDC's
derates, port delays and loads aside.

.. list-table::
   :header-rows: 1

   * - Corner
     - Model rise / fall (ns)
     - Database rise / fall (ns)
   * - ss, 1.60 V, 100 C
     - 5.9881 / 6.1206
     - 5.9888 / 6.1212
   * - tt, 1.80 V, 25 C
     - no model
     - 3.2064 / 3.2196
   * - ff, 1.95 V, -40 C
     - 2.0970 / 2.0866
     - 2.0972 / 2.0868

The check allows 10 ps. Worst slack read back from the views:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss
     - -0.4451
     - +0.0375
   * - func
     - tt
     - +2.8274
     - -0.0666
   * - func
     - ff
     - +3.5223
     - +0.0457
   * - shift
     - ss
     - +13.3579
     - +0.0375
   * - shift
     - tt
     - +15.7524
     - -0.0666
   * - shift
     - ff
     - +16.4472
     - +0.0457

OpenSTA finds 753 drivers without parasitics, both in the views and on the
database with the same SPEF. They are outputs left open: 8 unread input ports,
224 SRAM outputs that no function reads, 115 unused tie outputs and about 400
``clkload`` cells that the tree step adds as dummy loads.

Bad inputs
==========

The check ran on a copy of the views in ``build/handoff/damaged/railhead``
with two faults: a LEF without the pin ``hs_hrdata[0]`` and a fast model
written in a session that had loaded the slow and the fast corner together
(``define_corners``, ``write_timing_model -scene ff_n40C_1v95``)::

   FAIL  LEF                              272 pins, database 273; missing hs_hrdata[0]
   FAIL  Liberty ff_n40C_1v95             clk_fabric to hs_hrdata[0] rise at 0.01 pF: model 5.9324 ns, database 2.0972 ns
   FAIL  Liberty ff_n40C_1v95             clk_fabric to hs_hrdata[0] fall at 0.01 pF: model 6.0580 ns, database 2.0868 ns
   3 of 74 checks failed

The fast model written beside the slow corner carries the slow corner's
clock-to-output delay, 3.8 to 4.0 ns late, which would hide hold misses at the chip
level. With ``REVISION=railhead_eco`` and no ECO database, ``make views``
stops at the missing ``6_final.gds``, and ``make views-check`` fails all 16
checks (15 missing views and the database).

ECO revision
============

The ECO's database does not exist yet. The rules ran once with
``REVISION=railhead_eco`` and ``HANDOFF_WORK`` on a scratch folder that linked
the base database in its place. They built all 15 views under the ECO's names
(library ``railhead_eco_ss_100C_1v60``, cell ``railhead``) and the read-back
passed 74 of 74. Those views were deleted afterwards. Once the ECO stage writes
its database, ``make views REVISION=railhead_eco`` builds its views, and
``HANDOFF_ODB`` and ``HANDOFF_GDS`` name other files if the stage writes them
elsewhere.

Not done
========

- The views were not built from clean-3's database, which had not finished
  the repair stage. ``make views HANDOFF_WORK=`` with that build folder does it.
- ``make signoff`` was not run end to end with the new recipe. Its views step
  was run alone.
- The models carry only the functional mode, at the slow and fast corners.
  They list ``VDD`` and ``VSS`` as input pins of zero capacitance, not as
  ``pg_pin``, as ``write_timing_model`` writes them. Yosys did not read them.
- The LEF was read by OpenROAD alone, and no chip-level route used it. The
  obstruction on met5 covers the supply pins, which the chip grid joins at the
  strap ends.
- The GDS keeps the flow's pins on datatype 16 only. No DRC or LVS was run on
  the views, and the netlist with supplies was not compared with the layout.
