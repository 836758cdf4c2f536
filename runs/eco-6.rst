#####
eco-6
#####

The ECO stage's patch and first detailed route on a copy of clean-8's routed
database (``5_route.odb``, after the routing stage's ten rounds and before the
repair stage), on three threads, with the ECO RTL that selects the lane row
and data from copies without reset (``c39eaaa``) and the patch of
``bdc72a4``. The run looked for the cause of DR-34, the ECO's nets routed the
long way, and did not go on to the repair, finish or sign-off.

Patch
=====

The patch came out at 18 registers, 75 gates and 98 rewired pins, every
changed endpoint by substitution. 14 of the registers are the copies without
reset (``e_valid_copy_q``, ``aborted_copy_q``, ``host_wait_copy_q``, three
``starve_copy_q`` and eight ``hrt_copy_q``). Two changes to
``eco_patch.py`` were needed first:

- Synthesis of the ECO RTL kept the name ``trap_thread`` for the three
  registers that take ``e_thread``, where the base kept ``redirect_thread``.
  A database register missing in the new netlist now takes the name of a
  new-only register with the same D signature.
- The lane row and data select had been copied bit by bit, about six cells
  for each of 42 pins. The loads of ``u_lsu.host_select_q`` now take one net
  of the new netlist, proved on its 72 endpoints (``--row-select``).

Cause of the long routes
========================

After the stage's incremental global route, 58 of the 206 nets on ECO cells
had guides over three times their pin box plus 300 um. The worst ran around
the register-file and instruction-memory macros to the die's top and bottom
edges:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin box, half perimeter (um)
     - Guides (um)
     - Guide extent, x and y (um)
   * - ``net13213``
     - 349
     - 6,058
     - 1,670 to 3,022, 0 to 1,007
   * - ``net14781``
     - 247
     - 5,858
     - 697 to 1,980, 21 to 1,014
   * - ``u_lsu.host_wait_q``
     - 533
     - 5,913
     - 1,718 to 3,036, 7 to 1,014

About a third of each guide is on met1. The global router sees the hub
channels full (the base's first global route reported 698 overflow) and an
incremental route does not add overflow where it can go round, so it goes
round. The detailed router follows the guides, which is what eco-4 and eco-5
measured on their wires.

Fix and result
==============

Each such net's guides were replaced by one rectangle per layer, li1 to met4,
over its pin box and 15 um, and the first ECO route ran on that database:

.. list-table::
   :header-rows: 1

   * - Figure, nets on ECO cells
     - Guides from the global route
     - Box guides
   * - Nets over three times their pin box plus 300 um
     - 58 guides
     - 0 wires
   * - Length for 40.1 mm of pin boxes
     - 200.1 mm of guides
     - 53.5 mm of wire
   * - Longest wire for its pin box
     - (not routed)
     - 894 um for 791 um (``_24752_``)
   * - Router violations after ten rounds
     - (not routed)
     - 1,875, on a base with 1,722

``93e4e9b`` puts this in the stage (``flow/scripts/eco_guides.tcl``). The
repair takes box guides off before its incremental global route, because
they would count as demand in every gcell they cover, and gives them back to
the nets that it does not route again. Not run here: the guides with the
global route's own routes as a control (eco-4 and eco-5 stand for it), the
repair with box guides, timing of the routed ECO, and the sign-off.
