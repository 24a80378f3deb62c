Top routed to GDS
=================

The strip of ``top_spine_column.rst`` (16 um spine column, 140 um root region) was routed
from its global route with ``make top-route`` at 6 threads and finished with
``make top-final``. Detailed routing stopped at its pass limit of 20 with 126 markers
after 52 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - time (min)
     - violations after it
   * - 0
     - 14
     - 9,013
   * - 1
     - 18
     - 1,189
   * - 2
     - 8
     - 725
   * - 3
     - 5
     - 200
   * - 4 to 19
     - under 1 each
     - 175 falling to 126

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 126.
   [INFO ANT-0002] Found 0 net violations.
   Total number of vias = 359153.

Every marker lies between x = 80 and 85 um, at the east edge of a tile (84.716 um) and in
the 5 um port column beside it, on M4, M5 and M6. Each names a tile and a net there:

.. code-block:: text

   Metal Spacing M6 41, M4 25, M5 25; EndOfLine M6 16, M4 9; EolKeepOut M6 7; Short M6 3
   Metal Spacing, inst:tile_4 net:net1046, (84.754, 687.216) - (84.805, 687.240) on M4

These are the engine pins. Each tile has 130 of them on its east edge on M4 and M6, at the
pitch of the tile's tracks, and their wires leave them east through the port column to the
die edge. From pass 4 on, the router moved only a few of them a pass. A wider port column,
or pins on alternate tracks, are the candidates for the next run; neither was tried here.

Whole sign-off run
------------------

``signoff run signoff/gudja_pd.toml`` at 6 threads on this layout, after the tile's whole run
(``tile_route_final.rst``), took 30 minutes. Seven checks passed outright, among them
bench, coverage, mutants (30 of 30 and 20 of 20) and size; most of the others failed only on
pending rows that the routed layout made stale. The misses that stand:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -15.0 ps at SS on five ``fe_data`` inputs; hold -12.5 ps at FF on
       ``crossing.core_reset_copy`` to ``spine.b_config_valid[2]/SI``; removal -64.3 ps at SS
       in shift on ``core_rst_n`` to the spine stages' synchronizers; hold -775 ps in shift
       from ``hclk`` into the crossing's D pins
   * - electrical
     - slew 3.235 ns at ``scan_out_gate_1/B``, 111 pins over at SS, all on ``scan_en``
       behind the chains stitched after the tree; scan ports without a buffer
   * - routing, drc, lvs
     - 126 router markers, four deck markers and three shorts to VDD at the tiles' engine
       pins
   * - ir
     - VDD 2.152%, VSS 2.174% against 1.9%, at the trunk's branch buffers beside spine
       stages B and C
   * - crossings, structure
     - 108 crossings and 8 unread AHB inputs not yet listed in the configuration

Clocks passed: the top's own registers have 67.2 ps of skew at their worst corner and the
registers on port paths lie within 43.2 ps of the mean, with 880 ps of latency at SS.
The whole design has 205,100 cells at all levels, 282 mW under the virus workload.

The configuration then listed the crossings by scheme and the unread inputs, and the shift
constraints dropped the hold checks from ``hclk`` at the crossing's D pins, which no scan
flop captures in that mode. A run of ``--only structure,crossings,slack,exceptions,sdc,
constrained,clocks`` on the same layout passed structure, crossings, clocks, constrained,
exceptions and sdc. Slack stays open with the misses of the table, except that the worst hold
in shift is now the -12.5 ps of the scan input path, as in func.
