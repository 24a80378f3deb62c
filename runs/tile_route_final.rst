Tile routed to GDS
==================

The tile was rebuilt from its sources on a new machine (``make tile-place``, ``tile-cts``,
``tile-route`` and ``tile-final`` at 8 threads) with the global routing capacity of
``tile_global_route_layers.rst`` (M2 0.50, M3 0.55, M4 to M6 0.20). Synthesis, placement and
the clock tree gave the same figures as before to the tenth of a picosecond, and global
routing the same layer table. Detailed routing converged in its eighth pass:

.. list-table::
   :header-rows: 1

   * - pass
     - time (min)
     - violations after it
   * - 0
     - 11
     - 11,773
   * - 1
     - 15
     - 1,681
   * - 2
     - 13
     - 1,218
   * - 3
     - 10
     - 22
   * - 4
     - 4
     - 2
   * - 5
     - 1
     - 2
   * - 6 (stubborn tiles)
     - 4
     - 0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 234274 um.
   Total number of vias = 360943.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:00:18[h:]min:sec.

The earlier run (``tile_route.rst``) had 1,757 markers after its third pass with the
platform's even derating; this one had 1,218 there and then fell to 22 in one pass.

Final timing
------------

The flow's final report with the extracted parasitics, one corner a session
(``6_final_report_CORNER.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, TNS
     - 0, 0
     - 0, 0
     - 0, 0
   * - hold WNS
     - +28.2 ps
     - +14.8 ps
     - +2.3 ps
   * - register clock arrivals
     - 229.1 to 301.8 ps
     - 172.2 to 240.1 ps
     - 140.1 to 205.2 ps
   * - skew
     - 72.7 ps
     - 67.9 ps
     - 65.1 ps
   * - worst clock pin slew
     - 30.4 ps
     - 27.3 ps
     - 26.6 ps

Cell area is 4,648 um2 (66%). The skew rose from 28.5 ps on placement parasitics to 72.7 ps
on the routed clock nets, which is within the limit of 80 ps but above the design budget
of 60 ps. The tree was not rebuilt for it in this pass.

Views
-----

``make tile-views`` wrote the Liberty models at SS, TT and FF, each in a session of its
own from the constraints without ``set_driving_cell``, the LEF abstract, the netlist, SPEF,
GDS and the scan chain map. The mean register arrival that the top balances against is
236.7, 185.7 and 157.0 ps at SS, TT and FF, against 221.1, 170.9 and 142.8 ps from the
clock tree stage. ``make tile-scan-sim`` flushes both chains of the final netlist (2,964
and 2,965 flops, 8,919 shift cycles, no wrong bit).
