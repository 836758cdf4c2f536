#######
clean-5
#######

``make signoff`` in a fresh clone with an empty build folder and an empty
environment (``env -i``), commit ``4d34b4f``, started at 04:05 UTC. The flow's
stage inputs are clean-3's again (commit ``0c09c53``): the same configuration
values, hook scripts and thread counts, eight for the front end and ten for
routing. The run shows whether the flow repeats without hands.

Repeatability
=============

.. list-table::
   :header-rows: 1

   * - Point
     - clean-3
     - clean-5
   * - ``3_place.odb``
     - SHA-1 ``86fe83d3``
     - SHA-1 ``86fe83d3``
   * - Global-route overflow after the tree
     - 216
     - 216
   * - Router violations after the routing stage's ten rounds
     - 1,861
     - 1,861
   * - After ten more in the repair stage
     - 1,025
     - 1,025

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 1
   * - placement
     - 8
   * - clock tree
     - 5
   * - global route with repair
     - 11
   * - detailed route, ten rounds
     - 87
   * - ten more rounds
     - 38

The detailed route took 15 minutes longer than clean-3's, since other runs
shared the machine.
