########
clean-12
########

``make gds`` in a fresh clone of ``99a66f1`` with an empty build folder and an
empty environment, eight threads and twelve for routing, started at 22:19, GDS at 05:16. It
builds the base revision with the flow of clean-11 (``35b7192``), whose later
commits changed only documents, the notes generator and the ECO part. The
sign-off command was not run on it. We ran it for its final GDS, on which the
new window DRC around the SRAMs (``scripts/drc_windows.py``) had not yet run.

The run repeats clean-11 in every count that we compared:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own logs)
     - clean-11
     - clean-12
   * - First global route: overflow
     - 405
     - 405
   * - The same: wire
     - 3,464,959 um
     - 3,464,959 um
   * - Router violations after the routing stage's ten rounds
     - 1,156
     - 1,156
   * - After the repair stage's ten more
     - 814
     - 814
   * - After the routed repair's route
     - 606
     - 606

DRC windows
===========

``scripts/drc_windows.py`` on the final GDS, 4 min 49 s, ten windows::

    sky130_sram_1kbyte_1rw1r_8x1024_8 at (2539.20, 547.94): ... 1 markers, 36 within 1.0 um of the cut not judged
    FAIL  via3.2 at (2545.460, 552.780) um, sky130_sram_1kbyte_1rw1r_8x1024_8 at (2539.20, 547.94)
    ...
    FAIL drc_windows, 21 markers

The via3.2 marker lies between a via3 of ``clknet_1_0__leaf_u_lsu.lane_clk``
at (2,545.41, 552.67) um, from its met3 at y 552.67 up to met4, and the south
row of the 3 x 3 via3 array at the south-west corner of lane 0's vccd1 ring.
The net is one of the five that the repair stage's long-net step routes again
in guides over their pins. No signal via lay within 4 um of the point in any
database up to ``5_4_diodes.odb``, so the cut comes from that step's route.

The other 20 markers are metal spacing and width (m1.2 7, m2.2 6, m3.2 4,
m1.7 2, m3.7 1) at the east corners of instruction banks u_bank3 and u_bank1
and at the north edge of register-file copy B, where the router leaves
violations. 504 markers within 1 um of a window's cut were not judged. The
markers were not compared with the sign-off's own DRC report, which was not
run on this build. The fault was not fixed here.
