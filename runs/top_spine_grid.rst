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

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      6      0      4      0      1      0
   EOL                  3      3      0      2      0      3      0      2
   Metal Spacing        6      8      0      1      0     15      0      2
   Short               33    185      0     21      0     60      0      0
   eolKeepOut          36     19      0      9      0     18      0      0

The repair session's own figures after the ECO, with the new nets estimated, were setup
+1.8 ps, hold +10.1 ps and TNS 0. No sign-off run was made on the final build: the ECO
variant fails routing, and the session ended before a run on the base variant, which has
the slew and shift-mode misses that the ECO is there to mend. The IR drop with the M5 pairs,
the tile master and the slew splits are therefore not judged yet.

Open
----

- The ECO's route on the final top. Next: read the DRT-1231 pin from the router's log
  rather than from the Tcl error, which holds only the message number, so that only that
  pin's nets are routed again, and route the rest with the flow's own settings.
- A whole sign-off run, ``make flat-timing``, ``make top-scan-sim``, ``make ir-report`` and
  ``make handoff`` on the final top, none of which ran on it.
