// ----------------------------------------------------------------------------
// psb_stage_ctrl.sv : staging SRAM port control and address registers
// ----------------------------------------------------------------------------

module psb_stage_ctrl (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    // Replay read, which always has the port
    input  logic                replay_read,
    input  logic [1:0]          replay_bank,
    input  logic [7:0]          replay_row,

    // Staging read, granted only in a slot the replay leaves free
    input  logic                stage_read,
    input  logic [1:0]          stage_rd_bank,
    input  logic [7:0]          stage_rd_row,

    // Staging write
    input  logic                stage_wr_valid,
    output logic                stage_wr_done,
    input  logic [1:0]          stage_wr_bank,
    input  logic [7:0]          stage_wr_row,
    input  logic [3:0]          stage_wr_slices,
    input  logic [255:0]        stage_wr_data,
    input  logic [3:0]          bank_busy,

    // SRAM pins, from registers
    output logic [3:0][3:0]     sram_enable,
    output logic [3:0][3:0]     sram_write,
    output logic [3:0][7:0]     sram_address,
    output logic [255:0]        sram_write_data,

    // Read in the SRAM output cycle
    output logic                read_done,
    output logic [1:0]          read_bank
);

    logic       read_any;
    logic [1:0] read_bank_now;
    logic [7:0] read_row_now;

    assign read_any = replay_read | stage_read;

    always_comb begin
        if (replay_read) begin
            read_bank_now = replay_bank;
            read_row_now  = replay_row;
        end else begin
            read_bank_now = stage_rd_bank;
            read_row_now  = stage_rd_row;
        end
    end

    // A write waits while a started descriptor still has to read its bank,
    // or while the bank is read in this cycle.
    assign stage_wr_done = stage_wr_valid & ~bank_busy[stage_wr_bank] & ~(read_any & (read_bank_now == stage_wr_bank));

    // ------------------------------------------------------------------------
    // Address, enable and data registers
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic bank_read;
        logic bank_write;

        assign bank_read  = read_any & (read_bank_now == 2'(bank));
        assign bank_write = stage_wr_done & (stage_wr_bank == 2'(bank));

        always_ff @(posedge clk) begin
            if (rst) begin
                sram_enable[bank] <= '0;
                sram_write[bank]  <= '0;
            end else begin
                sram_enable[bank] <= {4{bank_read}} | ({4{bank_write}} & stage_wr_slices);
                sram_write[bank]  <= {4{bank_write}} & stage_wr_slices;
            end
        end

        always_ff @(posedge clk) begin
            if (bank_read) begin
                sram_address[bank] <= read_row_now;
            end else if (bank_write) begin
                sram_address[bank] <= stage_wr_row;
            end
        end
    end

    // One clock gate for each 64-bit slice, beside that slice's SRAMs
    for (genvar slice = 0; slice < 4; slice++) begin : g_write
        logic clk_write;

        psb_clk_gate u_gate_write (
            .clk         (clk),
            .enable      (stage_wr_done),
            .test_enable (scan_en),
            .gated_clk   (clk_write)
        );

        always_ff @(posedge clk_write) begin
            sram_write_data[64*slice +: 64] <= stage_wr_data[64*slice +: 64];
        end
    end

    // ------------------------------------------------------------------------
    // Read tracking
    // ------------------------------------------------------------------------

    logic       read_stage1;
    logic [1:0] bank_stage1;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_stage1 <= 1'b0;
            read_done   <= 1'b0;
        end else begin
            read_stage1 <= read_any;
            read_done   <= read_stage1;
        end
    end

    always_ff @(posedge clk) begin
        bank_stage1 <= read_bank_now;
        read_bank   <= bank_stage1;
    end

endmodule
