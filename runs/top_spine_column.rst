Top strip for routing
=====================

Global routing of the top did not converge in three strips. Each run went from the
floorplan through the clock trunk of ``top_clock_trunk.rst`` to ``make top-do-5_1_grt`` at 6
threads, with the tile views of the routed tile.

.. list-table::
   :header-rows: 1

   * - strip
     - root region
     - spine column
     - routing capacity (M2 / M3 / M4 / M5 / M6 / M7)
     - overflow
   * - 81.8 x 996.4 um
     - 90 um
     - 8 um
     - 0.50 / 0.55 / 0.20 / 0.20 / 0.20 / 0.20
     - not reached, stopped after 17 rounds
   * - 81.8 x 1,046.3 um
     - 140 um
     - 8 um
     - 0.50 / 0.55 / 0.20 / 0.20 / 0.20 / 0.20
     - 35,726
   * - 81.8 x 1,046.3 um
     - 140 um
     - 8 um, M7 band 24 um
     - 0.50 / 0.30 / 0.20 / 0.10 / 0.20 / 0.05
     - 12,647
   * - 89.8 x 1,046.3 um
     - 140 um
     - 16 um, M7 band 14 um
     - 0.50 / 0.30 / 0.20 / 0.10 / 0.20 / 0.05
     - 0

Root region
-----------

With the 90 um root region, cell density in 10 um bins was 55 to 88% after the tree,
highest along the south edge where the input ports' hold buffers sit. The root region was
raised to 140 um. A lower placement density (0.50) with it made global placement diverge
(GPL-0307), since the spine stages' fences are sized at half density, so the density stayed
at 0.62.

Spine column
------------

The overflow then lay between 350 and 500 um, around spine stage B, and most of it was on
``spine.b_record_data``, ``spine.b_config_wdata`` and ``spine.tile_config_rdata``:

.. code-block:: text

   M3              534252        293277           54.89%             1 /  7 / 22081
   M2              468833        122584           26.15%             4 /  1 / 8008

Stage B drives the west pins of ``tile_2`` and ``tile_3`` and the stage C wires, about 600
signals north and south of it. The tiles block M1 to M6, so these run in the spine column on
M3, M5 and M7, about 290 tracks in 8 um. The M7 band over the tiles adds tracks only for a
net that reaches it, and over a tile there is no horizontal layer to reach it with: only the
channels between the tiles can, and they are 5 um tall. Widening the band to 24 um and
keeping more of the vertical layers' capacity left 12,647 of overflow on the same nets.

The spine column was widened to 16 um, which doubles its vertical tracks, and the band went
back to 14 um. Global routing then converged in 3 min 25 s with no overflow:

.. code-block:: text

   M2              611156        114322           18.71%             0 /  0 /  0
   M3             1107167        441306           39.86%             0 /  0 /  0
   M5              997079        217177           21.78%             0 /  0 /  0
   M7              724845         33269            4.59%             0 /  0 /  0
   Total          4996627        908098           18.17%             0 /  0 /  0

Its repair put in 19 buffers and 103 hold buffers. The strip is now 89.8 x 1,046.3 um
(11.7:1). The clock trunk on this strip balanced the tiles within -10 to +5 ps at SS and
-2 to +48 ps at FF of the top's register mean (880 and 553 ps), with the same limit at FF
as in ``top_clock_trunk.rst``.

A run that let the 12,647 of overflow through (``-allow_congestion``) stopped in the
global route step's legalization, where two long-wire buffers from repair found no site
(DPL-0036).
