// ----------------------------------------------------------------------------
// psb_rd_fifo.sv : read FIFO from rd_clk to core_clk
// ----------------------------------------------------------------------------

module psb_rd_fifo
    import psb_pkg::*;
(
    input  logic                     test_enable,

    input  logic                     rd_clk,
    input  logic                     rd_rst,
    input  logic                     push,
    input  logic [1:0]               rvalid_in,
    input  logic [PHY_BEAT_BITS-1:0] beat_in,

    input  logic                     core_clk,
    input  logic                     core_rst,
    input  logic                     pop,
    output logic                     beat_ready,
    output logic [1:0]               rvalid_out,
    output logic [PHY_BEAT_BITS-1:0] beat_out
);

    // No full check: a read leaves the queue only with one of six
    // reservations, so the PHY never has more beats in flight than entries.
    psb_async_fifo #(
        .WIDTH       (PHY_BEAT_BITS + 2),
        .WRITE_LEVEL (1'b0),
        .READ_LEVEL  (1'b0)
    ) u_fifo (
        .test_enable      (test_enable),
        .write_clk        (rd_clk),
        .write_rst        (rd_rst),
        .push             (push),
        .write_data       ({rvalid_in, beat_in}),
        .write_level      (),
        .write_level_now  (),
        .read_index_seen  (),
        .read_clk         (core_clk),
        .read_rst         (core_rst),
        .pop              (pop),
        .read_ready       (beat_ready),
        .read_data        ({rvalid_out, beat_out}),
        .read_overwritten (),
        .read_level       ()
    );

endmodule
