Power recovery after release 1.1
================================

Release 1.1 (the 91f0dea build) draws 227.15 mW under the virus workload at TT: 23.89 mW in
each tile and 36.01 mW in the top's own cells. The recovery's target is 180 mW, each tile
at most 18.0 mW with its clock network at most 6.0 mW (the power check's ``clock_power_mw``),
and the top's own cells at most 27 mW with their clock network at most 8.5 mW, with every
other target of release 1.1 held.

Breakdown of release 1.1
------------------------

``scripts/power_breakdown.py`` groups the power check's ``instances.tsv`` by unit and by
group. A register or clock gate takes its unit from its name, a clock buffer the unit of the
registers and gates below it, and a logic cell the unit of the registers that its output
reaches first. The tile's table (mW, virus workload, TT):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - unit
     - clock buffers
     - dummy loads
     - clock gates
     - registers
     - logic
     - total
   * - tile_input
     - 0.034
     - 0.001
     - 0.000
     - 0.444
     - 0.276
     - 0.754
   * - binning_filter
     - 0.776
     - 0.052
     - 0.028
     - 1.525
     - 0.892
     - 3.272
   * - record_fifo
     - 10.014
     - 0.356
     - 0.061
     - 6.043
     - 1.125
     - 17.599
   * - engine_port
     - 0.049
     - 0.006
     - 0.000
     - 0.391
     - 0.407
     - 0.853
   * - tile_config
     - 0.034
     - 0.000
     - 0.000
     - 0.177
     - 0.006
     - 0.216
   * - ports
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.391
     - 0.391
   * - clock root and shared
     - 0.766
     - 0.015
     - 0.000
     - 0.000
     - 0.026
     - 0.807
   * - total
     - 11.673
     - 0.430
     - 0.089
     - 8.578
     - 3.123
     - 23.893

The top's own cells, by the same script: clock buffers 16.42 mW (845 BUFx24 draw 15.45 mW,
8.17 mW under the receive buffer's gates, 5.12 mW under the local queue's, 2.20 mW in the
root region's tree and trunk), dummy loads 0.46, gates 0.08, registers 9.29 and logic
9.76 mW, 36.01 mW in all. The tile's clock buffers include the eight delay buffers of the
filter's branch (0.05 mW).

The FIFO's 36 entry gates each drive 128 registers spread over the whole storage span, since
global placement slices the storage by bit: the 36 registers of one bit lie together, and an
entry's registers lie one in each bit's cluster. The tree builder puts a leaf buffer
(BUFx12f) in for about every eight of them. Of the tile's 12.19 mW of clock power, 8.08 mW
is in those 592 leaf buffers, 3.70 mW of it their own internal power and 4.38 mW the
switching of their leaf nets (about 14 fF a leaf, of which 3.8 fF are clock pins).

The top's logic buffers
-----------------------

``scripts/buffer_census.tcl`` classed the top's 8,212 logic buffers and inverters of release
1.1 by what they drive. Most of the 6.9 mW of logic buffer power is switching of the nets
they drive: the drivers of tile input pins (3.71 mW, 1,120 cells), the output port buffers
(2.17 mW, 1.77 mW of it the 10 fF port load), the spine's repeaters (1.52 mW) and the
repair buffers (1.11 mW). Stepping every cell that may be down-sized (not the drivers of
tile pins, the ``scan_en`` tree or the ``scan_out`` gates) one drive down while its slew and
slack held, in sessions on the final database, recovered about 0.20 mW. No down-sizing is
in the attempts below, since the clock network holds the power that can be recovered.

Typical workload
----------------

``make typical-power`` runs ``random_traffic`` with seed 1 (the clock-gate override off) at
gate level on the whole strip and gives each tile apart. On release 1.1's final databases:

.. code-block:: text

   placement             internal  switching  leakage   total   clock  sequential  combinational
   gudja_pd (own cells)     6.555      4.882    0.051  11.488   4.124       3.604          3.760
   tile_0                   2.058      1.496    0.042   3.597   1.160       1.362          1.076
   tile_7                   2.020      1.445    0.042   3.507   1.148       1.335          1.024
   strip                   22.789     16.525    0.391  39.705  13.325      14.340         12.040

The window is the whole test after power-up, 5,764 cycles.

Attempt 1: a gate beside every group
------------------------------------

Settings: ``TILE_CLOCK_PLAN=local`` and ``TOP_CLOCK_PLAN=local``, storage in release 1.1's bit
order. Before the tree is built, every clock gate with more than 16 registers is copied
beside each group of 16 of them (``flow/lib/clock_gates.tcl``), the groups cut by recursive
bisection along the longer side. The tree builder then runs with ``-clk_nets`` on the root
net alone, so that it builds one tree to the gates and the free registers and no tree behind
a gate. After the tree, the gated and free registers are balanced by a buffer at the root of
whichever is early, and the whole tree is delayed at its root to release 1.1's mean register
arrival at the same stage (234.7 ps at SS on placement parasitics). Scan leaves are ordered by
nearest neighbour in x and y. At the top, the receive buffer's and local queue's gates are
copied the same way, and the trunk's chains are solved against the tiles as before.

Runs at the clock step, on release 1.1's placement of the tile, gates open as in the virus
workload, placement parasitics (``estimate_parasitics -placement``; on release 1.1's tile this
estimate gave 11.6 mW at the clock step and 12.2 mW on the routed layout, against the power
check's 12.19 mW):

.. list-table::
   :header-rows: 1

   * - tree
     - gates
     - clock power (mW)
     - register arrival at SS (ps)
     - at FF (ps)
   * - release 1.1
     - 53
     - 11.6
     - 221.6 to 250.4, mean 234.7
     - 127.9 to 144.1, mean 135.8
   * - groups of 8, ICGx1
     - 641
     - 6.45
     - 209.2 to 264.3, mean 240.1
     - 117.1 to 146.9, mean 133.1
   * - groups of 8, ICGx2
     - 641
     - 6.62
     - 219.2 to 250.5, mean 236.7
     - 123.9 to 142.5, mean 133.4
   * - groups of 8, ICGx3
     - 641
     - 6.78
     - 218.6 to 245.0, mean 232.8
     - 123.9 to 142.5, mean 131.9
   * - groups of 12, ICGx3
     - 445
     - 6.20
     - 219.2 to 254.8, mean 235.3
     - 123.4 to 145.2, mean 133.2
   * - groups of 16, ICGx3 (attempt 1)
     - 321
     - 5.64
     - 218.5 to 251.5, mean 237.0
     - 121.9 to 144.7, mean 132.2
   * - groups of 16, leaves of BUFx4f
     - 321
     - 5.55
     - 216.3 to 251.6, mean 235.4
     - 118.4 to 140.6, mean 129.1

Most of what is left is the switching of the gated nets (3.5 mW): a group of 16 registers of
one entry still spans about 45 um (half perimeter), because an entry has one register in each
bit's cluster.

The tile was then built from release 1.1's placement to its ECO stage and signed off (the
``a1`` build of commit 45973ec, ``make tile-final tile-eco tile-views tile-scan-sim`` with
``TILE_CLOCK_PLAN=local``, then ``signoff run signoff/binning_tile.toml -j 4 -D variant=eco``):

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
   slew/func/TT 99.21 ps (at most 60), fifo.bank[2].entry[7].word[126]$_DFFE_PP_/CLK; 4249 of 5929 pins over
   SIGNOFF FAIL binning_tile (not signed off): 26 passed; failed: clocks, record

.. list-table::
   :header-rows: 1

   * - tile, sign-off figures
     - release 1.1
     - attempt 1
   * - power (mW)
     - 23.893
     - 18.091
   * - clock network (mW)
     - 12.191
     - 5.944
   * - registers (mW)
     - 8.578
     - 9.031
   * - logic (mW)
     - 3.123
     - 3.117
   * - setup / hold (ps)
     - +24.8 / +10.1
     - +32.2 / +10.0
   * - skew (ps)
     - 43.4
     - 59.6
   * - mean register arrival, SS / FF (ps)
     - 240.5 / 141.5
     - 244.9 / 137.8
   * - worst clock pin slew at TT (ps)
     - 39.2
     - 99.2
   * - ``ir`` at the landings
     - 0.594%
     - 0.573%
   * - scan flush
     - pass
     - pass, 2 chains

Attempt 1 fails the clock slew limit of 60 ps at TT at 4,249 register clock pins: an ICGx3
drives 16 registers over about 45 um of half perimeter, and routing made those nets slower
than their estimate (at the clock step the worst pin read 78.0 ps at TT, routed 99.2 ps). The
slower clock edges also raised the registers' own power by 0.45 mW, so that the tile came to
18.09 mW against 18.0. Its skew of 59.6 ps is at the edge of the 60 ps budget. The gate
copies and the root delay did what was asked of them: the clock network drew 5.94 mW, and the
mean register arrival moved by +4.4 ps at SS and -3.7 ps at FF.

Attempt 2: storage dealt out by entry
-------------------------------------

Settings: attempt 1's, with ``TILE_STORAGE_ORDER=entry``, gate masters ICGx3, ICGx4 and ICGx5
taken by the group's half perimeter in steps of 12 um (``TILE_GATE_SPAN=12``). After global
placement the FIFO's 4,608 registers are cut into 8 windows of about 16 registers of each
entry, and inside each window their places are dealt out again in serpentine rows of 8 by
entry and bit (``flow/lib/storage_order.tcl``), so that an entry's registers in a window lie
along two neighbouring rows and a bit's along a column. The registers are made legal and held,
the scan chains are stitched again along their new places, and the rest of the cells are
placed again around them. Each gate copy serves one window.

Runs at the clock step on release 1.1's floorplan, as above, with the TT clock pin slew that
attempt 1 missed:

.. list-table::
   :header-rows: 1

   * - storage, gates
     - HPWL after detailed placement (um)
     - clock power (mW)
     - register arrival at SS (ps)
     - worst / median clock pin slew at TT (ps)
   * - bit order, groups of 16, ICGx3 (attempt 1)
     - 119,704
     - 5.64
     - 218.0 to 252.6
     - 78.0 / 61.9
   * - bit order, ICGx2 to x5 by span
     - 119,704
     - 5.75
     - 217.8 to 241.3
     - 53.9 / 43.9
   * - entry order, rows of 16, groups across windows
     - 151,118
     - 4.77
     - 215.2 to 250.6
     - 55.7 / 36.3
   * - entry order, rows of 8, groups inside windows, ICGx2 to x4
     - 146,639
     - 4.64
     - 210.5 to 240.9
     - 49.9 / 31.8
   * - the same, ICGx3 to x5 (attempt 2)
     - 146,639
     - 4.79
     - 208.5 to 240.2
     - 44.9 / 24.3

The entry order lengthens the data wires by about a fifth (HPWL 146,639 um against 119,704 um),
and the placer's routability estimate of the second placement read 7.2 of overflow against
0.18 for the first. The first trial held the registers where the deal put them, overlapping,
and the placer diverged (GPL-0305); they are made legal first since. With groups of 16 from
bisection over the whole span, a group could take registers of two windows; with each copy
inside its window and rows of 8, the worst clock pin slew at TT fell to 44.9 ps.

The tile was built with these settings from release 1.1's floorplan to its ECO stage and
signed off (the ``a2`` build of commit 7150251). Detailed routing took as many passes as release 1.1's, with
fewer markers at each (10,993, 1,864, 1,363, 29, 4, 4 and 0, against 13,455, 2,131, 1,472,
77, 5, 5 and 0).

.. code-block:: text

   PASS  clocks       slew/func/TT 43.697 ps (at most 60), filter.region_enable[7]$_SDFFE_PP0P_/CLK; 0 of 5929 pins over
   equiv registers 2 of 5929 registers' next states differ from the synthesised netlist: engine.eng_data[124], fifo.bank[3].entry[8].word[124]
   SIGNOFF FAIL binning_tile (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, record

.. list-table::
   :header-rows: 1

   * - tile, sign-off figures
     - release 1.1
     - attempt 1
     - attempt 2
   * - setup / hold (ps)
     - +24.8 / +10.1
     - +32.2 / +10.0
     - +37.0 / +9.5
   * - skew (ps)
     - 43.4
     - 59.6
     - 35.8
   * - mean register arrival, SS / FF (ps)
     - 240.5 / 141.5
     - 244.9 / 137.8
     - 233.8 / 136.2
   * - worst clock pin slew at TT (ps)
     - 39.2
     - 99.2
     - 43.7
   * - clock network (mW)
     - 12.19
     - 5.94
     - not run (4.91 estimated, see below)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The equivalence and gate-level failures came from the scan chains being stitched again after
the tree, not from the storage order or the gates. ``restitch_by_clock_net`` moved the input
of the first buffer after the chain's old last flop to its new last flop. In this build that
buffer was a repair buffer that also drove two loads of the old flop's own output (its hold
path and its read path), so those loads came to another flop. A comparison of every cell
input's driver, through buffers, against the netlist before placement found exactly these two
pins changed after the clock step, and none after placement. The chains now cut the old path
after the last buffer that drives other loads and move only the rest. The clock step of this
build run again with that change on its own placement (8 threads, as built) left no cell input
changed. Because the virus workload failed at gate level, the power check did not run; the
same estimate as above (gates open, the routed layout's extraction, TT) gave 4.91 mW of clock
against 5.95 mW for attempt 1's routed layout.

The top with its local plan
---------------------------

The top was built with ``TOP_CLOCK_PLAN=local`` from release 1.1's placement and tile views,
through its ECO stage (the ``a1`` build, at commit 3d9d5a8 for the top). Its power check, with each tile at attempt 1's
18.09 mW (``signoff run signoff/gudja_pd.toml --only power``):

.. code-block:: text

   total 170.2 mW on the run test=power_virus_workload, mode func, corner TT
   annotated 100 % (at least 95), of 107035 pins

.. list-table::
   :header-rows: 1

   * - top's own cells (mW)
     - release 1.1
     - local plan
     - target
   * - clock network
     - 16.96
     - 6.14
     - 8.5
   * - registers
     - 9.29
     - 9.63
     -
   * - logic
     - 9.76
     - 9.72
     -
   * - total
     - 36.01
     - 25.49
     - 27
   * - whole strip
     - 227.15
     - 170.21 (tiles of attempt 1)
     - 180

Flat timing (``make flat-timing`` with the netlists and extractions named):

.. list-table::
   :header-rows: 1

   * - tile, top
     - setup SS (ps)
     - hold FF (ps)
     - spread SS (ps)
     - tile spread SS (ps)
     - tile offset SS / FF (ps)
   * - release 1.1, release 1.1
     - +26.4
     - +8.2
     - 80.4
     - 43.4
     - 35.4 / 15.4
   * - release 1.1, local plan (first ECO round)
     - -6.2
     - not run
     - 96.7
     - 43.4
     - 45.0 / not run
   * - attempt 1, local plan
     - -31.6
     - +10.0
     - 110.8
     - 59.6
     - 47.1 / 25.6
   * - attempt 2, local plan
     - -30.1
     - +9.7
     - 77.2
     - 35.8
     - 36.0 / 25.3

With attempt 2's tile the clock budgets hold at both corners, and shift hold at FF is +9.7 ps.
Setup misses at SS on ``eng_credit`` into ``engine.credit_pulse`` of ``tile_0`` to ``tile_3``
(worst -30.1 ps in ``tile_3``). With release 1.1's tile under the same top the miss is 6.2 ps,
so both the top's local plan and the new tiles take from that path. The tile's own budget for
``eng_*`` inputs (550 ps after the clock, in its sign-off configuration) lets a tile use more
of the cycle than the top leaves, and the top's own registers now come 12.5 ps earlier than
in release 1.1 (710.4 against 722.9 ps at SS in flat timing). The ``eng_credit`` flow budget
and the tile's input budget have to be set again from this top, as the design review's PR-2
asks.

Attempt 3: attempt 2 rebuilt, with a finer root delay and the top's root region held
---------------------------------------------------------------------------------------

Why attempt 2's flat setup missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of attempt 2's flat timing, reported in full (``report_checks -format
full_clock_expanded``) in an OpenSTA session of its own that read what ``make flat-timing``
reads (both netlists, each extraction, the SS Liberty and the ``func`` constraints, with the
gates' SE held at 0); the session's script was not kept in the repository. Against release
1.1's build:

.. list-table::
   :header-rows: 1

   * - ``eng_credit[3]`` into ``tile_3/engine.credit_pulse``, SS
     - release 1.1
     - attempt 2's tile, attempt 1's top
   * - input launch (mean of all registers + 470 ps)
     - 1263.1 ps
     - 1250.2 ps
   * - port to tile pin: buffers, delay
     - 6, 164 ps
     - 9, 258 ps
   * - tile pin to D: buffers, delay
     - 1 and the AND, 94 ps
     - 2 and the AND, 114 ps
   * - slack
     - +65.2 ps
     - -30.1 ps

All the added buffers are hold buffers. The top's flow repairs ``eng_credit`` hold against its
own registers' mean arrival, and with the local plan those came 12.5 ps (SS) and 20.7 ps (FF)
earlier than in release 1.1 in flat timing (710.4 against 722.9 ps, 458.2 against 478.9 ps), so
the top added three more. Attempt 2's tile added one of its own (``hold7787``), which the top,
built on release 1.1's tile views, did not see. With everything built on its own views, the
second cause goes; the first is a cause in the top's clock plan.

The flat hold of ``eng_credit`` at FF shows the extra margin: +50.1 ps worst with attempt 2's
tile under attempt 1's top, against +33.9 ps for release 1.1. The top alone (an OpenROAD session of its own on
its routed database and extraction, with release 1.1's tile views and the ``func``
constraints, not kept in the repository) read +47.7 ps
there against +45.8 ps for release 1.1, and setup at SS +23.9 ps against +69.8 ps.

Changes
~~~~~~~

* The tile's root delay: after the buffers of about 15 ps each, each root buffer is sized,
  the last one first, to whichever of ``TILE_CLOCK_TRIM_MASTERS`` (BUFx2 to BUFx12f, LVT)
  brings the mean register arrival nearest the target. At the clock step of attempt 2's
  placement this sized the last buffer to BUFx5 and gave 233.7 ps against 234.7 ps, where
  attempt 2 stopped at 229.1 ps.
* The top's root region: with ``TOP_ROOT_TARGET_PS`` (set by the local plan to release 1.1's
  root region arrival at the clock step, 861.2 ps at SS and 587.8 ps at FF), the root
  region's chain is set against that arrival instead of the tiles, its last buffer is sized
  to the master nearest it at both corners, and the groups beside the tiles are set again
  against the result. The local plan's root region tree scales less from SS to FF than
  release 1.1's (its arrival is 0.67 of SS at FF against 0.68), and a buffer adds about 0.6
  of its SS delay at FF, so no chain can meet both corners: the nearest, seven BUFx4f, gives
  868.4 / 577.3 ps, +7.2 and -10.5 ps from the goal (six gave 855.7 / 569.3 ps, -5.5 and
  -18.5 ps, in the first round of the same build); none of the trim masters came nearer.
* The scan chain fix of flow/lib/scan.tcl (above) is in this build.

The tile
~~~~~~~~

Built from release 1.1's floorplan with attempt 2's settings and these changes through its
ECO stage, views and scan flush, and signed off (the ``a3`` build, commit 35ff353 for the
tile; 8 threads). Its placement came out the same as attempt 2's: the clock step read the same
arrivals before the root delay (gated 196.5 ps, free 200.2 ps). Detailed routing: 10,934,
1,748, 1,253, 47, 4, 4 and 0 markers.

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 345 s
   PASS  rtl          5 of 5 items passed, 346 s
   PASS  power        3 of 3 items passed, 487 s
   PASS  clocks       10 of 10 items passed, 550 s
   PASS  ir           2 of 2 items passed, 769 s
   PASS  gatesim      20 of 20 items passed, 811 s
   SIGNOFF FAIL binning_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

From its report: clock slew at TT 44.304 ps (at most 60, 0 of 5929 pins over); IR drop at the
landings 0.48371% on VDD and 0.43171% on VSS (at most 0.7); setup +60.4 ps and hold +10.0 ps;
skew 34.1 ps; mean register arrival after the clock pin 239.0 ps at SS and 139.8 ps at FF
(release 1.1: 240.5 and 141.5), and in the views' ``.clock`` files 224.5 / 166.1 / 133.4 ps at
SS / TT / FF (release 1.1: 225.5 / 167.4 / 134.8); mutants 30 of 30 and 20 of 20; coverage
100% of lines and 98.3% of branches; routing, DRC and LVS without a fault. The scan flush of
both chains passes (8,919 shift cycles), the floorplan check passes, and SLVT is 3.3% of the
cells.

``record`` fails because runs/signoff.csv holds release 1.1's figures (power, setup slack,
cell area, wire length and timed endpoints differ by more than its tolerance); a release
build records them again with ``--record``.

