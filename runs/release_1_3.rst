Release 1.3: the AHB request at an hresetn fall
================================================

Release 1.3 is release 1.2 with one fault of the AHB slave mended and the release of
``hresetn`` timed against ``hclk``. It is signed off at both levels by one ``make signoff``
on a clean checkout of 54df75e with an empty build folder (Clean build, below), with every
own check passed and the release bars passed at both levels. An earlier ``make signoff``, of
64a8eeb, failed the top's ``electrical`` check at one pin of a net that the trunk spacing
mend had routed again (Build, below); 4582808 mends the mend, and a second top run on a
copy of that build showed the mend (Second top run, below).

Fault
-----

The slave's ``request`` was cleared only by its internal reset, at an ``hclk`` edge, and it
is raised at an edge. A request raised at the edge before an ``hresetn`` fall therefore
stayed up for the whole cycle after the fall, long enough for the ``core_clk`` side to see
it at two edges and take it, and a fall inside the setup window of the raising edge could
raise it with whatever the reset master then drove on ``ahb_wdata``. Either way a write that
the ``core_clk`` side had not taken at the fall was made. *Gudja-PD interface*, Meeting
requests, says that such an access is never made.

The ``func`` constraints bounded ``hresetn`` by a maximum delay of one ``core_clk`` period,
with no clock and no hold check, so nothing related the pin's release at the data-phase
registers' clears to ``hclk``. The crossing entry of those registers said that the release
meets only an edge at which the master is still in reset. That is untrue of the first edge
with the pin high, where the interface captures a transfer (design review DR-16).

Mends
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 64a8eeb
     - ``hresetn`` clears ``request`` asynchronously, as it clears the four data-phase
       registers and the ``hclk`` reset synchronizer. The crossing takes a request only
       after seeing it high at two successive ``core_clk`` edges, so a request withdrawn
       before then is never made. ``hresetn`` joins the AHB inputs in the ``func``
       constraints (900 ps, as the locked port limits now give it), and its clockless
       bound goes. The crossing entry and the specification's reset section say what is
       true now.
   * - 4582808
     - the trunk spacing mend routes a rerouted net's upright guides longer than 20 um on
       M5, and no longer only its M7 guides (Build, below)

With the budget, sign-off times the release at the seven clears. On the first build's top
(below) recovery had +942.1 ps at SS, and removal +53.3, +31.9 and +19.0 ps at SS, TT and
FF, all at the synchronizer's second stage. The assertion is not timed through the clears:
on release 1.2's routed top with the new constraints, OpenROAD's timer found no path from
``hresetn`` through a clear to ``ahb_readyout``.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - the request cleared at an edge (the RTL before 64a8eeb)
     - after
   * - ``make ahb-reset-sim``, withdraw bench: a write to ``START_SEQUENCE`` whose request
       rises at edge a+1, ``hresetn`` low from 50, 200, 500 or 900 ps after that edge to
       50 ps after edge a+3, the master driving 0xdeadbeef and IDLE from the fall
     - ``core write 2 word 1 data 0x11111111``, START_SEQUENCE 0x11111111 against 0x33333333,
       AHB RESET WITHDRAW CHECK FAIL
     - no write of the withdrawn access, then a write and a read served; PASS
   * - the same with the fall 50 ps before edge a+1 and 100 ps of logic in front of the D
       inputs of ``request`` and its access fields
       (``tests/cases/ahb_request_logic_delay.patch``)
     - the same write of 0x11111111; FAIL
     - ``request 0, access fields word 1 write 1 data 0x11111111`` at edge a+1, no write; PASS

