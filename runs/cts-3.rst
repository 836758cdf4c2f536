#####
cts-3
#####

The stock tree of cts-2 clocked the instruction banks up to 1.1 ns after the
flops that capture their read data, which takes that much from the half-cycle
read paths, and it reached 6.7 ns of mean insertion delay. Reading its worst
path showed the port's ``buf_2`` driving 0.37 pF to a root buffer in the middle
of the strip (1.87 ns of delay, 2.74 ns of slew), and the SRAM pins and all
clock gates clustered on a macro tree up to 1,366 um across that the builder
never balanced against the registers.

Fix (``flow/scripts/pre_cts.tcl``, ``flow/scripts/clock_taps.tcl``): a
``clkbuf_16`` at each clock pin, straight trunks from the pins to the trees, the
SRAM pins taken off the clock before the tree and hung on the nearest ungated
leaf afterwards with a buffer and up to three delay cells so that each is
clocked 0.15 to 0.45 ns ahead of its capture flops, and long leaves split. The
tries that led here ran on a copy of an earlier place-7 database; this run is
the tree on place-7 itself::

   [INFO RSZ-0032] Inserted 569 hold buffers.
   worst slack max -0.01
   worst slack min 0.02

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - cts-2, stock
     - cts-3
   * - clk_core insertion, min / max / mean (ns)
     - 5.83 / 7.27 / 6.67
     - 3.74 / 6.23 / 5.00
   * - clk_core spread (ns)
     - 1.43
     - 2.49
   * - clk_fabric spread (ns)
     - 0.75
     - 2.35
   * - Latest SRAM clock after its capture flops (ns)
     - 1.12
     - none (all 0.32 to 1.24 ahead)
   * - Setup WNS after repair (ns)
     - +0.02
     - -0.01
   * - Hold WNS, fast (ns)
     - +0.05
     - +0.02
   * - Hold buffers
     - 730
     - 569

The tree is kept for its structure: lower insertion delay, fewer hold buffers
and no SRAM clocked after its capture flops. The spread got worse. It is gated
flops against free ones, since a gate with its own subtree clocks its flops
about 1.2 ns after the free flops, and the fabric tree lost the balance that the
stock split tree happened to give its five gates. The sign-off's port-register
clock rule (within 2% of the period or 300 ps of the mean) is not met by either
tree and was not run. Not run: routing, extracted timing.
