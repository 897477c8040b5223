Congestion report after repair
==============================

Grt 30, grt 31 and grt 32 were not detail-routed, because the global route
after repair reported 4 to 6 overflow units at the channel mouths. Grt 33
repeats grt 31 on this machine (main's flow of commit 3e59526, the same RTL,
eight threads) and gives the same figures, -0.736 ns of setup and::

   grt: overflow 6 in 6 gcells
   grt: overflow 6 in 6 gcells after repair

The route after repair was run again on grt 33's database with ``-verbose``.
Its final congestion table has no overflow on any layer, and its extra
iterations stop at 15 of 30 because the overflow has gone::

   [INFO GRT-0096] Final congestion report:
   Metal4          854184        161996           18.97%             0 /  0 /  0
   Metal5         1026282        284630           27.73%             0 /  0 /  0
   Total          3339108       1258680           37.70%             0 /  0 /  0

Its congestion report still listed the same six gcells, with the same
capacities and usages, also when Metal3's adjustment was lowered from 0.25
to 0.2 or that of Metal4 and Metal5 from 0.1 to 0.05, which would have
changed them. The report after repair matches the first route's report
marker for marker. The global router keeps its congestion markers in the
block as a marker category. A route with congestion replaces that category,
but a route without congestion leaves it as it is and writes it into the
report file again, so the report after repair was the first route's (14
units on Metal4 and Metal5 before repair, shown as 6 two-dimensional gcells).

``global_route_overflow`` (``flow/procs.tcl``) now removes the block's
category before each global route of the stage, so a route without
congestion leaves no category and no report, and a report must agree with
the category's marker count. On grt 33's database, which still carries the
first route's category, it gives ``0 0`` with the stage's adjustments. With
every layer held back by 0.85, a bad input that must fail, it gives 78,723
units in 20,000 gcells.

.. list-table::
   :header-rows: 1

   * - route after repair of grt 33
     - congestion report
     - final congestion table
   * - before the change
     - 6 units in 6 gcells (the first route's)
     - 0
   * - after the change
     - none
     - 0
   * - every layer held back by 0.85
     - 78,723 units in 20,000 gcells
     - 684,146

Grt 30 to grt 32 therefore had no overflow after repair either, as far as
their figures go, since their first routes also overflowed. Their rows in
the table of runs are left as measured, with this cause noted.
