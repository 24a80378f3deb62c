# Gudja-PD

Gudja-PD is the primitive distributor of one die of a two-die GPU. It merges the die's own
record stream from the geometry front end and the peer die's stream from the die-to-die flit
layer in global sequence order, and broadcasts each 128-bit record over a pipelined spine to
eight binning tiles. Each tile keeps the records whose bounding box overlaps one of its eight
screen rectangles and drains them to its raster engine over a credit port. The block is built
in ASAP7 at 1.06 GHz as two levels: the hardened tile `binning_tile`, placed eight times, and
the top `gudja_pd`, a strip of about 12:1 between the L2 column and the raster-engine column.

![binning_tile after placement: spine and configuration pins on the west edge, engine pins on the east edge](doc/images/binning_tile.png)

The picture is written by `make pictures` from the placed tile database.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). The table of runs is [runs/index.rst](runs/index.rst).

**The design is not signed off.** Both levels are placed at full size and have a clock tree, but
neither is routed, and no whole `signoff run` has passed. The figures below come from the runs
that each row names, made on the commits up to 9081a75.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, placed tile | 0.943 ns, WNS >= -47 ps at placement | +130 ps | runs/tile_placement_nine.rst |
| core_clk at SS, placed top | 0.943 ns, WNS >= -47 ps at placement | +4.3 ps | runs/top_port_gates.rst |
| core_clk at SS, tile after its clock tree | 0.943 ns | +113.7 ps, hold +10.0 ps at FF | runs/tile_clock_tree.rst |
| core_clk at SS, top after its clock tree | 0.943 ns | -116 ps on input ports, hold met | runs/top_clock_tree.rst |
| delivery rate under the power virus | >= 99.5% | 100.00% | bench test=power_virus_workload |
| front end to engine port, tile_7 | <= 12 cycles | 10 | bench test=latency |
| credit return, tile_7 | <= 7 cycles | 6 | bench test=latency |
| tile cells | about 26,000 | 25,910 synthesized, 24,484 placed | runs/tile_placement_nine.rst |
| top's own cells | about 14,000 (plan 16,000) | 24,016 synthesized, 26,232 placed | runs/top_synthesis.rst, runs/top_port_gates.rst |
| tile utilization, aspect | 58%, about 1:1.6 | 57.5%, 68.72 x 108.65 um | runs/tile_placement_nine.rst |
| strip aspect, channels | about 12:1, <= 10 um | 81.78 x 996.37 um (12.2:1), 5.13 um | runs/top_placement.rst |
| SLVT share | <= 28% per level | tile 3.4%, top 3.3% (placed) | runs/tile_placement_nine.rst, runs/top_port_gates.rst |
| tile skew | <= 80 ps (budget 60 ps) | 28.5 ps at SS, placement parasitics | runs/tile_clock_tree.rst |
| skew across the hierarchy | <= 100 ps | not met: the top's own registers spread over 250 ps at SS | runs/top_clock_tree.rst |
| hold at FF | >= 0 | not measured after routing | |
| static IR drop at 1.25 x virus power | <= 3% per rail | not measured | |
| line and branch coverage | >= 90% | 100%, 99.5% | signoff coverage check, top level |
| mutants caught, tile | bars of the sign-off command | 29 of 30, 20 of 20 | `make tile-function` |
| mutants caught, top | bars of the sign-off command | 30 of 30, 19 of 20 | `make top-function` |
| detailed routing, tile | no marker | 1,757 markers after three passes, stopped | runs/tile_route.rst |
| global routing, tile, M2 and M3 derated | no overflow | no overflow; M3 demand 113,222 (was 169,348), +6.6% wire; detailed routing not yet run on it | runs/tile_global_route_layers.rst |

## What is closed and what is open

Closed: the specification, the Murphi models of the protocol, the reference model, the RTL of
both levels at full size, the self-checking testbench with its power-virus and latency runs,
constraints for `func` and `shift`, both levels placed at full size at 0.943 ns with timing
met at placement, the scan chains of both levels with their maps, and the tile's scan shift
simulation.

Open: routing of the tile, which did not converge in detailed routing (mostly M3 spacing),
the top's clock tree (250 ps of spread among its own registers, input ports 116 ps short at
SS), the top's global routing, which did not converge after the tree, GDS of both levels, hand-off views from routed databases, the IR analysis,
flat timing, the top's scan shift simulation, the four-state reset simulation, and a whole
`signoff run` at each level. The RTL is not frozen. Each open item stands in
`signoff/pending`. The asynchronous fall of the handshake outputs at reset (design review
DR-19) is open by design. Two mutants survive: at the tile level, the reset value of one bit of
the tile's read-back register, which reaches only the top's return path while its valid is
low, so no top-level port shows it; at the top, the spine's clock-gate override stuck low,
which changes power only, because every gated register keeps its logic enable.

## Building and testing

The project needs the machine's EDA tools on `PATH` (`signoff`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog) and
the ASAP7 kit in `$PDK_ROOT`. The sign-off command `signoff` is the project's sign-off, and
only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, function checks of both levels (bench and mutants), the tile flow to global placement with the early checks, the floorplan and SLVT checks, and the top's early checks |
| `make model` | the Murphi models (outside CI; installs `rumur`) |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-views` | the tile's abstract and timing views |
| `make signoff` | every level to GDS, the sign-off command at each level, and the project's own checks on the final layouts (stops today at the tile's detailed routing) |

`build/` holds every output and is never committed.
