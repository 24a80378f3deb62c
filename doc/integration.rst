Gudja-PD integration notes
==========================

Each die carries one Gudja-PD, a hardened strip that holds the top level
``gudja_pd`` and eight copies of the hardened tile ``binning_tile``. The chip
places the strip between the L2 column and the raster-engine column, feeds it
from bumps over its M9 straps, drives its two clocks and two resets, and
connects its die ports, its AHB window and its scan ports. This document
gives what the chip needs for that. The behaviour at the ports is in
*Gudja-PD interface* and the design in *Gudja-PD specification*.

Figures below come from the routed databases of the run records *Tile routed
to GDS* and *Top routed to GDS*, through ``make handoff`` and
``make ir-report``, unless a figure names another run. ``make handoff``
writes every figure again from the final databases.

Placement
---------

The strip is placed unrotated (R0). Its south edge faces the die edge, its
west edge abuts the L2 column and its east edge the raster-engine column.
Nothing connects on the west and north edges. The strip is 89.776 um wide and
1,046.32 um long. From south to north it holds the root region (140.13 um),
then ``tile_0`` to ``tile_7`` in one column with channels of about 5 um.
A spine column of 16 um runs up the west side and a port column of 5 um up
the east side.

.. list-table:: Pins of the strip
   :header-rows: 1
   :widths: 12 12 40 36

   * - Edge
     - Layer
     - Pins, west to east or south to north
     - Span from the south-west corner
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[17:0]``, ``scan_out[17:0]``, ``hclk``, ``hresetn``, the
       ``ahb_`` ports, the stream controls of ``fe_``, ``d2d_rx_`` and
       ``d2d_tx_``, then ``fe_data``, ``d2d_tx_data`` and ``d2d_rx_data``
       interleaved bit by bit
     - x = 0.97 um to 76.72 um, at a step of 0.144 um
   * - east
     - M4 and M6
     - ``eng_valid[k]``, ``eng_credit[k]``, ``eng_ready[k]`` and
       ``eng_data[128k+127:128k]``, each group level with the engine pins of
       ``tile_k``
     - y = 142.57 um to 1,037.10 um
   * - west
     - M1, M2, M6, M8
     - ends of the grid's VDD and VSS straps, which the abstract shows as
       supply pin shapes; the chip makes no connection there
     - whole edge
   * - inside
     - M9
     - VDD and VSS ports at the bump landings (see Power)
     - y = 17 um to 1,033 um

The engine pins of one tile span its height, so the chip's engine k is best
placed level with ``tile_k``. Each top engine pin takes the layer of the
tile pin beside it. The tile flow now puts every engine pin on M4, so in the
next run the top's east edge is on M4 alone. ``make handoff`` writes the
exact span of every bus by edge and layer into ``gudja_pd/pins.txt``, and
that of the tile into ``binning_tile/pins.txt``. The tile has its spine,
configuration, clock, reset and scan pins on its west edge on M4 and M6, its
engine pins on its east edge, and its M6 supply straps are its power pins.
Signals use M1 to M7 at the top and M1 to M6 in the tile.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff`` from
the final databases. It runs after ``make signoff``, which writes the tile's
views, both scan chain maps and the IR report. The target checks that every
source exists, that the tile's netlist, SPEF and GDS are those of its final
database, that the top was built with exactly the tile views handed off,
that the scan maps and the IR report are newer than both databases, and that
the top's GDS holds all eight tiles with their layout. It also writes the
tile's abstract and its clock insertion at SS once more from the tile's
final database, and both must equal the copied views, because
``make tile-views`` writes them from earlier stages too. When a check fails,
the target lists every miss and stops. After an ECO, ``HANDOFF_TILE_RESULTS``
and ``HANDOFF_TOP_RESULTS`` name the results folders of its variant.

