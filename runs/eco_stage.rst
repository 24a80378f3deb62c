Post-route ECO stage
====================

Each level now has an ECO stage after the final report of its routed run. ``make top-eco``
and ``make tile-eco`` (``flow/eco.mk``) read ``6_final.odb`` and ``6_final.spef`` of the
routed variant (``base`` by default, ``ECO_SOURCE_VARIANT``) and work in a flow variant of
their own (``eco`` by default, ``ECO_VARIANT``). The stage refuses to run when the two
variants are the same, so the routed run it starts from is never written.

The repair session (``flow/gudja_pd/eco.tcl``, which the tile's ``flow/binning_tile/eco.tcl``
sources) reads the extraction at both corners and the level's functional constraints after
the tree. It removes the fillers, opens incremental global routing and runs
``repair_design`` with the scan controls released from their case analysis, then
``repair_timing`` for setup and hold with the flow's margins. A hold endpoint that
``repair_timing`` leaves gets a delay cell in front of its pin alone
(``insert_buffer -load_pins``), when the pin has at least 50 ps of setup slack. Unchanged
cells are locked while the new and resized ones are legalized. Every net whose pins
changed, or that reaches a new, resized or moved cell, loses its wires, and detailed
routing runs on the result. Fillers go back in and the session writes ``6_1_fill.odb``. The
flow's own ``do-6_report`` and ``do-gds`` then extract it and write ``6_final.odb``,
``.def``, ``.v``, ``.spef`` and ``.gds`` of the ECO variant.

When nothing needs repair, no cell changes, no net is routed again and only the fillers are
placed again, so the ECO variant holds the routed database with a fresh extraction.

Run on the previous routed top
------------------------------

The stage was run on the previous complete routed top (variant ``prev``, the layout of
``top_route.rst``) with its tile views, at 4 threads::

   make top-eco ECO_SOURCE_VARIANT=prev ECO_VARIANT=eco_prev THREADS=4 \
     TOP_TILE_VIEWS=$PWD/build/gudja_pd/tile_views_prev TILE_VIEW_SOURCE=build/binning_tile/views_prev

The log shows the four threads and the previous views
(``read_liberty -corner slow .../tile_views_prev/binning_tile_ss.lib``). The repair took
under a minute:

.. code-block:: text

   [INFO RSZ-0034] Found 80 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 78 buffers in 76 nets.
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0046] Found 58 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   eco: hold at tile_7/eng_credit left, setup slack 13.082202
   eco: hold at tile_6/eng_credit left, setup slack 24.125813
   eco: 157 cells changed, 288 nets to route

Detailed routing took 55 minutes (pin access 2.7 minutes, the first pass about 25, the
second about 20), since the router works over the whole strip however few nets changed. It
ended at its pass limit of 20 with 124 markers, against 126 on the routed top. No DRT-1231
stop occurred, so the retry on it is not exercised. The final report and GDS merge took
3 minutes.

Each figure below is from a session of its own, one corner and one mode, on the database
and its extraction (``openroad`` with ``read_db``, ``read_spef`` and the mode's SDC after
the tree, at 2 threads). ``prev`` is the routed top, ``eco_prev`` the ECO's output.

.. list-table::
   :header-rows: 1

   * - figure
     - prev
     - eco_prev
   * - setup, SS func
     - -15.0 ps, 5 endpoints (``fe_data[109]``)
     - +2.9 ps
   * - hold, FF func
     - -12.5 ps, 9 endpoints (``spine.b_config_valid[2]/SI``)
     - -7.0 ps, 2 endpoints (``tile_7/eng_credit``, ``tile_6/eng_credit``)
   * - hold, SS func
     - -0.3 ps, 1 endpoint
     - +28.7 ps
   * - hold, FF shift
     - -12.5 ps (``spine.b_config_valid[2]/SI``)
     - -2.4 ps (``tile_7/eng_credit``)
   * - removal, shift, SS and FF
     - -64.1 and -46.6 ps (``spine.a_synchronizer``)
     - -65.1 and -47.7 ps
   * - slew over 320 ps, SS func
     - 112 pins, worst 3,235 ps at ``scan_out_gate_1/B``
     - 16 pins, worst 373 ps at ``_39728_/Y``
   * - capacitance, SS shift
     - 8 pins over
     - none
   * - router markers
     - 126
     - 124

Open
----

- ``tile_7/eng_credit`` and ``tile_6/eng_credit`` keep their hold miss at FF (-7.0 and
  -4.0 ps in func, -2.4 ps at ``tile_7`` in shift), because the same port path has only 13 and 24 ps of
  setup slack at SS, so the delay cell was not put in. The tile's hold requirement on
  ``eng_credit`` is the cause, and it needs a change of the tile's budget or of the top's
  port path, not an ECO buffer.
