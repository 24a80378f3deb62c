Top rebuilt with spine straps, hold repair at global route and the ECO stage
============================================================================

The top of ``top_closure.rst`` missed sign-off on five counts that each had a cause of its
own, and the flat timing on one more. This run rebuilt the top from its floorplan with the
fixes below, against the final tile views, then ran the ECO stage on the routed database.
The first build ran every step at 6 threads, the final build and its ECO at 8, the tile's ECO at 4 (``eco_stage.rst``).

Causes
------

IR drop beside stage B. The spine column is 16 um wide and had one M7 strap pair, in its
middle. Along y = 440 to 510 um the sign-off check's VSS map rose from 8.5 mV at x = 8 um to
15.1 mV at the column's east edge (x = 15.3 um), so the east half was fed sideways through M6
and M5 from the middle pair.

.. code-block:: text

   drop/VSS  2.1591 % (at most 1.9), 15.1 mV at _24116_ (15.336, 473.04)
   drop/VDD  1.7886 % (at most 1.9), 12.5 mV at _24116_ (15.336, 472.77)

Setup on ``fe_data``. Ten hold buffers stood in front of some front-end registers, and the
path missed setup by 11.7 ps at SS. They came from the clock step, where hold repair found
640 endpoints and put in 2,625 buffers. On placement estimates the front end's registers
were clocked 175 ps after the reference register at FF, while the routed layout had them
70 ps after it at FF and 105 ps before it at SS (``report_checks`` on both databases).
Hold repair at the clock step therefore worked on arrivals that routing does not keep.

Removal of ``hresetn`` in shift. The two flops of the ``hclk`` reset synchronizer take the
pin asynchronously, and in shift the pin is an input with a minimum delay of 0 from the mean
``hclk`` arrival. The path is 27 ps long against 31 ps of removal time, 8 ps of uncertainty
and the clock's lateness at the flops. The repair sessions time the functional mode, where
the reset pins carry no hold or removal check, so no step saw it.

Flat scan input path. In ``func`` the scan inputs are bounded by one period with the clock
latency ignored. The tile's view gives its ``scan_in`` pins a setup time of -87 to -103 ps at
SS, which subtracts the tile's clock insertion of 225 ps, so the top alone saw about 225 ps
more room than flat timing, where the path from ``scan_in`` to ``tile_7``'s first scan flop
took 1,000 ps against 928.

Fixes
-----

- ``flow/gudja_pd/pdn.tcl``: a second M7 pair at 2.2 um from the spine column's east edge
  (VDD at 13.8 um, VSS at 14.7 um), under the bumps' M8 straps.
- ``flow/gudja_pd/clock_repair.tcl``: the clock step repairs setup alone.
  ``flow/gudja_pd/route_repair.tcl`` (``POST_GLOBAL_ROUTE_TCL``, with
  ``SKIP_INCREMENTAL_REPAIR``) reads the constraints again on global-route parasitics, so that
  the port budgets count from the mean arrival as globally routed, and repairs slew, setup
  and hold there, with delay cells at the endpoints that repair leaves.
- ``flow/gudja_pd/flow_budgets.tcl``: for the flow's repair only, the top's part of the
  path from ``scan_in`` to the tiles' ``scan_in`` pins is held to 600 ps, which leaves the
  tile's 140 ps inside the bound. Sign-off reads the constraints as before.
- ECO stage: a session of its own on the shift constraints plans delay cells until shift
  meets hold and removal, and the repair session puts the same cells in front of the same
  pins; slew drivers are sized up on the extraction (``eco_stage.rst``).
- ``make signoff`` runs the ECO stage of each level, and sign-off and the own checks read
  the ECO variant.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_closure.rst``
     - this run
   * - hold buffers, clock step
     - 2,625 (640 endpoints)
     - none (setup repair only)
   * - hold buffers, global route
     - 46
     - 2,186 (636 endpoints), 1 delay cell
   * - setup after repair (global route)
     - +0.7 ps
     - +4.4 ps (``eng_valid[5]``), TNS 0
   * - hold after repair (global route)
     - -
     - +10.0 ps (the margin)
   * - overflow
     - 0
     - 0
   * - top's part of ``scan_in`` to ``tile_7``
     - not bounded
     - 581 ps (bound 600), worst ``tile_6/scan_in[0]`` 610 ps against 697 ps required

