# ------------------------------------------------------------------------------
# psb_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/psb_top.limits.toml"
design  = "designs/psb_top.json"

# Folder of the partition views that the top was laid out with. The default
# is the partition's own build; -D partition_views=DIR names a saved copy.
[vars]
partition_views = "build/pnr/psb_channel"

[files]
synth = "build/syn/psb_top/synth.v"
def   = "build/pnr/psb_top/final.def"
gds   = "build/pnr/psb_top/final.gds"

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------

# A macro's Liberty is chosen by corner, never by mode, and the partition's
# functional view cannot show its clock multiplexers selecting scan_clk. So
# shift is timed at WC, TC and BC, the kit's other names for the SS, TT and FF
# libraries, where the partition has its shift views.
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "WC"

[[corner]]
name = "TC"

[[corner]]
name = "BC"

[[mode]]
name    = "func"
sdc     = ["constraints/psb_top/func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "shift"
sdc     = ["constraints/psb_top/shift.sdc"]
corners = ["WC", "TC", "BC"]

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
lef  = "$partition_views/psb_channel.lef"
gds  = "$partition_views/final.gds"
lib  = { SS = "$partition_views/psb_channel_slow.lib", TT = "$partition_views/psb_channel_typical.lib", FF = "$partition_views/psb_channel_fast.lib", WC = "$partition_views/psb_channel_shift_slow.lib", TC = "$partition_views/psb_channel_shift_typical.lib", BC = "$partition_views/psb_channel_shift_fast.lib" }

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
what   = "unread_input"
names  = ["noc_araddr[0]", "noc_araddr[1]", "noc_araddr[2]", "noc_araddr[3]", "noc_araddr[4]", "noc_awaddr[0]", "noc_awaddr[1]", "noc_awaddr[2]", "noc_awaddr[3]", "noc_awaddr[4]"]
reason = "one beat is 32 bytes, and the interface specification has address bits [4:0] ignored (section 4)"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_rst_sync.chain"]
reason = "asynchronous reset pin, synchronised in assertion and release by the top's psb_reset_sync"

# Inside the partition each reset pin meets a psb_reset_sync in every domain
# that it clears, which the partition's own sign-off checks.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "phy*_dfi_rst_n", "phy*_rd_rst_n"]
to     = ["u_ch*.core_rst_n", "u_ch*.phy_dfi_rst_n", "u_ch*.phy_rd_rst_n"]
reason = "asynchronous reset pins of the partitions, each synchronised inside the partition in every domain that it clears"
