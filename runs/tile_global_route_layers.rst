Global routing of the tile with capacity moved off M2 and M3
============================================================

After the stopped detailed route of ``tile_route.rst`` (1,757 markers after three passes,
most of them M3 spacing, with M3 at 68% and M4 and M5 near 30% at global route), global
routing was run again on the same clock tree database (``make tile-do-5_1_grt``, 8 threads)
with the layer adjustments of ``flow/binning_tile/route_layers.tcl`` (M2 0.50, M3 0.55,
M4 to M6 0.20, read by the global router only). The tool's own lines:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              111113         70295           63.26%             0 /  0 /  0
   M3              143542        113222           78.88%             0 /  0 /  0
   M4              196172         94371           48.11%             0 /  0 /  0
   M5              184988        112168           60.64%             0 /  0 /  0
   M6              124606         19715           15.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 298795 um
   [INFO RSZ-0032] Inserted 33 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - platform adjustment (``tile_route.rst``)
     - this run
   * - M2 / M3 demand
     - 94,856 / 169,348
     - 70,295 / 113,222
   * - M4 / M5 demand
     - 57,127 / 61,484
     - 94,371 / 112,168
   * - overflow
     - 0
     - 0
   * - wirelength
     - 280,172 um
     - 298,795 um (+6.6%)
   * - setup WNS after repair (flow constraints, SS)
     - +8.5 ps
     - 0 ps (``report_wns``), worst slack +33 ps in the report
   * - hold buffers added
     - 120
     - 33
   * - run time
     - 7 min
     - 9 min 41 s

Diagnosis and next run
----------------------

A third of the M3 demand and a quarter of the M2 demand moved to M4 and M5 with no
overflow and 6.6% more wire. Detailed routing was not started on this database in the
session: its marker count and run time against the 1,757 markers of the platform's
adjustment are the next measurement. Detailed routing now stops after 20 passes
(``DETAILED_ROUTE_END_ITERATION``), so that a route that does not converge still gives a
database, a GDS and a marker report for the whole sign-off run.