The flow's own repair of the earlier run read the reference register chosen at the clock
step, so its hold figures at global route are not comparable and are left out.

First build and its ECO
-----------------------

Routed with no marker in 62 minutes, then ``make top-eco`` (42 minutes). The shift plan put
2 delay cells in front of each ``RESETN`` of the ``hclk`` synchronizer and one in front of
``eng_credit`` of ``tile_2`` and ``tile_3``; the repair session sized up 57 slew drivers in
three rounds (three more were ``tile_5`` outputs, which have no stronger cell), inserted 77
hold buffers and routed 277 nets again. ``signoff run signoff/gudja_pd.toml -j 6`` on the ECO
variant:

.. list-table::
   :header-rows: 1

   * - check
     - ``top_closure.rst``
     - first build, ECO
   * - setup, worst mode and corner
     - -11.7 ps (``fe_data[20]``)
     - +9.8 ps
   * - hold and removal, worst
     - -25.4 ps (removal, ``hresetn``, shift)
     - +5.0 ps
   * - pins over the slew limit, SS
     - 87
     - 7, worst 365.5 ps at ``place8700/A``
   * - IR drop, VDD / VSS
     - 1.789% / 2.159%
     - 2.218% / 2.209%, at ``_39541_`` (15.3, 472.5 um)
   * - router markers
     - 0
     - 1 (M4 spacing, ``spine.tile_config_rdata[94]`` at ``tile_5``'s edge)
   * - levels
     - no tile run had judged the GDS
     - passed (the tile's recorded run)
   * - macros
     - 12 differences
     - 12 differences

Slack, levels, DRC (189 of 945 windows), LVS, crossings, bench, coverage, mutants and power
passed. The verdict was SIGNOFF FAIL on routing, on the pending rows of slack and levels
(nothing failed under them any more), and open on electrical, IR, macros and record.

The second M7 pair did not lower the drop. The spot is a cluster of 56 ``INVx4`` of stage B's
fan-out to the tiles in 5 x 7 um at the column's east edge, and the nearest M5 straps were
at 11.1 um and over the tile column at 16.5 um, so the cluster was fed through 4 um of M1
and M2 rail whatever fed M5 from above. Along y = 465 to 480 um the drop rose from 10.1 mV
at x = 11 um to 15.4 mV at x = 15.3 um.

The seven slew pins are the far ends of the spine's record nets between repeaters, 155 um
from a ``BUFx24`` (``place8701``) to ``tile_5``'s pin and a repeater, which no driver size
mends. The router marker is on a ``tile_5`` output net that ``repair_design`` had buffered
in the ECO.

The macros check compares the tile master in the layout with the tile's LEF. The master
came from ``1_synth.odb``, which the flow writes when it first reads the LEFs, and which
was still the one of ``top_closure.rst``, made with the tree-stage abstract, so re-running
the flow from the floorplan kept the old obstructions (y from 1.024 um instead of 0.949).

Final build
-----------

The final build ran from ``1_synth.odb`` again, so that the tile master is the final
abstract's (obstructions from y = 0.949 um), with M5 pairs at 3.0, 8.4 and 13.8 um in the
spine column, at 8 threads. Global routing ended with no overflow, setup +1.1 ps and hold
+10.0 ps after 2,278 hold buffers; the top's part of the ``scan_in`` paths to the north tiles
was 596 to 642 ps against the flow's bound of 600 ps plus the pins' setup. Detailed routing
started at 11,112 markers and ended with none after its ninth pass, in 50 minutes.

``make top-eco`` planned 15 delay cells at 10 shift endpoints, sized up 108 slew drivers in
three rounds, split 11 long nets and added hold buffers, so that 210 cells changed and 413
nets lost their wires. Detailed routing then stopped on DRT-1231. The error carried no pin
name, so the fallback took every net within 2 um of a changed cell, 9,864 nets, and the
router ended its 20 passes at 437 markers:

.. code-block:: text

   eco: 210 cells changed, 413 nets to route
   eco: detailed routing stopped: DRT-1231
   eco: DRT-1231, 9864 nets within 2 um of the changed cells routed again
   [INFO DRT-0199]   Number of violations = 14863.
   [INFO DRT-0199]   Number of violations = 437.

From the sixth pass on, each pass took no time and the count stayed at 437, the count that
the stopped run had shown when it stopped: the second ``detailed_route`` in the same session
kept the stopped run's markers and had nothing it could route to clear them.

ECO of the final build
----------------------

Sign-off on the base variant first (``signoff run ... -D variant=base --only
slack,electrical,ir,macros,routing``), to see what the ECO has to mend on this build:

.. code-block:: text

   FAIL  slack   hold/func/FF -0.006723 ns, eng_credit[2] to tile_2/eng_credit; 5 endpoints
                 removal/shift/SS -0.021618 ns, hresetn to ahb.hclk_synchronizer/first_stage; 2 endpoints
                 hold/shift/SS -0.004705 ns, core_rst_n to spine.a_synchronizer/first_stage/D
   OPEN  electrical  slew/func/SS: 106 pins over; worst place8323/A 0.4656 ns (at most 0.32)
   ir, macros, routing: nothing fails (the M5 pairs in the spine column took the drop under
   the top's share; the final abstract in 1_synth.odb cleared the macros check)

The ECO's detailed routing now runs in sessions of its own (``flow/gudja_pd/eco_route.tcl``).
Each attempt copies the router's messages to a file with ``tee``; on DRT-1231 it reads the pin
from there, removes the wires of every net on the cells within 1 um of that pin's cell, writes
the database and leaves a retry file, and ``make`` starts a new session. A pin met a second
time would clear every signal net and route it again along its guides. The first attempt
stopped on the scan enable of a front-end register, beside the ECO's new slew and hold cells
at the south edge:

.. code-block:: text

   [ERROR DRT-1231] Pin front_end.record_data\[111\]$_DFF_P_/SE does not have access point
   eco route: DRT-1231 at front_end.record_data\[111\]$_DFF_P_/SE; 117 nets within 1 um of their cells lose their wires
   attempt 2: [INFO DRT-0199] Number of violations = 2949, 68, 25, 0   (17 min 15 s at 8 threads)

The second attempt's first run routed clean but stopped before writing its database, because
its script was edited while it ran; it was run again from the same global route with ``make
top-eco-route`` and gave the same counts.

Sign-off on that first round (slack, electrical, ir, macros, routing): slack passed in both
modes at all corners (setup +6.7 ps, hold +9.1 ps), routing, IR and macros passed, and 6 pins
were over the slew limit at SS, worst ``place7973/A`` at 0.4032 ns. All six are inputs of
repeaters on the spine column's record and configuration nets, 170 to 190 um from their
drivers. Their capacitance in the extraction rose from the base to the ECO by 1 to 22%
(``net7973`` 35.3 to 43.0 fF, whose driver the ECO had sized up and whose route it redid),
from wires that the ECO's route laid beside them. The ECO therefore runs in two rounds, the
second on the first round's extraction.

``make top-scan-sim`` on the first round counted 6,067 scan flops and 6,066 on the chains:
``spine.b_open`` had been sized to SDFHx3 by the placement's repair, and the stitcher took
only the SDFHx1 drive, so its SI stayed tied to its D. The stitcher now takes every scan cell,
and the ECO stitches any flop whose SI is tied to its D ahead of the nearest chain flop on the
same clock leaf, before its repair, so that the shift-mode hold of the new links is timed.

Second round (``make top-eco-round ECO_SOURCE_VARIANT=eco_1 ECO_VARIANT=eco``; the first
round's variant was renamed ``eco_1`` before it, which is the variant that ``make top-eco`` now
writes first):

.. code-block:: text

   eco: scan, spine.b_open$_SDFF_PN0_ (SDFHx3_ASAP7_75t_SL, core_clk) stitched in ahead of spine.b_rdata\[17\]$_DFF_P_
   eco: slew round 1, 6 drivers, 5 sized up
   eco: slew, 2 long nets split
   eco: 9 cells changed, 20 nets to route
   eco: after, with the new nets estimated: worst slack max 3.8, min 10.1, tns 0.0
   attempt 1: [INFO DRT-0199] Number of violations = 324, 2, 0   (15 min 50 s at 8 threads)

Whole sign-off run on the second round (``signoff run signoff/gudja_pd.toml -j 6 --record``,
commit 75b44a2 with the pending list cleared of the top's rows): SIGNOFF PASS, 29 checks
passed, ``runs/signoff.csv`` written with the top's figures.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed      (189 of 945 windows)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS gudja_pd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup_slack_func_SS_ns=0.005951  hold_slack_func_FF_ns=0.010128  hold_slack_shift_FF_ns=0.009052
   ir_drop_pct=1.593 (11.15 mV)  power_mw=226.9  clock_skew_ns=0.0526  port_skew_ns=0.0324
   router_violations=0  wire_length_um=516514  placed_cells=30335  utilisation_pct=69.3

``signoff run signoff/gudja_pd.toml --release`` and ``signoff run signoff/binning_tile.toml
--release`` on the same databases: see *Release run* below.

The project's own checks on the same databases:

.. code-block:: text

   make top-scan-sim   scan flush gudja_pd: PASS (18 chains, 9129 shift cycles, seed 1)
   make ir-report      IR REPORT PASS: 0 of 20 rows above the limit (worst VSS tile_1 2.358%)
   make reset-sim      RESET FOUR-STATE CHECK PASS
   make handoff        35 files in build/handoff with the manifest
   make flat-timing    FAIL: ss func setup -7.4 ps, ff func and shift hold -0.4 ps,
                       tile_3 41.0 ps after the top's registers at SS (budget 40)

Flat timing on the final layouts:

.. code-block:: text

   corner  mode    setup wns  setup tns   hold wns   hold tns   spread   tile spread   tile offset  result
   ss      func         -7.4      -12.2       25.7        0.0     84.5          43.4          41.0  FAIL
   ss      shift      4483.1        0.0       25.7        0.0     84.5          43.4          41.0  PASS
   ff      func        205.4        0.0       -0.4       -0.7     56.3          33.2          18.9  FAIL
   ff      shift      4740.4        0.0       -0.4       -0.7     56.3          33.2          18.9  FAIL

   front_end.record_data[33]$_DFF_P_/D   1587.32 1594.73   -7.41 (VIOLATED)   ss func
   tile_4/engine.credit_pulse$_SDFF_PP0_/D   518.99  518.58   -0.41 (VIOLATED)   ff func

   core_clk register arrival at SS, mean - top (ps):  tile_0 29.7  tile_1 27.7  tile_2 40.2
     tile_3 41.0  tile_4 18.0  tile_5 18.1  tile_6 16.2  tile_7 9.8

The scan input path into ``tile_7``, -72.7 ps on the layouts of *Top rebuilt with the
edge-sampled reset, the balanced trunk and the scan repair*, now has +46.2 ps (the flow's
bound of 600 ps on the top's part). The misses left have one cause: the tiles' registers are
clocked 10 to 41 ps after the top's own at SS, tile_2 and tile_3 the latest. Flat timing
counts port budgets from the mean of all registers (741.5 ps at SS), 22 ps after the mean of
the top's own registers (719.2 ps), against which the top closed its ports and passes
sign-off with +6.0 ps; the same 22 ps take the ``fe_data`` path from +6.0 to -7.4 ps. At FF
the offsets are -4 to 19 ps and the ``eng_credit`` hold misses by 0.4 ps.

Release run
-----------

``signoff run signoff/binning_tile.toml -j 4 --release --out build/signoff/release_tile`` and
``signoff run signoff/gudja_pd.toml -j 6 --release --out build/signoff/release_top`` on the
same databases, with the pending list holding only ``flat_timing``:

.. code-block:: text

   SIGNOFF PASS binning_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gudja_pd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true``, and the record check compared each level's figures with
``runs/signoff.csv`` (18 and 19 items). No release was declared on these runs: the layouts
were built stage by stage, not by one ``make signoff`` from a clean checkout, and the
project's flat timing check still misses.

Open
----

- Flat timing (listed as ``flat_timing``): the tiles' branches of the trunk, tile_2 and
  tile_3 above all, arrive 10 to 41 ps after the top's registers at SS. The trunk's south
  half (tiles 0 to 3: 27.7 to 41.0 ps) lands about 20 ps after its north half (tiles 4 to 7:
  9.8 to 18.1 ps), with the same buffers in the same order on every branch (BUFx12f at each
  split, a BUFx4f chain of L, SL, L, SL at each leaf; traced on the final database) and one or
  two loads at each split on both halves, so the difference lies in the south half's wires.
  The capture clock paths to ``tile_3`` and ``tile_6`` at SS (``report_checks -format
  full_clock_expanded`` on the final database and its extraction) reach the tile pin at 484.9
  and 460.4 ps; 21.9 ps of the difference lie in three stages below the trunk's middle,
  which take 43.3, 49.9 and 47.3 ps on the south half against 38.2, 42.5 and 37.9 ps on the
  north half (each figure a buffer with the wire into it). The two split nets among them
  carry 21.7 and 24.1 fF against 19.4 and 17.1 fF. In the sign-off run's DEF every split net
  of the trunk runs 108 to 118 um on M7 with under 4 um on lower layers, on both halves
  alike. ``scripts/wire_neighbours.py build/signoff/gudja_pd/routing/nets.def --layer M7
  --nets 'core_clk_trunk_*' --within 0.2`` (this run's DEF, 2026-12-23) lists the other
  nets' M7 wires within 0.2 um of each trunk net's centre line: the south half's first split
  net ``core_clk_trunk_s_1_net`` has 359.6 um of them beside its 107.8 um, and
  ``core_clk_trunk_s_n_0_net`` 110.7 um beside 118.2 um, at 0.128 and 0.192 um, which is the
  rule's double spacing and one track more; their north twins ``core_clk_trunk_n_1_net``,
  ``core_clk_trunk_n_n_0_net`` and ``core_clk_trunk_n_s_0_net`` have none. The neighbours
  are the spine's stage B record inputs after placement repair (``net7924`` from
  ``place7925`` to ``spine.b_record_data[117]``, likewise bits 7, 84 and 97, and two
  buffered nets into stage B's logic), which run up the spine column on the M7 tracks
  beside the trunk in the south half only. The ``clock_trunk`` rule
  (``flow/gudja_pd/route_layers.tcl``) asks for double width and spacing on M7, so the router
  may put a signal two tracks from the trunk.

  Fourth attempt, the rule's spacing: the top's global and detailed route run again from
  the clock step's database of the final build (variant ``ndr6``, flow of a3ac08d with
  ``TRUNK_M7_SPACING=6``, 4 threads, through the final report; no ECO stage), then ``make
  flat-timing FLAT_CORNERS=ss FLAT_MODES=func`` on it and, for comparison, on the final
  build's routed base before its ECO. Global route: 578,409 um of wire against 577,136,
  worst setup +2.4 ps against +1.1 after repair; detailed route converged to no marker.
  ``scripts/wire_neighbours.py`` on its DEF finds no other net's M7 wire within 0.2 um of any
  trunk net. At SS the south tiles' means moved 11 to 25 ps earlier (tile_0 750.5 to 725.8
  ps, tile_3 759.4 to 745.5 ps), but the rule also covers the leaf nets of the root region's
  tree (``core_clk_leaf_*``), and the top's own registers moved 16.8 ps earlier (719.6 to
  702.8 ps) and tile_4 9.8 ps later (738.3 to 748.1 ps). The largest offset rose from 39.8
  ps (tile_3) to 45.3 ps (tile_4), the spread from 83.3 to 87.7 ps, ``fe_data`` went from
  -7.6 to -4.7 ps, and the ``scan_in`` path into ``tile_6`` missed by 65.4 ps on a new
  route. The wider spacing takes the coupling off the trunk, as the listing predicted, but
  it moves the branches that the trunk was balanced against; it was not adopted, and the
  flow's default stays at double spacing.

  Attempts recorded: the wider spacing above, the balanced trunk (*Top rebuilt with the
  edge-sampled reset, the balanced trunk and the scan repair*: spread 125.5 to 47.7 ps at
  FF), hold repair at global route (flat ``fe_data`` setup -30.2 to -7.4 ps), the flow's
  bound on ``scan_in`` (-72.7 to +46.2 ps). Next: a spacing rule of its own for the trunk's
  nets (``core_clk_trunk_*``), the leaf nets keeping theirs, with the branch targets set
  from the tile views' insertion at SS so that each tile's mean lands on the top's, at the
  clock step of a rebuild; an ECO that swaps the branch buffers of tile_2 and tile_3 to a
  faster flavour would move the mean of all registers by about 4 ps and was not tried.
- The layouts of this record were built stage by stage with the committed flow, the first
  ECO round at 32adea7 before the ECO's scan stitching existed and the second at 75b44a2.
  The release build from a clean checkout is in ``release_1_0.rst``.
