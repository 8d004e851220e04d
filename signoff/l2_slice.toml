include = "signoff/l2_slice.limits.toml"
design = "designs/l2_slice.json"
