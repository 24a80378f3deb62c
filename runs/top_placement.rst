Top floorplan and placement at full size
========================================

The top was placed with all eight tiles from the tile's abstract and Liberty (9 entries a
bank, placement estimates without a clock tree), on the RTL of commit 06382bc. The strip is
derived from the tile outline: an 8 um spine column on the west, the tile, and a 5 um port
column on the east, with the root region at the south and 5.13 um channels (19 rows)
between the tiles. The tile's height is not a whole number of rows, so only the columns
and the root region carry rows.

.. list-table:: Strip
   :header-rows: 1

   * - item
     - figure
   * - die
     - 81.784 x 996.37 um, aspect 12.2
   * - tile abstract
     - 68.716 x 108.65 um, eight in R0
   * - root region
     - 90.18 um
   * - channels
     - 5.13 um, no rows beside the tiles
   * - rows and taps
     - 7,059 rows, 7,372 taps
   * - placed cells
     - 26,080, 4,261 um2, 3.6% SLVT
   * - utilization
     - 25.1% of all rows, 50.4% in the root region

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
   spine stage b: 221 registers, 80.0 rows from 418.23 um
   spine stage c: 209 registers, 76.0 rows from 760.05 um

Timing at the slow corner
-------------------------

Placement itself repairs slew and capacitance only. On the 9-entry views that left the
merge 100 ps short (``receive.head_data[79]`` to ``merge.stall_order_event``, through
weak cells with 200 ps slews), so a setup repair on placement parasitics now follows
detailed placement. It resized 88 cells (56 of them to another flavour) and changed 9
buffers, in 1.5 minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [INFO RSZ-0051] Resized 88 instances: 32 up, 0 up match, 0 down, 56 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Slack with placement parasitics and ideal clocks, func mode:

.. list-table::
   :header-rows: 1

   * - group
     - worst endpoint
     - before repair (ps)
     - after repair (ps)
   * - core_clk
     - ``eng_ready[7]``
     - -533
     - -359
   * - path delay
     - ``eng_ready[7]`` from ``core_rst_n``
     - -389
     - -300
   * - core_clk, register paths
     - ``merge.stall_order_event``, then ``spine.a_free[3]``
     - -100
     - +7.5
   * - path delay, other endpoints
     - ``tile_7/scan_in[0]``
     - +101
     - +128
   * - hold
     - ``front_end.record_data[56]``
     - +8.4
     - +8.5

TNS after repair is -2.99 ns, all of it on ``eng_valid[7:2]`` and ``eng_ready[7:2]``. These
outputs are gated in the root by ``port_reset_n``, the core reset pin ANDed with its
synchronizer, so the gate's wire runs from the south edge to each tile's port, about 900 um
for ``tile_7``, within 445 ps. No placement closes it. Every register path of the root, the
merge and the spine meets timing.

Checks
------

``signoff run signoff/gudja_pd.toml --early`` on the placed database gave SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passed. The project's floorplan
check passed (aspect, pin sides, eight tiles in order, empty channels, scan flops).

Not checked here: the clock tree, routing, the M7 spine band under routing, and the fast
corner.
