# ------------------------------------------------------------------------------
# psb_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/psb_top.limits.toml"
design  = "designs/psb_top.json"

[files]
synth = "build/syn/psb_top/synth.v"
def   = "build/pnr/psb_top/final.def"
gds   = "build/pnr/psb_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psb_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psb_top/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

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

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "psb_channel"
lef  = "build/pnr/psb_channel/psb_channel.lef"
gds  = "build/pnr/psb_channel/final.gds"
lib  = { slow = "build/pnr/psb_channel/psb_channel_slow.lib", typical = "build/pnr/psb_channel/psb_channel_typical.lib", fast = "build/pnr/psb_channel/psb_channel_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
