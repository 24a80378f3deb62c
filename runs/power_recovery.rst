Power recovery for release 1.2
==============================

Release 1.1 (the 91f0dea build) draws 227.15 mW under the virus workload at TT: 23.89 mW in
each tile and 36.01 mW in the top's own cells. The target of release 1.2 is 180 mW, each tile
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

What stands
-----------

* The power targets are within reach: attempt 1 already met the strip (170.2 mW) and the top
  (25.5 mW, clock 6.1 mW), and missed the tile by 0.09 mW (18.09 mW, clock 5.94 mW).
  Attempt 2 draws about 1 mW less clock in the tile on the estimate, with faster clock edges.
* Attempt 1 fails the clock slew limit and flat timing, and is not a candidate.
* Attempt 2 needs a build with the chain fix, its power check, and its tile mean register
  arrival moved by about +7 ps at SS and +5 ps at FF (the root delay comes in steps of about
  15 ps at SS, so the last step needs a smaller cell).
* The ``eng_credit`` setup miss in flat timing needs the tile's ``eng_*`` input budget and the
  top's ``eng_credit`` flow budget set again on the local top.
* The top's down-sizing was not tried (0.20 mW by the census).
* Not run on either attempt: the typical workload after the change, the IR report, the
  four-state reset simulation, the hand-off views and the top's whole sign-off run.
