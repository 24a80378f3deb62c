include = "signoff/binning_tile.limits.toml"
design = "designs/binning_tile.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/binning_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binning_tile/shift.sdc"]

[vars]
# the routed variant that sign-off reads, the ECO stage's
variant = "eco"

[files]
synth = "build/binning_tile/results/asap7/binning_tile/base/1_2_yosys.v"
odb = "build/binning_tile/results/asap7/binning_tile/$variant/6_final.odb"
gds = "build/binning_tile/results/asap7/binning_tile/$variant/6_final.gds"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [-0.01, 0.26]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["eng_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [-0.01, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.01, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[extra_bench]]
# the spine ORs the tiles' read data, so config_rdata outside a read shows only at the tile's own ports
top = "binning_tile_tb"
files = ["tb/binning_tile_tb.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a mux-D scan flop and stitches two chains by location after the first placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer for test_mode to bypass, and keeps the port so that its pins match the top's scan connection"
