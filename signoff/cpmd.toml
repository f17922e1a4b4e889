# --------------------------------------------------------------------
# cpmd.toml  Sign-off configuration of the cpmd block
# --------------------------------------------------------------------

include  = ["signoff/cpmd.limits.toml", "signoff/cpmd_common.toml"]
design   = "design.json"

[files]
synth = "build/cpmd/synth/cpmd.v"
def   = "build/cpmd/final/cpmd.def"
gds   = "build/cpmd/final/cpmd.gds"

# --------------------------------------------------------------------
# Hand-off views, committed copies of make views
# --------------------------------------------------------------------

[[rebuilt]]
committed = "views/cpmd.lef"
built     = "build/cpmd/views/cpmd.lef"

[[rebuilt]]
committed = "views/cpmd_slow.lib"
built     = "build/cpmd/views/cpmd_slow.lib"

[[rebuilt]]
committed = "views/cpmd_fast.lib"
built     = "build/cpmd/views/cpmd_fast.lib"

[[rebuilt]]
committed = "views/cpmd_func.sdc"
built     = "build/cpmd/views/cpmd_func.sdc"

[[rebuilt]]
committed = "views/cpmd_shift.sdc"
built     = "build/cpmd/views/cpmd_shift.sdc"