The top
~~~~~~~

Built with ``TOP_CLOCK_PLAN=local`` on attempt 2's tile views (those of attempt 3's tile were
not yet written when it started) from synthesis through its two ECO rounds (the ``a3t``
build, commit e472ad5 for the top; 6 threads to routing, 10 in the ECO stage). Its placement
was run again from release 1.1's floorplan. The whole sign-off run then read attempt 3's tile
views and the tile's own run:

.. code-block:: text

   PASS  power        4 of 4 items passed; each binning_tile counts with the 16.9 mW of its own run
   PASS  slack        setup/func/SS +22.1 ps (eng_credit[3] to tile_3/eng_credit); hold/func/FF +10.1 ps
   PASS  ir           drop/VDD 1.1016 % (at most 1.7); drop/VSS 1.132 % (at most 1.7)
   FAIL  clocks       slew/func/TT: 77.319 ps (at most 60), receive.storage[12].word[119]$_DFFE_PP_/CLK; 1720 of 6071 pins over
   FAIL  lvs          gds/cells: binning_tile is not drawn as in its library
   FAIL  drc          gds/cells: binning_tile is not drawn as in its library
   SIGNOFF FAIL gudja_pd (not signed off): 25 passed; failed: drc, lvs, clocks, levels, record

``lvs`` and ``drc`` fail because the top's GDS holds attempt 2's tile, merged from the views
it was built on, while the run compares it with attempt 3's; ``levels`` because the tile's
run failed ``record``, and ``record`` because runs/signoff.csv holds release 1.1's figures.
The clock slew miss is the top's own: each copy of the receive buffer's and local queue's
gates is an ICGx3 that drives 16 registers of one entry, which the bit-sliced storage spreads
over up to about 45 um, as attempt 1's tile did. Mutants 30 of 30 and 20 of 20, coverage 100%
of lines and 99.3% of branches, routing 0 violations.

