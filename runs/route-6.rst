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

   * - Detailed-route iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - route-5
     - 70,089
     - 55,560
     - 52,600
     - 30,269
     - 21,260
     -
     -
   * - route-6
     - 70,018
     - 53,797
     - 49,208
     - 26,171
     - 17,725
     - 13,808
     - 11,436

The first iteration leaves as many violations as before, almost all of them
shorts on met1 (38,584 of 70,018), so they come from the cells' density in the
hub columns rather than from the nets over the banks. From the third iteration
on the count falls by 15 to 20% an iteration, against about 30% in route-5's
last one, and each iteration takes 10 to 20 minutes on ten threads.
