// ----------------------------------------------------------------------------
// psb_stage_bank.sv : one staging bank of four 64-bit slices
// ----------------------------------------------------------------------------

module psb_stage_bank (
    input  logic         clk,
    input  logic [3:0]   slice_enable,
    input  logic [3:0]   slice_write,
    input  logic [7:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        psb_sram_256x64 u_sram (
            .clk        (clk),
            .enable     (slice_enable[slice]),
            .write      (slice_write[slice]),
            .address    (address),
            .write_data (write_data[64*slice +: 64]),
            .read_data  (read_data[64*slice +: 64])
        );
    end

endmodule
