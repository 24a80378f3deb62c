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
writes the routed tile's (doc/images/binning_tile.png).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). The table of runs is [runs/index.rst](runs/index.rst).

**Release 1.1.** Release 1.1 is commit 91f0dea. One `make signoff` on a clean checkout of
that commit, with `build/` a link to an empty folder, built both levels from their sources to
GDS with the ECO stage and the views, ran the sign-off command at each level and every own
check, and ended with exit status 0 after 5 hours 16 minutes on the machine that built it: SIGNOFF PASS at
`binning_tile` with 27 checks and at `gudja_pd` with 29, and flat timing, the scan flush of
all 18 chains, the four-state reset, the IR report, the hand-off views and the floorplan and
SLVT checks all passed. The release bars (the two commands of `make release`, each started by
hand once its level's whole run had ended) then passed at both levels on the same databases,
`binning_tile` with 28 checks and `gudja_pd` with 30 (runs/clean_build.rst). Every figure
below is from that build unless its row names another run. The commits after 91f0dea change
only documents and run records.

Release 1.0 (commit 1702d97, runs/release_1_0.rst) gave SIGNOFF PASS and the release bars
at both levels, but one own check failed: flat timing missed hold by 1.9 ps at FF on one
`eng_credit` endpoint, so it was not signed off in full. Three changes to the top's flow
closed that miss and a flat setup miss that the first of them uncovered
(runs/top_eng_credit_hold.rst): 1853bf3 repairs the `eng_credit` inputs against a minimum
delay 35 ps before sign-off's budget, b4a9d04 holds the tiles' input pins to the 320 ps slew
limit of the cells behind them in the top's ECO stage, and 7b99828 copies a tile view to the
top only when its content differs. 0081b0a then dated each source by its content, so that a
`make signoff` that stops goes on from its last saved stage (runs/clean_build.rst).

**RTL freeze.** The RTL is frozen at commit ab5046f, which made the core reset act at
`core_clk` edges (design review DR-19, DR-21, DR-22). From here an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, tile, sign-off | 0.943 ns, WNS >= 0 | setup +24.8 ps, hold +10.1 ps, both modes | tile sign-off run, the 91f0dea build, runs/clean_build.rst |
| core_clk at SS, top, sign-off | 0.943 ns, WNS >= 0 | setup +11.4 ps, hold +10.1 ps (FF), both modes (release 1.0: +11.5 and +10.0) | top sign-off run, the 91f0dea build, runs/clean_build.rst |
| tile skew | <= 80 ps (budget 60 ps) | 43.4 ps at SS | tile sign-off run, the 91f0dea build, runs/clean_build.rst |
| skew across the hierarchy | <= 100 ps | 80.4 ps at SS, 50.4 ps at FF (release 1.0: 80.2 and 57.1) | `make flat-timing`, the 91f0dea build, runs/clean_build.rst |
| tiles against the top's registers | budget 40 ps | 35.4 ps at SS (tile_2), 15.4 ps at FF (release 1.0: 35.6 and 15.6) | `make flat-timing`, the 91f0dea build, runs/clean_build.rst |
| flat setup and hold | WNS >= 0 | setup +26.4 ps at SS, hold +8.2 ps at FF, both modes (release 1.0: setup +23.4 ps, hold -1.9 ps on `eng_credit` into tile_4, missed); worst `eng_credit` hold +33.9 ps at FF in the b4a9d04 build, not measured apart in the 91f0dea build | `make flat-timing`, the 91f0dea build, runs/clean_build.rst; the fix and the b4a9d04 figure in runs/top_eng_credit_hold.rst |
| delivery rate under the power virus | >= 99.5% | 100.00% | bench test=power_virus_workload |
| front end to engine port, tile_7 | <= 12 cycles | 10 | bench test=latency |
| credit return, tile_7 | <= 7 cycles | 6 | bench test=latency |
| tile cells | about 26,000 | 25,910 synthesized | tile sign-off run |
| top's own cells | about 24,000 (specification, measured) | 24,032 synthesized | top sign-off run |
| power under the virus workload | estimate 130 mW | tile 23.89 mW each, whole strip 227.15 mW | sign-off power checks, the 91f0dea build, runs/clean_build.rst |
| tile utilization, aspect | 58%, about 1:1.6 | 68.72 x 108.65 um (7,466 um2, goal 7,500) | tile sign-off run |
| strip aspect, channels | about 12:1, <= 10 um | 89.78 x 1,046.32 um (93,934 um2, goal 94,500), 5.01 um | top sign-off run |
| detailed routing | no marker | tile 0, top 0 (both after their ECO stage) | the 91f0dea build, runs/clean_build.rst |
| static IR drop, tile's share at virus power, fed at the top's landings | <= 0.7% | 0.594% | tile sign-off `ir` check at the landings on the 91f0dea build's tile, runs/tile_ir_landings.rst |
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
the hand-off views of both levels (`make handoff`, 35 files with a manifest), and release
1.1: one `make signoff` from a clean checkout and an empty build folder, with SIGNOFF PASS at
both levels and every own check passed, then the release bars at both levels.

Open: the power recovery of release 1.2. Release 1.1 draws 227.15 mW under the virus
workload (each tile 23.89 mW, the top's own cells 36.01 mW), and the next release is to draw
at most 180 mW with every other target held. Its clock plans stand behind settings whose
defaults build release 1.1 (`TILE_CLOCK_PLAN`, `TOP_CLOCK_PLAN`, `TILE_STORAGE_ORDER`, below),
so `make signoff` still builds release 1.1's design. runs/power_recovery.rst records three
attempts, none signed off. The third (the tile of commit 35ff353, the top of e472ad5: gate
copies beside groups of 16 registers, the tile's storage dealt out by entry, the tile's root
delay trimmed to release 1.1's arrival and the top's root region set against release 1.1's)
met every power target: strip 160.74 mW, each tile 16.898 mW (clock 4.914 mW), the top's own
cells 25.549 mW (clock 6.157 mW). Its tile passed every sign-off check but `record` (the
recorded figures are release 1.1's). It missed three targets: the top's clock slew at TT
(77.3 ps against 60), flat setup at SS by 0.6 ps on `eng_credit` into `tile_3`, and the
typical workload's power, which rose from 39.705 to 47.585 mW because the tree to the gate
copies never stops when an entry is idle. The first two have changes in the flow since
(`TOP_GATE_SPAN`, `TOP_ENG_CREDIT_HOLD_PS`), not yet built together; no plan tried so far
meets the typical workload and the tile's clock target together. The locked shares of the IR
drop are 0.7% for the tile, fed at the landings, and 1.7% for the top. There is no pending
row (the project has no signoff/pending file). The weaknesses below stay as listed.

Known weaknesses found on release 1.1's final databases and not caught by any check: four
input pins of `tile_7` see more than the 320 ps slew that the top's ECO session sets as their
limit (worst `config_wdata[23]`, 351 ps at SS with sign-off's extraction), because the
second round's routing is not measured again and sign-off sets no limit at a tile's pins;
and the tiles' `scan_out` ports see up to 2.66 ns of slew in `shift`, where ports have no
slew limit (scripts/buffer_census.tcl).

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
| `make release` | the release bars of the sign-off command at both levels, on the databases that `make signoff` built |
| `make handoff` | the hand-off views of both levels with a manifest, in build/handoff |
| `make tile-eco`, `make top-eco` | the post-route ECO stage of each level, in the variant `eco` that sign-off reads |
| `make top-eco-round`, `make top-eco-route` | one round of the top's ECO (`make top-eco` runs two, into `eco_1` and then `eco`), and its detailed routing again from the global route that the round wrote |
| `make top-scan-sim`, `make flat-timing`, `make reset-sim`, `make ir-report` | the project's own checks: scan flush of every chain, flat timing with skew, four-state reset simulation, per-placement IR report |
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