- 16 pins at SS stay over the slew limit, the outputs of spine stage C that drive
  ``tile_6`` and ``tile_7``. ``repair_timing`` and ``repair_design`` here evaluate changed
  nets without estimated parasitics (EST-0027, wire load models) and did not see these
  nets. An ``estimate_parasitics`` ahead of ``repair_design`` is the next candidate and
  was not tried.
- The removal misses of ``core_rst_n`` and ``hresetn`` at the reset synchronizers in shift
  are not touched, since the repair session times the functional mode only, where both
  resets carry no hold or removal check. A second session on the shift constraints is needed
  for them.
- ``make tile-eco`` was not run.
- The slew figures above count output and input pins as the timer lists them, which
  sign-off may count differently. No ``signoff run`` was made on the ECO's output, since
  the configuration points at the base variant.

Run on the rebuilt tile
-----------------------

``make tile-eco THREADS=4`` on the tile of ``tile_clock_layers.rst`` (hold -1.3 ps at FF on one
input, 21 pins over the slew limit at SS):

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   eco: 42 cells changed, 84 nets to route
   [ERROR DRT-1231] Pin fifo.bank\[1\].entry\[2\].word\[122\]$_DFFE_PP_/D does not have access point
   eco: DRT-1231, 26927 more nets routed again
   [INFO DRT-0199]   Number of violations = 248.

The repair saw 5 of the 21 slew misses, since it worked on estimated wires (EST-0027) and
not on the extraction. Detailed routing of the 84 nets stopped on a pin without an access
point, so the stage's fallback routed every signal net again. The stage took 2 hours 38 minutes at
4 threads beside a top route, and ended its 20 passes at 248 markers (Metal Spacing 59 on M1
and 172 on M2, 8 shorts), against 0 in the tile's own route. The ECO variant was not taken:
sign-off reads the base variant, and ``make signoff`` does not run the stage until it
routes clean. Next: repair on the extracted parasitics, and give the router the new cells'
neighbours rather than every net when an access point is missing.

Second run on the rebuilt tile
------------------------------

Three changes went into the stage before ``make tile-eco`` ran again at 4 threads on the same
routed tile:

- Slew misses are read from the extraction (``report_check_types -max_slew`` with the SPEF
  of both corners loaded), and the driver of each net over the limit is sized up within its
  family, to the first drive of at least twice its own, before ``repair_design`` runs. The
  FIFO read position's flops (``SDFHx1``) drive their repair buffers and a scan input
  directly.
- The tree's root nets keep the double spacing of their rule from the flow's routing, and
  routed again with the rule, they held the 59 M1 and 172 M2 spacing markers against the
  rails in every pass of the first run. The untouched nets now leave the tree builder's
  rules (``CTS_NDR_*``), and the top's trunk keeps its own.
- On DRT-1231 the nets of the named pin's cell and of every cell within 2, 5 and then 10 um
  of a changed cell lose their wires, instead of every net; the stage fails after the third
  try.

.. code-block:: text

   eco: slew driver fifo.read_position[4]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L
   eco: slew round 1, 5 drivers, 5 sized up
   eco: slew round 2, 0 drivers, 0 sized up
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   eco: 41 cells changed, 92 nets to route
   eco: 112 untouched nets routed without their non-default rule
   [INFO DRT-0199]   Number of violations = 389.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.

Five drivers sized up (three read position flops and two NAND2 gates) took every one of the
21 slew misses away in one round, and the 36 hold buffers came from the flow's margin of
10 ps. Detailed routing ended clean in its fourth pass after 11 minutes, and the whole stage
took about 25 minutes. The repair session's own figures, on the extraction with the new nets
estimated:

.. list-table::
   :header-rows: 1

   * - figure
     - routed tile
     - ECO
   * - setup, SS
     - +26.6 ps
     - +26.6 ps
   * - hold, worst corner
     - -1.1 ps (``record_data[88]``)
     - +10.1 ps
   * - pins over the slew limit, SS
     - 21, worst 428.1 ps at ``place4743/A``
     - none
   * - router markers
     - 0
     - 0

The tile's abstract written from the ECO's database is the same file as the one the top was
placed with, byte for byte. The clock insertion is 225.5 / 167.4 / 134.8 ps at SS / TT / FF
(225.6 at SS before). ``make tile-scan-sim TILE_VARIANT=eco`` passed (2 chains, 8,919 shift
cycles).

``signoff run signoff/binning_tile.toml -j 6`` on this variant failed only on the pending
rows for slack and slew, under which nothing failed any more. With the rows removed, the run
with ``--record`` ended SIGNOFF PASS (27 passed; setup +26.5 ps, hold +10.1 ps, 23.9 mW), and
its figures are in ``runs/signoff.csv``.
