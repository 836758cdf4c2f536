#######
route-6
#######

Detailed routing of grt-4 (commit d0b9913: east banks facing the hub, gates
moved within their enable slack), the routing stage as committed with thirty
iterations on ten threads. It started from the same kind of global route as
route-5 but with 1,092 overflow in place of 2,352, and 25 nets over the banks in
place of 49.

.. list-table::
   :header-rows: 1

   * - Iteration
     - route-5
     - route-6
     - route-6 minutes
   * - 0
     - 70,089
     - 70,018
     - 12
   * - 1
     - 55,560
     - 53,797
     - 14
   * - 2
     - 52,600
     - 49,208
     - 11
   * - 3
     - 30,269
     - 26,171
     - 21
   * - 4
     - 21,260
     - 17,725
     - 17
   * - 5
     -
     - 13,808
     - 12
   * - 6
     -
     - 11,436
     - 12
   * - 7
     -
     - 10,285
     - 10
   * - 8
     -
     - 8,919
     - 20
   * - 9
     -
     - 7,572
     - 26
   * - 10
     -
     - 5,288
     - 35

The first iteration leaves as many violations as before, almost all of them
shorts on met1 (38,584 of 70,018), so they come from the cells' density in the
hub columns rather than from the nets over the banks. Later iterations fall by
10 to 30% each and take longer as the router widens its search, so the thirty
iterations of the stage would take many hours more. The run was stopped in its
eleventh iteration, so no database of it exists.
