Top: eng_credit hold in flat timing
===================================

Flat timing of release 1.0 (``release_1_0.rst``) misses hold by 1.9 ps at FF, in ``func``
and ``shift``, on one endpoint, ``eng_credit[4]`` into ``tile_4/engine.credit_pulse``. The
minimum input delay of 0 counts from the early arrival of the flat run's reference register
(a ``tile_4`` FIFO register, 451.2 ps), and the capture from the late arrival of
``credit_pulse`` (507.9 ps). The trunk to ``tile_4``'s clock pin takes 302.4 ps early and
344.2 ps late, and no reconvergence credit removes that 41.8 ps because the launch is an
input delay. The top's own sign-off, with the tiles' views, counts the same input from one
of the top's registers and passed it at the hold margin of 10 ps, so the flow saw the path
with about 12 ps more slack than flat timing does. The data path was one hold buffer and
two input buffers, 67.8 ps.

Fix
---

The flow's repair of the top (``flow/gudja_pd/flow_budgets.tcl``, read at the clock step,
at global route and in the ECO stage) times the ``eng_credit`` inputs against a minimum
input delay 20 ps earlier than sign-off's budget of 0, counted from the same reference.
Hold repair then leaves these paths at least 30 ps above sign-off's budget in the top's own
timing, which covers the 12 ps. Sign-off's constraints are unchanged, and setup on these
inputs has some 270 ps to spare in flat timing, so the extra delay costs nothing there.

Run
---

A new ``make signoff THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12
TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9`` on a clean clone of deca078 (the change above on
top of release 1.0), started at 23:06 UTC on 2026-12-23 on a new machine with an empty
build folder. This machine routes more slowly than the one that built release 1.0: the
tile's detailed routing took 75 minutes against 62.5 for the same passes (13,455, 2,131,
1,472, 5, 0 markers).

The tile's layout is that of release 1.0, since nothing it reads changed. Its whole run and
its release run on this build:

.. code-block:: text

   SIGNOFF PASS binning_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS binning_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the same figures as release 1.0 (setup +24.8 ps, hold +10.1 ps, IR share 0.304%).
This time the whole run compared the locked limits (``lock`` passed).

The top's flow repaired hold at global route with the new budget, and its report there
shows every hold endpoint at 10.02 ps or more. Each ``eng_credit`` path now has two hold
buffers in front of the tile pin instead of one.

Flat timing at global route
---------------------------

The idea was first judged at global route. An OpenROAD session in the flow's environment read the top's
``5_1_grt.odb`` and wrote its netlist and ``estimate_parasitics -global_routing
-spef_file`` parasitics. A flat FF ``func`` session of ``scripts/flat_timing.tcl`` (a copy
with ``report_checks`` from ``eng_credit[*]`` added, not committed) then read them with the
tile's final netlist and extraction. The tap cells were left out of the written netlist,
as the flow's final netlist leaves them out.

.. code-block:: text

   check    wns (ps)   tns (ps)
   setup       132.2        0.0
   hold          8.2        0.0

   tile_3/engine.credit_pulse$_SDFF_PP0_/D   473.40  485.81   12.41 (MET)
   tile_6/engine.credit_pulse$_SDFF_PP0_/D   472.36  485.57   13.21 (MET)
   tile_4/engine.credit_pulse$_SDFF_PP0_/D   469.87  485.66   15.79 (MET)

.. list-table::
   :header-rows: 1

   * - worst ``eng_credit`` path at FF
     - release 1.0, routed
     - this build, global route
   * - reference register, early arrival
     - 451.2 ps
     - 404.7 ps
   * - capture, late arrival
     - 507.9 ps
     - 460.4 ps
   * - data path from the port
     - 67.8 ps (one hold buffer)
     - 81.1 ps (two hold buffers)
   * - hold slack
     - -1.9 ps
     - +12.4 ps

The parasitics estimated at global route see none of the coupling on the trunk's south
half that made the tiles late on the routed layouts (``top_spine_grid.rst``), so the
clocks are closer there (largest tile offset 2.8 ps, against 35.6 ps routed). The gap
between reference and capture on the worst path was 55.7 ps, against 56.7 ps routed at
release 1.0, and the data path 13.3 ps longer.

Flat timing on the routed layout, before the ECO stage
------------------------------------------------------

The top's base variant routed with no marker in 7 passes (10,718, 1,089, 589, 27, 1, 1,
0). The same flat sessions (FF ``func`` and SS ``func``, the copy of
``scripts/flat_timing.tcl``) on its ``6_final.v`` and ``6_final.spef``:

.. code-block:: text

   ff func  setup +190.6  hold +0.5   spread 59.0  largest tile offset 15.6 (tile_2)
   ss func  setup -12.1   hold +22.7  spread 80.4  largest tile offset 35.7 (tile_2)

   tile_3/engine.credit_pulse$_SDFF_PP0_/D   530.63  531.10    0.47 (MET)
   tile_6/engine.credit_pulse$_SDFF_PP0_/D   527.04  531.03    3.99 (MET)
   tile_2/engine.credit_pulse$_SDFF_PP0_/D   538.33  542.39    4.06 (MET)
   tile_4/engine.credit_pulse$_SDFF_PP0_/D   520.95  531.10   10.15 (MET)

