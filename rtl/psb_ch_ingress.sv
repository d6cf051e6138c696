// ----------------------------------------------------------------------------
// psb_ch_ingress.sv : partition input register and parity generation
// ----------------------------------------------------------------------------

module psb_ch_ingress
    import psb_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     test_enable,

    input  logic                     bc_valid,
    input  logic [BEAT_BITS-1:0]     bc_data,
    input  logic [38:0]              bc_cmd,
    input  logic                     bc_rd_valid,
    input  logic [24:0]              bc_rd_addr,
    input  logic [7:0]               bc_rd_id,
    input  logic                     bc_rd_last,

    input  logic                     flush,
    input  logic                     aborting,
    input  logic                     need_timing,
    input  logic                     timing_idle,

    output logic                     order_push,
    output order_t                   order,
    output logic                     read_push,
    output read_t                    read,
    output logic                     timing_start,
    output timing_t                  timing_set,
    output logic                     beat_push,
    output logic [PHY_BEAT_BITS-1:0] beat,

    output logic                     consumed,
    output logic                     drop_counted,
    output logic                     busy
);

    // ------------------------------------------------------------------------
    // Input register (edge 4)
    // ------------------------------------------------------------------------

    logic                 command_valid;
    logic                 command_clk;
    logic [38:0]          command;
    logic [BEAT_BITS-1:0] data;
    logic                 read_valid;
    logic                 read_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            command_valid <= 1'b0;
            read_valid    <= 1'b0;
        end else begin
            command_valid <= bc_valid;
            read_valid    <= bc_rd_valid;
        end
    end

    psb_clk_gate u_command_gate (
        .clk         (clk),
        .enable      (bc_valid),
        .test_enable (test_enable),
        .gated_clk   (command_clk)
    );

    // The opcode is decoded on its way in, which keeps the decode out of
    // the queue's push decision in the next cycle.
    logic is_beat;
    logic is_fence;
    logic is_timing;
    logic is_mode;
    logic is_align;

    always_ff @(posedge command_clk) begin
        command   <= bc_cmd;
        data      <= bc_data;
        is_beat   <= (bc_cmd[3:0] == BC_WR) | (bc_cmd[3:0] == BC_PIM);
        is_fence  <= bc_cmd[3:0] == BC_FENCE;
        is_timing <= bc_cmd[3:0] == BC_TIMING;
        is_mode   <= bc_cmd[3:0] == BC_MODE;
        is_align  <= bc_cmd[3:0] == BC_ALIGN;
    end

    psb_clk_gate u_read_gate (
        .clk         (clk),
        .enable      (bc_rd_valid),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read.id   <= bc_rd_id;
        read.last <= bc_rd_last;
        read.addr <= bc_rd_addr;
    end

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    logic [3:0]  opcode;
    logic        first;
    logic        last;
    logic [24:0] addr;
    logic [7:0]  op;
    logic        is_known;

    assign opcode   = command[3:0];
    assign first    = command[4];
    assign last     = command[5];
    assign addr     = command[30:6];
    assign op       = command[38:31];
    assign is_known = is_beat | is_fence | is_timing | is_mode | is_align;

    // ------------------------------------------------------------------------
    // Stream membership
    // ------------------------------------------------------------------------

    // A channel takes stream beats from a first-beat flag up to the last-beat
    // flag. After a reset or an error it drops the rest of the stream and
    // rejoins at the next first beat.
    logic joined;
    logic left_by_reset;
    logic accept_beat;
    logic drop_beat;

    assign accept_beat = command_valid & is_beat & !flush & !aborting & (joined | first);
    assign drop_beat   = command_valid & is_beat & !accept_beat;

    always_ff @(posedge clk) begin
        if (rst) begin
            joined        <= 1'b0;
            left_by_reset <= 1'b1;
        end else begin
            if (flush | aborting) begin
                joined <= 1'b0;
            end else if (accept_beat) begin
                joined <= !last;
            end

            if (flush) begin
                left_by_reset <= 1'b1;
            end else if (aborting | accept_beat) begin
                left_by_reset <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue entries
    // ------------------------------------------------------------------------

    // A timing set that arrives while the channel waits for one is applied at
    // once. Queued behind older reads it would wait for them, and they wait
    // for the set.
    logic          bypass;
    logic          queue_other;
    beat_command_t beat_command;

    assign bypass      = command_valid & is_timing & need_timing & timing_idle;
    assign queue_other = command_valid & !flush & !bypass & (is_fence | is_mode | is_timing | is_align);

    assign beat_command.op   = (opcode == BC_WR) ? 8'd0 : op;
    assign beat_command.last = is_beat & last;
    assign beat_command.addr = is_beat ? addr : 25'd0;

    assign timing_set = timing_from_packet(data);

    assign order_push    = accept_beat | queue_other;
    assign order.kind    = opcode[2:0];
    assign order.payload = is_timing ? timing_set : TIMING_BITS'(beat_command);

    assign read_push    = read_valid;
    assign timing_start = bypass;

    // ------------------------------------------------------------------------
    // Parity register (edge 5)
    // ------------------------------------------------------------------------

    logic beat_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_push <= 1'b0;
        end else begin
            beat_push <= accept_beat;
        end
    end

    psb_clk_gate u_beat_gate (
        .clk         (clk),
        .enable      (accept_beat),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat <= add_parity(data);
    end

    // ------------------------------------------------------------------------
    // Credits and drops
    // ------------------------------------------------------------------------

    assign consumed     = command_valid & is_known & !order_push;
    assign drop_counted = drop_beat & (flush | left_by_reset);
    assign busy         = command_valid | read_valid | beat_push;

endmodule