.. list-table::
   :header-rows: 1

   * - power under the virus workload (mW)
     - release 1.1
     - attempt 3
     - target
   * - tile, total
     - 23.893
     - 16.898
     - 18.0
   * - tile, clock network (``clock_power_mw``)
     - 12.19
     - 4.914
     - 6.0
   * - top's own cells, total
     - 36.01
     - 25.549
     - 27
   * - top's own cells, clock network
     - 16.96
     - 6.157
     - 8.5
   * - whole strip (the top's power check)
     - 227.15
     - 160.74
     - 180

The tile's groups by scripts/power_breakdown.py: clock buffers 1.762 mW (124 cells), dummy
loads 0.083 mW (43), clock gates 3.069 mW (437 copies), registers 8.554 mW, logic 3.430 mW.
The top's: clock buffers 2.997 mW (318), dummy loads 0.106 mW, gates 3.055 mW (256 ICGx3),
registers 9.568 mW, logic 9.825 mW.

Flat timing (``make flat-timing`` on both levels' final netlists and extractions; the
``eng_credit`` hold row from the session of its own described above, on the same inputs at
FF):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 3
     - limit
   * - setup at SS (ps)
     - +26.4
     - -0.6 (``eng_credit[3]`` into ``tile_3/engine.credit_pulse``)
     - 0
   * - hold at FF, func and shift (ps)
     - +8.2
     - +3.3 (``spine.c_rdata[23]``)
     - 0
   * - worst ``eng_credit`` hold at FF (ps)
     - +33.9 (b4a9d04)
     - +40.1 (``tile_0``)
     - 0
   * - spread across the hierarchy, SS / FF (ps)
     - 80.4 / 50.4
     - 92.0 / 59.2
     - 100
   * - tile spread at SS (ps)
     - 43.4
     - 34.1
     - 80 (budget 60)
   * - largest tile offset, SS / FF (ps)
     - 35.4 / 15.4
     - 34.7 / 24.9
     - 40
   * - mean arrival of the top's own registers, SS / FF (ps)
     - 722.9 / 478.9
     - 718.4 / 463.2
     - within 5 of release 1.1

The ``eng_credit`` path into ``tile_3`` still carries eight hold buffers in the top against
five in release 1.1. The top alone (the same kind of session, with attempt 3's tile
views) reads +45.2 ps of ``eng_credit`` hold at FF where flat timing reads +40.1 ps, so the
difference that the flow's margin of 35 ps was set for (about 30 ps on release 1.0) is now
about 5 ps, and the repair leaves one buffer more than hold needs on ``tile_3``'s path. The
margin is now 20 ps with the local plan (``TOP_ENG_CREDIT_HOLD_PS``, flow_budgets.tcl).

Other own checks on attempt 3: the scan flush of all 18 chains passes (9,126 shift cycles),
the four-state reset check passes, the top's floorplan check passes, and SLVT is 3.3% of the
tile's cells and 3.6% of the top's. ``make ir-report`` passes: at 1.25 times the virus power
the worst placement is ``tile_1`` on VSS at 1.734% against 3% (release 1.1: 2.359%), and the
shares at the virus power are 0.904% for the top at the landings and 0.536% for the tile's own
drop. ``make handoff`` stops on this build, as it should: its check finds that the top was
built with attempt 2's tile views (``binning_tile_ff.clock`` and the rest), which are not the
final tile's, so no hand-off views were written.

The ``eng_credit`` margin of 20 ps, before the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was routed again from attempt 3's clock step with the margin of 20 ps (the ``a3u``
build, commit b19918e, 8 threads), and its ECO stage was stopped unrun so that the work could
land. Flat timing (``make flat-timing``, ``func`` only, for the setup column; the session of its
own described above for the ``eng_credit`` hold) on both tops as routed, before their ECO
stages, with attempt 3's tile:

