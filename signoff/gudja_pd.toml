include = "signoff/gudja_pd.limits.toml"
design = "designs/gudja_pd.json"
