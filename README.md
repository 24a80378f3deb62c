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

**The design is not signed off.** Both levels were rebuilt from their sources and routed to
GDS with no router marker, and a whole `signoff run` was made at each level in both modes.
The tile's run ends SIGNOFF OPEN on two listed misses; the top's misses are listed below and
in `signoff/pending`. The tile's figures come from the layout built with the flow of commit
d822552 (runs/tile_clock_layers.rst), the top's from the layout built at commit 203e239
(runs/top_closure.rst); the commits after them change the top's scan stitcher (not yet
rebuilt), the sign-off configuration, the pending list and the documents.

**RTL freeze.** The RTL is frozen at commit ab5046f, which made the core reset act at
`core_clk` edges (design review DR-19, DR-21, DR-22). From here an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, tile, sign-off | 0.943 ns, WNS >= 0 | setup +26.5 ps, hold +11.0 / -1.3 ps at SS / FF (one input) | runs/tile_clock_layers.rst |
| core_clk at SS, top, sign-off | 0.943 ns, WNS >= 0 | setup -11.7 ps on 7 fe_data inputs, hold -0.2 ps at FF in shift, removal -25.4 ps in shift on hresetn | runs/top_closure.rst |
| tile skew | <= 80 ps (budget 60 ps) | 43.5 / 36.6 / 33.2 ps at SS / TT / FF after routing | runs/tile_clock_layers.rst |
| skew across the hierarchy | <= 100 ps | 74.8 ps at SS, 47.7 ps at FF | `make flat-timing`, runs/top_closure.rst |
| tiles against the top's registers | budget 40 ps | 34.3 ps at SS, 14.7 ps at FF (flat) | `make flat-timing`, runs/top_closure.rst |
| flat setup and hold | WNS >= 0 | setup -72.7 ps at SS on scan_in into tile_7, -30.2 ps on fe_data; hold -3.3 ps at FF | `make flat-timing` |
| delivery rate under the power virus | >= 99.5% | 100.00% | bench test=power_virus_workload |
| front end to engine port, tile_7 | <= 12 cycles | 10 | bench test=latency |
| credit return, tile_7 | <= 7 cycles | 6 | bench test=latency |
| tile cells | about 26,000 | 25,910 synthesized, 27,153 placed | tile sign-off run |
| top's own cells | about 24,000 (specification, measured) | 24,032 synthesized, 30,888 placed without fill and taps | top sign-off run |
| placed cells, all levels | about 222,000 | 248,112 (the top's 30,888 and eight tiles of 27,153) | top sign-off run |
| power under the virus workload | estimate 130 mW | tile 23.9 mW each (clock 12.2 mW), top's own 35.8 mW, 227 mW in all | sign-off power checks |
| tile utilization, aspect | 58%, about 1:1.6 | 62.0% after repair, 68.72 x 108.65 um (7,466 um2, goal 7,500) | tile sign-off run |
| strip aspect, channels | about 12:1, <= 10 um | 89.78 x 1,046.32 um (11.7:1, 93,939 um2, goal 94,500), 5.01 um | runs/top_spine_column.rst |
| detailed routing | no marker | tile 0, top 0 | runs/tile_clock_layers.rst, runs/top_closure.rst |
| static IR drop, tile's share at virus power | <= 0.5% | 0.304% | tile sign-off run |
| static IR drop, top's share at virus power | <= 1.9% | VSS 2.159%, VDD within | top sign-off run |
| static IR drop per placement at 1.25 x virus power | <= 3% per rail | worst 3.073% (VSS, the top's columns at _24116_, 15.3 um, 473.0 um); every tile placement and the root region within | `make ir-report` |
| line and branch coverage | >= 90% | top 100% and 99.3%, tile 100% and 98.3% | sign-off coverage checks |
| mutants caught | bars of the sign-off command | tile 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | sign-off runs of both levels |
| scan shift, every chain | no wrong bit | tile 2 chains pass (8,919 cycles); top fails: spine.c_open left off the chains | `make tile-scan-sim`, `make top-scan-sim` |
| four-state reset | no control output unknown after reset | none unknown from edge 3, with core_rst_n low from time zero | `make reset-sim` |

## What is closed and what is open

Closed: the specification, the Murphi models of the protocol, the reference model, the RTL of
both levels at full size with the core reset acting at `core_clk` edges, the self-checking
testbench with its power-virus, latency and reset runs, constraints for `func` and `shift`,
scan chains of both levels with their maps, the four-state reset simulation, the tile's
clock tree within its budget at every corner, the top's balanced trunk (skew across the
hierarchy within its limit at SS and FF), both levels routed with no marker and with LVS
clean, the tile's IR drop within its share, coverage in CI, the hand-off target
(`make handoff`) and a whole sign-off run at each level.

Open, each in `signoff/pending` with its figure and cause:

- Tile: hold -1.3 ps at FF on one input (`record_data[88]`), 21 pins over the slew limit
  on the FIFO read position's nets. The ECO stage repaired the hold miss but its route left
  248 markers, so it is not taken (runs/eco_stage.rst).
- Top: setup -11.7 ps on seven front-end inputs, removal -25.4 ps in shift on the `hclk`
  synchronizer of `hresetn`, 87 pins over the slew limit, VSS drop 2.159% against the top's
  share of 1.9% beside spine stage B, and a tile abstract at placement that differs from the
  final one at one edge.
- Flat timing: setup -72.7 ps on the scan input path to `tile_7`, -30.2 ps on `fe_data`,
  hold -3.3 ps at FF.
- Per-placement IR report: 3.073% at 1.25 times the virus power in the top's columns, the
  same spot as the sign-off check's.
- The top's whole run ended SIGNOFF FAIL on routing, LVS and DRC only because their pending
  rows were still listed when it started (each passed, and the rows are gone), and on the
  tile abstract of its placement (now listed); its levels check found no tile run that had
  judged the GDS merged into the top, which has not been read further.
- Top scan flush: one flop off the chains in this layout; the stitcher is fixed (commit
  5e1a883) and the top was not rebuilt with it.

Known weaknesses: the bench simulator has two states and no delays, so its edge checks of
the reset cannot see metastability or a change inside an edge's time step. One tile mutant
survives: the reset value of one bit of the tile's read-back register, which reaches only
the top's return path while its valid is low.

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
| `make signoff` | every level to GDS, the sign-off command at each level, and the project's own checks and hand-off views on the final layouts |
| `make handoff` | the hand-off views of both levels with a manifest, in build/handoff |
| `make tile-eco`, `make top-eco` | the post-route ECO stage of each level, in a variant of its own |
| `make top-scan-sim`, `make flat-timing`, `make reset-sim`, `make ir-report` | the project's own checks: scan flush of every chain, flat timing with skew, four-state reset simulation, per-placement IR report |

`build/` holds every output and is never committed.