Every ``eng_credit`` path meets hold, ``tile_4``'s with 10.2 ps (-1.9 ps at release 1.0),
but the worst, into ``tile_3``, keeps only 0.5 ps. The reference register is now a
``tile_6`` register on the trunk's north half (451.8 ps early), while ``tile_3``'s
``credit_pulse`` on the south half is clocked at 517.6 ps late, a gap of 65.8 ps. The data
path takes 79.3 ps through its two hold buffers. So on the routed layout the top's own
timing sees these paths some 30 ps better than flat timing, not 12, and a flow budget of
20 ps leaves almost no margin. The SS miss of 12.1 ps is the flat bound on ``scan_in``
into ``tile_5``, before the ECO stage, which repairs that bound; release 1.0 met it by
38.5 ps after its ECO.

Not run on the deca078 build
----------------------------

The top's ECO stage, its whole and release sign-off runs, flat timing on the ECO layout and
the other own checks of this build were still to run when the work stopped, so the
``flat_timing`` row stays open and release 1.0's figures stand. The next step is a budget
of about 35 ps, from the 30 ps measured here with a few picoseconds for the ECO's route,
judged on the routed layout.

Second attempt: a flow budget of 35 ps
--------------------------------------

1853bf3 moves the flow's minimum input delay on ``eng_credit`` to 35 ps before sign-off's
budget, from the 30 ps difference measured above with about 5 ps for the ECO's route.
Setup on these inputs had 140.1 ps to spare at SS in the flat session of the routed base
variant above, so the added hold buffers cost nothing there. ``make signoff
THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12 TILE_SIGNOFF_JOBS=3
TOP_SIGNOFF_JOBS=9`` was started on a clone of 1853bf3 at 05:02 UTC on 2026-12-24, with the
build folder of the deca078 build. The tile's stages up to routing were taken from it. Its
ECO stage, views and scan flush ran again, and since the top's copies of the views were
then newer than its saved stages, the top was built again from synthesis (its clock step
ended at 05:38 UTC, its routed base variant at 07:53).

At global route the top's flow reported overflow 0, setup +0.39 ps and hold +10.02 ps
(1,993 hold buffers from its repair). The same flat FF ``func`` session as above on that
global route (``estimate_parasitics -global_routing``):

.. code-block:: text

   check    wns (ps)   tns (ps)
   setup       132.2        0.0
   hold          8.2        0.0

   tile_7/engine.credit_pulse$_SDFF_PP0_/D   469.71  497.35   27.64 (MET)
   tile_0/engine.credit_pulse$_SDFF_PP0_/D   475.24  508.94   33.70 (MET)
   tile_2/engine.credit_pulse$_SDFF_PP0_/D   474.62  508.41   33.79 (MET)

The worst ``eng_credit`` path has 27.6 ps (12.4 ps with the budget of 20 ps): three hold
buffers and the input buffer take 92.7 ps in front of the tile pin, and the reference is
now one of the top's own registers, ``queue.storage[7].word[14]`` (404.7 ps early). The
flat hold figure of 8.2 ps is on scan-in pins inside the tiles, where the global-route
parasitics leave the trunk's coupling out.

The routed base variant (0 markers in 5 passes: 10,640, 1,250, 786, 19, 0), in the same flat
sessions before its ECO stage:

.. code-block:: text

   ff func  setup +194.0  hold +2.5   spread 58.3  largest tile offset 15.0
   ss func  setup -10.5   hold +22.8  spread 79.6  largest tile offset 34.8

   tile_2/engine.credit_pulse$_SDFF_PP0_/D   538.69  553.85   15.16 (MET)
   tile_3/engine.credit_pulse$_SDFF_PP0_/D   531.45  553.78   22.34 (MET)
   tile_6/engine.credit_pulse$_SDFF_PP0_/D   528.89  554.03   25.14 (MET)

Every ``eng_credit`` path meets hold at FF by 15.2 ps or more (0.5 ps with the budget of
20 ps). On the worst, into ``tile_2``, the reference is a ``tile_2`` FIFO register at
452.1 ps early, the capture is at 525.7 ps late, and four hold buffers and the input
buffer take 101.7 ps. The FF hold figure of 2.5 ps is on a scan-in pin of the top's own
``receive.storage``.

A new miss at SS
----------------

