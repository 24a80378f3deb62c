Top clock trunk
===============

The stock tree of the top clocked its own registers over 250 ps and needed 5,156 hold
buffers (``top_clock_tree.rst``). The top's clock was rebuilt from the placed strip of
``top_port_gates.rst`` (root region 90 um) with the tile views of the tile's clock tree
stage, in three runs of ``make top-cts`` at 6 threads.

Tiles off the tree
------------------

The first run took the tiles' clock pins off the port net before the tree builder ran
(``clock.tcl``) and drove them from a trunk of BUFx12f buffers up the spine column, one
buffer level with each tile's pin (``clock_trunk.tcl``). The tile's mean register arrival
comes from its views (``binning_tile_CORNER.clock``: 221.1, 170.9 and 142.8 ps at SS, TT
and FF, written without a driving cell), and each tile's branch got as many buffers as
brought its pin that far ahead of the top's register mean at SS.

.. code-block:: text

   clock trunk round 0: register mean 613.6 ps, tile pin target 392.5 ps, root chain 1

The top's registers still sat on one tree from the root region to spine stage C, so every
register of the root region waited for that branch. After repair the registers spread
from 711 to 899 ps at SS, the tiles drifted from -11 to +42 ps off the top's mean at FF,
and hold repair put in 5,402 buffers, which cost the input ports 151 ps of setup.

Spine stages on the trunk
-------------------------

The registers more than 60 um north of the root region (574, spine stages B and C and a
few others in three groups) now also leave the port net before the tree is built. Each
group gets a driver, one leaf buffer per 16 registers in order along the strip, and a
branch from the nearest trunk buffer. The tree builder then balances the root region
alone, at 298 ps at SS and 189 ps at FF with one buffer ahead of it.

The trunk's wire delay is the same at every corner, while buffer delay is not, so a branch
balanced at SS alone was 40 ps late at FF on the far tiles. Each branch is therefore made of
LVT, RVT and SLVT buffers, whose delays scale differently between the corners, and the
counts are solved for both corners together. Each flavour is calibrated on a branch first:

.. code-block:: text

   clock: lvt branch buffer 16.37 / 9.32 ps (slow / fast)
   clock: rvt branch buffer 21.59 / 11.01 ps (slow / fast)
   clock: slvt branch buffer 13.49 / 8.48 ps (slow / fast)

The second run stacked each branch's buffers at one place, and legalizing spread them along
the column, which made spine stage B 200 ps late. The buffers now go two to a row around the
branch point, and every round of the solve is measured after legalizing.

Results
-------

Placement parasitics, clock wires at M5's resistance, func mode, measured in a session of
one corner on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - tiles on the trunk
     - tiles and spine stages on the trunk
   * - top's registers, SS
     - 857 to 1,107 ps
     - 711 to 899 ps
     - 797 to 833 ps
   * - top's registers, FF
     - -
     - 457 to 628 ps
     - 499 to 524 ps
   * - tiles' register means against the top's, SS
     - -29 to +40 ps
     - -5 to +17 ps
     - -8 to +2 ps
   * - the same at FF
     - -2 to +41 ps
     - -11 to +42 ps
     - -2 to +37 ps
   * - hold buffers
     - 5,156
     - 5,402
     - 2,553
   * - setup WNS after repair, SS
     - -116 ps
     - -162 ps
     - -1.5 ps
   * - hold WNS after repair
     - +5.8 ps
     - -48 ps
     - +9.2 ps

The tiles nearest the north end stay late at FF (tile_5 +12, tile_6 +23, tile_7 +37 ps),
because the root chain that delays the root region cannot add fast-corner delay alone.
The mean latency is 819 ps at SS and 512 ps at FF, most of it the trunk to tile_7
(about 370 ps at SS) and the tile's own tree, which every register of the top is delayed to
match.

Not done here
-------------

Global routing of this database did not converge: after 17 rounds of extra iterations the
run was stopped. Cell density in 10 um bins of the root region was 55 to 88%, highest
along the south edge where the input ports' hold buffers sit. The next run enlarges the
root region (``top_root_region.rst``).