.. list-table:: Views
   :header-rows: 1
   :widths: 30 15 55

   * - File
     - Level
     - Use
   * - ``gudja_pd.gds``
     - top
     - layout with the eight tiles merged, for the chip's assembly, DRC and
       LVS
   * - ``gudja_pd.lef``
     - top
     - abstract for placement and routing: outline, signal pins, VDD and VSS
       ports at the bump landings, and obstructions
   * - ``gudja_pd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - top
     - timing model of ``func`` for the chip's timing, one corner each
   * - ``gudja_pd_ss.clock``, ``_tt.clock``, ``_ff.clock``
     - top
     - register clock arrival of ``core_clk`` and ``hclk`` per corner, for
       the chip's clock tree
   * - ``gudja_pd.v``
     - top
     - netlist with the tiles as instances of ``binning_tile``
   * - ``gudja_pd.spef``, ``binning_tile.spef``
     - both
     - extracted parasitics, the tile's read once for each copy
   * - ``gudja_pd_func.sdc``, ``gudja_pd_shift.sdc``
     - top
     - constraints of each mode
   * - ``gudja_pd_scan_chains.csv``, ``scan_chains.txt``
     - top
     - scan chain map with every element in shift order, and its summary
   * - ``binning_tile.lef``, ``binning_tile_*.lib``, ``binning_tile_*.clock``,
       ``binning_tile.v``, ``binning_tile.gds``, ``binning_tile_*.sdc``,
       ``binning_tile_scan_chains.csv``
     - tile
     - the tile's views as the top used them, for a flat run of the whole
       hierarchy
   * - ``ir_report/``
     - both
     - per-placement IR report with its maps
   * - ``MANIFEST.csv``
     - both
     - each file with its source, database, the last commit before that
       database was written, the level's sources changed since and a SHA-256

Each Liberty view is written by ``write_timing_model`` in a session that
holds one corner, with the top's SPEF read for that corner and the ``func``
constraints read without ``set_driving_cell``, since the tool would count
the port's driving cell into every arc. The tile's views are written the
same way by ``make tile-views``. The top's sessions stop when a driver with
a load has no parasitics.

The abstract leaves out the following.

* Every layer from M1 to M9 is blocked over the strip, so the chip routes
  nothing over it. Its M9 is the block's power mesh. The blockage ends at the
  last drawn shape, 1,045.73 um from the south edge in *Top routed to GDS*,
  so a strip of 0.59 um at the north edge is open in the abstract although
  the chip must keep it free.
* The supplies are ports only at the bump landings. The mesh between them,
  and the straps that end on the west edge, carry no port that the chip may
  use.
* Antenna data is absent, since ASAP7 has no antenna rules.
* The Liberty views model ``func`` only. ``scan_en`` and ``test_mode`` are
  held low there, so the scan paths and every ``shift`` timing need the
  netlist, the SPEF and ``gudja_pd_shift.sdc``.
* The models hold no power data beyond leakage, and no noise or signal
  integrity data.

Both SDC files source the sign-off helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which sets each budget against the mean register
arrival. A chip flow without that helper sets the same budgets against the
mean arrival given in the ``.clock`` views.

Clocks
------

``core_clk`` (0.943 ns) and ``hclk`` (2.0 ns, asynchronous to ``core_clk``)
enter at the south edge. ``hclk`` stays in the root region. ``core_clk`` runs
from its pin up the spine column on M7 to the middle of the tile column, and a
balanced tree of three levels takes it from there to eight leaves level with
the tiles' clock pins. Every leaf ends in a chain of BUFx4f buffers over the
same 163.4 um of wire, which drives a tile's clock pin, the root region's tree
or a group of the top's registers beside the tiles. Each tile's pin is driven
ahead of the top's registers by the tile's own mean register arrival. The
design is in *Gudja-PD specification*, section Clocking.

Every port budget counts from the mean clock arrival at the top's own
registers, so the chip's tree must drive the block's ``core_clk`` pin earlier
than its own registers at the ports by that arrival. ``make handoff`` writes
the arrival of each corner into the ``.clock`` views and prints the figures
of the table below.

.. list-table:: Register clock arrival after the pin (ps)
   :header-rows: 1
   :widths: 14 16 14 14 14 14 14

   * - Corner
     - Clock
     - Registers
     - Earliest
     - Mean
     - Latest
     - Tile pin to tile registers, mean
   * - SS
     - ``core_clk``
     - 5,970
     - 693.5
     - 715.1
     - 733.7
     - 225.5
   * - TT
     - ``core_clk``
     - 5,970
     - 544.6
     - 562.0
     - 574.8
     - 167.4
   * - FF
     - ``core_clk``
     - 5,970
     - 460.1
     - 475.1
     - 485.0
     - 134.8
   * - SS
     - ``hclk``
     - 101
     - 60.0
     - 62.3
     - 71.9
     - -
   * - TT
     - ``hclk``
     - 101
     - 46.7
     - 48.9
     - 54.2
     - -
   * - FF
     - ``hclk``
     - 101
     - 39.2
     - 41.5
     - 45.2
     - -

