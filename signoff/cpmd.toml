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

# --------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------

# The clock ports are driven by a BUFx8, every other input by a BUFx4,
# and every output is loaded with 10 fF, as the constraints set them.
[[timing.port]]
name   = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the functional budgets at 10 ns, the tightest being
# the sample port's.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.296]

# Scan ports, 30% of the clock that their chain runs on.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2223]
output_ns = [0.0, 0.2223]

# --------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "both resets enter two-stage synchronizers in their own domains"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode"
