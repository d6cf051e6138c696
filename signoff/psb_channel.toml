# ------------------------------------------------------------------------------
# psb_channel.toml : sign-off configuration of the channel partition
# ------------------------------------------------------------------------------

include = "signoff/psb_channel.limits.toml"
design  = "designs/psb_channel.json"

[files]
synth = "build/syn/psb_channel/synth.v"
def   = "build/pnr/psb_channel/final.def"
gds   = "build/pnr/psb_channel/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psb_channel/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psb_channel/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The PHY pins carry the same windows as at the top.
[[timing.port]]
name      = "phy_wdata*"
modes     = ["func"]
output_ns = [0.062, -0.062]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "phy_cmd*"
modes     = ["func"]
output_ns = [0.062, -0.062]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "phy_rdata*"
modes     = ["func"]
input_ns  = [0.100, 0.550]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "phy_rvalid*"
modes     = ["func"]
input_ns  = [0.100, 0.550]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Core-side ports are registered on both sides of the boundary, and the top's
# tap or return register spends about 40% of the period on its side.
[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "rt_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "st_*"
modes     = ["func"]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
