// ----------------------------------------------------------------------------
// psb_cmd_fifo.sv : command FIFO from core_clk to dfi_clk
// ----------------------------------------------------------------------------

module psb_cmd_fifo
    import psb_pkg::*;
(
    input  logic     test_enable,

    input  logic     core_clk,
    input  logic     core_rst,
    input  logic     push,
    input  command_t command_in,
    output logic     core_space,
    output logic     core_empty,

    input  logic     dfi_clk,
    input  logic     dfi_rst,
    input  logic     pop,
    output logic     command_ready,
    output command_t command_out
);

    logic [3:0] write_level;
    logic       accepted;

    // Stream commands are pushed without a space check, like their beats.
    // Pushes stop at a level of ten, as in the write FIFO, so a stopped dfi
    // clock cannot let the pointers go round the ring.
    assign accepted = push & (write_level < 4'd10);

    psb_async_fifo #(
        .WIDTH       (COMMAND_BITS),
        .WRITE_LEVEL (1'b1),
        .READ_LEVEL  (1'b0)
    ) u_fifo (
        .test_enable (test_enable),
        .write_clk   (core_clk),
        .write_rst   (core_rst),
        .push        (accepted),
        .write_data  (command_in),
        .write_level (write_level),
        .read_clk    (dfi_clk),
        .read_rst    (dfi_rst),
        .pop         (pop),
        .read_ready  (command_ready),
        .read_data   (command_out),
        .read_level  ()
    );

    // The level counts the read pointer late, so space is a safe bound.
    assign core_space = write_level < 4'(FIFO_DEPTH);
    assign core_empty = write_level == 4'd0;

endmodule