The bench first checks that each run is the case meant. At the fall the synchronized
request must still be low, and in the second case the access fields must have been loaded
at edge a+1, which shows that the fall met that edge's setup window. Without the delay
patch the second case is refused. ``tests/test_ahb_reset_withdraw.py`` runs both cases on
the design and on ``tests/cases/ahb_request_synchronous_clear.patch`` (the RTL before the
mend), and feeds the check an unknown line and an empty path. The data that the mutant
writes depends on the delay model. The committed patch delays ``ahb_wdata`` too, so it
writes 0x11111111, and a model that delays only the controls writes 0xdeadbeef. Both runs
are two-state, with ideal delays and one ``core_clk`` phase (the first ``core_clk`` edge
398 ps after edge a+1).

The function checks of the top on 64a8eeb's RTL (``make top-function``) passed. Mutants
scored all 100% and control 95.0%, with ``spine.b_config_override`` stuck at 0 surviving, as
in earlier runs. A clean-clone ``.ci/run`` with an empty HOME passed on df765a6 (6 targets,
0 failed).

Build
-----

``make signoff THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12
TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9`` ran on a clean checkout of 64a8eeb with an empty
build folder from 12:20 UTC. The tile's sources are release 1.2's. Its routed netlist and
database, abstract, three timing views and clock files came out byte for byte the same as
release 1.2's, the clock slew mend swapped one leaf buffer again, and its whole run gave
SIGNOFF PASS with 27 checks (the lock check now runs too) and release 1.2's figures. The
top's base route ended with no marker, its ECO stage ran two rounds, and the trunk spacing
mend found two M7 pairs beside the trunk:

.. code-block:: text

   trunk spacing mend: net8302 stands 71 nm from core_clk_leaf_core_clk_group_0_19_net on M7 near (11.088, 255.120) um
   trunk spacing mend: eco_slew_11012991 stands 69 nm from core_clk_leaf_tile_7_1_net on M7 near (13.392, 970.352) um
   trunk spacing mend: 2 nets routed again with 1 M7 guides on M5: eco_slew_11012991, net8302
   trunk spacing mend: no M7 pair closer than 72 nm beside a wire wider than 32 nm

The top's whole run then failed one check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 89 s
           fail slew/func/SS: 1 pins over; worst place8302/A 0.3707 ns (at most 0.32)
   SIGNOFF FAIL gudja_pd (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``net8302`` runs from ``place8303`` (BUFx3, at y = 193 um) past ``tile_1``'s
``record_data[88]`` to ``place8302`` at y = 348 um. Its guides from the ECO's global route
have no M7 but hold a 91 um run on M3 and 65 um on M5, and the router had taken part of the
net up to M7 on its first pass, which is how it came beside the trunk. Routed again on the
same guides, it followed them, and 91 um of M3 at three times M7's resistance gave 370.7 ps
at the far load. 4582808 moves such runs to M5.

Every other check of the top's whole run passed: setup +7.4 ps (``tile_0/eng_ready`` to
``eng_ready[0]``), hold +10.0 ps, clock slew 51.2 ps at TT, IR drop 1.576%, 224.6 mW, 23,966
cells after synthesis, drc and lvs.

Second top run
--------------

The build folder was copied, and a clean checkout of 4582808 ran on the copy: ``make
top-eco-route`` (the ECO's second round of routing again from its saved global route, at 12
threads), ``make top-trunk-spacing-mend``, the top's scan map and flush, and ``make
signoff-top``. The routing passes repeated the first build's marker counts (487, 2, 2, 0),
and the mend found the same two pairs:

.. code-block:: text

   trunk spacing mend: 2 nets routed again with 1 M7 guides and 1 long M3 guides on M5: eco_slew_11012991, net8302
   trunk spacing mend: no M7 pair closer than 72 nm beside a wire wider than 32 nm

