# Gudja-PD

Gudja-PD is the primitive distributor of one die of a two-die GPU. It merges the die's own
record stream from the geometry front end and the peer die's stream from the die-to-die flit
layer in global sequence order, and broadcasts each 128-bit record over a pipelined spine to
eight binning tiles. Each tile keeps the records whose bounding box overlaps one of its eight
screen rectangles and drains them to its raster engine over a credit port. The block is built
in ASAP7 at 1.06 GHz as two levels: the hardened tile `binning_tile`, placed eight times, and
the top `gudja_pd`, a strip of about 12:1 between the L2 column and the raster-engine column.

![gudja_pd routed: the root region at the south, tile_0 to tile_7 in one column, the spine column on the west side](doc/images/gudja_pd.png)

The picture of the routed top is written by `scripts/layout_picture.tcl`, and `make pictures`
writes the routed tile's (doc/images/binning_tile.png). Both are of release 1.3's clean build
(`make pictures` on it wrote the committed files byte for byte).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). The table of runs is [runs/index.rst](runs/index.rst).

**Release 1.3.** Release 1.3 is release 1.2 with the AHB slave's request withdrawn at an
`hresetn` fall (64a8eeb), so that a write the `core_clk` side has not taken when the pin
falls is never made, and with `hresetn` given the AHB inputs' 900 ps budget in `func`, so
that sign-off times its release at every clear against `hclk`. Its tests are `make
ahb-reset-sim` and tests/test_ahb_reset_withdraw.py (a2b9693). It is signed off: one `make
signoff` on a clean checkout of 54df75e with an empty build folder built both levels to GDS
and gave SIGNOFF PASS at `binning_tile` with 27 checks and at `gudja_pd` with 29, with every
own check passed, and the release bars then passed at both levels, with 28 and 30 checks
(runs/release_1_3.rst). The figures below come from that build unless their row names
another release. Its tile is byte for byte release 1.2's. An earlier `make signoff`, of
64a8eeb, failed only the top's `electrical` check, on a net that the trunk spacing mend had
routed on a long M3 guide; 4582808 routes such guides on M5.

**Release 1.2.** Release 1.2 is release 1.1 with three mends (runs/release_1_2.rst): a
tile's engine credit count holds at 255 instead of wrapping at the 256th grant, `hresetn`
clears the AHB slave's data-phase registers at once, as it clears its reset synchronizer, so
that no pulse leaves a waiting access to be made twice, and the slave's assertion
`error_two_cycles` lets a reset cut an ERROR response. It is signed off at both levels, with
SIGNOFF PASS at `binning_tile` with 26 checks and at `gudja_pd` with 29, every own check
passed, and the release bars passed at both levels. It was built in one build folder in
steps. `make signoff` on a clean checkout of 3068b06, from an empty folder, built both levels
to GDS. The tile was then signed off after a clock slew mend (9294a62, `make
tile-clock-mend`), and the top's whole run failed six checks, all traced to its ECO stage.
521d4c9 mends that stage. `make signoff` on a clean checkout of 521d4c9 redid both levels' ECO
stages; the tile's came out byte for byte the same. The top's whole run then failed only
`routing`, on M7 spacing beside the clock trunk. 34ceedf and 6466299 add a stage after the
top's ECO stage (`make top-trunk-spacing-mend`) that routes such nets again off M7, and
`make signoff-top` at 6466299 (the top's whole run and the own checks, the last step of
`make signoff`) signed the top off. The tile's release bars ran at 521d4c9 (28 checks) and the
top's at 392f4f4 (30 checks). The figures below are release 1.2's where their row
says so, and release 1.1's elsewhere. Since the trunk spacing mend's routing was run on a copy
of the ECO variant and copied in (runs/release_1_2.rst), no single `make signoff` has yet run
release 1.2 from an empty folder to the end.

**Release 1.1.** Release 1.1 is commit 91f0dea. One `make signoff` on a clean checkout of
that commit, with `build/` a link to an empty folder, built both levels from their sources to
GDS with the ECO stage and the views in 5 hours 16 minutes, with SIGNOFF PASS at
`binning_tile` with 27 checks and at `gudja_pd` with 29 and every own check passed, and the
release bars then passed at both levels, with 28 and 30 checks (runs/clean_build.rst).

