Release 1.2: engine credits and short hresetn pulses
====================================================

Release 1.2 is release 1.1 with three faults mended, one in the RTL of each level and one in
an assertion, laid out again at both levels from an empty build folder. The tile was signed
off in the first build. The top's whole run failed six checks there; their causes lay in the
top's ECO stage, which was mended, and in a second build in the same folder the top failed
only on M7 spacing beside its clock trunk. A stage after the ECO stage mended that, and the
top was signed off: release 1.2 is signed off at both levels, with their release bars. The
clock plans of the power recovery (``power_recovery.rst``) stay behind their settings, and
their defaults build release 1.1's clock networks.

Faults
------

Engine credits. ``engine_port`` counted the engine's grants in ``CREDIT_WIDTH`` bits, a
parameter whose default of 8 ``binning_tile`` does not set. An engine with 256 free entries
after ``eng_ready[k]`` rises gives 256 grants in a row, and the 256th wrapped the count to
zero. The RTL assertion ``credit_overflow`` fired there; without assertions the tile never
sent, its FIFO filled, the root's counter for it reached zero, and issue stopped for every
tile and both dies. The interface allows any engine depth of at least one.

A waiting write made twice. The four data-phase registers of ``ahb_slave``
(``ahb_readyout``, ``ahb_resp``, ``error_first``, ``pending``) took ``hresetn`` as a
synchronous reset on their D inputs, while the ``hclk`` reset synchronizer takes it on an
asynchronous clear. A pulse that the synchronizer saw and the four registers missed at an
edge (a pulse inside their setup window, or one that reaches them later through the wires)
cleared ``request`` but left ``pending`` set, so the slave raised the waiting access again
two edges after the release, with whatever the reset master then drove on ``ahb_wdata``.
The crossing entry of the four registers claimed that the assertion acts only at an edge,
which is untrue of an asynchronous assertion.

An assertion that fired on legal input. ``error_two_cycles`` was disabled only at the edge at
which the pin was low, so a pulse sampled low at one edge inside a first ERROR cycle made it
demand the second ERROR cycle at the next edge.

Mends
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 431125f
     - the credit count holds at its largest value (255). A grant beyond it only leaves an
       engine entry unused. The overflow assertion becomes ``credit_no_wrap``, which checks
       that the count never steps from its largest value to zero.
   * - b738517, 21397ca
     - ``hresetn`` clears the four data-phase registers asynchronously, as it clears the
       synchronizer, so every pulse reaches both. A transfer at the first edge with the pin
       high is still captured and waits for the internal reset (design review DR-16). The pin
       stays an asynchronous input bounded by one ``core_clk`` period in ``func``, since the
       locked port limits give it no budget against ``hclk`` (an input delay against
       ``hclk`` failed the early ``sdc`` check). The crossing entry now gives the reason the
       release needs no ``hclk`` timing: a release synchronous to ``hclk`` can meet only the
       edge at which the master is still in reset, and with no transfer the four registers
       keep their reset values there.
   * - b738517
     - ``error_two_cycles`` is not demanded where the slave's internal reset is asserted. The
       synchronizer's output is low at the next edge after any pulse of the pin, also one
       that no edge samples, and it is high again before the second cycle of an ERROR
       response whose transfer was captured at the first edge with the pin high, so every
       ERROR response that no reset cuts is still checked.

Tests
-----

Each test was run on the RTL before its mend (the engine port of 277d6a2 and the AHB slave
of 431125f, each in a copy of the tree with only that file swapped) and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - test
     - before the mend
     - after
   * - ``+test=engine_deep``: engine 6 with 256 entries, engine 7 with 1,000, 1,500 records
       checked by the scoreboard, engines stopped and restarted
     - ``Assertion failed in gudja_pd_tb.dut.tile_6.engine.credit_overflow`` at 291 ns;
       built without assertions, ``engine 6: 0 records after 4000 cycles``
     - BENCH PASS (seeds 1 to 8)
   * - ``+test=ahb_reset_in_error``: a write to 0x030, ``hresetn`` low from a quarter period
       after h0 until just after h1, then a write and a read
     - ``Assertion failed in gudja_pd_tb.dut.ahb.error_two_cycles`` at h2
     - BENCH PASS
   * - ``make ahb-reset-sim``: ``ahb_slave``, ``config_crossing`` and ``config_registers``,
       the pin at the synchronizer 250 ps before edge k to 50 ps after it, and 300 ps later
       at the data-phase registers, 0xdeadbeef on ``ahb_wdata`` after the release
     - ``core write 2 word 1 data 0xdeadbeef``, AHB RESET SKEW CHECK FAIL
     - one write (0x11111111), the slave idle and OKAY for 40 edges, then a write and a read;
       AHB RESET SKEW CHECK PASS

