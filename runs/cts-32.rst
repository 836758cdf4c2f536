######
cts-32
######

clean-6 signed off with the clock pin of ``u_periph_master.g_slot[6].u_slot_gate.u_cell``
unconnected, so two registers (``g_slot[6].wdata_q[13]`` and ``[6]``) had no
clock and equiv, rtl, structure, crossings and constrained failed. The tree
stage of clean-6 was run again from its ``3_place.odb`` on eight threads, with
a report of every clock gate without a clock net after each step of the stage.

.. code-block:: text

   DBG pre_cts_end same location 1752255 583440: {u_periph_master.g_slot\[3\].u_slot_gate.u_cell} {u_periph_master.g_slot\[6\].u_slot_gate.u_cell}
   DBG pre_cts_end: gates with no CLK net: ; shared locations 2
   DBG after_cts_dp: gates with no CLK net: {u_periph_master.g_slot\[6\].u_slot_gate.u_cell}; shared locations 0

The pin was connected when the tree builder started and unconnected after it.
pre_cts.tcl puts each clock gate at the centre of its group of registers, and
the two gates of slots 3 and 6 got the same point. The builder kept one of the
two sinks at that point and dropped the other without a message. A second pair
(the trap-PC gates of threads 0 and 4) also shared a point in this run and kept
both pins.

Fix (28946be): pre_cts.tcl puts every gate on a site-grid point that no other
cell holds, and post_cts.tcl stops the stage when any register or clock gate
clock pin has no net after the builder, or any pin (SRAM clock pins included)
after the whole tree. The same stage run again with the fix:

.. code-block:: text

   Clock gates: 114, 114 placed beside their registers, 78 clones
   DBG pre_cts_end: gates with no CLK net: ; shared locations 0
   Clock pins after the tree builder: every one has a net

The stop was run by itself on two databases. On clean-6's ``4_1_cts.odb`` it
fails with ``Clock pins without a net on ...: 1: {u_periph_master.g_slot\[6\].u_slot_gate.u_cell/CLK}``,
and on clean-5's ``4_1_cts.odb`` it passes. The rest of the stage was not run
here. clean-7 runs the whole flow with the fix.

The debug lines above came from a report proc added to a scratch copy of the
scripts, not to the repository.
