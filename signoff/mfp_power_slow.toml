include = ["signoff/mfp.toml"]
name = "mfp_power_slow"

[power]
corner = "SS"

# T2 of release 2.0 (runs/power_1_2.rst): the cells' own leakage at SS, at
# least 30% below release 1.2's 1.0769 mW. The 15 macros have typical
# Liberty only, so their leakage is 15 x 128.9 uW = 1.9335 mW at every
# corner, and it is taken off the total.
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.9335"
max = 0.7538