.. list-table::
   :header-rows: 1

   * - top before its ECO stage
     - worst ``eng_credit`` hold at FF (ps)
     - worst ``core_clk`` setup at SS (ps)
   * - margin 35 ps (``a3t``)
     - +15.5 (``tile_2``)
     - +18.6
   * - margin 20 ps (``a3u``)
     - +0.7 (``tile_2``)
     - +6.4

Before the ECO stage the flat hold follows the margin almost ps for ps, and lies about 20 ps
under it; on ``a3t`` the first ECO round's hold repair began at the tiles' ``eng_credit``
pins (-14.6 ps at ``tile_2`` in its own view), had put in 12 buffers when its worst endpoint
moved elsewhere, and the flat hold after both rounds was +40.1 ps. Whether the margin of 20 ps leaves enough after the
ECO stage has not been measured. (Both of these layouts also miss the ``scan_in`` bound of the
``path delay`` group by about 31 ps, at ``tile_7``'s scan input; on ``a3t`` the ECO stage
repaired it, to +92.0 ps after the stage.)

The typical workload on attempt 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make typical-power`` on attempt 3's final databases (the same run as on release 1.1,
``random_traffic`` seed 1, override off):

.. list-table::
   :header-rows: 1

   * - mW at TT
     - release 1.1
     - attempt 3
   * - top's own cells
     - 11.488
     - 10.794
   * - each tile
     - 3.395 to 3.605
     - 4.479 to 4.670
   * - a tile's clock group
     - 1.134 to 1.160
     - 2.092 to 2.100
   * - whole strip
     - 39.705
     - 47.585

