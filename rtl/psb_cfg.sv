// ----------------------------------------------------------------------------
// psb_cfg.sv : configuration packets, timing master copy and status
// ----------------------------------------------------------------------------

module psb_cfg #(
    parameter int CMDQ_DEPTH = 24
) (
    input  logic            clk,
    input  logic            rst,

    // Packets from the write channel
    input  logic            packet_valid,
    input  logic [103:0]    packet_data,
    output logic            packet_done,
    output logic            packet_error,

    // Descriptor table
    output logic            desc_write,
    output logic [2:0]      desc_index,
    output logic [1:0]      desc_bank,
    output logic [7:0]      desc_start_row,
    output logic [7:0]      desc_last_beat,
    output logic [7:0]      desc_mask,
    output logic [1:0]      desc_opcode,
    output logic [7:0]      desc_pim_op,
    output logic [24:0]     desc_base,
    output logic [7:0]      desc_last_pass,
    input  logic [7:0]      desc_in_use,

    // Chain start and sequencer state
    output logic            start_valid,
    output logic [2:0]      start_first,
    output logic [2:0]      start_last,
    input  logic            start_accept,
    input  logic            seq_idle,

    // Command lane request
    output logic            cmd_valid,
    output logic [3:0]      cmd_opcode,
    output logic [7:0]      cmd_mask,
    output logic [7:0]      cmd_value,
    output logic [73:0]     cmd_payload,
    input  logic            cmd_taken,

    // Channel status, as registered at the top
    input  logic [7:0]      ch_ready,
    input  logic [7:0]      ch_reset,
    input  logic [7:0][2:0] ch_level,
    input  logic [7:0]      ch_refresh_due,
    input  logic [7:0]      ch_need_timing,
    input  logic [7:0]      ch_error,
    input  logic [7:0]      ch_drop,
    input  logic [7:0]      ch_parity_err,

    // Status registers
    input  logic [7:0]      status_row,
    output logic [255:0]    status_data
);

    localparam logic [7:0] PACKET_MODE       = 8'h01;
    localparam logic [7:0] PACKET_TIMING     = 8'h02;
    localparam logic [7:0] PACKET_FENCE      = 8'h03;
    localparam logic [7:0] PACKET_DESCRIPTOR = 8'h04;
    localparam logic [7:0] PACKET_START      = 8'h05;
    localparam logic [7:0] PACKET_CLEAR      = 8'h06;

    // A fence or mode command stands in the queue at most nine cycles after
    // the sequencer takes it: five top stages, the partition input register
    // and the queue write, with two cycles of margin.
    localparam logic [3:0] SETTLE_CYCLES = 4'd9;

    localparam logic [7:0] BUILD_ID = 8'h01;

    // ------------------------------------------------------------------------
    // Packet fields
    // ------------------------------------------------------------------------

    logic [7:0]       packet_op;
    logic [7:0]       packet_mask;
    psb_pkg::timing_t packet_timing;

    assign packet_op     = packet_data[7:0];
    assign packet_mask   = packet_data[15:8];
    assign packet_timing = psb_pkg::timing_from_packet({152'd0, packet_data});

    assign desc_index     = packet_data[10:8];
    assign desc_bank      = packet_data[17:16];
    assign desc_start_row = packet_data[31:24];
    assign desc_last_beat = packet_data[39:32];
    assign desc_mask      = packet_data[47:40];
    assign desc_opcode    = packet_data[49:48];
    assign desc_pim_op    = packet_data[63:56];
    assign desc_base      = packet_data[88:64];
    assign desc_last_pass = packet_data[103:96];

    assign start_first = packet_data[10:8];
    assign start_last  = packet_data[18:16];

    logic desc_opcode_ok;
    logic timing_ok;

    assign desc_opcode_ok = (packet_data[51:48] == 4'd1) | (packet_data[51:48] == 4'd2);

    // A refresh interval below 2 x t_rfc + 64 leaves a channel no window in
    // which a stream can start once the channels are lined up again.
    assign timing_ok = {1'b0, packet_timing.t_refi}
                    >= {6'd0, packet_timing.t_rfc, 1'b0} + 17'd64;

    // ------------------------------------------------------------------------
    // Packet sequence
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        SEND,
        SETTLE,
        RESPOND
    } state_t;

    state_t     state;
    logic       finish;
    logic       finish_error;
    logic       begin_command;
    logic       begin_error;
    logic [7:0] command_mask;
    logic       timing_update;
    logic       clear_counts;
    logic [3:0] packet_command;
    logic [7:0] packet_value;
    logic [3:0] settle_count;
    logic       packet_sending;

    // A fence waits until every targeted channel is out of reset, so none is
    // dropped. Timing and mode commands go only to channels out of reset. A
    // channel in reset gets its timing set again when it recovers, and a mode
    // value that missed a channel fails the packet.
    assign command_mask = packet_mask & ~ch_reset;

    always_comb begin
        finish        = 1'b0;
        finish_error  = 1'b0;
        begin_command = 1'b0;
        begin_error   = 1'b0;
        desc_write    = 1'b0;
        start_valid   = 1'b0;
        timing_update = 1'b0;
        clear_counts  = 1'b0;
        if (state == IDLE & packet_valid) begin
            case (packet_op)
                PACKET_DESCRIPTOR: begin
                    if (~desc_opcode_ok) begin
                        finish       = 1'b1;
                        finish_error = 1'b1;
                    end else if (~desc_in_use[desc_index]) begin
                        desc_write = 1'b1;
                        finish     = 1'b1;
                    end
                end
                PACKET_START: begin
                    start_valid = 1'b1;
                    finish      = start_accept;
                end
                PACKET_CLEAR: begin
                    clear_counts = 1'b1;
                    finish       = 1'b1;
                end
                PACKET_TIMING: begin
                    if (~timing_ok) begin
                        finish       = 1'b1;
                        finish_error = 1'b1;
                    end else begin
                        timing_update = seq_idle;
                        begin_command = seq_idle;
                    end
                end
                PACKET_FENCE: begin
                    begin_command = seq_idle & (command_mask == packet_mask);
                end
                PACKET_MODE: begin
                    begin_command = seq_idle;
                    begin_error   = packet_mask != command_mask;
                end
                default: begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end
            endcase
        end
    end

    always_comb begin
        case (packet_op)
            PACKET_TIMING: packet_command = psb_pkg::BC_TIMING;
            PACKET_MODE:   packet_command = psb_pkg::BC_MODE;
            default:       packet_command = psb_pkg::BC_FENCE;
        endcase
    end

    assign packet_sending = state == SEND;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (finish) begin
                        state <= RESPOND;
                    end else if (begin_command & (command_mask == 8'd0)) begin
                        state <= RESPOND;
                    end else if (begin_command) begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (cmd_taken & (cmd_opcode == psb_pkg::BC_TIMING)) begin
                        state <= RESPOND;
                    end else if (cmd_taken) begin
                        state <= SETTLE;
                    end
                end
                SETTLE: begin
                    if (settle_count == 4'd0) begin
                        state <= RESPOND;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            packet_error  <= finish_error | begin_error;
            packet_value  <= packet_data[23:16];
            settle_count  <= SETTLE_CYCLES;
        end else if (state == SETTLE) begin
            settle_count <= settle_count - 4'd1;
        end
    end

    logic [7:0] send_mask;

    always_ff @(posedge clk) begin
        if (begin_command) begin
            send_mask <= command_mask;
        end
    end

    assign packet_done = state == RESPOND;

    // ------------------------------------------------------------------------
    // Timing master copy and resend
    // ------------------------------------------------------------------------

    psb_pkg::timing_t [7:0] timing_set;
    logic [7:0]             timing_sent;
    logic [7:0]             resend_wanted;
    logic [7:0]             resend_next;
    logic [7:0]             resend_pick;
    psb_pkg::timing_t       resend_set;

    for (genvar channel = 0; channel < 8; channel++) begin : g_timing
        always_ff @(posedge clk) begin
            if (rst) begin
                timing_set[channel] <= psb_pkg::TIMING_DEFAULT;
            end else if (timing_update & packet_mask[channel]) begin
                timing_set[channel] <= packet_timing;
            end
        end
    end

    assign resend_wanted = ch_need_timing & ~ch_reset & ~timing_sent;
    assign resend_next   = resend_wanted & (~resend_wanted + 8'd1);

    // The pick is registered to keep the status decode off the command
    // lane's decision. It is cleared for a cycle after any take, so a
    // channel is never picked again before its sent flag is set.
    always_ff @(posedge clk) begin
        if (rst | cmd_taken) begin
            resend_pick <= '0;
        end else begin
            resend_pick <= resend_next;
        end
    end

    always_comb begin
        resend_set = '0;
        for (int channel = 0; channel < 8; channel++) begin
            if (resend_pick[channel]) begin
                resend_set = resend_set | timing_set[channel];
            end
        end
    end

    // A sent set counts until the channel acknowledges it or a new reset
    // may have lost it.
    always_ff @(posedge clk) begin
        if (rst) begin
            timing_sent <= '0;
        end else if (cmd_taken & (cmd_opcode == psb_pkg::BC_TIMING)) begin
            timing_sent <= (timing_sent | cmd_mask) & ch_need_timing & ~ch_reset;
        end else begin
            timing_sent <= timing_sent & ch_need_timing & ~ch_reset;
        end
    end

    psb_pkg::timing_t packet_set;
    psb_pkg::timing_t send_set;

    always_ff @(posedge clk) begin
        if (timing_update) begin
            packet_set <= packet_timing;
        end
    end

    always_comb begin
        if (packet_sending) begin
            cmd_valid  = 1'b1;
            cmd_mask   = send_mask;
            cmd_opcode = packet_command;
            cmd_value  = packet_value;
            send_set   = packet_set;
        end else begin
            cmd_valid  = |resend_pick;
            cmd_mask   = resend_pick;
            cmd_opcode = psb_pkg::BC_TIMING;
            cmd_value  = 8'd0;
            send_set   = resend_set;
        end
    end

    // The bus carries the timing fields at their packet positions.
    always_comb begin
        cmd_payload        = '0;
        cmd_payload[19:16] = send_set.t_ccd;
        cmd_payload[28:24] = send_set.t_wtr;
        cmd_payload[36:32] = send_set.t_rtw;
        cmd_payload[43:40] = send_set.t_pim;
        cmd_payload[63:48] = send_set.t_refi;
        cmd_payload[73:64] = send_set.t_rfc;
    end

    // ------------------------------------------------------------------------
    // Sticky errors and counters
    // ------------------------------------------------------------------------

    logic [7:0]       sticky_error;
    logic [7:0][15:0] drop_count;
    logic [7:0][15:0] parity_count;

    for (genvar channel = 0; channel < 8; channel++) begin : g_count
        logic clear;

        assign clear = clear_counts & packet_mask[channel];

        always_ff @(posedge clk) begin
            if (rst | clear) begin
                sticky_error[channel] <= 1'b0;
            end else if (ch_error[channel]) begin
                sticky_error[channel] <= 1'b1;
            end
        end

        // Counters stop at their maximum instead of wrapping.
        always_ff @(posedge clk) begin
            if (rst | clear) begin
                drop_count[channel] <= '0;
            end else if (ch_drop[channel] & (drop_count[channel] != 16'hffff)) begin
                drop_count[channel] <= drop_count[channel] + 16'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (rst | clear) begin
                parity_count[channel] <= '0;
            end else if (ch_parity_err[channel] & (parity_count[channel] != 16'hffff)) begin
                parity_count[channel] <= parity_count[channel] + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status read
    // ------------------------------------------------------------------------

    // Two row stages align the status beat with a staging read, which lands
    // three cycles after its grant like every other local beat.
    logic [7:0]  row_stage1;
    logic [7:0]  row_stage2;
    logic [34:0] status_next;
    logic [34:0] status_word;

    always_ff @(posedge clk) begin
        row_stage1 <= status_row;
        row_stage2 <= row_stage1;
    end

    always_comb begin
        status_next = '0;
        case (row_stage2)
            8'd0: begin
                status_next[7:0]   = ch_ready;
                status_next[15:8]  = sticky_error;
                status_next[23:16] = ch_reset;
                status_next[31:24] = ch_refresh_due;
                status_next[32]    = ~seq_idle;
            end
            8'd9: begin
                status_next[7:0]  = 8'(CMDQ_DEPTH);
                status_next[15:8] = BUILD_ID;
            end
            default: begin
                for (int channel = 0; channel < 8; channel++) begin
                    if (row_stage2 == 8'(channel + 1)) begin
                        status_next[15:0]  = drop_count[channel];
                        status_next[31:16] = parity_count[channel];
                        status_next[34:32] = ch_level[channel];
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        status_word <= status_next;
    end

    assign status_data = {221'd0, status_word};

endmodule
