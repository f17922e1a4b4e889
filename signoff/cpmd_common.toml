# --------------------------------------------------------------------
# cpmd_common.toml  Settings shared by the base and the ECO
# --------------------------------------------------------------------

patience = 3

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

# Configuration handover and status snapshot, four-phase handshakes
# between the APB registers and the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_regs.cfg_req", "u_control.u_apb_regs.snap_ack",
          "u_control.u_core_status.cfg_ack", "u_control.u_core_status.cfg_ask",
          "u_control.u_core_status.snap_req"]
reason = "request and acknowledge levels of the two handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_control.u_core_status.core_alive"]
reason = "core-alive status, cleared by the core reset, read by the APB side through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb_regs.hand_limit"]
to     = ["u_control.u_core_status.cfg_iter_limit"]
reason = "held in pclk while cfg_req is high, taken in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_core_status.snap_link_up", "u_control.u_core_status.snap_cfg_valid",
          "u_control.u_core_status.snap_flags", "u_control.u_core_status.snap_count"]
to     = ["u_control.u_apb_regs.status_link_up", "u_control.u_apb_regs.status_cfg_valid",
          "u_control.u_apb_regs.irq", "u_control.u_apb_regs.irq_status",
          "u_control.u_apb_regs.count_copy"]
reason = "snapshot held in core_clk while snap_req is high, taken in pclk on the synchronized request"

# --------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses and the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "a transfer is decoded in its setup phase, which is always followed by the access phase"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
          "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 4"

[[allow]]
what   = "unread_input"
names  = ["smp_desc[31]"]
reason = "descriptor bit 31 is reserved and ignored"
