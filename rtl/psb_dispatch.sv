// ----------------------------------------------------------------------------
// psb_dispatch.sv : read dispatch, ID table and channel credits
// ----------------------------------------------------------------------------

module psb_dispatch #(
    parameter int CMDQ_DEPTH = 24
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,

    // Read requests
    input  logic            ar_valid,
    output logic            ar_take,
    input  logic [7:0]      ar_id,
    input  logic [39:5]     ar_addr,
    input  logic [7:0]      ar_len,
    input  logic [2:0]      ar_size,
    input  logic [1:0]      ar_burst,

    // Channel state
    input  logic [7:0]      ch_reset,
    input  logic [7:0]      ch_credit,
    input  logic [7:0]      hold_mask,
    input  logic [7:0]      lane_mask,
    output logic [7:0]      credit_ok,

    // Read lane
    output logic            rd_valid,
    output logic [2:0]      rd_chan,
    output logic [24:0]     rd_addr,
    output logic [7:0]      rd_id,
    output logic            rd_last,

    // Local beat offered to the return root
    output logic            local_valid,
    output logic [1:0]      local_kind,
    output logic [7:0]      local_id,
    output logic            local_last,
    output logic [1:0]      local_resp,
    output logic [1:0]      local_bank,
    output logic [7:0]      local_row,
    input  logic            local_grant,

    // Beats picked at the return root
    input  logic            landed,
    input  logic [7:0]      landed_id
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    localparam logic [1:0] KIND_ERROR  = 2'd0;
    localparam logic [1:0] KIND_STAGE  = 2'd1;
    localparam logic [1:0] KIND_STATUS = 2'd2;

    // Local beats share one target code beside the eight channels.
    localparam logic [3:0] TARGET_LOCAL = 4'd8;

    localparam int         ENTRIES   = 16;
    localparam logic [5:0] COUNT_MAX = 6'd63;

    // ------------------------------------------------------------------------
    // Burst decode
    // ------------------------------------------------------------------------

    logic       window_stage;
    logic       window_config;
    logic       window_hbm;
    logic       format_ok;
    logic       start_hbm;
    logic [1:0] start_kind;
    logic [1:0] start_resp;

    assign window_stage  = ar_addr[39:15] == 25'd0;
    assign window_config = ar_addr[39:16] == 24'h000001;
    assign window_hbm    = ar_addr[39];
    assign format_ok     = (ar_size == 3'd5) & (ar_burst == 2'b01);

    always_comb begin
        start_hbm  = 1'b0;
        start_kind = KIND_ERROR;
        start_resp = RESP_OKAY;
        if (~window_stage & ~window_config & ~window_hbm) begin
            start_resp = RESP_DECERR;
        end else if (~format_ok) begin
            start_resp = RESP_SLVERR;
        end else if (window_hbm) begin
            start_hbm = 1'b1;
        end else if (window_stage) begin
            start_kind = KIND_STAGE;
        end else begin
            start_kind = KIND_STATUS;
        end
    end

    logic        burst_valid;
    logic        burst_hbm;
    logic [1:0]  burst_kind;
    logic [1:0]  burst_resp;
    logic [7:0]  burst_id;
    logic [2:0]  burst_chan;
    logic [1:0]  burst_bank;
    logic [24:0] burst_addr;
    logic [7:0]  burst_left;

    // ------------------------------------------------------------------------
    // Beat target
    // ------------------------------------------------------------------------

    // A read to a channel in reset is answered SLVERR here, as a local beat,
    // so it still waits behind the outstanding reads of its ID. The reset
    // flag of the burst's channel is registered, so it lags the status by a
    // cycle, which the partition covers by answering a read that finds it in
    // reset.
    logic       channel_reset;
    logic       to_local;
    logic [3:0] target;
    logic [1:0] beat_kind;
    logic [1:0] beat_resp;
    logic       last_beat;

    assign to_local  = ~burst_hbm | channel_reset;
    assign target    = to_local ? TARGET_LOCAL : {1'b0, burst_chan};
    assign beat_kind = burst_hbm ? KIND_ERROR : burst_kind;
    assign beat_resp = burst_hbm ? RESP_SLVERR : burst_resp;
    assign last_beat = burst_left == 8'd0;

    // ------------------------------------------------------------------------
    // ID table
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0]      entry_valid;
    logic [ENTRIES-1:0][7:0] entry_id;
    logic [ENTRIES-1:0][3:0] entry_target;
    logic [ENTRIES-1:0][5:0] entry_count;
    logic [ENTRIES-1:0]      entry_full;
    logic [ENTRIES-1:0]      entry_add;
    logic [ENTRIES-1:0]      entry_freed;

    // A beat counts down two cycles after the return root picks it, which
    // only delays a waiting read. Local answers hold their entry under
    // TARGET_LOCAL until then, so a read of their ID to a channel waits.
    logic       done_valid;
    logic [7:0] done_id;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= landed;
        end
    end

    always_ff @(posedge clk) begin
        done_id <= landed_id;
    end

    // The burst's own entry is found once, when the burst is taken, and is
    // then followed by index. This keeps the ID compare off the issue path.
    logic [ENTRIES-1:0] burst_entry;
    logic               burst_indexed;
    logic [ENTRIES-1:0] free_pick;
    logic [ENTRIES-1:0] use_entry;
    logic [3:0]         indexed_target;
    logic               indexed_full;
    logic               table_ok;

    assign free_pick = ~entry_valid & (entry_valid + 16'd1);

    always_comb begin
        indexed_target = '0;
        indexed_full   = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (burst_entry[entry]) begin
                indexed_target = indexed_target | entry_target[entry];
                indexed_full   = indexed_full | entry_full[entry];
            end
        end
    end

    // A beat joins its ID's entry when the ID is outstanding at the same
    // target, and takes a free entry when the ID is not outstanding at all.
    assign table_ok  = burst_indexed ? ((indexed_target == target) & ~indexed_full) : ~(&entry_valid);
    assign use_entry = burst_indexed ? burst_entry : free_pick;

    // ------------------------------------------------------------------------
    // Channel credits
    // ------------------------------------------------------------------------

    // Every command the top sends takes a queue entry, and every st_credit
    // pulse returns one. Lane commands are counted a cycle late, so each
    // threshold carries one credit for a lane command not yet counted. A
    // read also leaves one for a configuration command in the same cycle.
    logic [7:0] lane_seen;
    logic [7:0] credit_two;
    logic [7:0] read_sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_seen <= '0;
        end else begin
            lane_seen <= lane_mask;
        end
    end

    for (genvar channel = 0; channel < 8; channel++) begin : g_credit
        logic signed [5:0] credit;
        logic signed [5:0] base;
        logic signed [5:0] base_less;

        assign base      = credit + 6'(ch_credit[channel]) - 6'(lane_seen[channel]);
        assign base_less = base - 6'sd1;

        always_ff @(posedge clk) begin
            if (rst) begin
                credit              <= 6'(CMDQ_DEPTH);
                credit_ok[channel]  <= 1'b1;
                credit_two[channel] <= 1'b1;
            end else if (read_sent[channel]) begin
                credit              <= base_less;
                credit_ok[channel]  <= base >= 6'sd3;
                credit_two[channel] <= base >= 6'sd4;
            end else begin
                credit              <= base;
                credit_ok[channel]  <= base >= 6'sd2;
                credit_two[channel] <= base >= 6'sd3;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat issue
    // ------------------------------------------------------------------------

    logic local_ready;
    logic send_read;
    logic send_local;
    logic issue;

    assign send_read  = burst_valid & ~to_local & table_ok & ~hold_mask[burst_chan] & credit_two[burst_chan];
    assign send_local = burst_valid & to_local & table_ok & local_ready;
    assign issue      = send_read | send_local;

    for (genvar channel = 0; channel < 8; channel++) begin : g_sent
        assign read_sent[channel] = send_read & (burst_chan == 3'(channel));
    end

    assign ar_take = ar_valid & (~burst_valid | (issue & last_beat));

    always_ff @(posedge clk) begin
        if (rst) begin
            burst_valid <= 1'b0;
        end else if (ar_take) begin
            burst_valid <= 1'b1;
        end else if (issue & last_beat) begin
            burst_valid <= 1'b0;
        end
    end

    // A burst never crosses a 4 KB line, so the beat address and row count
    // up without a carry into the channel or bank bits.
    always_ff @(posedge clk) begin
        if (ar_take) begin
            burst_hbm  <= start_hbm;
            burst_kind <= start_kind;
            burst_resp <= start_resp;
            burst_id   <= ar_id;
            burst_chan <= ar_addr[14:12];
            burst_bank <= ar_addr[14:13];
            burst_left <= ar_len;
            if (start_hbm) begin
                burst_addr <= {ar_addr[32:15], ar_addr[11:5]};
            end else begin
                burst_addr <= {17'd0, ar_addr[12:5]};
            end
        end else if (issue) begin
            burst_addr <= burst_addr + 25'd1;
            burst_left <= burst_left - 8'd1;
        end
    end

    logic reset_same;
    logic reset_head;

    assign reset_same = ch_reset[burst_chan];
    assign reset_head = ch_reset[ar_addr[14:12]];

    always_ff @(posedge clk) begin
        if (ar_take) begin
            channel_reset <= reset_head;
        end else begin
            channel_reset <= reset_same;
        end
    end

    // ------------------------------------------------------------------------
    // Burst entry
    // ------------------------------------------------------------------------

    // A new burst looks its ID up in the table, and takes the entry that the
    // last beat of the previous burst fills in the same cycle if the IDs are
    // equal.
    logic [ENTRIES-1:0] head_hit;
    logic               head_same;
    logic [ENTRIES-1:0] head_entry;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_head
        assign head_hit[entry] = entry_valid[entry] & (entry_id[entry] == ar_id) & ~entry_freed[entry];
    end

    assign head_same  = issue & (burst_id == ar_id);
    assign head_entry = head_same ? use_entry : head_hit;

    always_ff @(posedge clk) begin
        if (rst) begin
            burst_indexed <= 1'b0;
        end else if (ar_take) begin
            burst_indexed <= |head_entry;
        end else if (issue) begin
            burst_indexed <= 1'b1;
        end else if (|(burst_entry & entry_freed)) begin
            burst_indexed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (ar_take) begin
            burst_entry <= head_entry;
        end else if (issue) begin
            burst_entry <= use_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Table update
    // ------------------------------------------------------------------------

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic remove;

        assign entry_add[entry]   = issue & use_entry[entry];
        assign remove             = done_valid & entry_valid[entry] & (entry_id[entry] == done_id);
        assign entry_freed[entry] = remove & (entry_count[entry] == 6'd1) & ~entry_add[entry];
        assign entry_full[entry]  = entry_count[entry] == COUNT_MAX;

        always_ff @(posedge clk) begin
            if (rst) begin
                entry_valid[entry] <= 1'b0;
            end else if (entry_add[entry]) begin
                entry_valid[entry] <= 1'b1;
            end else if (entry_freed[entry]) begin
                entry_valid[entry] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (entry_add[entry] & ~entry_valid[entry]) begin
                entry_id[entry]     <= burst_id;
                entry_target[entry] <= target;
                entry_count[entry]  <= 6'd1;
            end else if (entry_add[entry] & ~remove) begin
                entry_count[entry] <= entry_count[entry] + 6'd1;
            end else if (remove & ~entry_add[entry]) begin
                entry_count[entry] <= entry_count[entry] - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read lane register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= send_read;
        end
    end

    always_ff @(posedge clk) begin
        if (send_read) begin
            rd_chan <= burst_chan;
            rd_addr <= burst_addr;
            rd_id   <= burst_id;
            rd_last <= last_beat;
        end
    end

    // ------------------------------------------------------------------------
    // Local beats
    // ------------------------------------------------------------------------

    // The FIFO keeps the return root's grant out of the issue decision.
    psb_skid_fifo #(.WIDTH(23)) u_local_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (send_local),
        .in_ready  (local_ready),
        .in_data   ({beat_kind, burst_id, last_beat, beat_resp, burst_bank, burst_addr[7:0]}),
        .out_valid (local_valid),
        .out_ready (local_grant),
        .out_data  ({local_kind, local_id, local_last, local_resp, local_bank, local_row})
    );

endmodule
