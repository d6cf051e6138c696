// ----------------------------------------------------------------------------
// psb_bank_read.sv : bank multiplexer and read register of one slice
// ----------------------------------------------------------------------------

module psb_bank_read (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_done,
    input  logic [1:0]  read_bank,
    input  logic [63:0] bank0_data,
    input  logic [63:0] bank1_data,
    input  logic [63:0] bank2_data,
    input  logic [63:0] bank3_data,
    input  logic        payload_select,
    input  logic [63:0] payload,
    output logic [63:0] data,
    output logic [63:0] bus_data
);

    logic [63:0] bank_data;

    always_comb begin
        case (read_bank)
            2'd0:    bank_data = bank0_data;
            2'd1:    bank_data = bank1_data;
            2'd2:    bank_data = bank2_data;
            default: bank_data = bank3_data;
        endcase
    end

    // The register loads only after a read, so it never takes the undefined
    // output of an idle SRAM.
    logic clk_read;

    psb_clk_gate u_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    always_ff @(posedge clk_read) begin
        data <= bank_data;
    end

    // A timing command carries its payload in place of staging data, so that
    // it never competes with a staging read for the SRAM slot.
    assign bus_data = payload_select ? payload : data;

endmodule
