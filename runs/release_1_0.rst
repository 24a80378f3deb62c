Release 1.0: make signoff from a clean checkout
===============================================

Both levels built from the committed files alone, in one ``make signoff`` on a clone of
``main`` at commit 1702d97 with ``build/`` a link to an empty folder, followed by the
release bars at both levels (the two commands of ``make release``, each started by hand as
soon as its level's whole run had ended). This run's databases and figures replace those
of the stage-by-stage builds in ``eco_stage.rst`` and ``top_spine_grid.rst`` in the README.
The commits after 1702d97 change only documents, run records and a report script.

Command
-------

.. code-block:: text

   make signoff THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12 \
     TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9
   signoff run signoff/binning_tile.toml -j 3 -D variant=eco --release --out build/signoff/release_tile
   signoff run signoff/gudja_pd.toml -j 9 -D variant=eco --release --out build/signoff/release_top

Started at 17:54 UTC on 2026-12-23 and ended at 22:09 with exit status 1, after every own
check had run, because flat timing failed. Every flow step of both levels ran at 12 threads.
The stage-by-stage builds ran the tile at 6 threads and the top at 8, and routing repeats
exactly only at a fixed count, so this build's layouts are not those of the earlier records.
The two clean builds of the tile's base at 12 threads (the first run below and this one)
gave the same instance counts and areas by class in their final reports.

A first clean run, on commit e3cad51, stopped at the tile's ECO stage: the tile's repair
session is the top's (``flow/binning_tile/eco.tcl`` sources ``flow/gudja_pd/eco.tcl``),
which since 32adea7 ends by writing the global route and leaves detailed routing to
sessions of ``eco_route.tcl``; ``make tile-eco`` did not run those sessions, so the final
report found no ``6_1_fill.odb``. The tile's ECO in ``eco_stage.rst`` had been built before
that change. Commit 1702d97 gives the tile's ECO the same routing sessions as the top's;
``make tile-eco`` then routed the tile's ECO of that first run with no marker, and this
run was started from a new clone.

.. list-table:: Steps of the run (UTC)
   :header-rows: 1

   * - step
     - start
     - end
   * - tile: synthesis to routed GDS (base)
     - 17:54
     - 19:02
   * - tile: ECO stage (5 slew drivers sized up, 36 hold buffers, 41 cells, 92 nets; routed
       389 -> 35 -> 15 -> 0 markers in one session)
     - 19:02
     - 19:12
   * - tile: views (one corner a session), scan map, scan flush (2 chains, 8,919 cycles, PASS)
     - 19:12
     - 19:15
   * - tile: whole sign-off run with ``--record``, beside the top's build
     - 19:15
     - 19:34
   * - top: synthesis to routed GDS (base; detailed route 8 passes to no marker)
     - 19:15
     - 20:30
   * - top: ECO round 1 (46 + 10 + 3 slew drivers sized up, 128 hold buffers, 204 cells, 396
       nets; routed 1,726 -> 39 -> 19 -> 0 in one session)
     - 20:30
     - 20:53
   * - top: ECO round 2 on round 1's extraction (7 slew drivers sized up, 7 hold buffers, 16
       cells, 30 nets; routed 190 -> 7 -> 1 -> 0 in one session)
     - 20:53
     - 21:14
   * - top: scan map and flush (18 chains, 9,126 cycles, PASS)
     - 21:14
     - 21:17
   * - top: whole sign-off run with ``--record``, beside the own checks
     - 21:17
     - 21:41
   * - own checks: flat timing, reset, IR report, hand-off, floorplan and SLVT
     - 21:17
     - 22:09
   * - release bars, ``binning_tile`` (the first command of ``make release``, started by hand
       once the tile's whole run had ended)
     - 19:50
     - 20:10
   * - release bars, ``gudja_pd`` (the second command of ``make release``)
     - 21:54
     - 22:20

Results
-------

Tile, whole sign-off run (``signoff run signoff/binning_tile.toml -j 3 -D variant=eco
--record``, inside ``make signoff``):

.. code-block:: text

   SIGNOFF PASS binning_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Setup +24.8 ps at SS, hold +10.1 ps at FF (both modes), clock skew 43.4 ps, IR share 0.304%
(2.1 mV), power 23.89 mW, 0 router markers, 25,910 synthesized cells, 4,388.1 um2 of cells
on 68.72 x 108.65 um. Its ``lock`` check was not applicable: the clone lay in a folder from
which the locked limits were not visible. The locked limits were made visible from that
folder before the top's runs and the release runs, which compared them and passed.

Top, whole sign-off run (``signoff run signoff/gudja_pd.toml -j 9 -D variant=eco --record``,
inside ``make signoff``):

.. code-block:: text

   SIGNOFF PASS gudja_pd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.5 ps at SS, hold +10.0 ps at FF (``func`` and ``shift``), clock skew 39.6 ps,
port skew 20.6 ps, IR share 1.595% (11.16 mV) against 1.9%, power 227.1 mW (each tile at
23.89 mW), 0 router markers, DRC on 189 of the die's 945 windows, LVS by tracing, levels
against the tile's recorded run, 5,017.1 um2 of the top's own cells on 89.78 x 1,046.32 um.
Both whole runs wrote their figures to ``runs/signoff.csv``.

Release bars (``--release``):

.. code-block:: text

   SIGNOFF PASS binning_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gudja_pd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true``, and each level's ``record`` check compared its figures
with the ``runs/signoff.csv`` that the whole runs had written (18 and 19 items).

Own checks on the final layouts, all inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make tile-scan-sim``
     - PASS, 2 chains of 2,964 and 2,965 flops, 8,919 shift cycles
   * - ``make top-scan-sim``
     - PASS, 18 chains (3,033 and 3,034 flops in the top's own chains, each through its
       lockup latch), 9,126 shift cycles
   * - ``make flat-timing``
     - FAIL: hold -1.9 ps at FF in ``func`` and ``shift`` from ``eng_credit`` into
       ``tile_4/engine.credit_pulse``; setup +23.4 ps at SS; spread 80.2 / 57.1 ps at SS /
       FF (limit 100); widest tile 43.4 / 33.2 ps; largest tile offset 35.6 ps at SS
       (tile_2) and 15.6 ps at FF (budget 40); ``scan_in`` into tile_5 +38.5 ps
   * - ``make reset-sim``
     - PASS, handshake outputs known from ``core_clk`` edge 3
   * - ``make ir-report``
     - PASS, 0 of 20 rows above 3% at 1.25 times the virus power; worst VSS ``tile_1`` 2.359%
       (``ir_report.rst``); power at TT 35.35 mW for the top's own cells, 24.73 mW a tile,
       233.2 mW in all
   * - ``make handoff``
     - PASS, 35 files and the manifest (checkout 1702d97); ``core_clk`` register arrival
       716.4 / 563.1 / 476.1 ps mean at SS / TT / FF, ``hclk`` 62.4 / 49.0 / 41.6 ps; the
       top's GDS holds eight placements of the tile
   * - floorplan and SLVT checks of both levels
     - PASS; SLVT share 3.4% of the tile's cells and 3.7% of the top's own, against 28%

At SS the tiles' register means lie 2.5 (tile_7) to 35.6 ps (tile_2) after the top's own
registers (724.2 ps), and the mean of all registers, from which the flat run counts the port
budgets, 18.2 ps after; on the stage-by-stage build's final layouts these were 9.8 to 41.0
ps and 22.3 ps. ``scripts/wire_neighbours.py`` on this build's sign-off DEF
(``routing/nets.def``, M7, within 0.2 um) finds the south half's first split net
``core_clk_trunk_s_1_net`` again with 396.9 um of other nets beside its 107.8 um, and
``core_clk_trunk_s_n_s_0_net`` with 152.8 um beside 50.9 um, while
``core_clk_trunk_s_n_0_net`` has almost none (0.1 um, against 110.7 um on the earlier
build). Which tiles' branches lie below these nets was not traced on this build.

Open
----

- Flat timing (``flat_timing`` in the pending list): hold -1.9 ps at FF on one endpoint,
  ``eng_credit`` into ``tile_4/engine.credit_pulse``; on the stage-by-stage build the same
  path missed by 0.4 ps. Its path, read with ``report_checks -path_delay min -format
  full_clock_expanded`` in a flat FF session of ``scripts/flat_timing.tcl`` on this build
  (a copy of the script with the report added, not committed): the minimum input delay of
  0 counts from the early arrival of the flat run's reference register (tile_4's
  ``fifo.bank[3].entry[5].word[29]``, 451.2 ps), and the capture is at the late arrival of
  ``tile_4/engine.credit_pulse`` (507.9 ps, behind the tile's two delay buffers on its
  register branch). The trunk to tile_4's pin takes 302.4 ps early and 344.2 ps late, and
  no reconvergence credit removes that 41.8 ps, because the launch is an input delay. The
  data path through the top's hold buffer and two input buffers takes 67.8 ps, against
  69.7 ps of hold required. The top's own sign-off counts the same input from the top's own
  registers and passes. The attempts on the tiles' clock offsets are in
  ``top_spine_grid.rst``; no attempt was made on this hold path.
