Top floorplan and placement at full size
========================================

The top was placed with all eight tiles from the tile's abstract and Liberty (8 entries a
bank, placement estimates without a clock tree), on the RTL of commit 06382bc. The strip is
derived from the tile outline: an 8 um spine column on the west, the tile, and a 5 um port
column on the east, with the root region at the south and 5.13 um channels (19 rows)
between the tiles.

.. list-table:: Strip
   :header-rows: 1

   * - item
     - figure
   * - die
     - 78.876 x 959.146 um, aspect 12.2
   * - tile abstract
     - 65.808 x 103.997 um, eight in R0
   * - root region
     - 90.18 um
   * - channels
     - 5.13 um, no rows beside the tiles
   * - rows and taps
     - 6,783 rows, 7,096 taps
   * - placed cells
     - 25,784, 4,218 um2, 3.5% SLVT
   * - utilization
     - 25.8% of all rows, 50.3% in the root region

Root region
-----------

The first run kept the planned 70 um root region, on a hand-made abstract of the planned
67 x 107 um tile. About 4,400 um2 of cells had 5,575 um2 of rows, so the placer inflated
them for routability until it diverged:

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 4525.73 (+102.53%)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...

The top has about 50% more cells than the plan's 16,000 (see the synthesis record). The
root region was raised to 90 um and the target density to 0.62. The root now fills half of
its rows, which leaves room for the clock tree, scan, hold and timing repair. The strip
grew by 20 um, to 12.2:1.

The second run failed legalization, because ten registers of spine stage A lay outside their
fence:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (10).
    spine.a_config_override$_DFF_P_
   [ERROR DPL-0033] detailed placement checks failed.

The fence ended at 7.546 um, the spine column less the 0.5 um halo, which is 139.7 sites. In
the full-width rows of the root region a register could sit across that edge. The fence edge
is now snapped down to the site grid, and every stage register lies in its fence:

.. code-block:: text

   spine stage a: 226 registers, 82.0 rows from 79.11 um
   spine stage b: 221 registers, 80.0 rows from 404.19 um
   spine stage c: 209 registers, 76.0 rows from 732.24 um

Timing at the slow corner
-------------------------

Placement repairs slew and capacitance only (2,879 and 515 buffers). Slack with placement
parasitics and ideal clocks, func mode:

.. list-table::
   :header-rows: 1

   * - group
     - worst endpoint
     - slack (ps)
   * - core_clk
     - ``eng_valid[7]``
     - -471
   * - path delay
     - ``eng_valid[7]`` from ``core_rst_n``
     - -389
   * - core_clk, other endpoints
     - ``merge.match_peer``
     - +4.4
   * - hclk
     - ``ahb.ahb_resp``
     - +735
   * - path delay, other endpoints
     - ``tile_7/scan_in[0]``
     - +101
   * - hold
     -
     - +8.4

TNS is -4.36 ns, all of it on ``eng_valid[7:2]`` and ``eng_ready[7:2]``. These outputs are
gated in the root by ``port_reset_n``, the core reset pin ANDed with its synchronizer, so the
gate's wire runs from the south edge to each tile's port, about 900 um for ``tile_7``, within
445 ps. No placement closes it. The register paths of the root, the merge and the spine meet
timing before any timing repair.

Checks
------

``signoff run signoff/gudja_pd.toml --early`` on the placed database gave SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passed. The project's floorplan
check passed (aspect, pin sides, eight tiles in order, empty channels, scan flops).

Not checked here: the clock tree, routing, the M7 spine band under routing, and timing with
the 9-entry tile views.
