A make signoff that can stop and go on
======================================

Issue
-----

``make signoff`` from an empty build folder takes longer on this machine than one working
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

Run
---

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
  b4a9d04 build. Work stopped while it ran, so the run was ended there.

Open
----

``make signoff`` with the same settings on a new checkout of main over the same build folder
is to go on from the top's global route (the detailed route, the ECO stage, the whole runs
and the own checks), then ``make release``. The commits after 0081b0a change no file under
``flow``, ``constraints`` or ``rtl``, so no finished stage is redone, and the tile's ECO stage
is kept by its hash.
