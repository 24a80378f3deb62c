Routing of the tile, stopped
============================

The tile was routed from the clock tree stage (``make tile-route``, 8 threads, on a machine
shared with other jobs). Global routing had no overflow, and its repair at both corners met
setup and hold with the flow's constraints:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              167691         94856           56.57%             0 /  0 /  0
   M3              249445        169348           67.89%             0 /  0 /  0
   M4              193100         57127           29.58%             0 /  0 /  0
   M5              182723         61484           33.65%             0 /  0 /  0
   M6              110564          3145            2.84%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 120 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - cell area
     - utilization
     - setup WNS (flow constraints)
     - hold WNS
     - overflow
   * - placement
     - 4,072 um2
     - 57.5%
     - +130.1 ps at SS
     - +9.0 / -0.5 ps (SS / FF, ideal clock)
     - 0.03 in placement
   * - clock tree and repair
     - 4,597 um2
     - 65%
     - +22.0 ps at SS (``scan_en`` to a clock gate)
     - +10.0 ps at both corners in the repair session
     - none
   * - global route and repair
     - 4,621 um2
     - 65.3%
     - +8.5 ps
     - +9.9 ps
     - 0

Detailed routing did not converge in the time of the session and was stopped in its fourth
pass, after 1 h 34 min:

.. list-table::
   :header-rows: 1

   * - pass
     - time (min)
     - violations after it
   * - 0
     - 23
     - 12,850
   * - 1
     - 33
     - 2,131
   * - 2
     - 29
     - 1,757

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1757.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     46      0     23      0
   EOL                  0     45      0     34      0     29      0      1
   Metal Spacing      164     23      0    516      0     28      0      6
   Recheck              1     89      0     69      0      6      0      0
   Short                0     45      1    124      1     25      0      1
   eolKeepOut           0    219      0    126      0    129      0      6

Diagnosis
---------

Most markers are spacing on M3, which global routing loaded to 68% while M4 and M5 stayed
near 30% and M6 carries little beside the grid. The platform's adjustment of 0.25 on every
layer lets the global router fill M2 and M3 before it climbs. The M1 markers lie on the cells'
own pins, which the router cannot move, and need a look at the cells around them (the hold
and scan buffers added after placement raised the utilization from 57.5% to 65%).

Next run
--------

Judged at global route: a larger adjustment on M2 and M3 than on M4 and M5, so that demand
moves up, and the routing cost of the passes compared. The M1 markers are to be placed in the
layout picture first. No database, GDS, extracted timing or sign-off run exists yet for the
routed tile.
