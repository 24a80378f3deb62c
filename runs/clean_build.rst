make signoff from a clean checkout, and a build that can stop and go on
=======================================================================

Issue
-----

``make signoff`` from an empty build folder took longer on the first run's machine than one working
session: the tile's detailed routing took 2 hours at 12 threads in the build below (75 minutes
on the deca078 build of ``top_eng_credit_hold.rst``), the top's global and detailed routing
about 2 hours, the top's ECO stage about 1 hour 40 minutes in two rounds, and the top's whole
sign-off run with the own checks beside it about 1 hour 20 minutes. A run that stops, and
every new checkout, started again from the sources:

- The flow's stages (OpenROAD-flow-scripts and this project's make rules) compare dates. A
  new checkout dates every source at the moment of checkout, later than every saved stage, so
  the first stage and all after it were redone.
- The ECO stages of both levels emptied their folder and ran on every ``make signoff``.
- ``make signoff`` waited for the tile's whole sign-off run (about an hour) before the top's
  ECO stage, even when the top was already routed.

Change
------

- 0081b0a: ``make signoff`` first runs ``scripts/source_dates.py``. It dates each tracked file
  by the time at which its present content was first seen in the build folder, kept in
  ``build/source_dates.json`` with the file's SHA-256. A file whose content is new is dated
  now, and stays so in later runs until the stages that read it are redone. An empty build
  folder dates every file now. Each ECO stage writes ``eco.inputs``, a SHA-256 over what it
  reads (``scripts/eco_inputs.sh``: the source variant's ``6_final.odb``, ``.spef`` and
  ``.sdc``, every file under ``flow`` and ``constraints``, the tile views at the top, and its
  settings with the thread counts), and is skipped when that hash and its ``6_final`` files
  are there.
- 41e368f: the tile's whole sign-off run goes on beside the top's build and its ECO stage, and
  the top's whole run waits for it only before it starts.

Tests: ``tests/test_source_dates.py`` (a scratch repository: a new clone of the same content
keeps the first dates, a changed file is dated after a stage built before it, also in a
later run, and a file put back to older content counts as new). Seen failing on two changed
copies of the script: one that dated every file now (2 of 3 tests failed), and one that kept
the old date for changed content (2 of 3 failed). The ECO stamp was run by hand in a scratch
clone with fake databases and ``TILE_ECO_FLOW`` set to ``echo`` and to ``false``: kept when
unchanged, run when a source file or the thread count changed, no stamp after a failed stage,
and an error when a source file is missing.

First run: 0081b0a, stopped in the top's detailed routing
---------------------------------------------------------

``make signoff THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12
TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9`` on a clean clone of 0081b0a, with ``build`` a link to
an empty folder, started at 14:12 UTC on 2026-12-24.

- ``source dates: 190 tracked files, 190 with content new to build``.
- Tile, base variant: detailed routing 13,455, 2,131, 1,472, 77, 5, 5, 0 markers, done at
  16:50. The routed database ``5_route.odb`` is byte for byte that of the b4a9d04 build
  (``cmp``), and ``6_final.spef`` differs only in its date line.
- Tile ECO stage: ``6_final.odb`` byte for byte that of the b4a9d04 build; ``eco.inputs``
  written at 17:22.
- Top: ``3_place.odb`` and ``4_cts.odb`` byte for byte those of the b4a9d04 build's folder
  (17:41 and 17:44).

- Tile whole run, beside the top's build (``build/signoff_logs/binning_tile.log``):

  .. code-block:: text

     PASS  slack        30 of 30 items passed, 502 s
     SIGNOFF PASS binning_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  setup +24.8 ps, hold +10.1 ps, power 23.893 mW, cell area 4,388.1 um2, the same figures as
  release 1.0 and the b4a9d04 build; ``runs/signoff.csv`` came out unchanged.
- Top global route, done at 18:19: its log gives the same figures as the b4a9d04 build's
  (worst setup +0.39 ps and hold +10.02 ps after the flow's repair, 2 endpoints mended for
  hold) and differs only in its times; the saved database is not byte for byte the same,
  which was not looked into.
- Top detailed routing started at 18:19; its first pass left 10,640 markers, as in the
  b4a9d04 build. Work stopped while it ran, so the run was ended there. That build folder
  was lost with its machine, so the run was not finished from it.

Second run: 91f0dea from an empty build folder, in one make signoff
--------------------------------------------------------------------

The same command on a clean clone of 91f0dea (whose files under ``flow``, ``constraints`` and
``rtl`` are those of 0081b0a), with ``build`` a link to an empty folder on a new machine of the
same kind, started at 20:25 UTC on 2026-12-24. It ended at 01:42 UTC on 2026-12-25 with exit
status 0: both whole sign-off runs gave SIGNOFF PASS and every own check passed. This run's machine
routes faster than the one of the first run (the tile's detailed routing took 61 minutes
against 2 hours for the same passes). The log was kept outside the repository.

