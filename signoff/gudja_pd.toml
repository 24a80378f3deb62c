include = "signoff/gudja_pd.limits.toml"
design = "designs/gudja_pd.json"

[[mode]]
name = "func"
sdc = ["constraints/gudja_pd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gudja_pd/shift.sdc"]

[files]
synth = "build/gudja_pd/results/asap7/gudja_pd/base/1_2_yosys.v"
odb = "build/gudja_pd/results/asap7/gudja_pd/$variant/6_final.odb"
gds = "build/gudja_pd/results/asap7/gudja_pd/$variant/6_final.gds"

[vars]
tile_views = "build/binning_tile/views"
# the routed variant that sign-off reads, the ECO stage's
variant = "eco"

[[macro]]
name = "binning_tile"
lef = "$tile_views/binning_tile.lef"
gds = "$tile_views/binning_tile.gds"
lib = { slow = "$tile_views/binning_tile_ss.lib", typical = "$tile_views/binning_tile_tt.lib", fast = "$tile_views/binning_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
stage = "layout"
reason = "The top's two chains are stitched after the clock tree, where the RTL leaves scan_in[1:0] unread and ties their chain ends low. With scan_en low every scan flop takes its functional input and scan_out[1:0] stay low, as in the RTL."

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "Lockup latch where each of the top's chains passes from its hclk flops to its core_clk flops. It is transparent while hclk is low and holds the last hclk bit through the next core_clk edge."

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "The AHB slave serves single word transfers and answers every burst beat as a transfer of its own, so neither HBURST nor HTRANS[0], which tells a sequential beat from a first one, is read. The registers have no protection levels, so HPROT is not read."

[[crossing]]
scheme = "synchroniser"
from = ["ahb.request", "crossing.acknowledge", "crossing.busy", "crossing.core_reset_copy"]
reason = "Request and acknowledge handshake between hclk and core_clk, and the core's busy and reset status to hclk, each through a two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["ahb.hclk_synchronizer.first_stage", "ahb.hclk_synchronizer.second_stage"]
reason = "hresetn is asserted at any time, without a clock, and released synchronously to hclk. The hclk reset synchronizer holds the internal reset for two more edges after the release."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_rst_n comes from the system without a timing relation to either clock. It reaches only the D inputs of two-flop synchronizers: the core_clk reset synchronizers of the root and of each spine stage, which have no asynchronous clear and take both the assertion and the release at edges, and the hclk synchronizer that reports the pin in the core reset status."

[[crossing]]
scheme = "qualified"
from = ["ahb.request_write", "ahb.request_word", "ahb.request_wdata"]
reason = "Address, direction and write data are held in hclk registers from before the request rises until the acknowledge returns, and the core_clk side copies them on the synchronized rising request."

[[crossing]]
scheme = "qualified"
from = ["crossing.response_data"]
reason = "Read data is held in a core_clk register from before the acknowledge rises until the request falls, and the hclk side loads it on the synchronized acknowledge."

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["ahb.ahb_readyout", "ahb.ahb_resp", "ahb.error_first", "ahb.pending", "ahb.request"]
reason = "hresetn clears these five hclk registers asynchronously, as it clears the hclk reset synchronizer, so every pulse that reaches the one reaches the others. From the fall the bus response is idle and the request to core_clk is withdrawn, before the crossing can take it unless it has already seen it at two core_clk edges. The release does not pass the synchronizer, so that a transfer at the first edge with the pin high is captured. It is timed against hclk from the pin's AHB input budget: recovery at the edge after the release, which may carry a transfer, and removal at the edge that launches it, where the bus is idle."

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["tile_*.scan_in"]
reason = "The tiles' scan inputs reach only scan multiplexers, which scan_en holds on their functional inputs in func, and the tester holds them steady outside shift."

# design.json may list twelve bench runs, so the clock-stopped AHB run, the deep engines and
# the hresetn pulse inside an ERROR response stand here, where coverage and mutants run them
# and the bench check does not
[[extra_bench]]
top = "gudja_pd_tb"
files = ["tb/engine_model.sv", "tb/peer_die.sv", "tb/ahb_master.sv", "tb/gudja_pd_tb.sv"]
plusargs = ["+test=reset_clock_stopped_ahb", "+test=engine_deep", "+test=ahb_reset_in_error"]

[power]
# feed points written by flow/gudja_pd/feed_points.tcl from the power grid in the database
sources.VDD = [
  ["M9", 29.200, 17.000],
  ["M9", 29.200, 19.000],
  ["M9", 29.200, 21.000],
  ["M9", 29.200, 23.000],
  ["M9", 29.200, 25.000],
  ["M9", 29.200, 27.000],
  ["M9", 29.200, 29.000],
  ["M9", 29.200, 31.000],
  ["M9", 29.200, 33.000],
  ["M9", 21.200, 17.000],
  ["M9", 21.200, 19.000],
  ["M9", 21.200, 21.000],
  ["M9", 21.200, 23.000],
  ["M9", 21.200, 25.000],
  ["M9", 21.200, 27.000],
  ["M9", 21.200, 29.000],
  ["M9", 21.200, 31.000],
  ["M9", 21.200, 33.000],
  ["M9", 69.200, 67.000],
  ["M9", 69.200, 69.000],
  ["M9", 69.200, 71.000],
  ["M9", 69.200, 73.000],
  ["M9", 69.200, 75.000],
  ["M9", 69.200, 77.000],
  ["M9", 69.200, 79.000],
  ["M9", 69.200, 81.000],
  ["M9", 69.200, 83.000],
  ["M9", 61.200, 67.000],
  ["M9", 61.200, 69.000],
  ["M9", 61.200, 71.000],
  ["M9", 61.200, 73.000],
  ["M9", 61.200, 75.000],
  ["M9", 61.200, 77.000],
  ["M9", 61.200, 79.000],
  ["M9", 61.200, 81.000],
  ["M9", 61.200, 83.000],
  ["M9", 29.200, 117.000],
  ["M9", 29.200, 119.000],
  ["M9", 29.200, 121.000],
  ["M9", 29.200, 123.000],
  ["M9", 29.200, 125.000],
  ["M9", 29.200, 127.000],
  ["M9", 29.200, 129.000],
  ["M9", 29.200, 131.000],
  ["M9", 29.200, 133.000],
  ["M9", 21.200, 117.000],
  ["M9", 21.200, 119.000],
  ["M9", 21.200, 121.000],
  ["M9", 21.200, 123.000],
  ["M9", 21.200, 125.000],
  ["M9", 21.200, 127.000],
  ["M9", 21.200, 129.000],
  ["M9", 21.200, 131.000],
  ["M9", 21.200, 133.000],
  ["M9", 69.200, 167.000],
  ["M9", 69.200, 169.000],
  ["M9", 69.200, 171.000],
  ["M9", 69.200, 173.000],
  ["M9", 69.200, 175.000],
  ["M9", 69.200, 177.000],
  ["M9", 69.200, 179.000],
  ["M9", 69.200, 181.000],
  ["M9", 69.200, 183.000],
  ["M9", 61.200, 167.000],
  ["M9", 61.200, 169.000],
  ["M9", 61.200, 171.000],
  ["M9", 61.200, 173.000],
  ["M9", 61.200, 175.000],
  ["M9", 61.200, 177.000],
  ["M9", 61.200, 179.000],
  ["M9", 61.200, 181.000],
  ["M9", 61.200, 183.000],
  ["M9", 29.200, 217.000],
  ["M9", 29.200, 219.000],
  ["M9", 29.200, 221.000],
  ["M9", 29.200, 223.000],
  ["M9", 29.200, 225.000],
  ["M9", 29.200, 227.000],
  ["M9", 29.200, 229.000],
  ["M9", 29.200, 231.000],
  ["M9", 29.200, 233.000],
  ["M9", 21.200, 217.000],
  ["M9", 21.200, 219.000],
  ["M9", 21.200, 221.000],
  ["M9", 21.200, 223.000],
  ["M9", 21.200, 225.000],
  ["M9", 21.200, 227.000],
  ["M9", 21.200, 229.000],
  ["M9", 21.200, 231.000],
  ["M9", 21.200, 233.000],
  ["M9", 69.200, 267.000],
  ["M9", 69.200, 269.000],
  ["M9", 69.200, 271.000],
  ["M9", 69.200, 273.000],
  ["M9", 69.200, 275.000],
  ["M9", 69.200, 277.000],
  ["M9", 69.200, 279.000],
  ["M9", 69.200, 281.000],
  ["M9", 69.200, 283.000],
  ["M9", 61.200, 267.000],
  ["M9", 61.200, 269.000],
  ["M9", 61.200, 271.000],
  ["M9", 61.200, 273.000],
  ["M9", 61.200, 275.000],
  ["M9", 61.200, 277.000],
  ["M9", 61.200, 279.000],
  ["M9", 61.200, 281.000],
  ["M9", 61.200, 283.000],
  ["M9", 29.200, 317.000],
  ["M9", 29.200, 319.000],
  ["M9", 29.200, 321.000],
  ["M9", 29.200, 323.000],
  ["M9", 29.200, 325.000],
  ["M9", 29.200, 327.000],
  ["M9", 29.200, 329.000],
  ["M9", 29.200, 331.000],
  ["M9", 29.200, 333.000],
  ["M9", 21.200, 317.000],
  ["M9", 21.200, 319.000],
  ["M9", 21.200, 321.000],
  ["M9", 21.200, 323.000],
  ["M9", 21.200, 325.000],
  ["M9", 21.200, 327.000],
  ["M9", 21.200, 329.000],
  ["M9", 21.200, 331.000],
  ["M9", 21.200, 333.000],
  ["M9", 69.200, 367.000],
  ["M9", 69.200, 369.000],
  ["M9", 69.200, 371.000],
  ["M9", 69.200, 373.000],
  ["M9", 69.200, 375.000],
  ["M9", 69.200, 377.000],
  ["M9", 69.200, 379.000],
  ["M9", 69.200, 381.000],
  ["M9", 69.200, 383.000],
  ["M9", 61.200, 367.000],
  ["M9", 61.200, 369.000],
  ["M9", 61.200, 371.000],
  ["M9", 61.200, 373.000],
  ["M9", 61.200, 375.000],
  ["M9", 61.200, 377.000],
  ["M9", 61.200, 379.000],
  ["M9", 61.200, 381.000],
  ["M9", 61.200, 383.000],
  ["M9", 29.200, 417.000],
  ["M9", 29.200, 419.000],
  ["M9", 29.200, 421.000],
  ["M9", 29.200, 423.000],
  ["M9", 29.200, 425.000],
  ["M9", 29.200, 427.000],
  ["M9", 29.200, 429.000],
  ["M9", 29.200, 431.000],
  ["M9", 29.200, 433.000],
  ["M9", 21.200, 417.000],
  ["M9", 21.200, 419.000],
  ["M9", 21.200, 421.000],
  ["M9", 21.200, 423.000],
  ["M9", 21.200, 425.000],
  ["M9", 21.200, 427.000],
  ["M9", 21.200, 429.000],
  ["M9", 21.200, 431.000],
  ["M9", 21.200, 433.000],
  ["M9", 69.200, 467.000],
  ["M9", 69.200, 469.000],
  ["M9", 69.200, 471.000],
  ["M9", 69.200, 473.000],
  ["M9", 69.200, 475.000],
  ["M9", 69.200, 477.000],
  ["M9", 69.200, 479.000],
  ["M9", 69.200, 481.000],
  ["M9", 69.200, 483.000],
  ["M9", 61.200, 467.000],
  ["M9", 61.200, 469.000],
  ["M9", 61.200, 471.000],
  ["M9", 61.200, 473.000],
  ["M9", 61.200, 475.000],
  ["M9", 61.200, 477.000],
  ["M9", 61.200, 479.000],
  ["M9", 61.200, 481.000],
  ["M9", 61.200, 483.000],
  ["M9", 29.200, 517.000],
  ["M9", 29.200, 519.000],
  ["M9", 29.200, 521.000],
  ["M9", 29.200, 523.000],
  ["M9", 29.200, 525.000],
  ["M9", 29.200, 527.000],
  ["M9", 29.200, 529.000],
  ["M9", 29.200, 531.000],
  ["M9", 29.200, 533.000],
  ["M9", 21.200, 517.000],
  ["M9", 21.200, 519.000],
  ["M9", 21.200, 521.000],
  ["M9", 21.200, 523.000],
  ["M9", 21.200, 525.000],
  ["M9", 21.200, 527.000],
  ["M9", 21.200, 529.000],
  ["M9", 21.200, 531.000],
  ["M9", 21.200, 533.000],
  ["M9", 69.200, 567.000],
  ["M9", 69.200, 569.000],
  ["M9", 69.200, 571.000],
  ["M9", 69.200, 573.000],
  ["M9", 69.200, 575.000],
  ["M9", 69.200, 577.000],
  ["M9", 69.200, 579.000],
  ["M9", 69.200, 581.000],
  ["M9", 69.200, 583.000],
  ["M9", 61.200, 567.000],
  ["M9", 61.200, 569.000],
  ["M9", 61.200, 571.000],
  ["M9", 61.200, 573.000],
  ["M9", 61.200, 575.000],
  ["M9", 61.200, 577.000],
  ["M9", 61.200, 579.000],
  ["M9", 61.200, 581.000],
  ["M9", 61.200, 583.000],
  ["M9", 29.200, 617.000],
  ["M9", 29.200, 619.000],
  ["M9", 29.200, 621.000],
  ["M9", 29.200, 623.000],
  ["M9", 29.200, 625.000],
  ["M9", 29.200, 627.000],
  ["M9", 29.200, 629.000],
  ["M9", 29.200, 631.000],
  ["M9", 29.200, 633.000],
  ["M9", 21.200, 617.000],
  ["M9", 21.200, 619.000],
  ["M9", 21.200, 621.000],
  ["M9", 21.200, 623.000],
  ["M9", 21.200, 625.000],
  ["M9", 21.200, 627.000],
  ["M9", 21.200, 629.000],
  ["M9", 21.200, 631.000],
  ["M9", 21.200, 633.000],
  ["M9", 69.200, 667.000],
  ["M9", 69.200, 669.000],
  ["M9", 69.200, 671.000],
  ["M9", 69.200, 673.000],
  ["M9", 69.200, 675.000],
  ["M9", 69.200, 677.000],
  ["M9", 69.200, 679.000],
  ["M9", 69.200, 681.000],
  ["M9", 69.200, 683.000],
  ["M9", 61.200, 667.000],
  ["M9", 61.200, 669.000],
  ["M9", 61.200, 671.000],
  ["M9", 61.200, 673.000],
  ["M9", 61.200, 675.000],
  ["M9", 61.200, 677.000],
  ["M9", 61.200, 679.000],
  ["M9", 61.200, 681.000],
  ["M9", 61.200, 683.000],
  ["M9", 29.200, 717.000],
  ["M9", 29.200, 719.000],
  ["M9", 29.200, 721.000],
  ["M9", 29.200, 723.000],
  ["M9", 29.200, 725.000],
  ["M9", 29.200, 727.000],
  ["M9", 29.200, 729.000],
  ["M9", 29.200, 731.000],
  ["M9", 29.200, 733.000],
  ["M9", 21.200, 717.000],
  ["M9", 21.200, 719.000],
  ["M9", 21.200, 721.000],
  ["M9", 21.200, 723.000],
  ["M9", 21.200, 725.000],
  ["M9", 21.200, 727.000],
  ["M9", 21.200, 729.000],
  ["M9", 21.200, 731.000],
  ["M9", 21.200, 733.000],
  ["M9", 69.200, 767.000],
  ["M9", 69.200, 769.000],
  ["M9", 69.200, 771.000],
  ["M9", 69.200, 773.000],
  ["M9", 69.200, 775.000],
  ["M9", 69.200, 777.000],
  ["M9", 69.200, 779.000],
  ["M9", 69.200, 781.000],
  ["M9", 69.200, 783.000],
  ["M9", 61.200, 767.000],
  ["M9", 61.200, 769.000],
  ["M9", 61.200, 771.000],
  ["M9", 61.200, 773.000],
  ["M9", 61.200, 775.000],
  ["M9", 61.200, 777.000],
  ["M9", 61.200, 779.000],
  ["M9", 61.200, 781.000],
  ["M9", 61.200, 783.000],
  ["M9", 29.200, 817.000],
  ["M9", 29.200, 819.000],
  ["M9", 29.200, 821.000],
  ["M9", 29.200, 823.000],
  ["M9", 29.200, 825.000],
  ["M9", 29.200, 827.000],
  ["M9", 29.200, 829.000],
  ["M9", 29.200, 831.000],
  ["M9", 29.200, 833.000],
  ["M9", 21.200, 817.000],
  ["M9", 21.200, 819.000],
  ["M9", 21.200, 821.000],
  ["M9", 21.200, 823.000],
  ["M9", 21.200, 825.000],
  ["M9", 21.200, 827.000],
  ["M9", 21.200, 829.000],
  ["M9", 21.200, 831.000],
  ["M9", 21.200, 833.000],
  ["M9", 69.200, 867.000],
  ["M9", 69.200, 869.000],
  ["M9", 69.200, 871.000],
  ["M9", 69.200, 873.000],
  ["M9", 69.200, 875.000],
  ["M9", 69.200, 877.000],
  ["M9", 69.200, 879.000],
  ["M9", 69.200, 881.000],
  ["M9", 69.200, 883.000],
  ["M9", 61.200, 867.000],
  ["M9", 61.200, 869.000],
  ["M9", 61.200, 871.000],
  ["M9", 61.200, 873.000],
  ["M9", 61.200, 875.000],
  ["M9", 61.200, 877.000],
  ["M9", 61.200, 879.000],
  ["M9", 61.200, 881.000],
  ["M9", 61.200, 883.000],
  ["M9", 29.200, 917.000],
  ["M9", 29.200, 919.000],
  ["M9", 29.200, 921.000],
  ["M9", 29.200, 923.000],
  ["M9", 29.200, 925.000],
  ["M9", 29.200, 927.000],
  ["M9", 29.200, 929.000],
  ["M9", 29.200, 931.000],
  ["M9", 29.200, 933.000],
  ["M9", 21.200, 917.000],
  ["M9", 21.200, 919.000],
  ["M9", 21.200, 921.000],
  ["M9", 21.200, 923.000],
  ["M9", 21.200, 925.000],
  ["M9", 21.200, 927.000],
  ["M9", 21.200, 929.000],
  ["M9", 21.200, 931.000],
  ["M9", 21.200, 933.000],
  ["M9", 69.200, 967.000],
  ["M9", 69.200, 969.000],
  ["M9", 69.200, 971.000],
  ["M9", 69.200, 973.000],
  ["M9", 69.200, 975.000],
  ["M9", 69.200, 977.000],
  ["M9", 69.200, 979.000],
  ["M9", 69.200, 981.000],
  ["M9", 69.200, 983.000],
  ["M9", 61.200, 967.000],
  ["M9", 61.200, 969.000],
  ["M9", 61.200, 971.000],
  ["M9", 61.200, 973.000],
  ["M9", 61.200, 975.000],
  ["M9", 61.200, 977.000],
  ["M9", 61.200, 979.000],
  ["M9", 61.200, 981.000],
  ["M9", 61.200, 983.000],
  ["M9", 29.200, 1017.000],
  ["M9", 29.200, 1019.000],
  ["M9", 29.200, 1021.000],
  ["M9", 29.200, 1023.000],
  ["M9", 29.200, 1025.000],
  ["M9", 29.200, 1027.000],
  ["M9", 29.200, 1029.000],
  ["M9", 29.200, 1031.000],
  ["M9", 29.200, 1033.000],
  ["M9", 21.200, 1017.000],
  ["M9", 21.200, 1019.000],
  ["M9", 21.200, 1021.000],
  ["M9", 21.200, 1023.000],
  ["M9", 21.200, 1025.000],
  ["M9", 21.200, 1027.000],
  ["M9", 21.200, 1029.000],
  ["M9", 21.200, 1031.000],
  ["M9", 21.200, 1033.000],
]
sources.VSS = [
  ["M9", 73.200, 17.000],
  ["M9", 73.200, 19.000],
  ["M9", 73.200, 21.000],
  ["M9", 73.200, 23.000],
  ["M9", 73.200, 25.000],
  ["M9", 73.200, 27.000],
  ["M9", 73.200, 29.000],
  ["M9", 73.200, 31.000],
  ["M9", 73.200, 33.000],
  ["M9", 65.200, 17.000],
  ["M9", 65.200, 19.000],
  ["M9", 65.200, 21.000],
  ["M9", 65.200, 23.000],
  ["M9", 65.200, 25.000],
  ["M9", 65.200, 27.000],
  ["M9", 65.200, 29.000],
  ["M9", 65.200, 31.000],
  ["M9", 65.200, 33.000],
  ["M9", 25.200, 67.000],
  ["M9", 25.200, 69.000],
  ["M9", 25.200, 71.000],
  ["M9", 25.200, 73.000],
  ["M9", 25.200, 75.000],
  ["M9", 25.200, 77.000],
  ["M9", 25.200, 79.000],
  ["M9", 25.200, 81.000],
  ["M9", 25.200, 83.000],
  ["M9", 17.200, 67.000],
  ["M9", 17.200, 69.000],
  ["M9", 17.200, 71.000],
  ["M9", 17.200, 73.000],
  ["M9", 17.200, 75.000],
  ["M9", 17.200, 77.000],
  ["M9", 17.200, 79.000],
  ["M9", 17.200, 81.000],
  ["M9", 17.200, 83.000],
  ["M9", 73.200, 117.000],
  ["M9", 73.200, 119.000],
  ["M9", 73.200, 121.000],
  ["M9", 73.200, 123.000],
  ["M9", 73.200, 125.000],
  ["M9", 73.200, 127.000],
  ["M9", 73.200, 129.000],
  ["M9", 73.200, 131.000],
  ["M9", 73.200, 133.000],
  ["M9", 65.200, 117.000],
  ["M9", 65.200, 119.000],
  ["M9", 65.200, 121.000],
  ["M9", 65.200, 123.000],
  ["M9", 65.200, 125.000],
  ["M9", 65.200, 127.000],
  ["M9", 65.200, 129.000],
  ["M9", 65.200, 131.000],
  ["M9", 65.200, 133.000],
  ["M9", 25.200, 167.000],
  ["M9", 25.200, 169.000],
  ["M9", 25.200, 171.000],
  ["M9", 25.200, 173.000],
  ["M9", 25.200, 175.000],
  ["M9", 25.200, 177.000],
  ["M9", 25.200, 179.000],
  ["M9", 25.200, 181.000],
  ["M9", 25.200, 183.000],
  ["M9", 17.200, 167.000],
  ["M9", 17.200, 169.000],
  ["M9", 17.200, 171.000],
  ["M9", 17.200, 173.000],
  ["M9", 17.200, 175.000],
  ["M9", 17.200, 177.000],
  ["M9", 17.200, 179.000],
  ["M9", 17.200, 181.000],
  ["M9", 17.200, 183.000],
  ["M9", 73.200, 217.000],
  ["M9", 73.200, 219.000],
  ["M9", 73.200, 221.000],
  ["M9", 73.200, 223.000],
  ["M9", 73.200, 225.000],
  ["M9", 73.200, 227.000],
  ["M9", 73.200, 229.000],
  ["M9", 73.200, 231.000],
  ["M9", 73.200, 233.000],
  ["M9", 65.200, 217.000],
  ["M9", 65.200, 219.000],
  ["M9", 65.200, 221.000],
  ["M9", 65.200, 223.000],
  ["M9", 65.200, 225.000],
  ["M9", 65.200, 227.000],
  ["M9", 65.200, 229.000],
  ["M9", 65.200, 231.000],
  ["M9", 65.200, 233.000],
  ["M9", 25.200, 267.000],
  ["M9", 25.200, 269.000],
  ["M9", 25.200, 271.000],
  ["M9", 25.200, 273.000],
  ["M9", 25.200, 275.000],
  ["M9", 25.200, 277.000],
  ["M9", 25.200, 279.000],
  ["M9", 25.200, 281.000],
  ["M9", 25.200, 283.000],
  ["M9", 17.200, 267.000],
  ["M9", 17.200, 269.000],
  ["M9", 17.200, 271.000],
  ["M9", 17.200, 273.000],
  ["M9", 17.200, 275.000],
  ["M9", 17.200, 277.000],
  ["M9", 17.200, 279.000],
  ["M9", 17.200, 281.000],
  ["M9", 17.200, 283.000],
  ["M9", 73.200, 317.000],
  ["M9", 73.200, 319.000],
  ["M9", 73.200, 321.000],
  ["M9", 73.200, 323.000],
  ["M9", 73.200, 325.000],
  ["M9", 73.200, 327.000],
  ["M9", 73.200, 329.000],
  ["M9", 73.200, 331.000],
  ["M9", 73.200, 333.000],
  ["M9", 65.200, 317.000],
  ["M9", 65.200, 319.000],
  ["M9", 65.200, 321.000],
  ["M9", 65.200, 323.000],
  ["M9", 65.200, 325.000],
  ["M9", 65.200, 327.000],
  ["M9", 65.200, 329.000],
  ["M9", 65.200, 331.000],
  ["M9", 65.200, 333.000],
  ["M9", 25.200, 367.000],
  ["M9", 25.200, 369.000],
  ["M9", 25.200, 371.000],
  ["M9", 25.200, 373.000],
  ["M9", 25.200, 375.000],
  ["M9", 25.200, 377.000],
  ["M9", 25.200, 379.000],
  ["M9", 25.200, 381.000],
  ["M9", 25.200, 383.000],
  ["M9", 17.200, 367.000],
  ["M9", 17.200, 369.000],
  ["M9", 17.200, 371.000],
  ["M9", 17.200, 373.000],
  ["M9", 17.200, 375.000],
  ["M9", 17.200, 377.000],
  ["M9", 17.200, 379.000],
  ["M9", 17.200, 381.000],
  ["M9", 17.200, 383.000],
  ["M9", 73.200, 417.000],
  ["M9", 73.200, 419.000],
  ["M9", 73.200, 421.000],
  ["M9", 73.200, 423.000],
  ["M9", 73.200, 425.000],
  ["M9", 73.200, 427.000],
  ["M9", 73.200, 429.000],
  ["M9", 73.200, 431.000],
  ["M9", 73.200, 433.000],
  ["M9", 65.200, 417.000],
  ["M9", 65.200, 419.000],
  ["M9", 65.200, 421.000],
  ["M9", 65.200, 423.000],
  ["M9", 65.200, 425.000],
  ["M9", 65.200, 427.000],
  ["M9", 65.200, 429.000],
  ["M9", 65.200, 431.000],
  ["M9", 65.200, 433.000],
  ["M9", 25.200, 467.000],
  ["M9", 25.200, 469.000],
  ["M9", 25.200, 471.000],
  ["M9", 25.200, 473.000],
  ["M9", 25.200, 475.000],
  ["M9", 25.200, 477.000],
  ["M9", 25.200, 479.000],
  ["M9", 25.200, 481.000],
  ["M9", 25.200, 483.000],
  ["M9", 17.200, 467.000],
  ["M9", 17.200, 469.000],
  ["M9", 17.200, 471.000],
  ["M9", 17.200, 473.000],
  ["M9", 17.200, 475.000],
  ["M9", 17.200, 477.000],
  ["M9", 17.200, 479.000],
  ["M9", 17.200, 481.000],
  ["M9", 17.200, 483.000],
  ["M9", 73.200, 517.000],
  ["M9", 73.200, 519.000],
  ["M9", 73.200, 521.000],
  ["M9", 73.200, 523.000],
  ["M9", 73.200, 525.000],
  ["M9", 73.200, 527.000],
  ["M9", 73.200, 529.000],
  ["M9", 73.200, 531.000],
  ["M9", 73.200, 533.000],
  ["M9", 65.200, 517.000],
  ["M9", 65.200, 519.000],
  ["M9", 65.200, 521.000],
  ["M9", 65.200, 523.000],
  ["M9", 65.200, 525.000],
  ["M9", 65.200, 527.000],
  ["M9", 65.200, 529.000],
  ["M9", 65.200, 531.000],
  ["M9", 65.200, 533.000],
  ["M9", 25.200, 567.000],
  ["M9", 25.200, 569.000],
  ["M9", 25.200, 571.000],
  ["M9", 25.200, 573.000],
  ["M9", 25.200, 575.000],
  ["M9", 25.200, 577.000],
  ["M9", 25.200, 579.000],
  ["M9", 25.200, 581.000],
  ["M9", 25.200, 583.000],
  ["M9", 17.200, 567.000],
  ["M9", 17.200, 569.000],
  ["M9", 17.200, 571.000],
  ["M9", 17.200, 573.000],
  ["M9", 17.200, 575.000],
  ["M9", 17.200, 577.000],
  ["M9", 17.200, 579.000],
  ["M9", 17.200, 581.000],
  ["M9", 17.200, 583.000],
  ["M9", 73.200, 617.000],
  ["M9", 73.200, 619.000],
  ["M9", 73.200, 621.000],
  ["M9", 73.200, 623.000],
  ["M9", 73.200, 625.000],
  ["M9", 73.200, 627.000],
  ["M9", 73.200, 629.000],
  ["M9", 73.200, 631.000],
  ["M9", 73.200, 633.000],
  ["M9", 65.200, 617.000],
  ["M9", 65.200, 619.000],
  ["M9", 65.200, 621.000],
  ["M9", 65.200, 623.000],
  ["M9", 65.200, 625.000],
  ["M9", 65.200, 627.000],
  ["M9", 65.200, 629.000],
  ["M9", 65.200, 631.000],
  ["M9", 65.200, 633.000],
  ["M9", 25.200, 667.000],
  ["M9", 25.200, 669.000],
  ["M9", 25.200, 671.000],
  ["M9", 25.200, 673.000],
  ["M9", 25.200, 675.000],
  ["M9", 25.200, 677.000],
  ["M9", 25.200, 679.000],
  ["M9", 25.200, 681.000],
  ["M9", 25.200, 683.000],
  ["M9", 17.200, 667.000],
  ["M9", 17.200, 669.000],
  ["M9", 17.200, 671.000],
  ["M9", 17.200, 673.000],
  ["M9", 17.200, 675.000],
  ["M9", 17.200, 677.000],
  ["M9", 17.200, 679.000],
  ["M9", 17.200, 681.000],
  ["M9", 17.200, 683.000],
  ["M9", 73.200, 717.000],
  ["M9", 73.200, 719.000],
  ["M9", 73.200, 721.000],
  ["M9", 73.200, 723.000],
  ["M9", 73.200, 725.000],
  ["M9", 73.200, 727.000],
  ["M9", 73.200, 729.000],
  ["M9", 73.200, 731.000],
  ["M9", 73.200, 733.000],
  ["M9", 65.200, 717.000],
  ["M9", 65.200, 719.000],
  ["M9", 65.200, 721.000],
  ["M9", 65.200, 723.000],
  ["M9", 65.200, 725.000],
  ["M9", 65.200, 727.000],
  ["M9", 65.200, 729.000],
  ["M9", 65.200, 731.000],
  ["M9", 65.200, 733.000],
  ["M9", 25.200, 767.000],
  ["M9", 25.200, 769.000],
  ["M9", 25.200, 771.000],
  ["M9", 25.200, 773.000],
  ["M9", 25.200, 775.000],
  ["M9", 25.200, 777.000],
  ["M9", 25.200, 779.000],
  ["M9", 25.200, 781.000],
  ["M9", 25.200, 783.000],
  ["M9", 17.200, 767.000],
  ["M9", 17.200, 769.000],
  ["M9", 17.200, 771.000],
  ["M9", 17.200, 773.000],
  ["M9", 17.200, 775.000],
  ["M9", 17.200, 777.000],
  ["M9", 17.200, 779.000],
  ["M9", 17.200, 781.000],
  ["M9", 17.200, 783.000],
  ["M9", 73.200, 817.000],
  ["M9", 73.200, 819.000],
  ["M9", 73.200, 821.000],
  ["M9", 73.200, 823.000],
  ["M9", 73.200, 825.000],
  ["M9", 73.200, 827.000],
  ["M9", 73.200, 829.000],
  ["M9", 73.200, 831.000],
  ["M9", 73.200, 833.000],
  ["M9", 65.200, 817.000],
  ["M9", 65.200, 819.000],
  ["M9", 65.200, 821.000],
  ["M9", 65.200, 823.000],
  ["M9", 65.200, 825.000],
  ["M9", 65.200, 827.000],
  ["M9", 65.200, 829.000],
  ["M9", 65.200, 831.000],
  ["M9", 65.200, 833.000],
  ["M9", 25.200, 867.000],
  ["M9", 25.200, 869.000],
  ["M9", 25.200, 871.000],
  ["M9", 25.200, 873.000],
  ["M9", 25.200, 875.000],
  ["M9", 25.200, 877.000],
  ["M9", 25.200, 879.000],
  ["M9", 25.200, 881.000],
  ["M9", 25.200, 883.000],
  ["M9", 17.200, 867.000],
  ["M9", 17.200, 869.000],
  ["M9", 17.200, 871.000],
  ["M9", 17.200, 873.000],
  ["M9", 17.200, 875.000],
  ["M9", 17.200, 877.000],
  ["M9", 17.200, 879.000],
  ["M9", 17.200, 881.000],
  ["M9", 17.200, 883.000],
  ["M9", 73.200, 917.000],
  ["M9", 73.200, 919.000],
  ["M9", 73.200, 921.000],
  ["M9", 73.200, 923.000],
  ["M9", 73.200, 925.000],
  ["M9", 73.200, 927.000],
  ["M9", 73.200, 929.000],
  ["M9", 73.200, 931.000],
  ["M9", 73.200, 933.000],
  ["M9", 65.200, 917.000],
  ["M9", 65.200, 919.000],
  ["M9", 65.200, 921.000],
  ["M9", 65.200, 923.000],
  ["M9", 65.200, 925.000],
  ["M9", 65.200, 927.000],
  ["M9", 65.200, 929.000],
  ["M9", 65.200, 931.000],
  ["M9", 65.200, 933.000],
  ["M9", 25.200, 967.000],
  ["M9", 25.200, 969.000],
  ["M9", 25.200, 971.000],
  ["M9", 25.200, 973.000],
  ["M9", 25.200, 975.000],
  ["M9", 25.200, 977.000],
  ["M9", 25.200, 979.000],
  ["M9", 25.200, 981.000],
  ["M9", 25.200, 983.000],
  ["M9", 17.200, 967.000],
  ["M9", 17.200, 969.000],
  ["M9", 17.200, 971.000],
  ["M9", 17.200, 973.000],
  ["M9", 17.200, 975.000],
  ["M9", 17.200, 977.000],
  ["M9", 17.200, 979.000],
  ["M9", 17.200, 981.000],
  ["M9", 17.200, 983.000],
  ["M9", 73.200, 1017.000],
  ["M9", 73.200, 1019.000],
  ["M9", 73.200, 1021.000],
  ["M9", 73.200, 1023.000],
  ["M9", 73.200, 1025.000],
  ["M9", 73.200, 1027.000],
  ["M9", 73.200, 1029.000],
  ["M9", 73.200, 1031.000],
  ["M9", 73.200, 1033.000],
  ["M9", 65.200, 1017.000],
  ["M9", 65.200, 1019.000],
  ["M9", 65.200, 1021.000],
  ["M9", 65.200, 1023.000],
  ["M9", 65.200, 1025.000],
  ["M9", 65.200, 1027.000],
  ["M9", 65.200, 1029.000],
  ["M9", 65.200, 1031.000],
  ["M9", 65.200, 1033.000],
]
