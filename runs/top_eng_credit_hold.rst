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

Not run
-------

The top's ECO stage, its whole and release sign-off runs, flat timing on the ECO layout and
the other own checks of this build were still to run when the work stopped, so the
``flat_timing`` row stays open and release 1.0's figures stand. The next step is a budget
of about 35 ps, from the 30 ps measured here with a few picoseconds for the ECO's route,
judged on the routed layout.
