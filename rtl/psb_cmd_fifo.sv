// ----------------------------------------------------------------------------
// psb_cmd_fifo.sv : command FIFO from core_clk to dfi_clk
// ----------------------------------------------------------------------------

module psb_cmd_fifo
    import psb_pkg::*;
(
    input  logic     test_enable,

    input  logic     core_clk,
    input  logic     core_rst,
    input  logic     clear,
    input  logic     push,
    input  command_t command_in,
    output logic     core_space,
    output logic     core_empty,
    output logic     core_overflow,

    input  logic     dfi_clk,
    input  logic     dfi_rst,
    input  logic     pop,
    output logic     command_ready,
    output command_t command_out,
    output logic     overwritten
);

    logic [3:0] write_level;
    logic [3:0] write_level_now;
    logic       accepted;
    logic       refused;

    psb_async_fifo #(
        .WIDTH       (COMMAND_BITS),
        .WRITE_LEVEL (1'b1),
        .READ_LEVEL  (1'b0),
        .HEAD        (1'b1)
    ) u_fifo (
        .test_enable      (test_enable),
        .write_clk        (core_clk),
        .write_rst        (core_rst),
        .push             (accepted),
        .write_data       (command_in),
        .write_level      (write_level),
        .write_level_now  (write_level_now),
        .read_index_seen  (),
        .read_clk         (dfi_clk),
        .read_rst         (dfi_rst),
        .pop              (pop),
        .read_ready       (command_ready),
        .read_data        (command_out),
        .read_overwritten (overwritten),
        .read_level       ()
    );

    // Stream commands are pushed without a space check, like their beats,
    // and are refused by the same rule as in the write FIFO.
    always_ff @(posedge core_clk) begin
        if (core_rst | clear) begin
            refused <= 1'b0;
        end else if (push & !accepted) begin
            refused <= 1'b1;
        end
    end

    assign accepted      = push & !refused & (write_level_now < 4'd8);
    assign core_overflow = refused;

    // The level counts the read pointer late, so space is a safe bound. It
    // is also false in the one cycle after a refusal in which the queue
    // still runs, so no read or MRS is refused.
    assign core_space = write_level < 4'(FIFO_DEPTH);
    assign core_empty = write_level == 4'd0;

endmodule