``place8302/A`` read 234.6 ps at SS on the flow's extraction, against 370.7 ps before.
``make signoff-top`` at 4582808 then gave SIGNOFF PASS at the top:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 98 s
   PASS  drc          3 of 3 items passed, 1566 s
   SIGNOFF PASS gudja_pd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3, first top run
     - release 1.3, second top run
   * - setup at SS (sign-off)
     - +2.8 ps
     - +7.4 ps
     - +7.4 ps (``tile_0/eng_ready`` to ``eng_ready[0]``)
   * - hold at FF (sign-off)
     - +10.1 ps
     - +10.0 ps
     - +10.0 ps
   * - ``hresetn`` recovery at SS, removal at FF
     - not timed
     - +942.1 ps, +19.0 ps
     - +942.1 ps, +19.0 ps
   * - worst data slew at SS
     - 315.1 ps
     - 370.7 ps (failed)
     - 319.1 ps (``_40601_/A``)
   * - clock slew at TT
     - 46.0 ps
     - 51.2 ps
     - 51.2 ps
   * - IR drop (top's share)
     - 1.576%
     - 1.576%
     - 1.576%
   * - virus power, strip
     - 224.33 mW
     - 224.65 mW
     - 224.65 mW
   * - flat setup at SS, hold at FF
     - +22.2 ps, +8.0 ps
     - +30.3 ps, +8.0 ps
     - +29.9 ps, +8.0 ps
   * - spread at SS, tile offset at SS
     - 83.0 ps, 36.9 ps
     - 82.6 ps, 32.3 ps
     - 82.6 ps, 32.3 ps

The reset simulation, the scan flush of the top's 18 chains (9,117 shift cycles), the
floorplan checks and the SLVT shares (3.3% and 4.1%) passed after both top runs.
The IR report passed in both (worst 2.181%, VSS at ``tile_1``, 0 of 20 rows over), and
hand-off wrote 35 files with a manifest, the second time from a checkout at 4582808.

Clean build
-----------

``make signoff THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12
TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9`` ran on a clean checkout of 54df75e (whose flow,
constraints, RTL and scripts are 4582808's) with an empty build folder, from 18:46 UTC to
23:57 UTC. Every database that it wrote up to the top's ECO stage is byte for byte the first
build's: the tile's base and final databases, netlists and views, and the top's base
database. The ECO stage's routing passes repeated the first build's marker counts, and the
trunk spacing mend found the same two pairs:

.. code-block:: text

   trunk spacing mend: 2 nets routed again with 1 M7 guides and 1 long M3 guides on M5: eco_slew_11012991, net8302
   trunk spacing mend: 1 short M7 jogs at a rule's width narrowed
   trunk spacing mend: no M7 pair closer than 72 nm beside a wire wider than 32 nm

The top's final database is byte for byte the second top run's, and ``make pictures`` on
this build wrote both committed pictures byte for byte. Both whole runs passed:

.. code-block:: text

   SIGNOFF PASS binning_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gudja_pd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures are the second top run's: setup +7.4 ps (``tile_0/eng_ready`` to
``eng_ready[0]``), hold +10.0 ps, ``hresetn`` recovery +942.1 ps at SS and removal +53.3,
+31.9 and +19.0 ps at SS, TT and FF, worst data slew 319.1 ps (``_40601_/A``) at SS, clock
slew 51.2 ps at TT, IR drop 1.576% (VSS at ``tile_1``), 224.65 mW for the strip, 23,966
cells after synthesis. The tile's are release 1.2's (setup +2.1 ps, hold +9.6 ps, 23.56 mW).
The own checks all passed: flat timing (setup +29.9 ps at SS, hold +8.0 ps at FF; spread
82.6 and 56.0 ps, tile offset 32.3 and 14.3 ps), the reset simulation, the IR report (worst
2.181%, VSS at ``tile_1``, 0 of 20 rows over), hand-off (35 files with a manifest, from the
checkout at 54df75e), the scan flush of both levels (the tile's 2 chains, 8,919 shift
cycles; the top's 18, 9,117), the floorplan checks and the SLVT shares (3.3% and 4.1%). The
release bars (``signoff run --release`` at each level on this build's databases) passed: 28
checks at the tile and 30 at the top, whose ``record`` check found the figures of
runs/signoff.csv unchanged.

The worst data slew stays 0.9 ps under its limit. The runs repeat only at the thread counts
above.
