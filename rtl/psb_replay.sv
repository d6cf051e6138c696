// ----------------------------------------------------------------------------
// psb_replay.sv : replay sequencer with eight-entry descriptor table
// ----------------------------------------------------------------------------

module psb_replay (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,

    // Descriptor writes
    input  logic            desc_write,
    input  logic [2:0]      desc_index,
    input  logic [1:0]      desc_bank,
    input  logic [7:0]      desc_start_row,
    input  logic [7:0]      desc_last_beat,
    input  logic [7:0]      desc_mask,
    input  logic [1:0]      desc_opcode,
    input  logic [7:0]      desc_pim_op,
    input  logic [24:0]     desc_base,
    input  logic [7:0]      desc_last_pass,
    output logic [7:0]      desc_in_use,

    // Chain start
    input  logic            start_valid,
    input  logic [2:0]      start_first,
    input  logic [2:0]      start_last,
    output logic            start_accept,
    output logic            seq_idle,

    // Configuration commands
    input  logic            cmd_valid,
    input  logic [3:0]      cmd_opcode,
    input  logic [7:0]      cmd_mask,
    input  logic [7:0]      cmd_value,
    input  logic [73:0]     cmd_payload,
    output logic            cmd_taken,

    // Channel state
    input  logic [7:0]      ch_ready,
    input  logic [7:0]      ch_refresh_due,
    input  logic [7:0]      credit_ok,
    output logic [7:0]      hold_mask,
    output logic [7:0]      lane_mask,

    // Staging SRAM
    output logic            replay_read,
    output logic [1:0]      replay_bank,
    output logic [7:0]      replay_row,
    output logic [3:0]      bank_busy,
    output logic            sram_free,

    // Command lane, aligned with the bank read register
    output logic            bus_valid,
    output logic [63:0]     bus_cmd,
    output logic            payload_select,
    output logic [73:0]     payload
);

    // A command decided in cycle t reaches the partition's ready report on
    // the top side by t + 8. Ready is sampled only after the hold has stood
    // this long with no command into a held channel.
    localparam logic [3:0] READY_WAIT = 4'd12;

    // The read lane reaches the partition queue three cycles before the
    // command lane, so the hold outlasts the last beat of a stream by four
    // cycles to keep a read from landing ahead of it.
    localparam logic [2:0] TAIL_CYCLES = 3'd4;

    // A start that waits this long, longer than one channel's refresh with
    // the longest t_rfc, waits for refresh windows that are out of phase.
    // The channels of the mask are then asked to refresh together.
    localparam logic [10:0] ALIGN_WAIT = 11'd2047;

    // ------------------------------------------------------------------------
    // Descriptor table
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [1:0]  bank;
        logic [7:0]  start_row;
        logic [7:0]  last_beat;
        logic [7:0]  mask;
        logic [1:0]  opcode;
        logic [7:0]  pim_op;
        logic [24:0] base;
        logic [7:0]  last_pass;
    } descriptor_t;

    descriptor_t [7:0] table_entry;
    descriptor_t       written;

    assign written.bank      = desc_bank;
    assign written.start_row = desc_start_row;
    assign written.last_beat = desc_last_beat;
    assign written.mask      = desc_mask;
    assign written.opcode    = desc_opcode;
    assign written.pim_op    = desc_pim_op;
    assign written.base      = desc_base;
    assign written.last_pass = desc_last_pass;

    // Entries carry no reset. An entry is read only after a DESCRIPTOR packet
    // has written it.
    for (genvar index = 0; index < 8; index++) begin : g_entry
        logic        clk_entry;
        descriptor_t stored;

        psb_clk_gate u_gate (
            .clk         (clk),
            .enable      (desc_write & (desc_index == 3'(index))),
            .test_enable (scan_en),
            .gated_clk   (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
            stored <= written;
        end

        assign table_entry[index] = stored;
    end

    // ------------------------------------------------------------------------
    // Chains
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        HOLD,
        STREAM,
        TAIL
    } state_t;

    state_t      state;
    logic        pending_valid;
    logic [2:0]  pending_first;
    logic [2:0]  pending_last;
    logic [7:0]  pending_use;
    logic [7:0]  active_use;
    logic        chain_active;
    logic [2:0]  chain_index;
    logic [2:0]  next_index;
    logic [2:0]  chain_left;
    logic [7:0]  start_use;

    // Descriptors first to first + count - 1, wrapping at 8
    always_comb begin
        start_use = '0;
        for (int step = 0; step < 8; step++) begin
            if (3'(step) <= start_last) begin
                start_use[3'(start_first + 3'(step))] = 1'b1;
            end
        end
    end

    assign start_accept = start_valid & ~pending_valid;
    assign desc_in_use  = pending_use | active_use;
    assign seq_idle     = ~pending_valid & (state == IDLE);

    for (genvar bank = 0; bank < 4; bank++) begin : g_busy
        logic [7:0] names_bank;

        for (genvar index = 0; index < 8; index++) begin : g_index
            assign names_bank[index] = table_entry[index].bank == 2'(bank);
        end

        assign bank_busy[bank] = |(desc_in_use & names_bank);
    end

    // ------------------------------------------------------------------------
    // Current descriptor and beat counters
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [1:0]  bank;
        logic [7:0]  start_row;
        logic [7:0]  last_beat;
        logic [7:0]  mask;
        logic [1:0]  opcode;
        logic [7:0]  pim_op;
    } current_t;

    current_t    current;
    descriptor_t following;
    logic [7:0]  row;
    logic [7:0]  beats_left;
    logic [7:0]  passes_left;
    logic [24:0] hbm_addr;
    logic [7:0]  stream_mask;
    logic        first_beat;
    logic [2:0]  slot;
    logic [3:0]  quiet;
    logic [2:0]  tail_left;
    logic [10:0] start_wait;
    logic        align_pending;
    logic        align_taken;

    assign following = table_entry[next_index];

    logic beat_now;
    logic descriptor_end;
    logic chain_end;
    logic mask_break;
    logic refresh_break;
    logic last_beat;
    logic all_ready;
    logic held_command;

    assign beat_now       = (state == STREAM) & (slot != 3'd4);
    assign descriptor_end = (beats_left == 8'd0) & (passes_left == 8'd0);
    assign chain_end      = descriptor_end & (chain_left == 3'd0);
    assign mask_break     = descriptor_end & (chain_left != 3'd0) & (following.mask != stream_mask);
    assign refresh_break  = |(ch_refresh_due & stream_mask);
    assign last_beat      = chain_end | mask_break | refresh_break;
    assign all_ready      = (ch_ready & stream_mask) == stream_mask;
    assign held_command   = cmd_taken & (|(cmd_mask & stream_mask)) | align_taken;

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= IDLE;
            pending_valid <= 1'b0;
            pending_use   <= '0;
            active_use    <= '0;
            chain_active  <= 1'b0;
        end else begin
            if (start_accept) begin
                pending_valid <= 1'b1;
                pending_first <= start_first;
                pending_last  <= start_last;
                pending_use   <= start_use;
            end

            case (state)
                IDLE: begin
                    if (pending_valid) begin
                        pending_valid <= 1'b0;
                        pending_use   <= '0;
                        active_use    <= pending_use;
                        chain_active  <= 1'b1;
                        state         <= LOAD;
                    end
                end
                LOAD: begin
                    state <= HOLD;
                end
                HOLD: begin
                    if ((quiet == READY_WAIT) & all_ready) begin
                        state <= STREAM;
                    end
                end
                STREAM: begin
                    if (beat_now & descriptor_end) begin
                        active_use[chain_index] <= 1'b0;
                    end
                    if (beat_now & chain_end) begin
                        chain_active <= 1'b0;
                    end
                    if (beat_now & last_beat) begin
                        state <= TAIL;
                    end
                end
                default: begin
                    if ((tail_left == 3'd0) & chain_active) begin
                        state <= HOLD;
                    end else if (tail_left == 3'd0) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if ((state == IDLE) & pending_valid) begin
            chain_index <= pending_first;
            next_index  <= pending_first + 3'd1;
            chain_left  <= pending_last;
        end else if (beat_now & descriptor_end) begin
            chain_index <= next_index;
            next_index  <= next_index + 3'd1;
            chain_left  <= chain_left - 3'd1;
        end
    end

    // Beat i of pass p reads row start + i and writes base + p * length + i.
    always_ff @(posedge clk) begin
        if (state == LOAD) begin
            current.bank      <= table_entry[chain_index].bank;
            current.start_row <= table_entry[chain_index].start_row;
            current.last_beat <= table_entry[chain_index].last_beat;
            current.mask      <= table_entry[chain_index].mask;
            current.opcode    <= table_entry[chain_index].opcode;
            current.pim_op    <= table_entry[chain_index].pim_op;
            row               <= table_entry[chain_index].start_row;
            beats_left        <= table_entry[chain_index].last_beat;
            passes_left       <= table_entry[chain_index].last_pass;
            hbm_addr          <= table_entry[chain_index].base;
        end else if (beat_now & descriptor_end) begin
            current.bank      <= following.bank;
            current.start_row <= following.start_row;
            current.last_beat <= following.last_beat;
            current.mask      <= following.mask;
            current.opcode    <= following.opcode;
            current.pim_op    <= following.pim_op;
            row               <= following.start_row;
            beats_left        <= following.last_beat;
            passes_left       <= following.last_pass;
            hbm_addr          <= following.base;
        end else if (beat_now & (beats_left == 8'd0)) begin
            row               <= current.start_row;
            beats_left        <= current.last_beat;
            passes_left       <= passes_left - 8'd1;
            hbm_addr          <= hbm_addr + 25'd1;
        end else if (beat_now) begin
            row               <= row + 8'd1;
            beats_left        <= beats_left - 8'd1;
            hbm_addr          <= hbm_addr + 25'd1;
        end
    end

    // Stream pacing and hold timers
    always_ff @(posedge clk) begin
        if (state != HOLD) begin
            quiet <= 4'd0;
        end else if (held_command) begin
            quiet <= 4'd0;
        end else if (quiet != READY_WAIT) begin
            quiet <= quiet + 4'd1;
        end

        if (state != STREAM) begin
            slot <= 3'd0;
        end else if (slot == 3'd4) begin
            slot <= 3'd0;
        end else begin
            slot <= slot + 3'd1;
        end

        if (state != HOLD) begin
            start_wait <= 11'd0;
        end else if (start_wait == ALIGN_WAIT) begin
            start_wait <= 11'd0;
        end else begin
            start_wait <= start_wait + 11'd1;
        end

        if (state != TAIL) begin
            tail_left <= TAIL_CYCLES - 3'd1;
        end else begin
            tail_left <= tail_left - 3'd1;
        end

        if (state == LOAD) begin
            stream_mask <= table_entry[chain_index].mask;
        end else if ((state == TAIL) & (tail_left == 3'd0)) begin
            stream_mask <= current.mask;
        end

        if (state != STREAM) begin
            first_beat <= 1'b1;
        end else if (beat_now) begin
            first_beat <= 1'b0;
        end
    end

    // From the start of the hold until the tail has passed, no read enters a
    // channel of the stream.
    assign hold_mask = ((state == HOLD) | (state == STREAM) | (state == TAIL)) ? stream_mask : 8'd0;

    // ------------------------------------------------------------------------
    // Configuration commands
    // ------------------------------------------------------------------------

    // Commands use the free slot of a stream and never enter its channels
    // before the last beat. Every target must hold a queue credit.
    logic lane_free;
    logic mask_free;

    assign lane_free = ~beat_now;
    assign mask_free = (state != STREAM) | ((cmd_mask & stream_mask) == 8'd0);
    assign align_taken = align_pending & lane_free & ((stream_mask & ~credit_ok) == 8'd0);
    assign cmd_taken   = cmd_valid & !align_pending & lane_free & mask_free
                       & ((cmd_mask & ~credit_ok) == 8'd0);

    always_ff @(posedge clk) begin
        if (rst | (state != HOLD) | align_taken) begin
            align_pending <= 1'b0;
        end else if (start_wait == ALIGN_WAIT) begin
            align_pending <= 1'b1;
        end
    end

    assign lane_mask = beat_now ? stream_mask
                     : align_taken ? stream_mask
                     : cmd_taken ? cmd_mask
                     : 8'd0;

    // ------------------------------------------------------------------------
    // SRAM read
    // ------------------------------------------------------------------------

    assign replay_read = beat_now;
    assign replay_bank = current.bank;
    assign replay_row  = row;
    assign sram_free   = ~beat_now;

    // ------------------------------------------------------------------------
    // Command lane pipeline
    // ------------------------------------------------------------------------

    logic [63:0] word;

    always_comb begin
        word = '0;
        if (beat_now) begin
            word[3:0]   = {2'b00, current.opcode};
            word[4]     = first_beat;
            word[5]     = last_beat;
            word[30:6]  = hbm_addr;
            word[38:31] = (current.opcode == 2'd2) ? current.pim_op : 8'd0;
            word[63:56] = stream_mask;
        end else if (align_pending) begin
            word[3:0]   = psb_pkg::BC_ALIGN;
            word[63:56] = stream_mask;
        end else begin
            word[3:0]   = cmd_opcode;
            word[38:31] = (cmd_opcode == psb_pkg::BC_MODE) ? cmd_value : 8'd0;
            word[63:56] = cmd_mask;
        end
    end

    // Three stages match the SRAM address register, the SRAM and the bank
    // read register.
    logic [2:0]       stage_valid;
    logic [2:0]       stage_payload;
    logic [2:0][63:0] stage_word;
    logic [2:0][73:0] stage_data;
    logic             word_valid;
    logic             carries_payload;

    assign word_valid      = beat_now | cmd_taken | align_taken;
    assign carries_payload = cmd_taken & (cmd_opcode == psb_pkg::BC_TIMING);

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid   <= '0;
            stage_payload <= '0;
        end else begin
            stage_valid   <= {stage_valid[1:0], word_valid};
            stage_payload <= {stage_payload[1:0], carries_payload};
        end
    end

    for (genvar stage = 0; stage < 3; stage++) begin : g_stage
        logic        clk_word;
        logic        clk_data;
        logic        load_word;
        logic        load_data;
        logic [63:0] word_in;
        logic [73:0] data_in;
        logic [63:0] word_q;
        logic [73:0] data_q;

        if (stage == 0) begin : g_first
            assign load_word = word_valid;
            assign load_data = carries_payload;
            assign word_in   = word;
            assign data_in   = cmd_payload;
        end else begin : g_next
            assign load_word = stage_valid[stage-1];
            assign load_data = stage_payload[stage-1];
            assign word_in   = stage_word[stage-1];
            assign data_in   = stage_data[stage-1];
        end

        psb_clk_gate u_gate_word (
            .clk         (clk),
            .enable      (load_word),
            .test_enable (scan_en),
            .gated_clk   (clk_word)
        );

        psb_clk_gate u_gate_data (
            .clk         (clk),
            .enable      (load_data),
            .test_enable (scan_en),
            .gated_clk   (clk_data)
        );

        always_ff @(posedge clk_word) begin
            word_q <= word_in;
        end

        always_ff @(posedge clk_data) begin
            data_q <= data_in;
        end

        assign stage_word[stage] = word_q;
        assign stage_data[stage] = data_q;
    end

    assign bus_valid      = stage_valid[2];
    assign bus_cmd        = stage_word[2];
    assign payload_select = stage_payload[2];
    assign payload        = stage_data[2];

endmodule
