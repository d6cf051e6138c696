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
    output logic                     core_stalled,

    input  logic                     dfi_clk,
    input  logic                     dfi_rst,
    input  logic                     pop,
    output logic                     beat_ready,
    output logic [PHY_BEAT_BITS-1:0] beat_out,
    output logic                     overflow
);

    logic [3:0] write_level;
    logic [3:0] write_level_now;
    logic [3:0] read_index_seen;
    logic       accepted;
    logic       refused;

    psb_async_fifo #(
        .WIDTH       (PHY_BEAT_BITS),
        .WRITE_LEVEL (1'b1),
        .READ_LEVEL  (1'b0),
        .HEAD        (1'b1)
    ) u_fifo (
        .test_enable      (test_enable),
        .write_clk        (core_clk),
        .write_rst        (core_rst),
        .push             (accepted),
        .write_data       (beat_in),
        .write_level      (write_level),
        .write_level_now  (write_level_now),
        .read_index_seen  (read_index_seen),
        .read_clk         (dfi_clk),
        .read_rst         (dfi_rst),
        .pop              (pop),
        .read_ready       (beat_ready),
        .read_data        (beat_out),
        .read_overwritten (overflow),
        .read_level       ()
    );

    // ------------------------------------------------------------------------
    // Overflow
    // ------------------------------------------------------------------------

    // The stream is paced and never waits for space. A beat is written only
    // while the core side's view of the level is below eight. The dfi side
    // takes each entry into its head register a cycle before it issues it,
    // and while it drains at least one of its reads is still in the
    // synchronizer, so the entry written holds no beat that the dfi side has
    // yet to take. The first beat refused ends the stream here, and every
    // later beat is refused until the control clears the flag.
    always_ff @(posedge core_clk) begin
        if (core_rst | clear) begin
            refused <= 1'b0;
        end else if (push & !accepted) begin
            refused <= 1'b1;
        end
    end

    assign accepted      = push & !refused & (write_level_now < 4'd8);
    assign core_level    = (write_level > 4'd7) ? 3'd7 : write_level[2:0];
    assign core_empty    = write_level == 4'd0;
    assign core_overflow = refused;

    // Stopped dfi clock
    //
    // In a stream the dfi side reads an entry in every one of its cycles, and
    // outside one it discards what it finds. Beats that stay unread for 16
    // core cycles mean that its clock has stopped, which ends the stream.
    logic [3:0] read_index_before;
    logic [3:0] still_count;

    always_ff @(posedge core_clk) begin
        if (core_rst | clear) begin
            read_index_before <= read_index_seen;
            still_count       <= '0;
        end else begin
            read_index_before <= read_index_seen;
            if (core_empty | (read_index_seen != read_index_before)) begin
                still_count <= '0;
            end else if (still_count != 4'd15) begin
                still_count <= still_count + 4'd1;
            end
        end
    end

    assign core_stalled = still_count == 4'd15;

endmodule
