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
writes the routed tile's (doc/images/binning_tile.png). Both are of release 1.2's build.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). The table of runs is [runs/index.rst](runs/index.rst).

**Release 1.2, not signed off.** Release 1.2 is release 1.1 with three mends
(runs/release_1_2.rst): a tile's engine credit count holds at 255 instead of wrapping at the
256th grant, `hresetn` clears the AHB slave's data-phase registers at once, as it clears its
reset synchronizer, so that no pulse leaves a waiting access to be made twice, and the
slave's assertion `error_two_cycles` lets a reset cut an ERROR response. Its build from an
empty build folder signed off the tile and not the top. `make signoff` on a clean checkout
of 3068b06 built both levels to GDS with their ECO stages and stopped at its test of the
tile's sign-off run, which had failed on clock slew at TT by 0.13 ps at one pin. 9294a62
adds a scripted stage after the tile's ECO stage (`make tile-clock-mend`) that gives that
pin's leaf buffer its SLVT flavour without touching the wires. It ran on the tile's routed
database before the top's ECO stage began, and the tile's views of all three corners came
out byte for byte the same, so the top's earlier stages stand for 9294a62 too. With the
commands of `make signoff` at 9294a62, the tile's views, scan flush and whole run then gave
SIGNOFF PASS (26 checks), and its release bars passed (28 checks). `make signoff-top` at
f38d341 (the top's whole run and the own checks, the last step of `make signoff`) gave
SIGNOFF FAIL at the top, with 23 checks passed and six failed. The tile's stages up to
routing were run in the same build folder from 431125f, whose tile sources, flow and
constraints are the same in content. The top's release bars were not run. The last release
signed off at both levels is still release 1.1, whose RTL lacks the mends.

**Release 1.1.** Release 1.1 is commit 91f0dea. One `make signoff` on a clean checkout of
that commit, with `build/` a link to an empty folder, built both levels from their sources to
GDS with the ECO stage and the views in 5 hours 16 minutes, with SIGNOFF PASS at
`binning_tile` with 27 checks and at `gudja_pd` with 29 and every own check passed, and the
release bars then passed at both levels, with 28 and 30 checks (runs/clean_build.rst). The
figures below are from that build unless their row names release 1.2's.

Release 1.0 (commit 1702d97, runs/release_1_0.rst) gave SIGNOFF PASS and the release bars
at both levels, but one own check failed: flat timing missed hold by 1.9 ps at FF on one
`eng_credit` endpoint, so it was not signed off in full. Three changes to the top's flow
closed that miss and a flat setup miss that the first of them uncovered
(runs/top_eng_credit_hold.rst): 1853bf3 repairs the `eng_credit` inputs against a minimum
delay 35 ps before sign-off's budget, b4a9d04 holds the tiles' input pins to the 320 ps slew
limit of the cells behind them in the top's ECO stage, and 7b99828 copies a tile view to the
top only when its content differs. 0081b0a then dated each source by its content, so that a
`make signoff` that stops goes on from its last saved stage (runs/clean_build.rst).

**RTL freeze.** The RTL is frozen at commit b738517, which holds the engine credit count
at its largest value and lets `hresetn` clear the AHB slave's data-phase registers at once,
each for a failing test (runs/release_1_2.rst). The freeze before it was at ab5046f, which
made the core reset act at `core_clk` edges (design review DR-19, DR-21, DR-22). An RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, tile, sign-off | 0.943 ns, WNS >= 0 | setup +2.1 ps, hold +9.6 ps (FF), both modes (release 1.1: +24.8 and +10.1) | tile sign-off run, release 1.2, runs/release_1_2.rst |
| core_clk at SS, top, sign-off | 0.943 ns, WNS >= 0 | setup +11.4 ps, hold +10.1 ps (FF), both modes (release 1.0: +11.5 and +10.0) | top sign-off run, the 91f0dea build, runs/clean_build.rst |
| tile skew | <= 80 ps (budget 60 ps) | 51.2 ps at SS (release 1.1: 43.4) | tile sign-off run, release 1.2 |
| skew across the hierarchy | <= 100 ps | 80.4 ps at SS, 50.4 ps at FF (release 1.0: 80.2 and 57.1) | `make flat-timing`, the 91f0dea build, runs/clean_build.rst |
| tiles against the top's registers | budget 40 ps | 35.4 ps at SS (tile_2), 15.4 ps at FF (release 1.0: 35.6 and 15.6) | `make flat-timing`, the 91f0dea build, runs/clean_build.rst |
| flat setup and hold | WNS >= 0 | setup +26.4 ps at SS, hold +8.2 ps at FF, both modes (release 1.0: setup +23.4 ps, hold -1.9 ps on `eng_credit` into tile_4, missed); worst `eng_credit` hold +33.9 ps at FF in the b4a9d04 build, not measured apart in the 91f0dea build | `make flat-timing`, the 91f0dea build, runs/clean_build.rst; the fix and the b4a9d04 figure in runs/top_eng_credit_hold.rst |
| delivery rate under the power virus | >= 99.5% | 100.00% | bench test=power_virus_workload |
| front end to engine port, tile_7 | <= 12 cycles | 10 | bench test=latency |
| credit return, tile_7 | <= 7 cycles | 6 | bench test=latency |
| tile cells | about 26,000 | 25,927 synthesized | tile sign-off run, release 1.2 |
| top's own cells | about 24,000 (specification, measured) | 24,032 synthesized | top sign-off run |
| power under the virus workload | estimate 130 mW | tile 23.89 mW each, whole strip 227.15 mW | sign-off power checks, the 91f0dea build, runs/clean_build.rst |
| tile utilization, aspect | 58%, about 1:1.6 | 68.73 x 108.67 um (7,468 um2, goal 7,500), 62.5% | tile sign-off run, release 1.2 |
| strip aspect, channels | about 12:1, <= 10 um | 89.78 x 1,046.32 um (93,934 um2, goal 94,500), 5.01 um | top sign-off run |
| detailed routing | no marker | tile 0, top 0 (both after their ECO stage) | the 91f0dea build, runs/clean_build.rst |
| static IR drop, tile's share at virus power, fed at the top's landings | <= 0.7% | 0.521% (release 1.1: 0.594%) | tile sign-off `ir` check at the landings, release 1.2 |
| static IR drop, top's share at virus power | <= 1.7% | 1.595% (11.2 mV) | top sign-off run, the 91f0dea build, runs/clean_build.rst |
| static IR drop per placement at 1.25 x virus power | <= 3% per rail | 2.359% (VSS, tile_1); every row passes | `make ir-report`, the 91f0dea build, runs/clean_build.rst; method in runs/ir_report.rst |
| line and branch coverage | >= 90% | top 100% and 99.3%, tile 100% and 98.3% | sign-off coverage checks |
| mutants caught | bars of the sign-off command | tile 30 of 30 and 20 of 20 with the tile-level bench (29 of 30 with the top's bench alone, as the release run counts), top 30 of 30 and 20 of 20 (one control mutant set aside by the command's rule, below) | whole and release sign-off runs of both levels, the 91f0dea build, runs/clean_build.rst |
| scan shift, every chain | no wrong bit | tile 2 chains (8,919 cycles) and top 18 chains (9,126 cycles) pass on the final netlists | `make tile-scan-sim`, `make top-scan-sim`, the 91f0dea build, runs/clean_build.rst |
| four-state reset | no control output unknown after reset | none unknown from edge 3, with core_rst_n low from time zero | `make reset-sim`, the 91f0dea build, runs/clean_build.rst |

## What is closed and what is open

Closed: the specification, the Murphi models, the reference model, the RTL of both levels
with the core reset acting at `core_clk` edges, the self-checking testbench with its
power-virus, latency and reset runs, constraints for `func` and `shift`, scan chains of both
levels, the four-state reset simulation, both levels signed off after their ECO stage (the
top's in two rounds, with its routing in sessions of their own so that DRT-1231 clears only
the wires near the named pin), the per-placement IR report, the scan flush of all 18 chains,
the hand-off views of both levels (`make handoff`, 35 files with a manifest), release 1.1,
the mends of release 1.2 (the engine credit count, short `hresetn` pulses and
`error_two_cycles`), each with a test that fails before its mend and passes after it, and
release 1.2's tile, signed off with its release bars.

Open: release 1.2's top. Its whole run failed six checks: `routing`, `lvs` and `parasitics`
on one open net (`core_clk_trunk_s_n_n_0_net`, the clock trunk to `tile_3`'s leaf buffer),
`routing` also on two M4 spacing and two M7 minimum-area markers, `drc` on two M7 width
markers (M7.W.3) at x 10.32 um, y 825.7 um, `clocks` on slew at TT (65.0 ps at
`spine.c_record_data[86]`, 21 of 6,071 pins over 60 ps) and `electrical` on data slew (367
ps at SS at the D pin of `spine.b_record_data[17]`, against 320 ps). Flat timing met setup
and hold (+17.4 ps at SS, +8.0 ps at FF, spread 79.5 ps) but failed because the open net has
only part of its parasitics, and `make handoff` refused the top's extraction for the same
net. The four-state reset, the IR report (worst 2.182%, VSS of `tile_1`, against 3%), the
top's scan flush (18 chains), the floorplan checks and the SLVT checks (3.3% and 3.7%)
passed. In the channel between `tile_2` and `tile_3` the top's ECO stage placed a slew
buffer (`eco_slew_4213647`) that breaks M4 spacing against both tiles, and the clock trunk
to `tile_3`, which runs through the same channel, was left open after the ECO stage's
routing. Whether the one caused the other has not been traced, nor have the causes of the
two slew misses in the spine. Release 1.1's top, built by the same flow from release 1.1's
RTL and tile, had none of these misses. There is no pending row, so main's `make signoff`
ends with SIGNOFF FAIL at the top.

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
covers one case, the pin reaching the data-phase registers 300 ps after the synchronizer
with the pulse between the take and the acknowledge. An `hresetn` fall inside the setup
window of the edge at which the slave raises a waiting access can meet that edge. The access
may then be made once, with the data on `ahb_wdata` at that edge, although the interface says
that an access the `core_clk` side has not taken is never made. The gate-level runs of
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
| `make signoff-top` | the top's whole sign-off run and the own checks, the last step of `make signoff`, to go on from there once both levels are built and the tile's run has passed |
| `make release` | the release bars of the sign-off command at both levels, on the databases that `make signoff` built |
| `make handoff` | the hand-off views of both levels with a manifest, in build/handoff |
| `make tile-eco`, `make top-eco` | the post-route ECO stage of each level, in the variant `eco` that sign-off reads |
| `make top-eco-round`, `make top-eco-route` | one round of the top's ECO (`make top-eco` runs two, into `eco_1` and then `eco`), and its detailed routing again from the global route that the round wrote |
| `make top-scan-sim`, `make flat-timing`, `make reset-sim`, `make ir-report` | the project's own checks: scan flush of every chain, flat timing with skew, four-state reset simulation, per-placement IR report |
| `make ahb-reset-sim` | the AHB slave and the crossing with an `hresetn` pulse that reaches the data-phase registers 300 ps after the reset synchronizer (also run by `make test`, through tests/test_ahb_reset_skew.py) |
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
