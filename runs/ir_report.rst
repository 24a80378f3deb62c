Per-placement IR report on the final databases
==============================================

``make ir-report`` inside the release build's ``make signoff`` (*Release 1.0: make signoff
from a clean checkout*, commit 1702d97), on the ECO variants of both levels that it built. The report, its CSV and the maps are build products in
``build/ir_report``; the excerpt below is copied from ``ir_report.txt``, and the three maps
in ``runs/images`` are copies of the report's own pictures, written by
``scripts/ir_report.py``.

.. code-block:: text

   workload: power_virus_workload of the testbench on the final netlists of both levels,
     core_clk cycles 3711 to 7711 of the run (4000 cycles, 3499.9 to 7271.9 ns), starting
     500 cycles into the bench's delivery-rate window
   pins with the workload's activity: tiles 100.00 to 100.00%, top 99.90% (the analysis stops below 95%)
   power at the typical corner: top's own cells 35.35 mW, tiles 24.73 to 24.73 mW each, 233.2 mW in all
   top feed points: signoff/gudja_pd.toml, bumps in 2 columns at x = 23.3, 67.3 um
     VDD: 21 bumps, 100 um pitch along a column, each on 2 M9 straps over 16 um, 378 points
     VSS: 21 bumps, 100 um pitch along a column, each on 2 M9 straps over 16 um, 378 points
   tile feed: 200 landings a rail on each placement, VDD x = 14.9 to 63.5 um, VSS x = 14.0 to 62.6 um
   shares at the virus power (not judged here): top at the landings 1.256% (locked 1.9%), tile's own 0.665% (locked 0.5%)

   rail    placement  top_mv  top_pct  own_mv  own_pct  sum_pct  scaled_pct  limit_pct  result
    VDD       tile_7    8.02    1.146    4.66    0.665    1.812       2.265        3.0    pass
    VDD  root region    8.69    1.241    0.00    0.000    1.241       1.552        3.0    pass
    VSS       tile_1    8.79    1.256    4.42    0.631    1.888       2.359        3.0    pass
    VSS  root region    9.81    1.402    0.00    0.000    1.402       1.752        3.0    pass

   worst: VSS tile_1 2.359% at place4197 (3.38, 62.10 um)
   IR REPORT PASS: 0 of 20 rows above the limit

The other placements lie between 2.103% and 2.148% (VDD) and 2.300% and 2.350% (VSS) at
1.25 times the virus power, and the top's columns read 1.164% (VDD) and 1.025% (VSS) at the
virus power. On the stage-by-stage build of *Top rebuilt with spine straps, hold repair at
global route and the ECO stage* (commit 75b44a2) the worst row was the same, at 2.358%. On
the layouts of *Top rebuilt with the edge-sampled reset, the balanced trunk and the scan
repair* the same report gave 3.073% on VSS in the top's columns at the spine's stage B
cluster (15.3, 473.0 um); with the M5 pairs in the spine column the row left the pending
list.

.. image:: images/ir_map_worst_tile_VSS.png
   :alt: tile_1's own VSS drop fed at the top's landings (white crosses), worst at the west edge under the spine band

.. image:: images/ir_map_worst_tile_VDD.png
   :alt: tile_1's own VDD drop fed at the top's landings

.. image:: images/ir_map_top_VSS.png
   :alt: the top's own cells, VSS, with the feed points in white and the tiles dark

The tile's own share (0.665% VDD, 0.631% VSS) is above the sign-off check's 0.304% for the
tile because the report feeds the tile only at the top's M7 landings, which stop 14 um short
of its west edge (the spine's band), while the sign-off check feeds the tile along the whole
of its M6 pins. The top's sign-off ``ir`` check on the same database read 1.595% (11.16 mV)
as its worst cell anywhere in the top, at the virus power, against its share of 1.9%; the
report reads the top at the tile landings and at the top's own cells, with M8 and M9 at the
extraction rules' resistances. Both methods are in *Gudja-PD integration notes*, section IR
report.