Release 1.0 (commit 1702d97, runs/release_1_0.rst) gave SIGNOFF PASS and the release bars
at both levels, but one own check failed: flat timing missed hold by 1.9 ps at FF on one
`eng_credit` endpoint, so it was not signed off in full. Three changes to the top's flow
closed that miss and a flat setup miss that the first of them uncovered
(runs/top_eng_credit_hold.rst): 1853bf3 repairs the `eng_credit` inputs against a minimum
delay 35 ps before sign-off's budget, b4a9d04 holds the tiles' input pins to the 320 ps slew
limit of the cells behind them in the top's ECO stage, and 7b99828 copies a tile view to the
top only when its content differs. 0081b0a then dated each source by its content, so that a
`make signoff` that stops goes on from its last saved stage (runs/clean_build.rst).

**RTL freeze.** The RTL is frozen at commit 64a8eeb, which withdraws the AHB slave's request
at an `hresetn` fall and times the pin's release against `hclk`, for a failing test
(runs/release_1_3.rst); release 1.3's layout is built from it. The freeze before it was at
b738517, which holds the engine credit count at its largest value and lets `hresetn` clear
the AHB slave's data-phase registers at once, each for a failing test (runs/release_1_2.rst),
and before that at ab5046f, which made the core reset act at `core_clk` edges (design review
DR-19, DR-21, DR-22). An RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, tile, sign-off | 0.943 ns, WNS >= 0 | setup +2.1 ps, hold +9.6 ps (FF), both modes (release 1.1: +24.8 and +10.1) | tile sign-off run, release 1.3 (`make signoff` at 54df75e; the same as release 1.2's), runs/release_1_3.rst |
| core_clk at SS, top, sign-off | 0.943 ns, WNS >= 0 | setup +7.4 ps (at `eng_ready[0]`'s output budget), hold +10.0 ps (FF), both modes (release 1.2: +2.8 and +10.1) | top sign-off run, release 1.3's clean build (`make signoff` at 54df75e), runs/release_1_3.rst |
| `hresetn` release against hclk | recovery and removal >= 0 | recovery +942.1 ps at SS, removal +53.3, +31.9 and +19.0 ps at SS, TT and FF (at the `hclk` synchronizer's second stage), both modes | top sign-off run, release 1.3's clean build (`make signoff` at 54df75e), runs/release_1_3.rst |
| data slew, top | <= 320 ps | 319.1 ps at SS (`_40601_/A`) | top sign-off `electrical` check, release 1.3 |
| tile skew | <= 80 ps (budget 60 ps) | 51.2 ps at SS (release 1.1: 43.4) | tile sign-off run, release 1.2 |
| skew across the hierarchy | <= 100 ps | 82.6 ps at SS, 56.0 ps at FF (release 1.2: 83.0 and 56.1) | `make flat-timing`, release 1.3's clean build (`make signoff` at 54df75e), runs/release_1_3.rst |
| tiles against the top's registers | budget 40 ps | 32.3 ps at SS, 14.3 ps at FF (release 1.2: 36.9 and 17.7) | `make flat-timing`, release 1.3's clean build (`make signoff` at 54df75e), runs/release_1_3.rst |
| flat setup and hold | WNS >= 0 | setup +29.9 ps at SS, hold +8.0 ps at FF, both modes (release 1.2: +22.2 and +8.0; release 1.0: hold -1.9 ps on `eng_credit` into tile_4, missed) | `make flat-timing`, release 1.3's clean build (`make signoff` at 54df75e), runs/release_1_3.rst; the `eng_credit` fix in runs/top_eng_credit_hold.rst |
| delivery rate under the power virus | >= 99.5% | 100.00% | bench test=power_virus_workload |
| front end to engine port, tile_7 | <= 12 cycles | 10 | bench test=latency |
| credit return, tile_7 | <= 7 cycles | 6 | bench test=latency |
| tile cells | about 26,000 | 25,927 synthesized | tile sign-off run, release 1.3 |
| top's own cells | about 24,000 (specification, measured) | 23,966 synthesized (release 1.2: 23,994) | top sign-off run, release 1.3 |
| power under the virus workload | estimate 130 mW | tile 23.56 mW each, whole strip 224.65 mW (release 1.2: 23.56 and 224.33) | sign-off power checks, release 1.3 |
| tile utilization, aspect | 58%, about 1:1.6 | 68.73 x 108.67 um (7,468 um2, goal 7,500), 62.5% | tile sign-off run, release 1.3 |
| strip aspect, channels | about 12:1, <= 10 um | 89.79 x 1,046.46 um (93,958 um2, goal 94,500), 5.00 to 5.19 um between tiles | top sign-off run, release 1.3 (die); the tiles' boxes in its database (channels) |
| detailed routing | no marker | tile 0, top 0 (both after their ECO stage, the top's also after the trunk spacing mend) | sign-off `routing` checks, release 1.3 |
| static IR drop, tile's share at virus power, fed at the top's landings | <= 0.7% | 0.521% (release 1.1: 0.594%) | tile sign-off `ir` check at the landings, release 1.3 |
| static IR drop, top's share at virus power | <= 1.7% | 1.576% (11.0 mV, VSS at tile_1) | top sign-off run, release 1.3 |
| static IR drop per placement at 1.25 x virus power | <= 3% per rail | 2.181% (VSS, tile_1); every row passes | `make ir-report`, release 1.3's clean build (`make signoff` at 54df75e); method in runs/ir_report.rst |
| line and branch coverage | >= 90% | top 100% and 99.6%, tile 100% and 98.3% | sign-off coverage checks, release 1.3 |
| mutants caught | bars of the sign-off command | tile 30 of 30 and 20 of 20 with the tile-level bench (29 of 30 with the top's bench alone, as the release run counts), top 30 of 30 and 20 of 20 (two control mutants proved equivalent) | whole sign-off runs of both levels, release 1.3; release runs of release 1.3 |
| scan shift, every chain | no wrong bit | tile 2 chains (8,919 cycles) and top 18 chains (9,117 cycles) pass on the final netlists | `make tile-scan-sim`, `make top-scan-sim`, release 1.3 |
| four-state reset | no control output unknown after reset | none unknown from edge 3, with core_rst_n low from time zero | `make reset-sim`, release 1.3's clean build (`make signoff` at 54df75e), runs/release_1_3.rst |

## What is closed and what is open

Closed: the specification, the Murphi models, the reference model, the RTL of both levels
with the core reset acting at `core_clk` edges, the self-checking testbench with its
power-virus, latency and reset runs, constraints for `func` and `shift`, scan chains of both
levels, the four-state reset simulation, both levels signed off after their ECO stage (the
top's in two rounds, with its routing in sessions of their own so that DRT-1231 clears only
the wires near the named pin, an open on a net with a non-default rule is routed again, and
the M5 tracks beside the tiles' edges are closed), the trunk spacing mend after the top's
ECO stage, the per-placement IR report, the scan flush of all 18 chains, the hand-off views
of both levels (`make handoff`, 35 files with a manifest), release 1.1, and release 1.2: the
mends of the engine credit count, short `hresetn` pulses and `error_two_cycles`, each with a
test that fails before its mend and passes after it, laid out again and signed off at both
levels with their release bars. Release 1.3: the mend of the AHB slave's request at an
`hresetn` fall, with its timed tests, and the pin's release timed against `hclk` by sign-off,
signed off at both levels by one `make signoff` of 54df75e from an empty build folder, with
every own check and the release bars passed.

The top's ECO stage was mended for release 1.2 (521d4c9, runs/release_1_2.rst). Its first
build of release 1.2 left a clock trunk net open after the second round's routing, routed an
ECO net on the last M5 track before a tile (M4 spacing against the tile), kept short M7 jogs
of the trunk rule's 64 nm width that break the deck's M7.W.3, and missed clock slew at TT in
one spine register group and data slew on two long spine nets whose drivers it had sized.
The stage now checks every net with a rule for opens after the router and routes an open one
again, closes those M5 tracks while the router runs, narrows short trunk jogs to the layer's
width, sizes up the drivers of clock pins over 72 ps at the slow corner, and splits a slew
violator more than 100 um from its driver rather than sizing its driver.

Open: the power recovery. Release 1.1 draws 227.15 mW under the virus workload (each tile
23.89 mW, the top's own cells 36.01 mW), and the next release is to draw at most 180 mW with
every other target held. Its clock plans stand behind settings whose defaults build release
1.1's clock networks (`TILE_CLOCK_PLAN`, `TOP_CLOCK_PLAN`, `TILE_STORAGE_ORDER`, below), and
release 1.2 was built with the defaults. runs/power_recovery.rst records three attempts,
none signed off. The third (the tile of commit 35ff353, the top of e472ad5: gate copies
beside groups of 16 registers, the tile's storage dealt out by entry, the tile's root delay
trimmed to release 1.1's arrival and the top's root region set against release 1.1's) met
every power target: strip 160.74 mW, each tile 16.898 mW (clock 4.914 mW), the top's own
cells 25.549 mW (clock 6.157 mW). Its tile passed every sign-off check but `record` (the
recorded figures are release 1.1's). It missed three targets: the top's clock slew at TT
(77.3 ps against 60), flat setup at SS by 0.6 ps on `eng_credit` into `tile_3`, and the
typical workload's power, which rose from 39.705 to 47.585 mW because the tree to the gate
copies never stops when an entry is idle. The first two have changes in the flow since
(`TOP_GATE_SPAN`, `TOP_ENG_CREDIT_HOLD_PS`), not yet built together; no plan tried so far
meets the typical workload and the tile's clock target together. The locked shares of the IR
drop are 0.7% for the tile, fed at the landings, and 1.7% for the top. The weaknesses below
stay as listed.

Known weaknesses of the top's clock trunk and ECO stage, found while mending release 1.2's
top and not caught by any check. The trunk rule (flow/gudja_pd/route_layers.tcl) routes M7 at
64 nm with 64 nm of spacing. The kit's M7 spacing table asks 72 nm beside metal of that
width, and its LEF58 width table allows 32, 160, 288, 416 and 544 nm only. No check reads
the width table, and the deck's M7.W.3 measures only shapes under 641 nm tall. The router
keeps the rule's spacing side by side and not corner to corner, so `make
top-trunk-spacing-mend` mends corner pairs after the ECO stage by its own measure, which
reads M7 wires and via pads and not the small patches at wire ends. The mend at the source,
a rule at the table's spacing and an allowed width, needs the top routed again and was not
tried. The open check of the ECO's routing joins shapes that touch on a shared layer and
takes a pin as reached where a shape of its layer lies in the pin's box, so it is narrower
than sign-off's `lvs`. Release 1.3's top has its worst data slew at 319.1 ps at SS
(`_40601_/A`, against 320 ps), the ECO's second round's routing is not measured again, and
the four input pins of `tile_7` over 320 ps on release 1.1 (below) were not measured again on
release 1.2 or 1.3. The trunk spacing mend measures no slew after its own routing: it moves
a rerouted net's M7 guides and its upright guides longer than 20 um to M5, and sign-off's
`electrical` check is what shows a slew that the new route breaks. Release 1.2 was never
built by a single `make signoff` from an empty build folder to the end; release 1.3 was.

Known weaknesses found on release 1.1's final databases and not caught by any check: four
input pins of `tile_7` see more than the 320 ps slew that the top's ECO session sets as their
limit (worst `config_wdata[23]`, 351 ps at SS with sign-off's extraction), because the
second round's routing is not measured again and sign-off sets no limit at a tile's pins;
and the tiles' `scan_out` ports see up to 2.66 ns of slew in `shift`, where ports have no
slew limit (scripts/buffer_census.tcl).

Known weaknesses of the AHB slave, found by reasoning and while writing the tests of
release 1.2, and not caught by any check. The slave's assertions arm after 8 `hclk` edges of
its internal reset, and the bench's power-up gives fewer, so `error_two_cycles` and
`request_held` act only in `ahb_reset_in_error`, which holds `hresetn` low for 12 edges
first. `error_two_cycles` is not demanded while the internal reset is asserted, which covers
every ERROR response that a reset cuts and none that it does not. `make ahb-reset-sim`
covers three cases, each in a two-state simulation with ideal delays and one `core_clk`
phase: the pin reaching the data-phase registers 300 ps after the synchronizer with the
pulse between the take and the acknowledge, a fall 50 to 900 ps after the edge that raises a
waiting write, and a fall 50 ps before that edge with 100 ps of modelled logic in front of
the request's D inputs. It shows no metastability at the clears and no race between a clear
and a clock edge. The gate-level runs of
the tile's bench list (`engine_deep`) hang on a tile netlist from before 431125f.

Known weakness of the flow's settings: the flow's stages are redone when a file they read
changes, not when a setting given on make's command line changes. A build folder that holds
one clock plan's results keeps them when `make signoff` is run again with another plan's
settings (`TILE_CLOCK_PLAN`, `TOP_CLOCK_PLAN`, `TILE_STORAGE_ORDER` and the rest), so a build
with other settings starts from an empty build folder, as the release builds do.

Known weaknesses: the bench simulator has two states and no delays, so its edge checks of
the reset cannot see metastability or a change inside an edge's time step. The top's bench
cannot catch one tile mutant, the reset value of one bit of the tile's read-back register,
which reaches only the top's return path while its valid is low. The tile-level bench
(tb/binning_tile_tb.sv, an extra bench of the tile's sign-off) checks `config_rdata` at the
tile's own ports and catches it, but a release run counts the top's bench alone, so the
tile's release figure stays 29 of 30. Earlier runs of the top's mutation check gave 19 of 20 on control logic, with
`spine.b_config_override` stuck at 0 as the survivor and empty logs of its proofs (the CI
runs of 49db860 and 0081b0a, and a mutants-only run at `-j 2` on 0081b0a). By reasoning the
mutant changes no output: every gated register keeps its logic enable (specification, Clock
gating), so the override only opens gates. On the machine of the 91f0dea build, the
function check of a clean-clone `.ci/run` proved it equivalent, and the top's whole run set
it aside by the command's rule for logic that acts only in scan mode and drew another; both
gave 20 of 20. Why the earlier proofs ended empty was not found.

## Building and testing

The project needs the machine's EDA tools on `PATH` (`signoff`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog) and
the ASAP7 kit in `$PDK_ROOT`. The sign-off command `signoff` is the project's sign-off, and
only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command: model and check tests, function checks of both levels (bench, mutants and coverage), the tile flow to global placement with the early checks, the floorplan and SLVT checks, and the top's early checks |
| `make model` | the Murphi models (outside CI; installs `rumur`) |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-views` | the tile's abstract and timing views |
| `make signoff` | every level to GDS with its ECO stage, the sign-off command at each level (recorded in runs/signoff.csv), and the project's own checks and hand-off views on the final layouts; release 1.1's build ran `make signoff THREADS=12 TILE_ECO_THREADS=12 TOP_THREADS=12 TOP_ECO_THREADS=12 TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=9` (5 h 16 min from an empty build folder) |
| `make tile-clock-mend` | after the tile's ECO stage, the SLVT flavour for the leaf buffer of every register clock pin over 58 ps at TT, then the ECO variant's report and GDS again (run by `make signoff`) |
| `make top-trunk-spacing-mend` | after the top's ECO stage, routes again every net with an M7 shape closer than 72 nm to a wire of the trunk rule, on guides whose M7 and upright runs longer than 20 um are M5, then the ECO variant's report and GDS again (run by `make signoff`; writes nothing where it finds none) |
| `make signoff-top` | the top's whole sign-off run and the own checks, the last step of `make signoff`, to go on from there once both levels are built and the tile's run has passed |
| `make release` | the release bars of the sign-off command at both levels, on the databases that `make signoff` built |
| `make handoff` | the hand-off views of both levels with a manifest, in build/handoff |
| `make tile-eco`, `make top-eco` | the post-route ECO stage of each level, in the variant `eco` that sign-off reads |
| `make top-eco-round`, `make top-eco-route` | one round of the top's ECO (`make top-eco` runs two, into `eco_1` and then `eco`), and its detailed routing again from the global route that the round wrote |
| `make top-scan-sim`, `make flat-timing`, `make reset-sim`, `make ir-report` | the project's own checks: scan flush of every chain, flat timing with skew, four-state reset simulation, per-placement IR report |
| `make ahb-reset-sim` | the AHB slave and the crossing with an `hresetn` pulse that reaches the data-phase registers 300 ps after the reset synchronizer, with falls after the edge that raises a waiting write, and with a fall inside that edge's setup window behind 100 ps of modelled logic (also run by `make test`, through tests/test_ahb_reset_skew.py and tests/test_ahb_reset_withdraw.py) |
| `make typical-power` | power of the typical workload (`random_traffic`, seed 1, clock gates working) from one gate-level run of the whole strip, each tile apart, in build/typical_power |
| `make tile-feed-points` | the tile's sign-off feed points, written into signoff/binning_tile.toml from the landings of the top's M7 straps (every `make ir-report` checks them) |
| `make ... TILE_CLOCK_PLAN=local TOP_CLOCK_PLAN=local TILE_STORAGE_ORDER=entry` | the clock plans of the power recovery (runs/power_recovery.rst); the defaults (`stock`, `stock`, `bit`) build release 1.1. With the local plans the gate masters and spans (`TILE_GATE_MASTER`, `TILE_GATE_SPAN`, `TOP_GATE_SPAN`), the tile's root delay and its trim (`TILE_CLOCK_TARGET_PS`, `TILE_CLOCK_TRIM_MASTERS`), the top's root region goal (`TOP_ROOT_TARGET_PS`), the top's `eng_credit` hold margin (`TOP_ENG_CREDIT_HOLD_PS`) and nested gates in the tile (`TILE_GATE_NESTED`) are set in flow/binning_tile/config.mk and flow/gudja_pd/config.mk |

`build/` holds every output and is never committed. Keep it a link to a folder outside the
checkout, so that a new checkout can reuse it. `make signoff` first runs
scripts/source_dates.py, which dates each tracked file by the time its content was first seen
in that build folder (recorded in build/source_dates.json), so a stage is redone when its
inputs' content changes, not when a checkout gives them new dates. Each ECO stage keeps a
hash of what it reads (the source database, extraction and constraints, the flow's scripts and
constraints, the tile views at the top, its settings; scripts/eco_inputs.sh) in eco.inputs,
and runs again only when that hash changes. A `make signoff` that stops restarts from the
last saved stage. An empty build folder builds everything.
