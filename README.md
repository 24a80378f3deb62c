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

**The design is not signed off.** The tile is signed off: its ECO variant, built with the
committed flow, ends SIGNOFF PASS (27 checks passed, figures in runs/signoff.csv;
runs/eco_stage.rst). The top is not. Its final build (runs/top_spine_grid.rst) routed with no
marker, but its ECO stage left 437 router markers, and no sign-off run has judged that
build. The top's figures below come from the whole sign-off run on its first rebuild after
the ECO (same record), whose verdict was SIGNOFF FAIL on one router marker and open on slew,
IR drop and the tile master. Figures are from the work tree at commit 33e22a4 (flow) and
the layouts named in each row; the commits after it change only documents and the pending
list.

**RTL freeze.** The RTL is frozen at commit ab5046f, which made the core reset act at
`core_clk` edges (design review DR-19, DR-21, DR-22). From here an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, tile, sign-off | 0.943 ns, WNS >= 0 | setup +26.5 ps, hold +10.1 ps, both modes | tile sign-off run, runs/eco_stage.rst |
| core_clk at SS, top, sign-off | 0.943 ns, WNS >= 0 | setup +9.8 ps, hold and removal +5.0 ps, both modes (first rebuild after its ECO) | runs/top_spine_grid.rst |
| tile skew | <= 80 ps (budget 60 ps) | 43.5 / 36.6 / 33.2 ps at SS / TT / FF after routing | runs/tile_clock_layers.rst |
| skew across the hierarchy | <= 100 ps | 74.8 ps at SS, 47.7 ps at FF (layouts of runs/top_closure.rst) | `make flat-timing` |
| tiles against the top's registers | budget 40 ps | 34.3 ps at SS, 14.7 ps at FF (same layouts) | `make flat-timing` |
| flat setup and hold | WNS >= 0 | setup -72.7 ps at SS on scan_in into tile_7, -30.2 ps on fe_data; hold -3.3 ps at FF (same layouts, not run on the final ones) | `make flat-timing` |
| delivery rate under the power virus | >= 99.5% | 100.00% | bench test=power_virus_workload |
| front end to engine port, tile_7 | <= 12 cycles | 10 | bench test=latency |
| credit return, tile_7 | <= 7 cycles | 6 | bench test=latency |
| tile cells | about 26,000 | 25,910 synthesized | tile sign-off run |
| top's own cells | about 24,000 (specification, measured) | 24,032 synthesized | top sign-off run |
| power under the virus workload | estimate 130 mW | tile 23.9 mW each, whole strip 227 mW | sign-off power checks |
| tile utilization, aspect | 58%, about 1:1.6 | 68.72 x 108.65 um (7,466 um2, goal 7,500) | tile sign-off run |
| strip aspect, channels | about 12:1, <= 10 um | 89.78 x 1,046.32 um (93,934 um2, goal 94,500), 5.01 um | top sign-off run |
| detailed routing | no marker | tile 0 (ECO); top 1 (first rebuild, ECO), final build 0 before its ECO and 437 after it | runs/eco_stage.rst, runs/top_spine_grid.rst |
| static IR drop, tile's share at virus power | <= 0.5% | 0.304% | tile sign-off run |
| static IR drop, top's share at virus power | <= 1.9% | VDD 2.218%, VSS 2.209% (first rebuild); final build not judged | runs/top_spine_grid.rst |
| static IR drop per placement at 1.25 x virus power | <= 3% per rail | 3.073% on the layouts of runs/top_closure.rst; not run on the final ones | `make ir-report` |
| line and branch coverage | >= 90% | top 100% and 99.3%, tile 100% and 98.3% | sign-off coverage checks |
| mutants caught | bars of the sign-off command | tile 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | sign-off runs of both levels |
| scan shift, every chain | no wrong bit | tile 2 chains pass on the ECO netlist (8,919 cycles); top not run on the final netlist | `make tile-scan-sim` |
| four-state reset | no control output unknown after reset | none unknown from edge 3, with core_rst_n low from time zero | `make reset-sim` |

## What is closed and what is open

Closed: the specification, the Murphi models, the reference model, the RTL of both levels
with the core reset acting at `core_clk` edges, the self-checking testbench with its
power-virus, latency and reset runs, constraints for `func` and `shift`, scan chains of both
levels, the four-state reset simulation, the tile signed off after its ECO stage (slew sizing
on the extraction, hold repair, clean route), the top's balanced trunk, and on the top's first
rebuild after its ECO every slack check in both modes (the `fe_data` setup miss and the
`hresetn` removal miss are gone), the levels check, DRC and LVS.

Open, each in `signoff/pending` with its figure and cause:

- Top routing: the final build's ECO route left 437 markers after DRT-1231.
- Top slew, IR drop and tile master: open on the first rebuild; the final build's fixes
  (long-net splits, M5 pairs in the spine column, the final abstract in the database) have
  not been judged.
- Flat timing, the per-placement IR report, the top's scan flush and the hand-off views have
  not been run on the final layouts.
- Release 1.0 has not been made.

Known weaknesses: the bench simulator has two states and no delays, so its edge checks of
the reset cannot see metastability or a change inside an edge's time step. One tile mutant
survives: the reset value of one bit of the tile's read-back register, which reaches only
the top's return path while its valid is low. The layouts were built stage by stage with the
committed flow, not by one `make signoff` from a clean checkout.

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
| `make signoff` | every level to GDS with its ECO stage, the sign-off command at each level, and the project's own checks and hand-off views on the final layouts |
| `make handoff` | the hand-off views of both levels with a manifest, in build/handoff |
| `make tile-eco`, `make top-eco` | the post-route ECO stage of each level, in the variant `eco` that sign-off reads |
| `make top-scan-sim`, `make flat-timing`, `make reset-sim`, `make ir-report` | the project's own checks: scan flush of every chain, flat timing with skew, four-state reset simulation, per-placement IR report |

`build/` holds every output and is never committed.
