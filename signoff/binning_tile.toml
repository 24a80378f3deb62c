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

[power]
# feed points written by scripts/tile_feed_points.py, where the top's M7 straps land on the M6 pins
sources.VDD = [
  ["M6", 14.896, 1.977],
  ["M6", 14.896, 7.377],
  ["M6", 14.896, 12.777],
  ["M6", 14.896, 18.177],
  ["M6", 14.896, 23.577],
  ["M6", 14.896, 28.977],
  ["M6", 14.896, 34.377],
  ["M6", 14.896, 39.777],
  ["M6", 14.896, 45.177],
  ["M6", 14.896, 50.577],
  ["M6", 14.896, 55.977],
  ["M6", 14.896, 61.377],
  ["M6", 14.896, 66.777],
  ["M6", 14.896, 72.177],
  ["M6", 14.896, 77.577],
  ["M6", 14.896, 82.977],
  ["M6", 14.896, 88.377],
  ["M6", 14.896, 93.777],
  ["M6", 14.896, 99.177],
  ["M6", 14.896, 104.577],
  ["M6", 20.296, 1.977],
  ["M6", 20.296, 7.377],
  ["M6", 20.296, 12.777],
  ["M6", 20.296, 18.177],
  ["M6", 20.296, 23.577],
  ["M6", 20.296, 28.977],
  ["M6", 20.296, 34.377],
  ["M6", 20.296, 39.777],
  ["M6", 20.296, 45.177],
  ["M6", 20.296, 50.577],
  ["M6", 20.296, 55.977],
  ["M6", 20.296, 61.377],
  ["M6", 20.296, 66.777],
  ["M6", 20.296, 72.177],
  ["M6", 20.296, 77.577],
  ["M6", 20.296, 82.977],
  ["M6", 20.296, 88.377],
  ["M6", 20.296, 93.777],
  ["M6", 20.296, 99.177],
  ["M6", 20.296, 104.577],
  ["M6", 25.696, 1.977],
  ["M6", 25.696, 7.377],
  ["M6", 25.696, 12.777],
  ["M6", 25.696, 18.177],
  ["M6", 25.696, 23.577],
  ["M6", 25.696, 28.977],
  ["M6", 25.696, 34.377],
  ["M6", 25.696, 39.777],
  ["M6", 25.696, 45.177],
  ["M6", 25.696, 50.577],
  ["M6", 25.696, 55.977],
  ["M6", 25.696, 61.377],
  ["M6", 25.696, 66.777],
  ["M6", 25.696, 72.177],
  ["M6", 25.696, 77.577],
  ["M6", 25.696, 82.977],
  ["M6", 25.696, 88.377],
  ["M6", 25.696, 93.777],
  ["M6", 25.696, 99.177],
  ["M6", 25.696, 104.577],
  ["M6", 31.096, 1.977],
  ["M6", 31.096, 7.377],
  ["M6", 31.096, 12.777],
  ["M6", 31.096, 18.177],
  ["M6", 31.096, 23.577],
  ["M6", 31.096, 28.977],
  ["M6", 31.096, 34.377],
  ["M6", 31.096, 39.777],
  ["M6", 31.096, 45.177],
  ["M6", 31.096, 50.577],
  ["M6", 31.096, 55.977],
  ["M6", 31.096, 61.377],
  ["M6", 31.096, 66.777],
  ["M6", 31.096, 72.177],
  ["M6", 31.096, 77.577],
  ["M6", 31.096, 82.977],
  ["M6", 31.096, 88.377],
  ["M6", 31.096, 93.777],
  ["M6", 31.096, 99.177],
  ["M6", 31.096, 104.577],
  ["M6", 36.496, 1.977],
  ["M6", 36.496, 7.377],
  ["M6", 36.496, 12.777],
  ["M6", 36.496, 18.177],
  ["M6", 36.496, 23.577],
  ["M6", 36.496, 28.977],
  ["M6", 36.496, 34.377],
  ["M6", 36.496, 39.777],
  ["M6", 36.496, 45.177],
  ["M6", 36.496, 50.577],
  ["M6", 36.496, 55.977],
  ["M6", 36.496, 61.377],
  ["M6", 36.496, 66.777],
  ["M6", 36.496, 72.177],
  ["M6", 36.496, 77.577],
  ["M6", 36.496, 82.977],
  ["M6", 36.496, 88.377],
  ["M6", 36.496, 93.777],
  ["M6", 36.496, 99.177],
  ["M6", 36.496, 104.577],
  ["M6", 41.896, 1.977],
  ["M6", 41.896, 7.377],
  ["M6", 41.896, 12.777],
  ["M6", 41.896, 18.177],
  ["M6", 41.896, 23.577],
  ["M6", 41.896, 28.977],
  ["M6", 41.896, 34.377],
  ["M6", 41.896, 39.777],
  ["M6", 41.896, 45.177],
  ["M6", 41.896, 50.577],
  ["M6", 41.896, 55.977],
  ["M6", 41.896, 61.377],
  ["M6", 41.896, 66.777],
  ["M6", 41.896, 72.177],
  ["M6", 41.896, 77.577],
  ["M6", 41.896, 82.977],
  ["M6", 41.896, 88.377],
  ["M6", 41.896, 93.777],
  ["M6", 41.896, 99.177],
  ["M6", 41.896, 104.577],
  ["M6", 47.296, 1.977],
  ["M6", 47.296, 7.377],
  ["M6", 47.296, 12.777],
  ["M6", 47.296, 18.177],
  ["M6", 47.296, 23.577],
  ["M6", 47.296, 28.977],
  ["M6", 47.296, 34.377],
  ["M6", 47.296, 39.777],
  ["M6", 47.296, 45.177],
  ["M6", 47.296, 50.577],
  ["M6", 47.296, 55.977],
  ["M6", 47.296, 61.377],
  ["M6", 47.296, 66.777],
  ["M6", 47.296, 72.177],
  ["M6", 47.296, 77.577],
  ["M6", 47.296, 82.977],
  ["M6", 47.296, 88.377],
  ["M6", 47.296, 93.777],
  ["M6", 47.296, 99.177],
  ["M6", 47.296, 104.577],
  ["M6", 52.696, 1.977],
  ["M6", 52.696, 7.377],
  ["M6", 52.696, 12.777],
  ["M6", 52.696, 18.177],
  ["M6", 52.696, 23.577],
  ["M6", 52.696, 28.977],
  ["M6", 52.696, 34.377],
  ["M6", 52.696, 39.777],
  ["M6", 52.696, 45.177],
  ["M6", 52.696, 50.577],
  ["M6", 52.696, 55.977],
  ["M6", 52.696, 61.377],
  ["M6", 52.696, 66.777],
  ["M6", 52.696, 72.177],
  ["M6", 52.696, 77.577],
  ["M6", 52.696, 82.977],
  ["M6", 52.696, 88.377],
  ["M6", 52.696, 93.777],
  ["M6", 52.696, 99.177],
  ["M6", 52.696, 104.577],
  ["M6", 58.096, 1.977],
  ["M6", 58.096, 7.377],
  ["M6", 58.096, 12.777],
  ["M6", 58.096, 18.177],
  ["M6", 58.096, 23.577],
  ["M6", 58.096, 28.977],
  ["M6", 58.096, 34.377],
  ["M6", 58.096, 39.777],
  ["M6", 58.096, 45.177],
  ["M6", 58.096, 50.577],
  ["M6", 58.096, 55.977],
  ["M6", 58.096, 61.377],
  ["M6", 58.096, 66.777],
  ["M6", 58.096, 72.177],
  ["M6", 58.096, 77.577],
  ["M6", 58.096, 82.977],
  ["M6", 58.096, 88.377],
  ["M6", 58.096, 93.777],
  ["M6", 58.096, 99.177],
  ["M6", 58.096, 104.577],
  ["M6", 63.496, 1.977],
  ["M6", 63.496, 7.377],
  ["M6", 63.496, 12.777],
  ["M6", 63.496, 18.177],
  ["M6", 63.496, 23.577],
  ["M6", 63.496, 28.977],
  ["M6", 63.496, 34.377],
  ["M6", 63.496, 39.777],
  ["M6", 63.496, 45.177],
  ["M6", 63.496, 50.577],
  ["M6", 63.496, 55.977],
  ["M6", 63.496, 61.377],
  ["M6", 63.496, 66.777],
  ["M6", 63.496, 72.177],
  ["M6", 63.496, 77.577],
  ["M6", 63.496, 82.977],
  ["M6", 63.496, 88.377],
  ["M6", 63.496, 93.777],
  ["M6", 63.496, 99.177],
  ["M6", 63.496, 104.577],
]
sources.VSS = [
  ["M6", 14.000, 1.593],
  ["M6", 14.000, 6.993],
  ["M6", 14.000, 12.393],
  ["M6", 14.000, 17.793],
  ["M6", 14.000, 23.193],
  ["M6", 14.000, 28.593],
  ["M6", 14.000, 33.993],
  ["M6", 14.000, 39.393],
  ["M6", 14.000, 44.793],
  ["M6", 14.000, 50.193],
  ["M6", 14.000, 55.593],
  ["M6", 14.000, 60.993],
  ["M6", 14.000, 66.393],
  ["M6", 14.000, 71.793],
  ["M6", 14.000, 77.193],
  ["M6", 14.000, 82.593],
  ["M6", 14.000, 87.993],
  ["M6", 14.000, 93.393],
  ["M6", 14.000, 98.793],
  ["M6", 14.000, 104.193],
  ["M6", 19.400, 1.593],
  ["M6", 19.400, 6.993],
  ["M6", 19.400, 12.393],
  ["M6", 19.400, 17.793],
  ["M6", 19.400, 23.193],
  ["M6", 19.400, 28.593],
  ["M6", 19.400, 33.993],
  ["M6", 19.400, 39.393],
  ["M6", 19.400, 44.793],
  ["M6", 19.400, 50.193],
  ["M6", 19.400, 55.593],
  ["M6", 19.400, 60.993],
  ["M6", 19.400, 66.393],
  ["M6", 19.400, 71.793],
  ["M6", 19.400, 77.193],
  ["M6", 19.400, 82.593],
  ["M6", 19.400, 87.993],
  ["M6", 19.400, 93.393],
  ["M6", 19.400, 98.793],
  ["M6", 19.400, 104.193],
  ["M6", 24.800, 1.593],
  ["M6", 24.800, 6.993],
  ["M6", 24.800, 12.393],
  ["M6", 24.800, 17.793],
  ["M6", 24.800, 23.193],
  ["M6", 24.800, 28.593],
  ["M6", 24.800, 33.993],
  ["M6", 24.800, 39.393],
  ["M6", 24.800, 44.793],
  ["M6", 24.800, 50.193],
  ["M6", 24.800, 55.593],
  ["M6", 24.800, 60.993],
  ["M6", 24.800, 66.393],
  ["M6", 24.800, 71.793],
  ["M6", 24.800, 77.193],
  ["M6", 24.800, 82.593],
  ["M6", 24.800, 87.993],
  ["M6", 24.800, 93.393],
  ["M6", 24.800, 98.793],
  ["M6", 24.800, 104.193],
  ["M6", 30.200, 1.593],
  ["M6", 30.200, 6.993],
  ["M6", 30.200, 12.393],
  ["M6", 30.200, 17.793],
  ["M6", 30.200, 23.193],
  ["M6", 30.200, 28.593],
  ["M6", 30.200, 33.993],
  ["M6", 30.200, 39.393],
  ["M6", 30.200, 44.793],
  ["M6", 30.200, 50.193],
  ["M6", 30.200, 55.593],
  ["M6", 30.200, 60.993],
  ["M6", 30.200, 66.393],
  ["M6", 30.200, 71.793],
  ["M6", 30.200, 77.193],
  ["M6", 30.200, 82.593],
  ["M6", 30.200, 87.993],
  ["M6", 30.200, 93.393],
  ["M6", 30.200, 98.793],
  ["M6", 30.200, 104.193],
  ["M6", 35.600, 1.593],
  ["M6", 35.600, 6.993],
  ["M6", 35.600, 12.393],
  ["M6", 35.600, 17.793],
  ["M6", 35.600, 23.193],
  ["M6", 35.600, 28.593],
  ["M6", 35.600, 33.993],
  ["M6", 35.600, 39.393],
  ["M6", 35.600, 44.793],
  ["M6", 35.600, 50.193],
  ["M6", 35.600, 55.593],
  ["M6", 35.600, 60.993],
  ["M6", 35.600, 66.393],
  ["M6", 35.600, 71.793],
  ["M6", 35.600, 77.193],
  ["M6", 35.600, 82.593],
  ["M6", 35.600, 87.993],
  ["M6", 35.600, 93.393],
  ["M6", 35.600, 98.793],
  ["M6", 35.600, 104.193],
  ["M6", 41.000, 1.593],
  ["M6", 41.000, 6.993],
  ["M6", 41.000, 12.393],
  ["M6", 41.000, 17.793],
  ["M6", 41.000, 23.193],
  ["M6", 41.000, 28.593],
  ["M6", 41.000, 33.993],
  ["M6", 41.000, 39.393],
  ["M6", 41.000, 44.793],
  ["M6", 41.000, 50.193],
  ["M6", 41.000, 55.593],
  ["M6", 41.000, 60.993],
  ["M6", 41.000, 66.393],
  ["M6", 41.000, 71.793],
  ["M6", 41.000, 77.193],
  ["M6", 41.000, 82.593],
  ["M6", 41.000, 87.993],
  ["M6", 41.000, 93.393],
  ["M6", 41.000, 98.793],
  ["M6", 41.000, 104.193],
  ["M6", 46.400, 1.593],
  ["M6", 46.400, 6.993],
  ["M6", 46.400, 12.393],
  ["M6", 46.400, 17.793],
  ["M6", 46.400, 23.193],
  ["M6", 46.400, 28.593],
  ["M6", 46.400, 33.993],
  ["M6", 46.400, 39.393],
  ["M6", 46.400, 44.793],
  ["M6", 46.400, 50.193],
  ["M6", 46.400, 55.593],
  ["M6", 46.400, 60.993],
  ["M6", 46.400, 66.393],
  ["M6", 46.400, 71.793],
  ["M6", 46.400, 77.193],
  ["M6", 46.400, 82.593],
  ["M6", 46.400, 87.993],
  ["M6", 46.400, 93.393],
  ["M6", 46.400, 98.793],
  ["M6", 46.400, 104.193],
  ["M6", 51.800, 1.593],
  ["M6", 51.800, 6.993],
  ["M6", 51.800, 12.393],
  ["M6", 51.800, 17.793],
  ["M6", 51.800, 23.193],
  ["M6", 51.800, 28.593],
  ["M6", 51.800, 33.993],
  ["M6", 51.800, 39.393],
  ["M6", 51.800, 44.793],
  ["M6", 51.800, 50.193],
  ["M6", 51.800, 55.593],
  ["M6", 51.800, 60.993],
  ["M6", 51.800, 66.393],
  ["M6", 51.800, 71.793],
  ["M6", 51.800, 77.193],
  ["M6", 51.800, 82.593],
  ["M6", 51.800, 87.993],
  ["M6", 51.800, 93.393],
  ["M6", 51.800, 98.793],
  ["M6", 51.800, 104.193],
  ["M6", 57.200, 1.593],
  ["M6", 57.200, 6.993],
  ["M6", 57.200, 12.393],
  ["M6", 57.200, 17.793],
  ["M6", 57.200, 23.193],
  ["M6", 57.200, 28.593],
  ["M6", 57.200, 33.993],
  ["M6", 57.200, 39.393],
  ["M6", 57.200, 44.793],
  ["M6", 57.200, 50.193],
  ["M6", 57.200, 55.593],
  ["M6", 57.200, 60.993],
  ["M6", 57.200, 66.393],
  ["M6", 57.200, 71.793],
  ["M6", 57.200, 77.193],
  ["M6", 57.200, 82.593],
  ["M6", 57.200, 87.993],
  ["M6", 57.200, 93.393],
  ["M6", 57.200, 98.793],
  ["M6", 57.200, 104.193],
  ["M6", 62.600, 1.593],
  ["M6", 62.600, 6.993],
  ["M6", 62.600, 12.393],
  ["M6", 62.600, 17.793],
  ["M6", 62.600, 23.193],
  ["M6", 62.600, 28.593],
  ["M6", 62.600, 33.993],
  ["M6", 62.600, 39.393],
  ["M6", 62.600, 44.793],
  ["M6", 62.600, 50.193],
  ["M6", 62.600, 55.593],
  ["M6", 62.600, 60.993],
  ["M6", 62.600, 66.393],
  ["M6", 62.600, 71.793],
  ["M6", 62.600, 77.193],
  ["M6", 62.600, 82.593],
  ["M6", 62.600, 87.993],
  ["M6", 62.600, 93.393],
  ["M6", 62.600, 98.793],
  ["M6", 62.600, 104.193],
]