The typical workload's power rose by 7.9 mW, against the target that it must not rise. In this
workload most of the FIFO's entries are idle and their gates closed. Release 1.1's gates sat at
the root of the storage's trees, so a closed gate stopped its 16 leaf buffers; the local plan
moves every gate copy to its registers, and the tree that reaches the 437 copies never stops.
By the power files of the two runs, a tile's clock buffers draw 1.845 mW (167 cells) in this
workload against 1.137 mW (1,396 cells) in release 1.1, and the copies 0.255 mW against 0.022
mW for 53 gates.

At the clock step on attempt 3's placement, with every gate held open (virus) or closed
(placement parasitics, TT, the tile's clock group; scripts of the run record's earlier
experiments):

.. list-table::
   :header-rows: 1

   * - tile's clock at the clock step (mW)
     - gates open
     - gates closed
   * - release 1.1 (its own placement and tree)
     - 11.6
     - 1.11
   * - attempt 3
     - 4.79
     - 2.07
   * - copies behind the entry's own gate (``TILE_GATE_NESTED=1``)
     - 6.06
     - 1.04
   * - the stock tree behind each entry's gate, storage in the entry order
     - 9.06
     - 1.08
   * - copies behind the entry's own gate, groups of 32 (``TILE_GATE_GROUP=32``)
     - 5.27
     - 1.04
   * - the same, with a tree behind every gate
     - 5.75
     - 1.05

