include = "signoff/l2_cluster.limits.toml"
design = "designs/l2_cluster.json"
