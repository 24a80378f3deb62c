Top clock balance
=================

The top's ``core_clk`` now runs from the port straight up the spine column to the middle of
the tile column and branches there into a binary tree whose eight leaves lie level with the
tiles' clock pins. Every path from the middle has the same wire length and the same
BUFx12f buffers in the same order. Each leaf ends in a chain of BUFx4f buffers spread over
the same length of wire, which drives a tile's pin, the root region's tree or a group of the
top's registers beside the tiles (``flow/gudja_pd/clock_trunk.tcl``). The trunk is routed on
M7 in the spine column at double width and spacing (``flow/gudja_pd/route_layers.tcl``).

Cause
-----

The trunk of the record "Top clock trunk" climbed the spine column with one BUFx12f level with each
tile, and each branch was a chain of LVT, RVT and SLVT buffers whose counts were solved for
SS and FF together. A near branch was mostly buffers and a far branch mostly trunk wire,
whose delay does not scale with the corner, so the solve could hold two corners only while
the far branches kept a growing FF residue. The flat timing of the previous routed top
(``make flat-timing``) shows it:

.. code-block:: text

   tile_7           5929    592.4    657.4    618.4     65.1         63.2
   spread across the hierarchy   125.5 ps, limit 100

The far tiles were late even with one buffer each, so the root region's tree was held back
behind a chain of 43 buffers at the port (``root chain 1 0 42`` in the tree step's log), and
each branch chain stood two to a row at its branch point. The root chain puts 44 of the
trunk's buffers in one 5 x 5 um window, and the grid's worst drop (VDD 2.152%, VSS 2.174%
against 1.9%, in the record "Top routed to GDS") lies at the branch chains beside spine stages B and C, where
up to 33 buffers stand together.

Trunk
-----

The port's buffer and four repeaters carry the clock 592 um north to the middle of the tile
column. From there the tree has three levels (227.3, 113.7 and 56.8 um, the first with one
repeater), with one BUFx12f for each child at every node and one column lane for each level.
All nine BUFx12f on a path are LVT.

The root region's tree, built by the tree builder, is fed from tile_0's leaf. The run from
that leaf to the tree builder's root (163.4 um) sets the wire of every leaf chain. A tile's
chain runs out toward the middle of the strip and back to its pin, the root region's runs
south, and a group's runs away from the group and back to it. The first buffer of each chain
stands at its leaf, so that the tree sees the same load at every leaf. The chains are:

.. list-table::
   :header-rows: 1

   * - leaf
     - buffers
     - drives
   * - each tile
     - 4, LVT and SLVT alternating
     - the tile's clock pin
   * - root region, from tile_0's leaf
     - 6 SLVT
     - the tree builder's two roots
   * - core_clk_group_0 (1 register), from tile_1's leaf
     - 21 SLVT
     - a BUFx12f driver and one leaf buffer
   * - core_clk_group_1 (223, spine stage B), from tile_2's leaf
     - 19 SLVT
     - a BUFx12f driver and 6 BUFx6f leaf buffers
   * - core_clk_group_2 (211, spine stage C), from tile_5's leaf
     - 19 SLVT
     - a BUFx12f driver and 5 BUFx6f leaf buffers

The tile's own tree takes 236.7 ps at SS and 157.0 at FF (``binning_tile_CORNER.clock`` of
the previous tile views), and the chain's flavour sets how the tile's path scales between the
two. With the root region's chain at 6 SLVT, a tile chain of 4 LVT put the tiles' means 10.5
to 13.2 ps after the root region's at SS and 11.4 to 13.6 at FF, and one of 4 SLVT 13.0 to
15.5 ps before them at SS and 2.4 to 4.6 after them at FF. The alternating chain lands
between. The chain counts of the root region and the groups are then set in the same
session against both corners, from a measure of every chain and of the load behind it
(placement parasitics, clock wires at M5's resistance):

.. code-block:: text

   clock trunk round 1 at slow: root region 876.0 ps, tiles 872.7 to 875.4 ps, groups 872.0 to 872.8 ps
   clock trunk round 1 at fast: root region 596.8 ps, tiles 603.6 to 605.9 ps, groups 589.8 to 591.6 ps

The chain nets and the trunk nets get the non-default rule ``clock_trunk`` (double width and
spacing on M6 and M7), and clock nets that drive no register are held to M6 and M7 for
global routing. Their guides hold 3,535 um on M7 and 222 um on M6, and the M7 guides lie
between x = 1.1 and 15.4 um, inside the spine column, none in the spine band (16.0 to
30.0 um). The register nets of the root region's tree stay on M1 to M3.

Results
-------

Each figure comes from ``scripts/clock_balance.tcl`` in a session of one corner, on the
previous run's databases (``prev``) and on the ``trunk`` variant, with the previous tile
views. A tile's registers are taken at its pin plus its mean register arrival from the views.
The spread across the hierarchy is estimated with the tile's own range about its mean from
the flat timing of the previous routed top (-29.7 / +43.0 ps at SS, -26.0 / +39.1 at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - before, tree
     - after, tree
     - before, global route
     - after, global route
   * - top's register mean (latency), SS / FF
     - 880.3 / 552.8 ps
     - 875.8 / 596.3 ps
     - 900.9 / 567.2 ps
     - 708.0 / 444.2 ps
   * - top's own registers, spread SS / FF
     - 31.3 / 26.3 ps
     - 27.6 / 28.4 ps
     - 36.7 / 36.8 ps
     - 30.7 / 22.2 ps
   * - tiles' means against the top's, SS
     - -11.2 to +1.4 ps
     - -3.0 to -0.4 ps
     - -21.9 to -10.5 ps
     - -3.5 to +4.3 ps
   * - the same at FF
     - -1.4 to +47.8 ps
     - +7.3 to +9.6 ps
     - -11.3 to +41.8 ps
     - +8.1 to +15.3 ps
   * - spread across the hierarchy, estimated, SS / FF
     - 85.3 / 114.4 ps
     - 75.4 / 67.4 ps
     - 84.1 / 118.2 ps
     - 80.4 / 72.3 ps
   * - port registers, worst off the mean, SS / FF (window 47.15)
     - 18.0 / 12.1 ps
     - 15.0 / 15.6 ps
     - 19.0 / 17.7 ps
     - 17.9 / 9.7 ps
   * - trunk buffers, tree builder's buffers
     - 297, 795
     - 133, 795
     - 297, 795
     - 133, 795
   * - most trunk buffers in a 5 x 5 um window
     - 44
     - 5
     - 44
     - 5
   * - clock power, SS / FF
     - 9.18 / 14.9 mW
     - 8.43 / 13.7 mW
     - 9.36 / 15.3 mW
     - 8.47 / 13.8 mW

Clock power is OpenSTA's clock group (the clock network's cells) with its default activity.
The mean latency at global route falls by 193 ps at SS and 123 ps at FF. On placement
parasitics, where the trunk's wires are taken at M5's resistance, it rises by 43 ps at FF.

Timing at the tree step after the flow's repair: setup -5.8 ps at SS (was +1.8), hold +10.0
ps, 2,577 hold buffers (was 2,500). At global route the flow's repair ends at +0.7 ps of
setup (``eng_valid[5]``) with 29 more hold buffers, and no layer overflows.

The tree builder's own buffers still stand up to 21 in a 5 x 5 um window over the receive
buffer's clock gates in the root region. This run did not change the root region's tree.

Commands
--------

The ``trunk`` variant started from ``prev``'s ``3_place.odb`` and ``.sdc``. ``make
top-do-...`` passes ``NUM_CORES=6`` on the flow's own command line, where a ``NUM_CORES``
given to make does not reach it, so the steps were run with the same arguments at 4
threads:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/gudja_pd/config.mk WORK_HOME=$PWD/build/gudja_pd \
     NUM_CORES=4 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
     TILE_VIEWS=$PWD/build/gudja_pd/tile_views_prev FLOW_VARIANT=trunk do-4_1_cts do-4_cts do-5_1_grt

   ODB=build/gudja_pd/results/asap7/gudja_pd/trunk/5_1_grt.odb SDC=.../5_1_grt.sdc \
     CORNER=ss PARASITICS=global_routing TILE_VIEWS=build/binning_tile/views_prev \
     TILE_RANGE="29.7 43.0" openroad -no_init -threads 2 -exit scripts/clock_balance.tcl

At global route the script routes the database again with the project's layer settings,
since OpenROAD estimates no parasitics from saved guides. ``ROUTE_LAYERS`` names another
settings file, and the ``prev`` figures used the settings from before this change. The script
stops with an error on a missing input, for example a views folder without
``binning_tile_ss.clock``.

Detailed routing
----------------

Detailed routing of the ``trunk`` variant at 4 threads fell from 9,762 violations after pass 0
to 1,452, 938 and 347 after passes 1 to 3 and 198 after pass 18, and the process was killed
(signal 9, 19.3 GB) in pass 19, so no routed database was written. In the report of pass 15,
51 of the 197 markers lie on trunk and chain nets, all of them ``Rect Only`` on M6 inside the
spine column (x = 1.5 to 15.0 um):

.. code-block:: text

   violation type: Rect Only
   	srcs: net:core_clk_trunk_port_1_net
   	bbox = (1.4560, 234.5440) - (1.4880, 234.5920) on Layer M6

The double-width rule on M6, where these nets only step across from their pins to M7, is
the likely cause. A rule on M7 alone was not tried.

Not checked
-----------

Extraction, flat timing and the IR analysis were not run on the new trunk, so the hierarchy spread above is an estimate and the drop at the old hot spot is not
measured. TT was not measured. The tiles' views were the previous ones. A rebuilt tile
brings its own ``binning_tile_CORNER.clock``, which the trunk script reads, and the chain
counts move with it. The shift mode was not measured. The runs used the committed
``clock_repair.tcl``, without the scan repair that is being added to it.
