# --------------------------------------------------------------------
# cpmd_eco_slow_decoder.toml  Power of the ECO on the slow-decoder load
# --------------------------------------------------------------------

include = ["signoff/cpmd_eco.toml"]

[power]
workload = "test=slow_decoder"
