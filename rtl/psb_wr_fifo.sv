// ----------------------------------------------------------------------------
// psb_wr_fifo.sv : write FIFO from core_clk to dfi_clk
// ----------------------------------------------------------------------------

module psb_wr_fifo
    import psb_pkg::*;
(
    input  logic                     test_enable,

    input  logic                     core_clk,
    input  logic                     core_rst,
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
    logic [3:0] read_level;

    // Paced stream: the core side never waits for space, and a write into a
    // full FIFO shows on the dfi side as a level above six.
    logic accepted;

    psb_async_fifo #(
        .WIDTH       (PHY_BEAT_BITS),
        .WRITE_LEVEL (1'b1),
        .READ_LEVEL  (1'b1)
    ) u_fifo (
        .test_enable (test_enable),
        .write_clk   (core_clk),
        .write_rst   (core_rst),
        .push        (accepted),
        .write_data  (beat_in),
        .write_level (write_level),
        .read_clk    (dfi_clk),
        .read_rst    (dfi_rst),
        .pop         (pop),
        .read_ready  (beat_ready),
        .read_data   (beat_out),
        .read_level  (read_level)
    );

    // A dfi side whose clock stops sees nothing until it runs again, and by
    // then the pointer may have gone round the ring. The core side sees the
    // read pointer at most three pops late and a level of eight at most in a
    // stream, so a level of nine is an overflow. Writes stop at ten, which
    // keeps the pointers less than a ring apart for the dfi side's own check.
    assign accepted      = push & (write_level < 4'd10);
    assign core_level    = (write_level > 4'd7) ? 3'd7 : write_level[2:0];
    assign core_empty    = write_level == 4'd0;
    assign core_overflow = write_level >= 4'd9;
    assign overflow      = read_level > 4'(FIFO_DEPTH);

endmodule
