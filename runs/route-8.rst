#######
route-8
#######

The whole flow of commit ce75c6e from the placement of place-13: the tree of
cts-8 (gates cloned across the register file, port registers balanced), the
routing stage with ten detailed-route iterations on ten threads and without the
antenna repair after it, the repair stage off (``ROUTED_REPAIR = 0``), finish
and GDS. It is the first routed database of the current flow, and the whole
sign-off ran on it.

Global routing left 305 overflow. Detailed routing took 68 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - route-7
     - 67,946
     - 50,419
     - 46,506
     - 24,658
     - 16,074
     - 12,370
     - 10,341
     - 9,492
     - 7,892
     - 6,729
     - 4,689
   * - route-8
     - 58,643
     - 41,887
     - 40,037
     - 19,170
     - 11,290
     - 8,269
     - 6,227
     - 4,849
     - 4,073
     - 3,015
     - 1,943
   * - route-8 minutes
     - 6
     - 5
     - 5
     - 9
     - 5
     - 5
     - 4
     - 3
     - 8
     - 7
     - 10

.. list-table::
   :header-rows: 1

   * - Violations after iteration 10
     - route-7
     - route-8
   * - Hub east at the register channel's mouth (x 2,280 to 2,440, y 380 to 620 um)
     - 2,399
     - 382
   * - Its worst 40 um tile (x 2,320 to 2,360, y 440 to 480 um)
     - 1,161
     - 130
   * - Hub west at the instruction band's mouth (x 1,436 to 1,620, y 420 to 700 um)
     - 1,263
     - 986
   * - Everywhere else
     - 1,027
     - 575
   * - Total (met1 / met2)
     - 4,689 (3,403 / 923)
     - 1,943 (1,518 / 376)

The band mouth in the hub's west column is now the worst place. Its 40 um tiles
hold mostly small gates (``nand2_1``, ``nor2_1``, ``inv_1``, ``nand3_1``,
``nand4_1``) and 173 ``buf_2`` from placement repair.

The flow's own final report, with its extraction at the slow corner, reads
``worst slack max -3.42`` and ``tns max -684.70``. The sign-off's figures are in
the README and ``signoff/pending``. Not done on this database: timing repair
after global routing (tried on the same tree in cts-8), the routed repair, and
any antenna repair (global routing only counts them: 671 nets).
