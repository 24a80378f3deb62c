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
odb = "build/gudja_pd/results/asap7/gudja_pd/base/6_final.odb"
gds = "build/gudja_pd/results/asap7/gudja_pd/base/6_final.gds"

[[macro]]
name = "binning_tile"
lef = "build/binning_tile/views/binning_tile.lef"
gds = "build/binning_tile/views/binning_tile.gds"
lib = { slow = "build/binning_tile/views/binning_tile_ss.lib", typical = "build/binning_tile/views/binning_tile_tt.lib", fast = "build/binning_tile/views/binning_tile_ff.lib" }