The figures are of the release 1.1 build (run record *make signoff from a clean checkout, and
a build that can stop and go on*), written by ``make handoff`` inside ``make signoff`` on the
final databases of both levels at commit 91f0dea.
``make handoff-latency`` prints them again from the hand-off folder.

The ``core_clk`` arrival falls by about 240 ps from SS to FF in the table and
by about 264 ps in the estimate, so a chip tree that scales otherwise between
the corners carries the difference as skew at the ports. No port is on a
divided clock. In ``shift`` both clocks run at 10 ns in phase.

Port budgets
------------

The budgets are the chip's share of each cycle at the block's pins, counted
from the mean register arrival of the port's clock. An input must settle no
later than its budget after that edge, and an output leaves the chip the
budget from the pin to its capturing register, setup included. Both hold
checks count from 0.

.. list-table:: Chip share in ``func``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Inputs
     - Outputs
   * - ``fe_``
     - ``core_clk``
     - 425 ps
     - 425 ps
   * - ``d2d_rx_``, ``d2d_tx_``
     - ``core_clk``
     - 380 ps
     - 380 ps
   * - ``eng_``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``ahb_``, ``hresetn``
     - ``hclk``
     - 900 ps
     - 1.0 ns

The block's timing assumes a BUFx4_ASAP7_75t_L driving each input and
10 fF on each output. ``core_rst_n`` and ``scan_in`` are bounded by one
``core_clk`` period without a clock and carry no hold check in ``func``.
``hresetn`` is asserted at any time, and its release is timed against
``hclk`` within the AHB inputs' budget. Every port has 4 ns in ``shift``. ``scan_out`` is low in ``func``.

Resets
------

The system must keep ``core_clk`` running while ``core_rst_n`` is low and
must hold ``core_rst_n`` low for at least 8 ``core_clk`` periods. At power-up,
and on leaving ``shift``, the front end, the flit layer and the engines must
stay in reset until ``core_clk`` has run 8 edges with ``core_rst_n`` low.
Before those edges the handshake outputs come from registers that hold
power-up or chain values. The reason and the edge-by-edge assertion are in
*Gudja-PD specification*, section Resets.

Every handshake output changes only just after a ``core_clk`` edge, at the
assertion of ``core_rst_n`` too, so a receiver that keeps running samples a
settled level. ``core_rst_n`` may be released at any time, and the two dies
may release it in either order with any skew, because the ready levels
absorb it. ``hresetn`` is asserted at any time and released synchronously to
``hclk``, as AMBA requires.

The ``hclk`` side samples the ``core_rst_n`` pin through a synchronizer of
its own, whether or not ``core_clk`` runs. While the pin is low, an access
whose address phase is sampled at the third ``hclk`` edge after the fall or
later (the fourth after a metastable first sample) ends with ERROR from its
first data-phase cycle and does not wait for ``core_clk``. At power-up the
rule above holds ``core_rst_n`` low until ``core_clk`` has run, so an access
before ``core_clk`` starts cannot stall the bus.

After release, software on each die writes the rectangles and region enables
of every tile, writes the same ``START_SEQUENCE`` on both dies and then sets
``CONTROL.merge_enable``. The two front ends number their records from that
start value, each in ascending order, and together without gaps.

The system resets both dies' ``core_clk`` domains together with their front
ends and engines. A core reset of one die alone under traffic loses the
records that the die held, including its records in the peer's receive
buffer. Software restarts the merge of the reset die with
``START_SEQUENCE``, and the two dies issue the same stream again only once
both merges and both front ends restart from the same new start value. An
``hresetn`` reset alone is safe under traffic and leaves the configuration
in place.

Link rules
----------

Front end
~~~~~~~~~

The front end offers records on ``fe_valid`` and ``fe_data``, holds both until
``fe_ready`` is high at an edge, and does not wait for ``fe_ready`` before
raising ``fe_valid``.

Flit layer
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Rule
   * - latency
     - at most 4 ``core_clk`` cycles in each direction between the boundary
       registers of the two dies
   * - order
     - flits, credit pulses and changes of the ready level arrive in the
       order in which they were presented
   * - rate
     - at most one flit and one credit pulse per cycle in each direction
   * - credits
     - a flit is delivered only against a credit that its sender held
   * - ready level
     - ``d2d_tx_ready`` of one die becomes ``d2d_rx_ready`` of the other,
       held low while the link is not up
   * - reset
     - a fall of the ready level lasts at least 32 cycles, because the
       internal core reset is stretched

