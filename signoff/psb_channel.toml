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
# Partition bench
# ------------------------------------------------------------------------------

# The partition alone at its own ports, for requests that the top never sends
# in that order. The main bench already has the twelve runs allowed.
[[extra_bench]]
top       = "psb_channel_tb"
files     = ["tb/psb_bench_pkg.sv", "tb/psb_phy_model.sv", "tb/psb_channel_tb.sv"]
inc       = []
plusargs  = ["+test=align_order"]
timescale = "1ns/1ps"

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
what   = "unread_input"
names  = ["bc_cmd[39]", "bc_cmd[40]", "bc_cmd[41]", "bc_cmd[42]", "bc_cmd[43]", "bc_cmd[44]", "bc_cmd[45]", "bc_cmd[46]", "bc_cmd[47]", "bc_cmd[48]", "bc_cmd[49]", "bc_cmd[50]", "bc_cmd[51]", "bc_cmd[52]", "bc_cmd[53]", "bc_cmd[54]", "bc_cmd[55]", "bc_cmd[56]", "bc_cmd[57]", "bc_cmd[58]", "bc_cmd[59]", "bc_cmd[60]", "bc_cmd[61]", "bc_cmd[62]", "bc_cmd[63]"]
reason = "reserved bits and the channel mask of the bus command, which the tap registers use at the top"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_fifo.u_fifo.read_gray", "u_cmd_fifo.u_fifo.write_gray",
          "u_wr_fifo.u_fifo.read_gray", "u_wr_fifo.u_fifo.write_gray",
          "u_rd_fifo.u_fifo.write_gray", "u_timing_xfer.request", "u_timing_xfer.ack",
          "u_ctrl.abort_request", "u_issue.abort_ack", "u_issue.ready", "u_issue.stream_error",
          "u_hbm_timing.refresh_warn"]
reason = "Gray-coded FIFO pointers, the timing-set handshake, the abort request and single-bit dfi status levels, each registered in its own domain and taken through a two-flop psb_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_core.chain", "u_core_reset_dfi.chain", "u_core_reset_rd.chain"]
reason = "asynchronous reset pin, synchronised in assertion and release by a psb_reset_sync in each domain that it clears"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["phy_dfi_rst_n"]
to     = ["u_dfi_reset_core.chain", "u_dfi_reset_dfi.chain"]
reason = "asynchronous reset pin, synchronised in assertion and release by a psb_reset_sync in each domain that it clears"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["phy_rd_rst_n"]
to     = ["u_rd_reset_core.chain", "u_rd_reset_rd.chain"]
reason = "asynchronous reset pin, synchronised in assertion and release by a psb_reset_sync in each domain that it clears"

# FIFO entries and the held timing set are read only once a synchronised
# pointer or request shows that they are written and steady.
[[crossing]]
scheme = "qualified"
from   = ["u_wr_fifo.u_fifo.g_entry[*].word", "u_wr_fifo.u_fifo.g_entry[*].lap"]
to     = ["u_wr_fifo.u_fifo.g_head.head"]
reason = "write FIFO entries and their lap bits, taken into the dfi side's head register every cycle and used only where its synchronised Gray write pointer showed them written a cycle before"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.u_fifo.g_entry[*].word", "u_cmd_fifo.u_fifo.g_entry[*].lap"]
to     = ["u_cmd_fifo.u_fifo.g_head.head"]
reason = "command FIFO entries and their lap bits, taken into the dfi side's head register every cycle and used only where its synchronised Gray write pointer showed them written a cycle before"

[[crossing]]
scheme = "qualified"
from   = ["u_rd_fifo.u_fifo.g_entry[*].word"]
to     = ["u_egress.check_data", "u_egress.check_fault", "u_egress.check_lanes"]
reason = "read FIFO entries, read by the core side only where its synchronised Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_timing_xfer.hold"]
to     = ["u_hbm_timing.set", "u_hbm_timing.lead"]
reason = "timing set held in core_clk from the request until the acknowledge, taken by the dfi side on the synchronised request, into the set and its refresh-lead flag"
