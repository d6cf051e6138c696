// ----------------------------------------------------------------------------
// psb_rd_capture.sv : PHY read data capture flops
// ----------------------------------------------------------------------------

module psb_rd_capture
    import psb_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst,

    input  logic [PHY_BEAT_BITS-1:0] phy_rdata,
    input  logic [1:0]               phy_rvalid,

    output logic [PHY_BEAT_BITS-1:0] rdata,
    output logic [1:0]               rvalid,
    output logic                     beat_valid
);

    // Data flops take every edge without an enable or clock gate, so the
    // capture window depends on the rd_clk tree alone.
    always_ff @(posedge clk) begin
        rdata <= phy_rdata;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rvalid <= 2'b00;
        end else begin
            rvalid <= phy_rvalid;
        end
    end

    // A beat with one half valid is still a beat, answered with an error.
    assign beat_valid = rvalid != 2'b00;

endmodule