Raster engines
~~~~~~~~~~~~~~

Engine k takes a record at every edge at which ``eng_valid[k]`` is high. It
grants credits on ``eng_credit[k]``, one pulse per free entry and at most one
per cycle, only after it has seen ``eng_ready[k]`` high, and it grants every
free entry again after each rise of ``eng_ready[k]``. It stops granting within
32 cycles of a fall of ``eng_ready[k]``, because a grant that reached the tile
after the tile's reset had ended would be counted. For one record per
cycle the engine holds enough entries to cover its own credit loop and
drains without stalls.

AHB window
~~~~~~~~~~

The block decodes ``ahb_addr[11:0]``, a 4 KB window for which the bus decoder
drives ``ahb_sel``. Only 32-bit accesses at word-aligned addresses are
accepted. Accesses complete correctly at any ratio of the two clocks. With
both clocks running and the core out of reset, each access ends within 32
``hclk`` cycles at the rated periods, or with an ``hclk`` period of at least
2.12 ``core_clk`` periods. The register map and the ERROR cases are in
*Gudja-PD interface*.

Power
-----

The block has one supply pair, VDD and VSS, with no power gating. Power and
IR figures are at the typical corner and 0.70 V. The main grid is an M8 and M9 mesh over the whole strip, with straps of 1.6 um at
a pitch of 8 um per rail on both layers. M7 straps over the tiles land on the
tiles' M6 power pins, except over a band of 14 um on the west side of the
tiles that is kept free for the spine. The spine column of 16 um has two M7
pairs of its own and M5 pairs every 2.7 um, for the fan-out drivers of spine
stage B beside its east edge.

The chip places VDD and VSS bumps at 50 um pitch along the strip in two
columns, at a quarter and three quarters of the width (x = 22.4 um and
67.3 um). The rails alternate in each row, so each rail has one bump every
50 um along the strip, every 100 um in each column, 21 bumps a rail. The first
row is 25 um from the south edge. The bumps are not drawn in the block,
because the kit allows M9 only up to 2 um wide. Each bump covers a footprint
of 16 um and connects to the two M9 straps of its rail under it. Those strap
segments are the feed points of the top's power configuration, written by
``make top-feed-points`` from the grid in the database, a point every 2 um
along each segment (378 points a rail). In the abstract each segment is an M9
port of its rail. The block's IR limit counts from the bumps, so the drop
above them belongs to the chip.

.. list-table:: Power under the virus workload at TT
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power
     - Source
   * - one tile (each of the eight copies)
     - 24.73 mW
     - ``make ir-report``
   * - the top's own cells
     - 35.41 mW
     - ``make ir-report``
   * - whole strip
     - 233.3 mW
     - ``make ir-report``
   * - one tile, sign-off power check
     - 23.89 mW
     - tile sign-off run of the release 1.1 build
   * - whole strip, sign-off power check
     - 227.15 mW
     - top sign-off run of the release 1.1 build

At 0.70 V the strip draws about 333 mA, about 16 mA a bump, and 20 mA at
1.25 times the virus power.

IR report
~~~~~~~~~

``make ir-report`` judges each of the eight tile placements, and the top's
own cells in the root region and the columns, per rail at 1.25 times the
virus power against 3%. The power-virus workload of the testbench runs on
the final netlists of both levels together, and the activity of a window of
4,000 ``core_clk`` cycles inside the bench's delivery-rate window is split by
instance, so each tile copy and the top get their own. The report names the
cycles, the share of pins that the activity annotates (the analysis stops
below 95%), the bumps behind the feed points, and the landings at which each
tile is fed. The top is analysed from its bumps with each tile drawing its
own power, and the top's drop is read at the M6 end of the landing vias over
each tile. Each tile placement is analysed alone, fed at exactly those
landings, so the M6 under the spine band counts in the tile. A placement's
drop is the top's worst landing plus the tile's worst cell, which bounds it
from above, because the two need not coincide. The report lists both shares
apart and writes maps of the worst placement and of the top per rail.
``make ir-report-one-bump`` feeds the top from one bump a rail and must fail.

The sign-off command's ``ir`` check judges each level alone at the virus
power against its locked share (0.7% for the tile, 1.7% for the top), at the
power of its own workload run. It feeds the tile at the same landings as the
report, written into the tile's sign-off configuration by ``make
tile-feed-points`` and compared with the landings in every ``make ir-report``,
and takes each tile as one block of its own run's power at the top. It also
uses the kit's layer resistances, while the report takes those of M8 and M9
from the extraction rules, as the top's flow sets them. Its figures therefore
differ from the report's: on release 1.1's tile it reads 0.594% at the
landings where the report reads 0.665%, and the top's figure is the worst
cell anywhere in the top, not the drop at the landings. The report decides
whether a cell in a tile placement meets 3% at 1.25 times the virus power.
The sign-off check decides whether each level meets its share.

