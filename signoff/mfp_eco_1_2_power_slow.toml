include = ["signoff/mfp_eco_1_2.toml"]
name = "mfp_eco_1_2_power_slow"

# release 1.2's files and workload, with power read at the slow corner
[power]
corner = "SS"
