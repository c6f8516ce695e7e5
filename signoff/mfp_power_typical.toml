include = ["signoff/mfp.toml"]
name = "mfp_power_typical"

# T1 of release 2.0 (runs/power_1_2.rst): the cells' own workload power at
# the sign-off's power corner (TT), at least 10% below release 1.2's
# 34.590 mW, with the workload and power settings of signoff/mfp.toml
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 31.131
