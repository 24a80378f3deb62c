Tile clock tree on M3 to M6
===========================

The routed tile of ``tile_route_final.rst`` had 72.7 ps of register skew at SS against the
design budget of 60 ps, although the tree stage had estimated 28.5 ps. The register
arrivals were grouped by the clock gate above each leaf, at the tree stage and on the
routed parasitics (SS):

.. list-table::
   :header-rows: 1

   * - group
     - tree stage (ps)
     - routed (ps)
   * - 16 filter rectangles, 32 registers each
     - 253.0 to 258.8
     - 250.3 to 258.1
   * - 801 ungated registers
     - 243.1 to 265.9
     - 246.9 to 282.2
   * - 36 FIFO entries, 128 registers each, spread inside one entry
     - 4 to 9
     - 10 to 41
   * - FIFO entries, latest mean
     - 274.4
     - 306.2

The filter's trees kept their estimate, the FIFO's did not. The 36 entry gates stand at the
write logic in the south-west corner of the FIFO span, and each entry's tree runs from
there over the whole span, through the tile's busiest routing. Global routing put many of
their wires on M2 and M3, whose resistance is well above the M5 figure that the tree was
built with, and detoured them around the crowding.

Attempts
--------

Each was judged at global routing, with the register arrivals on global-route parasitics
at SS (the earlier tile read 91.1 ps there and 81.0 ps routed, with OCV).

.. list-table::
   :header-rows: 1

   * - attempt
     - clock buffers
     - result
   * - clock nets on M4 to M6, stock buffers (BUFx24)
     - 941
     - global routing did not converge: four rounds of 30 extra iterations, with up to 211
       tracks of demand against 15 in the gcells where the 36 entry trees leave the FIFO's
       centre; stopped
   * - each gate copied once for each group of at most 15 registers, at the group's centre
       (320 copies)
     - 1,310
     - the builder still put three buffers under every gated net; 30.9 ps at the tree stage,
       not routed
   * - the same copies, tree built on the root net alone (``-clk_nets core_clk``)
     - 191
     - gated branches are not balanced: 93.2 ps at the tree stage (filter registers 90 ps
       early); stopped
   * - buffers BUFx4f, BUFx8 and BUFx12f, clock nets on M3 to M6
     - 941
     - global routing converged with no overflow (M3 81%, M5 68%); spread 48.9 ps at SS,
       41.2 ps at TT, 37.6 ps at FF (the earlier tile 91.1 and 77.1 ps at SS and FF)

The last one is the flow now (``CTS_BUF_LIST`` and ``CLOCK_ROUTING_LAYERS`` in the tile's
settings). The count of clock buffers stays at 941, since the builder's leaves hold at most
15 registers whatever the clustering settings, but each is a quarter to a half of a BUFx24.

Routed
------

The tile was routed from this tree at 8 threads (``make tile-do-5_2_route`` and the steps
after it): detailed routing reached 0 markers in its fifth pass (13,455, 2,131, 1,472, 5, 0),
62.5 minutes. The flow's final report, one corner a session (``6_final_report_CORNER.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - register skew, earlier tile
     - 72.7 ps
     - 67.9 ps
     - 65.1 ps
   * - register skew
     - 43.5 ps
     - 36.6 ps
     - 33.2 ps
   * - register clock arrivals
     - 220.3 to 263.8 ps
     - 161.7 to 198.2 ps
     - 128.2 to 161.5 ps
   * - worst clock pin slew
     - 45.2 ps
     - 39.1 ps
     - 36.6 ps
   * - setup WNS
     - 0 (worst slack +26.5 ps)
     - 0
     - 0
   * - hold worst slack
     - +11.0 ps
     - +3.5 ps
     - -1.3 ps

Skew is within the budget of 60 ps at every corner. Hold at FF misses by 1.3 ps on the
input ``record_data[88]`` into ``west_input.record_data_registered[88]``, whose clock
arrives 25 ps after the mean that the port's budget counts from. The mean register arrival
written with the views is 225.6, 167.4 and 134.8 ps at SS, TT and FF.
