// ----------------------------------------------------------------------------
// psb_bank_read.sv : bank multiplexer and read register of one slice
// ----------------------------------------------------------------------------

module psb_bank_read (
    input  logic        clk,
    input  logic        read_done,
    input  logic [1:0]  read_bank,
    input  logic        payload_load,
    input  logic [63:0] payload,
    input  logic [63:0] bank0_data,
    input  logic [63:0] bank1_data,
    input  logic [63:0] bank2_data,
    input  logic [63:0] bank3_data,
    output logic [63:0] data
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

    // The register loads only after a read or for a command payload, so the
    // broadcast data never picks up the undefined output of an idle SRAM.
    always_ff @(posedge clk) begin
        if (payload_load) begin
            data <= payload;
        end else if (read_done) begin
            data <= bank_data;
        end
    end

endmodule