``engine_deep`` is in the tile's bench list and, with ``ahb_reset_in_error``, among the
top's extra benches (the top's list holds the twelve runs that the command allows).
``tests/test_ahb_reset_skew.py`` runs the skew testbench on the mended RTL, on the RTL with
the clear made synchronous again (``tests/cases/ahb_reset_skew_synchronous_clear.patch``),
where it must fail and show the second write, and with no simulator on the path.

The function checks of both levels on a59c281 (``make top-function``, ``make
tile-function``) passed, with every run passing unmutated in the mutants check, and a
clean-clone ``.ci/run`` with an empty HOME passed on 3068b06 and on b46d243 (6 targets, 0
failed).

Build
-----

The build began with an empty folder at 01:03 UTC. The tile's stages up to routing ran from
431125f, and ``make signoff THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12
TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9`` on a clean checkout of 3068b06 went on from them at
02:23 (the tile's sources, flow and constraints are the same in content in both). The tile
routed with no marker after ten passes of detailed routing (12,883, 1,911, 1,547, 72, 25, 6,
6, 2, 2 and 0 markers), and its ECO stage routed in three sessions, the
first two stopping on DRT-1231.

The tile's whole run failed on one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 892 s
           fail slew/func/TT: 60.13 ps (at most 60), fifo.bank[3].entry[7].word[84]$_DFFE_PP_/CLK; 1 of 5929 pins over
           fail slew/shift/TT: 60.13 ps (at most 60), fifo.bank[3].entry[7].word[84]$_DFFE_PP_/CLK; 1 of 5929 pins over
   SIGNOFF FAIL binning_tile (not signed off): 25 passed; failed: clocks; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The pin is one of eight on a leaf net of ``fifo.bank[3].entry[7]``'s gated tree, driven by
a BUFx12f at the far end of a long wire. The next pin of the tile reads 42.9 ps. The flow's
own report of the routed tile gave the same 60.1 ps at TT (66.3 at SS, 57.5 at FF), and
release 1.1's tile, placed from other RTL, had no pin over the limit.

``make tile-clock-mend`` (9294a62) gives the leaf buffer of every clock pin over 58 ps at TT
its SLVT flavour. The flavours share one layout, so no wire moves, and the ECO variant's
report and GDS steps run again. On this tile it swapped one cell,
``clkbuf_4_3_0_fifo.bank[3].entry[7].entry_clock``, from BUFx12f_ASAP7_75t_L to
BUFx12f_ASAP7_75t_SL, and the pin read 58.88 ps at TT on the flow's extraction. The stage ran
at 03:17, while the top was in global routing, before its ECO stage. The tile's abstract,
its three timing views and its three clock insertion files came out byte for byte the same
as those that the top had been built with, so only the tile's GDS, netlist and extraction
changed, and the top's ECO stage took the new GDS when it copied the tile views at its
start. ``make signoff`` on 3068b06 then went on to stop after the top's scan flush, at its
test of the tile's sign-off run.

The rest ran with the commands of ``make signoff``: the tile's views and scan flush and the
tile's whole run at 9294a62, and ``make signoff-top`` (the top's whole run and the own checks,
the last step of ``make signoff``) at f38d341. The top's scan flush had passed in the 3068b06
run (18 chains, 9,120 shift cycles).

Tile, first build
-----------------

