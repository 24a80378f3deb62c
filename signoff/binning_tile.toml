include = "signoff/binning_tile.limits.toml"
design = "designs/binning_tile.json"
