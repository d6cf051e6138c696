// ----------------------------------------------------------------------------
// psb_wr_fifo.sv : write FIFO from core_clk to dfi_clk
// ----------------------------------------------------------------------------

module psb_wr_fifo
    import psb_pkg::*;
(
    input  logic                     test_enable,

    input  logic                     core_clk,
    input  logic                     core_rst,
    input  logic                     clear,
    input  logic                     push,
    input  logic [PHY_BEAT_BITS-1:0] beat_in,
    output logic [2:0]               core_level,
    output logic                     core_empty,
    output logic                     core_overflow,

    input  logic                     dfi_clk,
    input  logic                     dfi_rst,
    input  logic                     pop,
    output logic                     beat_ready,
    output logic [PHY_BEAT_BITS-1:0] beat_out,
    output logic                     overflow
);

    logic [3:0] write_level;
    logic [3:0] write_level_now;
    logic [3:0] read_level;
    logic       accepted;
    logic       refused;

    psb_async_fifo #(
        .WIDTH       (PHY_BEAT_BITS),
        .WRITE_LEVEL (1'b1),
        .READ_LEVEL  (1'b1)
    ) u_fifo (
        .test_enable     (test_enable),
        .write_clk       (core_clk),
        .write_rst       (core_rst),
        .push            (accepted),
        .write_data      (beat_in),
        .write_level     (write_level),
        .write_level_now (write_level_now),
        .read_clk        (dfi_clk),
        .read_rst        (dfi_rst),
        .pop             (pop),
        .read_ready      (beat_ready),
        .read_data       (beat_out),
        .read_level      (read_level)
    );

    // ------------------------------------------------------------------------
    // Overflow
    // ------------------------------------------------------------------------

    // The stream is paced and never waits for space. A beat is written only
    // while the core side's view of the level is below seven. While the dfi
    // side drains, at least one of its reads is still in the synchroniser, so
    // the entry written holds no unread beat. The first beat refused ends the
    // stream here, and every later beat is refused until the control clears
    // the flag, so the dfi side sees the stream cut after an intact beat.
    always_ff @(posedge core_clk) begin
        if (core_rst | clear) begin
            refused <= 1'b0;
        end else if (push & !accepted) begin
            refused <= 1'b1;
        end
    end

    assign accepted      = push & !refused & (write_level_now < 4'd7);
    assign core_level    = (write_level > 4'd7) ? 3'd7 : write_level[2:0];
    assign core_empty    = write_level == 4'd0;
    assign core_overflow = refused;

    // A dfi clock that stops leaves no read in the synchroniser, so one
    // unread entry can be written over while it is stopped. Once running,
    // the dfi side may read that entry before its view passes six.
    assign overflow = read_level > 4'(FIFO_DEPTH);

endmodule
