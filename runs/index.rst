Runs
====

Each row is a run that decided something. Slack is at the slow corner with 5% derates and
28 ps of setup uncertainty, from placement parasitics and ideal clocks unless the stage says
otherwise. Hold is at SS and FF. Overflow is that of global routing or of the placer's
routability estimate. A dash marks a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``tile_synthesis.rst``
     - tile, 8 and 6 and 9 entries
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,365 at 8, 3,679 at 9
   * - ``tile_placement.rst``
     - tile, 8 entries
     - detailed placement
     - +175.8
     - 0
     - +8.6 / +0.6
     - 0.18
     - -
     - 3,713
   * - ``tile_fifo_fences.rst``
     - tile, 8 entries
     - global placement, diverged with fences
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``tile_ci.rst``
     - tile, CI variant
     - global placement and early checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``tile_placement_nine.rst``
     - tile, 9 entries
     - detailed placement
     - +130.1
     - 0
     - +9.0 / -0.5
     - 0.03
     - -
     - 4,072
   * - ``tile_scan_chains.rst``
     - tile, 9 entries
     - scan chains stitched at placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``tile_clock_tree.rst``
     - tile, 9 entries
     - clock tree and hold repair
     - +113.7
     - 0
     - +32.0 / +10.0
     - -
     - -
     - 4,597
   * - ``top_synthesis.rst``
     - top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,567 own
   * - ``top_placement.rst``
     - top
     - detailed placement and setup repair
     - -359
     - -2,990
     - +8.5
     - -
     - -
     - 4,261 own
   * - ``top_route_probe.rst``
     - top
     - global routing probe, before the tree
     - -
     - -
     - -
     - M2 and M3 overflow
     - -
     - -
   * - ``top_port_gates.rst``
     - top
     - detailed placement and setup repair
     - +4.3
     - 0
     - +8.3
     - -
     - -
     - 4,359 own
   * - ``tile_route.rst``
     - tile, 9 entries
     - detailed routing, stopped after three passes
     - +8.5 at global route
     - 0
     - +9.9 at global route
     - 0
     - 1,757
     - 4,621
   * - ``top_clock_tree.rst``
     - top
     - clock tree, scan chains and hold repair
     - -116
     - -6,990
     - +10.5 / +5.8
     - -
     - -
     - -
   * - ``top_global_route.rst``
     - top
     - global routing, stopped without converging
     - -
     - -
     - -
     - not printed
     - -
     - -
   * - ``tile_global_route_layers.rst``
     - tile, 9 entries
     - global routing with M2 and M3 derated, detailed routing not started
     - 0 at global route
     - 0
     - +10.0 (repair margin)
     - 0
     - -
     - -
   * - ``tile_route_final.rst``
     - tile, 9 entries
     - routed to GDS, final report and whole sign-off run
     - +76.6 (sign-off, SS)
     - 0
     - +28.2 / +2.3 (sign-off)
     - 0
     - 0
     - 4,648
   * - ``top_clock_trunk.rst``
     - top, 90 um root region
     - clock trunk, scan chains and hold repair
     - -1.5
     - -1.5
     - +9.2
     - not converged
     - -
     - -
   * - ``top_spine_column.rst``
     - top, 140 um root region, 16 um spine column
     - global routing and repair
     - +1.8 at the tree
     - 0
     - +1.0 at the tree
     - 0 (was 35,726 and 12,647)
     - -
     - -
   * - ``top_route.rst``
     - top, 16 um spine column
     - routed to GDS and whole sign-off run
     - -15.0 (sign-off, SS)
     - -45.5
     - -12.5 at FF (sign-off)
     - 0
     - 126 router, 4 deck
     - 5,074 own
   * - ``tile_clock_layers.rst``
     - tile, clock buffers BUFx4f to BUFx12f, clock nets on M3 to M6
     - routed to GDS and whole sign-off run
     - +26.5 (sign-off, SS)
     - 0
     - +11.0 / -1.3 (sign-off)
     - 0
     - 0
     - 4,385
   * - ``top_clock_balance.rst``
     - top, balanced trunk and binary tree
     - global routing
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``top_scan_repair.rst``
     - top, scan repair after stitching
     - global routing
     - +0.1 at global route
     - -
     - -
     - 0
     - -
     - -
   * - ``top_closure.rst``
     - top, edge-sampled reset, balanced trunk, scan repair
     - routed to GDS and whole sign-off run
     - -11.7 (sign-off, SS)
     - -39.2
     - -0.2 at FF (shift)
     - 0
     - 0 router
     - -
   * - ``eco_stage.rst``
     - top of ``top_route.rst``, ECO stage
     - ECO routed
     - +2.9 (SS)
     - -
     - -7.0 at FF
     - -
     - 124 router
     - -
   * - ``eco_stage.rst``
     - tile of ``tile_clock_layers.rst``, ECO stage with slew sizing on the extraction
     - ECO routed and whole sign-off run (SIGNOFF PASS)
     - +26.5 (sign-off, SS)
     - 0
     - +10.1 (worst corner)
     - -
     - 0 router
     - 4,388.1
   * - ``top_spine_grid.rst``
     - top, first rebuild (M7 pair), ECO and whole sign-off run
     - ECO routed and whole sign-off run
     - +9.8 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 1 router
     - 5,044
   * - ``top_spine_grid.rst``
     - top, final build (M5 pairs, final tile master), first ECO attempt
     - base routed; ECO routed
     - +1.1 at global route
     - 0
     - +10.0 at global route
     - 0
     - 0 router (base), 437 (ECO)
     - -
   * - ``top_spine_grid.rst``
     - top, final build, ECO in two rounds with routing sessions of their own, whole sign-off run (SIGNOFF PASS)
     - ECO routed and whole sign-off run
     - +6.0 (sign-off, SS)
     - 0
     - +9.1 (worst corner)
     - 0
     - 0 router
     - 5,012.8
   * - ``ir_report.rst``
     - both levels, final databases, per-placement IR report
     - IR report
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``top_spine_grid.rst``
     - top, trunk rule's M7 spacing at six times the minimum, from the final build's clock step
     - routed, no ECO
     - flat -4.7 (fe_data), -65.4 (scan_in)
     - -
     - -
     - 0
     - 0 router
     - -
   * - ``release_1_0.rst``
     - both levels, release build from a clean checkout of 1702d97
     - routed, ECO stage, whole and release sign-off runs, own checks
     - tile +24.8, top +11.5 (sign-off)
     - 0
     - tile +10.1, top +10.0 (sign-off); flat -1.9 at FF
     - 0
     - 0 router
     - tile 4,388.1, top 5,017.1
   * - ``top_eng_credit_hold.rst``
     - top, ``eng_credit`` inputs repaired against a minimum delay 20 ps earlier, clean build of deca078
     - routed, no ECO (top); tile whole and release sign-off runs
     - flat -12.1 (scan_in, before the ECO)
     - -12.1
     - flat +0.5 at FF (``eng_credit`` into tile_3); +12.4 at global route
     - 0
     - 0 router
     - -
   * - ``top_eng_credit_hold.rst``
     - top, ``eng_credit`` budget 35 ps and tile pins held to 320 ps in the ECO, build of b4a9d04
     - routed, ECO stage, whole sign-off runs of both levels, own checks (no release run)
     - top +11.4 (sign-off); flat +26.4 at SS
     - 0
     - top +10.1 (sign-off); flat +8.2 at FF, ``eng_credit`` +33.9
     - 0
     - 0 router
     - top 5,036.1
   * - ``clean_build.rst``
     - both levels, ``make signoff`` of 0081b0a from an empty build folder, with stages dated by content
     - tile routed, ECO stage and whole sign-off run; top to detailed routing (stopped)
     - tile +24.8 (sign-off); top +0.39 at global route
     - 0
     - tile +10.1 (sign-off); top +10.02 at global route
     - 0
     - tile 0 router
     - tile 4,388.1
   * - ``clean_build.rst``
     - both levels, ``make signoff`` of 91f0dea from an empty build folder on a new machine,
       then the release bars (release 1.1)
     - routed, ECO stage, whole and release sign-off runs, own checks (5 h 16 min)
     - tile +24.8, top +11.4 (sign-off); flat +26.4 at SS
     - 0
     - tile +10.1, top +10.1 (sign-off); flat +8.2 at FF
     - 0
     - 0 router
     - tile 4,388.1, top 5,036.1
   * - ``tile_ir_landings.rst``
     - tile
     - sign-off ``ir`` check alone, on the 91f0dea build's tile
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``power_recovery.rst``
     - tile, top
     - attempt 1 routed and signed off at the tile (clock slew missed), attempt 2 routed,
       attempt 3 routed and signed off at both levels (the top's clock slew, flat setup by
       0.6 ps and the typical workload missed)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``release_1_2.rst``
     - both levels, release 1.2: ``make signoff`` of 3068b06 from an empty build folder, the
       tile's clock slew mend of 9294a62, ``make signoff-top`` of f38d341 (top FAIL, six
       checks); then ``make signoff`` of 521d4c9 with the ECO stages mended (top FAIL on 7 M7
       spacing markers beside the trunk), the trunk spacing mend of 6466299, and ``make
       signoff-top`` of 6466299
     - routed, ECO stage, trunk spacing mend, own checks; both levels signed off with their
       release bars
     - tile +2.1, top +2.8 (sign-off); flat +22.2 at SS
     - 0
     - tile +9.6, top +10.1 (sign-off); flat +8.0 at FF
     - 0
     - tile 0, top 0
     - tile 4,386.6, top 5,093.8
   * - ``release_1_3.rst``
     - both levels, release 1.3: ``make signoff`` of 64a8eeb from an empty build folder (top
       FAIL on one slew pin), on a copy of that folder the trunk spacing mend of 4582808 and
       ``make signoff-top``, then ``make signoff`` of 54df75e from an empty build folder and
       the release bars
     - routed, ECO stage, trunk spacing mend, own checks; both levels signed off by the
       clean build of 54df75e, with their release bars
     - tile +2.1, top +7.4 (sign-off); flat +29.9 at SS
     - 0
     - tile +9.6, top +10.0 (sign-off); flat +8.0 at FF
     - 0
     - tile 0, top 0
     - tile 4,386.6, top 5,039.2
