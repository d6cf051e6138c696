// ----------------------------------------------------------------------------
// psb_wr_out.sv : PHY command and write data output flops
// ----------------------------------------------------------------------------

module psb_wr_out
    import psb_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst,

    input  logic [39:0]              phy_cmd_next,
    input  logic                     data_enable,
    input  logic [PHY_BEAT_BITS-1:0] beat,

    output logic                     phy_dfi_clk_fwd,
    output logic [39:0]              phy_cmd,
    output logic [PHY_BEAT_BITS-1:0] phy_wdata
);

    // Every PHY output leaves from a flop on the write branch of the clock
    // tree. The PHY samples each lane against phy_dfi_clk_fwd within 62 ps.
    always_ff @(posedge clk) begin
        if (rst) begin
            phy_cmd   <= '0;
            phy_wdata <= '0;
        end else begin
            phy_cmd   <= phy_cmd_next;
            phy_wdata <= data_enable ? beat : '0;
        end
    end

    // The forwarded clock is the net that clocks these flops, with nothing
    // in between but the tree's buffers. A gate, multiplexer or flop here
    // would take the shared branch out of common-path credit and break the
    // write window.
    assign phy_dfi_clk_fwd = clk;

endmodule
