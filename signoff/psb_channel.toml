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

# Scan ports in func mode are timed against their chain's clock.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Every tester pin in shift mode is timed against scan_clk.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# In func mode the scan ports keep the core-side budget against their own
# chain's clock, and in shift mode the tester drives and strobes every pin
# with 3 ns of the scan_clk cycle on its side.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The partition holds no SRAM, but its power run uses the top's testbench,
# which instantiates the staging SRAMs.
[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["phy_cmd[39]", "phy_cmd[27]", "phy_cmd[26]", "phy_cmd[25]"]
reason = "opcode bit 39 and the bits 27 to 25 of the PHY command format are always 0"

[[allow]]
what   = "unread_input"
names  = ["bc_cmd[39]", "bc_cmd[40]", "bc_cmd[41]", "bc_cmd[42]", "bc_cmd[43]", "bc_cmd[44]", "bc_cmd[45]", "bc_cmd[46]", "bc_cmd[47]", "bc_cmd[48]", "bc_cmd[49]", "bc_cmd[50]", "bc_cmd[51]", "bc_cmd[52]", "bc_cmd[53]", "bc_cmd[54]", "bc_cmd[55]", "bc_cmd[56]", "bc_cmd[57]", "bc_cmd[58]", "bc_cmd[59]", "bc_cmd[60]", "bc_cmd[61]", "bc_cmd[62]", "bc_cmd[63]"]
reason = "reserved bits and the channel mask of the bus command, which the tap registers use at the top"
