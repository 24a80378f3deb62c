Release 1.2: engine credits and short hresetn pulses
====================================================

Release 1.2 is release 1.1 with three faults mended, one in the RTL of each level and one in
an assertion, laid out again at both levels from an empty build folder. The tile is signed
off. The top's whole run failed six checks, so release 1.2 is not signed off. The clock plans
of the power recovery (``power_recovery.rst``) stay behind their settings, and their defaults
build release 1.1's clock networks.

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

Tile
----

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

Top
---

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

Own checks
----------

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

Open
----

The top's ECO stage must leave the clock trunk through the channel between ``tile_2`` and
``tile_3`` connected and place no slew buffer against a tile's edge, and the causes of the
spine's clock slew at TT and of the two D pins over 320 ps must be found. The top is then
built again from its routed stage and signed off, with its release bars.

