#####
eco-7
#####

The ECO part of clean-8's ``make signoff``: the ECO stage on clean-8's final
database with twelve threads, the ECO RTL with its copies without reset and
the box guides of ``93e4e9b``.

::

   patch: 18 registers, 75 gates, 98 pins rewired
   ECO cells: 93, of which 18 registers
   box guides for 56 of 224 nets
   ECO before: worst slack through ECO cells, setup -18.971 ns, hold 0.196 ns
   ECO after: worst slack through ECO cells, setup -2.531 ns, hold 0.182 ns
   [WARNING DPL-0004] Placed in rows check failed (1).
    place14564
   [ERROR DPL-0033] detailed placement checks failed.

The first repair resized ``place14564``, a buf_2 of the base that ends exactly
at the end of its row (x = 1,790.32 um), and the wider master ran past it. The
stage stopped, so the ECO's sign-off, checks and views in that ``make
signoff`` ran on no database and failed. ``a04417c`` gives such a cell its old
master back. The repair step alone, run again on the same routed ECO database
with that change, passed the placement check:

::

   Resized base cells given their old master back: 13
   ECO after: worst slack through ECO cells, setup -2.875 ns, hold 0.182 ns
   Repaired cells: 39 added, 49 resized
   Nets to route after repair: 188
   box guides for 23 of 188 nets

Before the repair the ECO's paths read -18.97 ns at ss on routed and
extracted wires that follow their pin boxes, where eco-5 read -28.39 ns on
wires that went the long way. The new cells stand between the flag bank and
the lanes, about 700 um apart, and their nets are not yet buffered at that
point. The ECO's first route ended at 1,648 router violations on a base with
799.

The rest of the stage (the repair's route, the second repair, the diodes,
finish, GDS) and the ECO's sign-off ran from that step as eco-8.