Keeping each entry's gate at the root of its copies brings the closed-gate figure back to
release 1.1's, but draws 1.3 mW more with the gates open and puts the gated registers about
80 ps later, so that the whole tree lands 48 ps after the arrival the top was built against.
It is a setting of the flow (``TILE_GATE_NESTED``) and has not been built further. With groups
of 32 registers (ICGx4 and ICGx5 by span) the copies fall to 288 and the clock to 5.27 mW with
the gates open, with 1.04 mW closed, but the filter's gates, which have no more than 32
registers and so are not split, then drove their registers with no tree (241 ps of clock
slew at TT, 512 pins over 60 ps), and the mean arrival was 286.4 ps against 234.7 ps. With the
gates that are not split given to the tree builder as well, the worst clock slew at TT is
33.8 ps, the clock 5.75 mW open and 1.05 mW closed, and the mean arrival 285.7 ps; the whole
tile's power at the same default activity rose by 2.3 mW against attempt 3's tree, about 1 mW
of it in logic: the clock step's repair put in 1,775 hold buffers against 732 on attempt 3's
tree, whose cause in the nested tree's skew has not been traced further.

What stands
-----------

* Attempt 3 meets every power target under the virus workload: the strip draws 160.74 mW
  (target 180), each tile 16.898 mW with 4.914 mW of clock (18.0 and 6.0), the top's own
  cells 25.549 mW with 6.157 mW of clock (27 and 8.5).
