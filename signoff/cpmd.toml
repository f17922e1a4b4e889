# --------------------------------------------------------------------
# cpmd.toml  Sign-off configuration of the cpmd block
# --------------------------------------------------------------------

include = "signoff/cpmd.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/cpmd/synth/cpmd.v"
def   = "build/cpmd/final/cpmd.def"
gds   = "build/cpmd/final/cpmd.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cpmd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpmd_shift.sdc"]

# --------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/mem/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/mem/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/mem/fakeram7_128x64.v"]

# --------------------------------------------------------------------
# Scan, added after synthesis
# --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