Flat setup at SS missed by 10.5 ps on three endpoints in ``tile_2``'s ``west_input``
(``record_valid_registered`` -10.5 ps, ``config_valid_registered`` -6.9 ps,
``config_override_registered`` -5.1 ps), and by 3.3 ps on a scan-in pin in ``tile_5``.
The first three start at ``spine.b_reset``. Its last buffer, ``place8408`` (BUFx6f),
drives one net to the ``reset`` pins of ``tile_2``, ``tile_3`` and ``tile_4`` (57.5 fF),
and the extraction of that net has 8.5 kohm of wire, three pieces of it 3.6, 2.2 and 1.3
kohm. At ``tile_2``'s input buffer the flat run reads a slew of 735 ps, 244.5 ps of wire
delay and 134.1 ps through the first hold buffer. An OpenROAD session of the top with the
tiles' views, on the same database and extraction, gives the path 113.9 ps of slack: the
view has no internal path to slow down with the slew, and its pins carry no slew limit,
so neither the top's repair nor its ECO saw the net. With a limit of 320 ps (that of the
input buffer behind each tile pin) on the whole design, 149 tile pins were over it, up
to 985 ps, most of them ``tile_7``'s ``record_data`` and ``config_wdata`` pins at the end
of the spine. The deca078 build, on the same placement, met ``core_clk`` setup at SS in
flat timing by 32.3 ps, so this slow net came with the new routing.

Third change: the tiles' pins in the top's ECO
----------------------------------------------

b4a9d04 makes the top's ECO stage (``flow/gudja_pd/eco.tcl``) set the design's slew limit
to 320 ps for its own sizing and splitting of slow nets, which holds every tile pin to the
limit of the cell behind it, and lift it again before ``repair_design``. Top-level ports
are left out. The tile's ECO session sources the same script but has no tile instance, so
it is unchanged. A session of the new code on the routed base variant above sized up 146,
54 and 22 drivers in three rounds and split 28 long nets, ``place8408``'s among them.

The build above was stopped in its first ECO round, and ``make signoff`` with the same
settings was started again on a clone of b4a9d04 at 08:12 UTC with the same build folder.
The tile's ECO stage, views and scan flush ran again and its whole sign-off run started,
but the new copies of the tile's views were newer than the top's saved stages, so the top
began again from synthesis. That rebuild was stopped at 08:46 in placement, before it
reached the saved clock, routing and final stages of the 05:02 build, which a rebuild of
the same inputs at the same thread count repeats. The steps of ``make signoff`` after
``top-final`` (the top's ECO stage in two rounds, its scan map and flush, its whole
sign-off run, flat timing, the four-state reset, the IR report, the hand-off, the
floorplan and Vt checks) were then run with the same settings, one after another as the
target runs them, on the routed base variant of the 05:02 build.

The first ECO round sized up 146, 54 and 22 drivers and split 28 nets, as in the session
above, then changed 333 cells in all and routed 637 nets with no marker (3,974 markers in
its first pass). The top's own timing after it read setup +12.0 ps and hold +10.0 ps. The
flat sessions on that round's ``6_final``:

.. code-block:: text

   ff func  setup +197.5  hold +8.2   spread 50.3  largest tile offset 15.4
   ss func  setup +26.4   hold +25.9  spread 80.4  largest tile offset 35.4

   tile_7/engine.credit_pulse$_SDFF_PP0_/D   518.80  552.36   33.57 (MET)
   tile_3/engine.credit_pulse$_SDFF_PP0_/D   529.49  563.57   34.09 (MET)

Both corners meet in ``func``: the worst ``eng_credit`` hold path has 33.6 ps at FF, the
``tile_2`` reset path that missed by 10.5 ps now has 552.0 ps at SS, and the worst setup
at SS is the top's ``receive.storage[10]`` clock gate enable at 26.4 ps. The FF hold
figure of 8.2 ps is on scan-in pins inside ``tile_6`` and ``tile_5``.

After the second ECO round
--------------------------

The second round sized up 19 and 5 drivers, split 8 nets, changed 29 cells and routed 52
nets with no marker. The rest of the target's steps then ran on its layout:

.. code-block:: text

   scan flush gudja_pd: PASS (18 chains, 9126 shift cycles, seed 1)
   corner  mode    setup wns  setup tns   hold wns   hold tns   spread   tile spread   tile offset  result
   ss      func         26.4        0.0       25.9        0.0     80.4          43.4          35.4  PASS
   ss      shift      4407.1        0.0       25.9        0.0     80.4          43.4          35.4  PASS
   ff      func        197.3        0.0        8.2        0.0     50.4          33.2          15.4  PASS
   ff      shift      4665.4        0.0        8.2        0.0     50.4          33.2          15.4  PASS
   RESET FOUR-STATE CHECK PASS
   IR REPORT PASS: 0 of 20 rows above the limit
   slvt share 3.4% against 28%: PASS
   slvt share 3.7% against 28%: PASS
   SIGNOFF PASS gudja_pd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's whole run gave setup +11.4 ps and hold +10.1 ps (the top's own timing with the
tiles' views), power 227.15 mW, 24,032 synthesized cells. Its mutation check gave 19 of 20
on control logic again, with spine.b_config_override stuck at 0 as the survivor (the
known weakness in the README); the bar passes.

The worst ``eng_credit`` hold path at FF, in the flat session with ``report_checks`` from
those inputs, has 33.9 ps (``tile_7``), against -1.9 ps at release 1.0.

The tile's whole sign-off run of this build was first cut short when the stopped rebuild
was ended (its timing sessions reported ERROR), and was run again with the same command on
the same layout: SIGNOFF PASS, 27 passed, setup +24.8 ps, hold +10.1 ps, lock compared.