.. list-table:: Steps of the run (UTC, from the logs' dates)
   :header-rows: 1

   * - step
     - start
     - end
   * - ``scripts/source_dates.py``: ``191 tracked files, 191 with content new to build``
     - 20:25
     - 20:25
   * - tile: synthesis to global route (base)
     - 20:25
     - 20:40
   * - tile: detailed routing, 13,455, 2,131, 1,472, 77, 5, 5, 0 markers (the same passes as
       the first run), then fill and the final report
     - 20:40
     - 21:44
   * - tile: ECO stage (36 hold buffers, 41 cells, 92 nets; routed 389, 35, 15, 0 markers in
       one session), views one corner a session, scan map and flush (2 chains, 8,919 shift
       cycles, PASS)
     - 21:44
     - 22:00
   * - tile: whole sign-off run with ``--record``, beside the top's build
     - 22:00
     - 22:28
   * - top: synthesis to global route (worst setup +0.39 ps, hold +10.02 ps after the flow's
       repair, as in the first run)
     - 22:00
     - 22:37
   * - top: detailed routing, 10,640, 1,250, 786, 19, 0 markers, then the final report
     - 22:37
     - 23:30
   * - top: ECO round 1 (shift plan, repair, 333 cells changed and 637 nets to route; routed
       3,974, 91, 33, 8, 1, 0 markers in one session; extraction and GDS)
     - 23:30
     - 00:01
   * - top: ECO round 2 on round 1's extraction (2 hold buffers, 29 cells changed, 52 nets;
       routed 836, 5, 1, 0 markers in one session; extraction and GDS)
     - 00:01
     - 00:29
   * - top: scan map and flush (18 chains, 9,126 shift cycles, PASS)
     - 00:29
     - 00:31
   * - top: whole sign-off run with ``--record``, beside the own checks
     - 00:31
     - 01:05
   * - own checks: flat timing, reset, IR report, hand-off, floorplan and SLVT
     - 00:31
     - 01:42

Results
~~~~~~~

Tile, whole sign-off run (``build/signoff_logs/binning_tile.log``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 425 s
   SIGNOFF PASS binning_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +24.8 ps, hold +10.1 ps, power 23.893 mW, 25,910 synthesized cells, cell area 4,388.1
um2: the figures of release 1.0 and of the first run.

Top, whole sign-off run (``build/signoff_logs/gudja_pd.log``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 1311 s
           note: control: set aside by rule, without proof, and redrawn: 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 1986 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gudja_pd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.4 ps (0.011429 ns), hold +10.1 ps (0.01005 ns), power 227.15 mW, 24,032
synthesized cells, cell area 5,036.1 um2, 93,934 um2 of die: the figures of the b4a9d04
build in ``top_eng_credit_hold.rst``. Both whole runs wrote ``runs/signoff.csv``, which came
out unchanged. The mutant set aside is ``spine.b_config_override`` stuck at 0, the one that
had survived in earlier runs (README, Known weaknesses); this version of the sign-off
command sets it aside by its rule for scan-mode logic and draws another, and the control
draw caught 20 of 20.

Own checks, inside the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make tile-scan-sim``, ``make top-scan-sim``
     - PASS: 2 chains, 8,919 shift cycles; 18 chains, 9,126 shift cycles
   * - ``make flat-timing``
     - PASS: setup +26.4 ps at SS, hold +8.2 ps at FF, both modes; spread 80.4 / 50.4 ps at
       SS / FF (limit 100); widest tile 43.4 / 33.2 ps; largest tile offset 35.4 / 15.4 ps
       (budget 40)
   * - ``make reset-sim``
     - PASS: handshake outputs known from ``core_clk`` edge 3, in each of the four runs
   * - ``make ir-report``
     - PASS: 0 of 20 rows above 3% at 1.25 times the virus power; worst VSS ``tile_1``
       2.359%; power at TT 35.41 mW for the top's own cells, 24.73 mW a tile, 233.3 mW in all
   * - ``make handoff``
     - PASS: 35 files with the manifest, checkout 91f0dea; ``core_clk`` register arrival
       715.1 / 562.0 / 475.1 ps mean at SS / TT / FF, the tile's pin to its registers 225.5 /
       167.4 / 134.8 ps
   * - floorplan and SLVT checks of both levels
     - PASS; SLVT 3.4% of the tile's cells and 3.7% of the top's own, against 28%

Release bars
~~~~~~~~~~~~

The two commands of ``make release``, each started by hand once its level's whole run had
ended, on the same databases:

.. code-block:: text

   signoff run signoff/binning_tile.toml -j 3 -D variant=eco --release --out build/signoff/release_tile
   signoff run signoff/gudja_pd.toml -j 9 -D variant=eco --release --out build/signoff/release_top

The tile's ran from 01:01 to 01:29 beside the top's own checks, the top's from 01:29 to
02:04:

.. code-block:: text

   SIGNOFF PASS binning_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gudja_pd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run counts the top's bench alone for its mutants, 29 of 30 (survivor: bit
16 of the reset value of ``registers.read_data``, README, Known weaknesses); its control draw
caught 20 of 20. Each level's ``record`` check compared its figures with the
``runs/signoff.csv`` that the whole runs had written (tile 18 items, top 19 items).
This build and these runs are release 1.1, on commit 91f0dea.

Timing of a clean build
~~~~~~~~~~~~~~~~~~~~~~~

From an empty build folder the build took 5 hours 16 minutes on the second run's machine, and the
release runs ended 22 minutes after it, since the tile's ran beside the own checks; the first
run's machine had not finished after 6 hours (above). The stages
dated by content and the ECO stages' hashes (above) let a build that stops go on from its last
saved stage on the same build folder; a new machine starts from an empty one.