* Its tile passes every sign-off check but ``record``, and its own checks (scan flush,
  floorplan, SLVT), with the mean register arrival within 1.5 ps of release 1.1's at SS and
  FF.
* It is not a release candidate as built. It misses three targets: the top's clock slew at TT
  (77.3 ps against 60), flat setup at SS by 0.6 ps on ``eng_credit`` into ``tile_3``, and the
  typical workload's power, which rose from 39.705 to 47.585 mW. The mean arrival of the top's
  own registers is 4.5 ps early at SS and 15.7 ps early at FF, so the chains were solved again
  and the latency in the integration notes has to be written again from the release build.
* Since this build: the top's gate copies take ICGx3 to x5 by span (49.9 ps of clock slew at
  the clock step, against 72.5 ps), and the top repairs ``eng_credit`` hold 20 ps before the
  budget in place of 35 (routed, before its ECO stage, flat hold of +0.7 ps on ``eng_credit``).
  Neither has been built through the ECO stage, nor with the other.
* The typical workload needs the tree to the gate copies to stop when an entry is idle.
  Keeping the entry's own gate at the root of its copies does that at the clock step (1.04 mW
  with the gates closed against release 1.1's 1.11 mW), but draws 6.06 mW with them open
  (target 6.0) and puts the tile's registers 48 ps after the arrival the top is built
  against. The stock tree on the entry order draws 9.06 / 1.08 mW. Nested gates with groups
  of 32 and a tree behind every gate draw 5.75 / 1.05 mW at the clock step, the only plan so
  far within both workloads' clock figures there, with little room under 6.0 mW, 1,043 more hold buffers than attempt 3's tree at
  the clock step, and a tile insertion about 51 ps later,
  which the top's chains, its ``eng_credit`` margin and the integration notes' latency would
  have to follow.
* The top's down-sizing was not tried (0.20 mW by the census).
* The hand-off views of attempt 3 were not written: ``make handoff`` stopped on the mixed views.
