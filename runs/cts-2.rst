#####
cts-2
#####

The stock clock tree was built on place-7 (commit 3dd22c0), with the repair of
``flow/scripts/post_cts.tcl`` after the SDC is read again. With the bound on the
fabric reset into the core synchronizers (commit 0c6978b) and the hub no longer
spilling into the bands, repair closed both clocks at placement parasitics::

   [INFO RSZ-0032] Inserted 730 hold buffers.
   worst slack max 0.02
   worst slack min 0.05

``scripts/check_clocks.py`` on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Domain
     - Sinks
     - Min (ns)
     - Max (ns)
     - Mean (ns)
     - Spread (ns)
   * - slow
     - clk_core
     - 4,124
     - 5.833
     - 7.265
     - 6.666
     - 1.432
   * - slow
     - clk_fabric
     - 206
     - 5.360
     - 6.111
     - 5.748
     - 0.751
   * - fast
     - clk_core
     - 4,124
     - 2.219
     - 2.783
     - 2.547
     - 0.564

All 12 SRAM clock sinks are on the ``clk_core`` tree. Against the flops that
capture their read data, the instruction banks' clocks arrive up to 1.1 ns late
at the slow corner (``u_bank2``) and the data lanes' up to 0.6 ns late, which
takes that much from the half-cycle read paths. The register-file read clocks
are within 0.1 ns of their capture flops.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after tree and repair (ns)
     - Hold (ns)
     - Hold buffers
     - clk_core spread, slow (ns)
   * - cts-1 (be0e78a)
     - -0.18
     - +0.04
     - 980
     - 1.358
   * - cts-2 (3dd22c0)
     - +0.02
     - +0.05
     - 730
     - 1.432

The 6.7 ns of insertion delay and 1.4 ns of spread are the stock builder's on a
3.5 mm strip. A trunk along the spine is still to be designed. Not run:
routing, sign-off timing with extracted parasitics.