.. list-table:: Worst drop per rail, ``make ir-report`` on the final databases of the release 1.1 build (commit 91f0dea)
   :header-rows: 1
   :widths: 14 18 17 17 17 17

   * - Rail
     - Placement
     - Top share at virus power
     - Tile share at virus power
     - Sum at virus power
     - At 1.25 times
   * - VDD
     - ``tile_7``
     - 1.147%
     - 0.665%
     - 1.812%
     - 2.265%
   * - VSS
     - ``tile_1``
     - 1.256%
     - 0.631%
     - 1.888%
     - 2.359%

Scan
----

The block has 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, of
mux-D scan flops (SDFHx1, and SDFHx2 where the ECO stage sized a driver up: one in the top, three in each tile) that capture on the rising edge. Shift runs at
100 MHz (10 ns) on both clocks, in phase, with ``test_mode`` and ``scan_en``
high. ``test_mode`` bypasses all five reset synchronizers, so both reset pins
act directly and are held high during shift. Bits 1 and 0 are the top's own
chains, which start with ``hclk`` flops and pass a lockup latch (DLLx1,
transparent while ``hclk`` is low) into ``core_clk`` flops. Bits 2k+3 and 2k+2 are the two
chains of ``tile_k``, connected to the top ports without flattening. Each
``scan_out`` is ANDed with ``scan_en``, so it is low in ``func``.

.. list-table:: Chains of the final top after its ECO stage (``scan_chains.txt`` of ``make handoff`` in the release 1.1 build, commit 91f0dea)
   :header-rows: 1
   :widths: 12 12 10 46 20

   * - Scan in
     - Scan out
     - Flops
     - Clock domains in shift order (flops)
     - Lockup latches
   * - ``scan_in[0]``
     - ``scan_out[0]``
     - 3,033
     - ``hclk`` 48, latch, ``core_clk`` 2,985
     - ``scan_lockup_0``
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - 3,034
     - ``hclk`` 49, latch, ``core_clk`` 2,985
     - ``scan_lockup_1``
   * - ``scan_in[2k+2]``
     - ``scan_out[2k+2]``
     - 2,964
     - ``core_clk`` 2,964 (``tile_k`` chain 0)
     - none
   * - ``scan_in[2k+3]``
     - ``scan_out[2k+3]``
     - 2,965
     - ``core_clk`` 2,965 (``tile_k`` chain 1)
     - none

The table is the summary that ``scripts/scan_summary.py`` writes from the two
chain maps, with the clock of each flop traced to its port in the netlists.
It fails on a change of clock along a chain without a lockup latch between.
The 18 chains hold 53,499 flops. The map lists every element with its
polarity against ``scan_in``. ``make top-scan-sim`` shifts a walking one and
a random stream through every chain of the netlist.

What was not checked
--------------------

* ``make handoff`` and ``make ir-report`` ran inside the release 1.1 build's ``make signoff``,
  on the final databases that it wrote from a clean checkout of commit 91f0dea.
* The Liberty views were not compared with flat timing of the netlists and
  SPEF. Sign-off does not judge a block's Liberty against its layout.
* Neither mirrored nor rotated placement of the strip was checked. The bump
  plan and the pin edges hold for R0 only.
* The IR report is static. Dynamic drop, electromigration and the drop above
  the bumps were not analysed.
* The commit in the manifest is the last one before the database was
  written. Edits that were not committed while the flow ran do not show
  there.
* Flat timing of the release 1.1 build meets setup (+26.4 ps at SS) and hold
  (+8.2 ps at FF) in both modes, so the ``eng_credit`` hold miss of release
  1.0 is closed. Flat timing was run at SS and FF only, not at TT.
* Only shift is simulated (``make top-scan-sim``). Capture, and the timing of
  a capture cycle, were neither simulated nor timed.
* ``make handoff`` was seen to stop on a missing scan chain map, on a tile
  Liberty view that differs from the one the top was built with, on an IR
  report older than the databases, on tile views written from another
  database than the final one, and in the views session on a SPEF that covers
  part of the nets. Its other checks were not run on a bad input.