.. code-block:: text

   SIGNOFF PASS binning_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS binning_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first line is the whole run (9294a62, from a checkout where ``lock`` has nothing to
compare), the second the release bars (b46d243, whose ``runs/signoff.csv`` holds the whole
run's figures). A first release run, on the figures of release 1.1, failed ``record`` on
setup slack and wire length, as it should.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS
     - +24.8 ps
     - +2.1 ps
   * - hold at FF
     - +10.1 ps
     - +9.6 ps
   * - skew at SS
     - 43.4 ps
     - 51.2 ps
   * - clock pin slew at TT
     - under 60 ps
     - 58.9 ps
   * - IR drop at the landings
     - 0.594%
     - 0.521%
   * - power under the virus workload
     - 23.89 mW
     - 23.56 mW
   * - cells after synthesis
     - 25,910
     - 25,927
   * - cell area
     - 4,388.1 um2
     - 4,386.6 um2

Top, first build
----------------

.. code-block:: text

   SIGNOFF FAIL gudja_pd (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  parasitics   0 of 3 items passed, 86 s
           fail SS: 1 of 31982 loaded nets have no or partial parasitics (unrouted or open?): core_clk_trunk_s_n_n_0_net
   FAIL  electrical   7 of 13 items passed, 86 s
           fail slew/func/SS: 2 pins over; worst spine.b_record_data[17]$_DFF_P_/D 0.367 ns (at most 0.32), spine.b_record_data[30]$_DFF_P_/D 0.3502 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 298 s
           fail slew/func/TT: 64.977 ps (at most 60), spine.c_record_data[86]$_DFF_P_/CLK; 21 of 6071 pins over
   FAIL  lvs          6 of 7 items passed, 466 s
           fail opens: 1 of 31992 nets open: core_clk_trunk_s_n_n_0_net (core_clk_trunk_s_n_n_0/Y on M1 at 9.596 484.146 um does not reach core_clk_leaf_tile_3_1/A)
   FAIL  routing      4 of 7 items passed, 701 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: eco_slew_4213647 and inst:tile_2 at 16.005 461.004 um, eco_slew_4213647 and inst:tile_3 at 16.005 498.444 um
           fail rules/Min_Area/M7: 2 in .../routing/violations.txt: core_clk_trunk_s_n_n_0_net at 11.088 497.040 um, core_clk_trunk_s_n_n_0_net at 11.088 535.312 um
   FAIL  drc          3 of 4 items passed, 1555 s
           fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (10.32, 825.97) in gudja_pd, (10.32, 825.65) in gudja_pd; stock blocks have none

The open net is the clock trunk from ``core_clk_trunk_s_n_n_0`` (a BUFx12f at x 8.96 um,
y 484.1 um, in the channel between ``tile_2`` and ``tile_3``) to ``tile_3``'s leaf buffer
``core_clk_leaf_tile_3_1`` (x 13.88 um, y 535.7 um). The M4 spacing markers stand between
``eco_slew_4213647``, a buffer that the top's ECO stage placed to split a long net, and the
edges of both tiles in the same channel. Both ECO rounds ended their detailed routing with
2 markers after their 20th pass, and the first round's routing stopped once on DRT-1231 and
went on in a second session. Which of these left the trunk open, and what
brought the spine's clock slew to 65.0 ps and two of its D pins to 367 ps, has not been
traced. Release 1.1's top, from the same flow, had none of these misses.

The top's other figures from this run: setup +6.0 ps, hold +10.1 ps, skew 70.0 ps, IR drop
1.576% (limit 1.7%), 224.24 mW for the strip under the virus workload, 23,994 cells after
synthesis, coverage 100% of lines and 99.6% of branches, mutants 100% and 95% of control
logic. ``runs/signoff.csv`` keeps release 1.1's figures for the top, since this run is not
signed off.

Own checks, first build
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FAIL: setup +17.4 ps at SS and hold +8.0 ps at FF in both modes, spread 79.5 ps at SS
       and 48.8 ps at FF, widest spread inside a tile 51.2 ps, tile offset 33.0 ps at SS and
       15.2 ps at FF; each session failed because the open net has only part of its
       parasitics
   * - ``make reset-sim``
     - PASS
   * - ``make ir-report``
     - PASS: 0 of 20 rows over 3%, worst 2.182% on VSS at ``tile_1``
   * - ``make handoff``
     - FAIL: the top's extraction leaves ``core_clk_trunk_s_n_n_0/Y`` unannotated, so no
       view of the top was written
   * - ``make top-scan-sim``
     - PASS: 18 chains, 9,120 shift cycles (in the 3068b06 run)
   * - ``make tile-scan-sim``
     - PASS: 2 chains, 8,919 shift cycles (after the clock slew mend)
   * - floorplan checks
     - PASS at both levels
   * - SLVT share
     - PASS: tile 3.3%, top 3.7% (limit 28%)

The top's release bars were not run, since its whole run failed.

Causes
------

Each miss of the top's whole run was traced on the databases of this build (the base
variant's route and both ECO rounds, ``eco_1`` and ``eco``), with the sign-off run's own
extraction loaded in OpenSTA at TT and SS.

.. list-table::
   :header-rows: 1

   * - miss
     - cause
   * - open trunk net (``routing``, ``lvs``, ``parasitics``, and the two M7 minimum-area
       markers)
     - The second round's detailed routing. The net's wires were the same in the base route
       and after the first round: one M7 wire at x 11.088 um from y 484.5 to 535.3 um, at
       the trunk rule's 64 nm. The second round touched no cell or pin of it, yet the router
       moved its M7 between y 494.9 and 497.0 um three tracks east and kept none of the 38 um
       beyond, leaving a lone M7 square at y 497.04 um. Its markers did not show the open.
       Two more nets of the trunk rule (``core_clk_leaf_tile_2_2_net`` and ``_2_3_net``)
       were also changed by that round, and stayed connected.
   * - M4 spacing of ``eco_slew_4213647``
     - The net runs from an ECO buffer at x 14.5 um, y 460.4 um to ``tile_4``'s
       ``scan_in[0]`` along the spine column's east edge, and the router took the last M5
       track before the tiles (x 15.948 um). A VIA45 there puts its M4 enclosure 67 nm from
       the tile's M4 obstruction, which as wide metal needs 72 nm (the kit's M4 spacing
       table). The router kept the two markers through 20 passes in both rounds.
   * - M7.W.3
     - Short vertical M7 jogs of the trunk rule. The rule's M7 width is 64 nm, an even
       multiple of the layer's 32 nm, and the deck measures the width of every M7 shape under
       641 nm tall. The clock nets route on M6 and M7 alone, so where a driver's and a load's
       pins stand a few tracks apart the router jogs on M7: the base route has four such jogs
       of 192 to 320 nm (three on ``core_clk_trunk_s_0_net`` at x 4.304 um, one on
       ``core_clk_leaf_core_clk_group_3_17_net`` at x 10.32 um, the one that the deck's
       sample of 189 windows hit). Release 1.1's route was not read for them.
   * - clock slew at TT
     - The spine's register group behind ``core_clk_group_3_leaf_4``, a BUFx6f driving 53
       registers in about 5 x 5 um (24.4 to 31.0 fF): 65.0 ps at TT, 82.3 ps at SS. The next
       group (``_leaf_3``, a BUFx6f driving 49 registers) read 74.5 ps at SS. At TT an SLVT
       BUFx6f gives 60.8 ps on the first; a BUFx12 gives 51.2 ps and moves the registers'
       arrival by 1.5 ps.
   * - data slew at SS
     - ``spine.b_record_data[17]`` lies 185 um from its driver ``place8401``. The second round
       sized that driver from BUFx3 to BUFx12 on the first round's extraction, where it read
       under 320 ps; its net was then routed again (45.5 fF) and read 367 ps. The same holds
       for ``b_record_data[30]`` (a BUFx3, 190 um, 350 ps).

Mends of the top's ECO stage (521d4c9)
--------------------------------------

* The ECO's detailed routing closes the M5 tracks within 95 nm of each tile's west edge
  (two a tile, a blockage of the track's width over the tile's height) while the router
  runs. Routing the second round again from its global route with them closed ended with no
  marker and no M5 wire on those tracks beside a tile.
* After the router, every net with a non-default rule is checked for opens on its own
  shapes (``eco_route_guard.tcl``). A net that falls apart or misses a pin loses its wires,
  and a new session routes it again whole along its guides, as DRT-1231 already did. On this
  build's databases the check found ``core_clk_trunk_s_n_n_0_net`` in ``eco`` and nothing in
  the base route or in ``eco_1``. Two other ways were tried on a copy of the second round and
  dropped: holding the trunk as special nets while the router ran stopped it in its
  post-processing (heap corruption, then signal 11), and taking the rule off for the run made
  the router write the trunk at the layers' own widths.
* After the router, every M7 jog of a rule's even-multiple width under 641 nm that touches
  no other M7 wire of its net is narrowed to the layer's 32 nm where it stands
  (``trunk_jogs.tcl``). The wire is written again op for op; written again with no change,
  6,512 wires gave a DEF byte for byte the same as before, and narrowing the base route
  changed the four jogs to tapered paths and nothing else. The router writes every wire
  again in its post-processing and gives the jogs their rule's width back, so the narrowing
  follows each of its runs.
* The top's ECO session sizes up the driver of every register clock pin over 72 ps at the
  slow corner (about 57 ps at TT), and a slew violator more than 100 um from its driver is
  split at the midpoint instead of having its driver sized.

The tile's session has no tile instance, no net with a rule at its detailed routing and no
M7 jog, so its ECO stage is unchanged by these.

Second build (521d4c9)
----------------------

``make signoff THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12
TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9`` on a clean checkout of 521d4c9 went on in the same
build folder from 07:52 UTC. The new scripts changed the ECO stages' inputs, so both levels'
ECO stages ran again. The tile's came out the same: its abstract, three timing views and three
clock files were byte for byte those of the first build, so the top's stages before its ECO
stood, and the tile's whole run gave SIGNOFF PASS with the same figures. Its release bars,
run again from a checkout of 521d4c9, passed (28 checks).

The top's first ECO round sized the two spine group drivers to BUFx12 (53 pins up to 79.8 ps
and 49 pins up to 75.2 ps at SS on the base route's extraction), sized 34 data drivers, split
178 nets and changed 342 cells; its routing stopped once on DRT-1231 at the same pin as in
the first build and ended in its second session with no marker, no open and the four jogs
narrowed. The second round sized 1 driver, split 12 nets and changed 17 cells; its routing
ended with no marker in one session. The scan flush passed (18 chains).

The top's whole run gave SIGNOFF FAIL with 27 checks passed and ``routing`` failed on 7 M7
spacing markers between wires of the trunk rule and nets of the ECO (``net10400``;
``eco_slew_8713692`` three times, beside two leaf nets of spine group 2;
``eco_slew_7713682``; ``eco_slew_4913654`` twice, beside ``core_clk_trunk_s_n_0_net``). Every other miss of the first build was gone: ``drc``, ``lvs``,
``parasitics``, ``clocks`` and ``electrical`` passed. Flat timing passed (setup +21.9 ps at
SS, hold +8.0 ps at FF, spread 81.8 and 55.3 ps, tile offset 35.6 and 17.0 ps) and so did the
four-state reset. The IR report was stopped, to be run on the mended layout.

The trunk rule gives M7 64 nm of spacing, twice the layer's, and the kit's M7 spacing table
asks 72 nm beside metal wider than 33 nm. The router measures a wire of a rule against its
neighbours at the rule's spacing where they run side by side, and not corner to corner,
where sign-off, which holds the rule's nets to the LEF, applies the table's 72 nm. The
markers stand at the ends of 64 nm trunk wires, and the stage below measured each of the six
pairs that it found 71 nm apart corner to corner. Setting the rule's M7 spacing to 72 nm and
running the router again (the stage as 34ceedf wrote it) left the six pairs at 71 nm; with
the rule taken off for the run, on a copy, the router took the trunk for 32 nm wires and put
four pairs 16 nm apart.

Trunk spacing mend (34ceedf, 6466299)
-------------------------------------

``make top-trunk-spacing-mend``, which ``make signoff`` runs after the top's ECO stage,
reads the ECO variant's routed database and finds every M7 shape within 72 nm of a wire
wider than the layer (``scripts/trunk_spacing_mend.tcl``). On this build it found six pairs
on the four nets above at 71 nm, and none in the base route. The nets of those shapes lose
their wires and are routed again on guides whose M7 is M5, the run's nets of a rule are
checked for opens, the trunk's jogs are narrowed again, and the stage fails if a pair is
left. The run routed the four nets with no marker after three passes, and left no open and
no pair. The ECO variant's report and GDS steps then ran again. The stage writes nothing
where it finds no pair, and it lives outside ``flow/``, so the ECO stages' inputs stand.

The stage's routing ran on a copy of the ECO variant's database, with the script of 6466299
and 12 threads, and its result was copied into the ECO variant before the report and GDS
steps; ``make top-trunk-spacing-mend`` on that database runs the same script on the same
input. Run again at 42c8871 on the signed-off database, the stage found no pair and wrote
nothing.

Top, signed off
---------------

``make signoff-top THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12
TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9`` on a checkout of 6466299 beside the shared lock,
on the mended ECO variant, from 10:31 UTC; the top's scan map and flush ran again beside it.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 79 s
   PASS  electrical   13 of 13 items passed, 80 s
   PASS  clocks       16 of 16 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  routing      6 of 6 items passed, 466 s
   PASS  drc          3 of 3 items passed, 1419 s
   SIGNOFF PASS gudja_pd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``routing`` found 0 of 32,125 signal nets open and no rule marker. The worst clock pin at TT
read 45.958 ps (``spine.c_record_data[75]``), and the worst data pin at SS 315.1 ps
(``place9800/A``, against 320 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS
     - +11.4 ps
     - +2.8 ps (``tile_2/eng_ready`` to ``eng_ready[2]``, an output budget)
   * - hold at FF
     - +10.1 ps
     - +10.1 ps
   * - skew at SS
     - -
     - 70.3 ps
   * - clock pin slew at TT
     - under 60 ps
     - 46.0 ps
   * - IR drop, the top's share
     - 1.595%
     - 1.576% (VSS, at ``tile_1``)
   * - power under the virus workload, whole strip
     - 227.15 mW
     - 224.33 mW
   * - cells after synthesis
     - 24,032
     - 23,994
   * - cell area
     - 5,036.1 um2
     - 5,093.8 um2
   * - wire length
     - 512,806 um
     - 548,058 um
   * - mutants (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (two more control mutants proved equivalent)

The first build's top had 5,077.3 um2 of cells; its ECO stage split 57 nets in its two rounds,
this build's 190. ``runs/signoff.csv`` holds these figures (392f4f4).

Own checks and release bars
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - PASS: setup +22.2 ps at SS and hold +8.0 ps at FF in both modes, spread 83.0 ps at SS
       and 56.1 ps at FF, widest spread inside a tile 51.2 ps, tile offset 36.9 ps at SS and
       17.7 ps at FF (budget 40 ps)
   * - ``make reset-sim``
     - PASS
   * - ``make ir-report``
     - PASS: 0 of 20 rows over 3%, worst 2.181% on VSS at ``tile_1``
   * - ``make handoff``
     - 35 files with a manifest; the tile's abstract and SS clock insertion (223.6 ps) match
       its routed database
   * - ``make top-scan-sim``
     - PASS: 18 chains, 9,120 shift cycles, on the mended netlist
   * - ``make tile-scan-sim``
     - PASS: 2 chains (second build)
   * - floorplan checks
     - PASS at both levels
   * - SLVT share
     - PASS: tile 3.3%, top 3.7% (limit 28%)

.. code-block:: text

   SIGNOFF PASS binning_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gudja_pd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars: the tile's from a checkout of 521d4c9, the top's from a checkout of
392f4f4, whose ``runs/signoff.csv`` holds the top's figures above (``record`` passed 19 of 19
items). The tile's release run counts 29 of 30 mutants caught, with the top's bench alone. The
deck of ``drc`` ran on 189 of the die's 945 windows in each top run, as the command draws
them.
