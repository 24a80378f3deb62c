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

**The design is not signed off.** Both levels are routed to GDS, and a whole `signoff run` has
been made at each level in both modes: the tile's ends SIGNOFF OPEN with two misses, the
top's has the misses listed below. The figures come from the runs that each row names, made
on the layouts built from commit e3e15ae (top) and eaa9dc8 (tile); the flow scripts have not
changed since, except for the top's GDS merge and the sign-off configuration and shift-mode
exception re-checked in runs/top_route.rst.

**RTL freeze.** The RTL is frozen at commit 6aab451, the last commit that changed `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, tile, sign-off | 0.943 ns, WNS >= 0 | +76.6 ps setup, hold +28.2 / +2.3 ps at SS / FF | runs/tile_route_final.rst |
| core_clk at SS, top, sign-off | 0.943 ns, WNS >= 0 | setup -15.0 ps on 5 fe_data inputs, hold -12.5 ps at FF on one scan input path | runs/top_route.rst, signoff/pending |
| tile skew | <= 80 ps (budget 60 ps) | 72.7 ps at SS after routing | runs/tile_route_final.rst |
| skew across the hierarchy | <= 100 ps | 95.7 ps at SS, 125.5 ps at FF (not met) | `make flat-timing` |
| tiles against the top's registers | budget 40 ps | -8 to +2 ps at SS, up to +48 ps at FF at the tree; 63.2 ps at FF flat | runs/top_clock_trunk.rst, `make flat-timing` |
| delivery rate under the power virus | >= 99.5% | 100.00% | bench test=power_virus_workload |
| front end to engine port, tile_7 | <= 12 cycles | 10 | bench test=latency |
| credit return, tile_7 | <= 7 cycles | 6 | bench test=latency |
| tile cells | about 26,000 | 25,910 synthesized, 27,563 placed | tile sign-off run |
| top's own cells | about 14,000 (plan 16,000) | 24,024 synthesized, 31,021 placed | top sign-off run |
| placed cells, all levels | about 222,000 | 205,100 | top sign-off run |
| power under the virus workload | estimate 130 mW | 282 mW (sign-off), 288.5 mW at TT in the IR report | top sign-off run, `make ir-report` |
| tile utilization, aspect | 58%, about 1:1.6 | 65.7% after repair, 68.72 x 108.65 um | tile sign-off run |
| strip aspect, channels | about 12:1, <= 10 um | 89.78 x 1,046.32 um (11.7:1), 5.01 um | runs/top_spine_column.rst |
| SLVT share | <= 28% per level | tile 3.4%, top 3.3% (placed) | runs/tile_placement_nine.rst, runs/top_port_gates.rst |
| detailed routing | no marker | tile 0; top 126 at the tiles' engine pins | runs/tile_route_final.rst, runs/top_route.rst |
| static IR drop, tile's share at virus power | <= 0.5% | VDD within, VSS 0.534% | tile sign-off run |
| static IR drop, top's share at virus power | <= 1.9% | VDD 2.152%, VSS 2.174% | top sign-off run |
| static IR drop per placement at 1.25 x virus power | <= 3% per rail | worst 2.837% (VSS, tile_1: 11.27 mV in the top and 4.62 mV in the tile); tile's own share 0.666% when fed at the top's M7 landings | `make ir-report` on the final databases |
| line and branch coverage | >= 90% | top 100% and 99.3%, tile 100% and 98.3% | sign-off coverage check |
| mutants caught | bars of the sign-off command | tile 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | sign-off runs of both levels |
| scan shift, every chain | no wrong bit | 18 chains of the final netlists, 9,111 shift cycles, no wrong bit | `make top-scan-sim` |
| four-state reset | no control output unknown after reset | none unknown, RTL and its multiplexer form | `make reset-sim` |

## What is closed and what is open

Closed: the specification, the Murphi models of the protocol, the reference model, the RTL of
both levels at full size, the self-checking testbench with its power-virus and latency runs,
constraints for `func` and `shift`, scan chains of both levels with their maps and a shift
simulation through all 18 chains of the final netlists, the four-state reset simulation, the
tile routed with no marker and its hand-off views (LEF, Liberty at SS, TT and FF, netlist,
SPEF, GDS, scan chain map), the top's own clock trunk balanced at both corners, the top routed
to GDS with the tiles' GDS merged, coverage in CI, and a whole sign-off run at each level.

Open, each in `signoff/pending` with its figure:

- Tile: `scan_en` slew at 18 to 29 SE pins (0.340 ns against 0.32) and VSS drop 0.534%
  against 0.5%.
- Top: 126 routing markers and three shorts to VDD at the tiles' engine pins in the port
  column; setup -15 ps on five front-end inputs; hold -12.5 ps at FF on one scan input path;
  removal -64 ps in shift on the spine stages' reset synchronizers; `scan_en` slew at the
  `scan_out` gates and unbuffered scan ports; IR drop 2.15 and 2.17% against the top's
  share of 1.9%, at the clock trunk's branch buffers; four DRC markers at the same engine
  pins.
- Flat timing: skew across the hierarchy 125.5 ps at FF, because the trunk's wire delay
  does not scale with the corner and tile_7's registers sit 63 ps late there.
- The asynchronous fall of the handshake outputs at reset (design review DR-19) is open by
  design.

Known weaknesses: the four-state simulation starts `core_rst_n` unknown and lowers it at
100 ps, because the spine stages' port gates are cleared on the synchronizer's edge-triggered
clear in simulation and stay unknown before the first clock edge when the pin is low from
time zero. One tile mutant survives: the reset value of one bit of the tile's read-back
register, which reaches only the top's return path while its valid is low.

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
| `make signoff` | every level to GDS, the sign-off command at each level, and the project's own checks on the final layouts |
| `make top-scan-sim`, `make flat-timing`, `make reset-sim`, `make ir-report` | the project's own checks: scan flush of every chain, flat timing with skew, four-state reset simulation, per-placement IR report |

`build/` holds every output and is never committed.
