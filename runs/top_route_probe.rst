Global routing probe on the placed top
======================================

The placed database of the top placement record was routed globally once in a scratch
session, before any clock tree or scan stitching, with every layer from M2 to M7 derated
by half (the platform's own script derates by a quarter). It is not part of the flow and
only shows where routing will be hard.

.. code-block:: text

   [WARNING GRT-0281] Net core_clk has a large fanout of 1909 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 6114 terminals.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              395546        183678           46.44%             7 /  2 / 27063
   M3              524321        380118           72.50%             2 / 13 / 85761
   M4              391022        122639           31.36%             4 /  2 / 7848
   M5              382387        164033           42.90%             1 /  7 / 7593
   M6              241750         30122           12.46%             2 /  2 / 1627
   M7              230891         70725           30.63%             0 /  5 / 2455
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0303] Global routing runtime = 00:14:16

The wire is 690 mm in all, 7% of it on M7. Most overflow is on M3 and M2. Until the scan
chains are stitched, each scan flop's SI shares the net of its D input, and scan_en reaches
6,114 pins, so the probe overstates the load of the root region. It was not repeated at
the platform's derating, after the clock tree or after stitching, and the spine nets'
layers were not traced. Those are the first checks of the routing step.
