# --------------------------------------------------------------------
# cpmd_slow_decoder.toml  Power of cpmd on the slow-decoder load
# --------------------------------------------------------------------

include = ["signoff/cpmd.toml"]

[power]
workload = "test=slow_decoder"
