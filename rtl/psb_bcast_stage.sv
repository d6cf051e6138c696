// ----------------------------------------------------------------------------
// psb_bcast_stage.sv : one register stage of the broadcast bus
// ----------------------------------------------------------------------------

module psb_bcast_stage #(
    parameter bit TAP     = 1'b0,
    parameter int CHANNEL = 0
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic [63:0]  in_cmd,
    input  logic [255:0] in_data,
    input  logic         in_rd_valid,
    input  logic [2:0]   in_rd_chan,
    input  logic [24:0]  in_rd_addr,
    input  logic [7:0]   in_rd_id,
    input  logic         in_rd_last,

    output logic         out_valid,
    output logic [63:0]  out_cmd,
    output logic [255:0] out_data,
    output logic         out_rd_valid,
    output logic [2:0]   out_rd_chan,
    output logic [24:0]  out_rd_addr,
    output logic [7:0]   out_rd_id,
    output logic         out_rd_last
);

    logic take;
    logic take_rd;

    // Channel select
    // A tap passes a word only when its channel's mask bit is set, and a read
    // only when the read names its channel. Held words keep the partition's
    // inputs still between its own beats.
    if (TAP) begin : g_tap
        assign take    = in_valid & in_cmd[56 + CHANNEL];
        assign take_rd = in_rd_valid & (in_rd_chan == 3'(CHANNEL));
    end else begin : g_tree
        assign take    = in_valid;
        assign take_rd = in_rd_valid;
    end

    // Payload clock gates
    logic clk_word;
    logic clk_read;

    psb_clk_gate u_gate_word (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (clk_word)
    );

    psb_clk_gate u_gate_read (
        .clk         (clk),
        .enable      (take_rd),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    // Valid flags
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid    <= 1'b0;
            out_rd_valid <= 1'b0;
        end else begin
            out_valid    <= take;
            out_rd_valid <= take_rd;
        end
    end

    // Command lane payload
    always_ff @(posedge clk_word) begin
        out_cmd  <= in_cmd;
        out_data <= in_data;
    end

    // Read lane payload
    always_ff @(posedge clk_read) begin
        out_rd_chan <= in_rd_chan;
        out_rd_addr <= in_rd_addr;
        out_rd_id   <= in_rd_id;
        out_rd_last <= in_rd_last;
    end

endmodule
