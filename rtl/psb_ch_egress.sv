// ----------------------------------------------------------------------------
// psb_ch_egress.sv : read tags, parity check and return register
// ----------------------------------------------------------------------------

module psb_ch_egress
    import psb_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     test_enable,

    input  logic                     reserve,
    input  logic [8:0]               reserve_tag,
    output logic                     reserve_ok,
    output logic                     reads_idle,

    input  logic                     beat_ready,
    input  logic [1:0]               beat_rvalid,
    input  logic [PHY_BEAT_BITS-1:0] beat,
    output logic                     beat_pop,

    input  logic                     discard,
    input  logic                     answer,
    input  logic                     answer_valid,
    input  logic [8:0]               answer_tag,
    output logic                     answer_pop,
    output logic                     tags_empty,
    output logic                     parity_event,

    output logic                     rt_valid,
    output logic [BEAT_BITS-1:0]     rt_data,
    output logic [8:0]               rt_tag,
    output logic                     rt_err,
    input  logic                     rt_grant
);

    // ------------------------------------------------------------------------
    // Tag FIFO
    // ------------------------------------------------------------------------

    // Tags of reads that have left the queue, in issue order, until their
    // beat or error answer moves to the check register.
    logic [8:0]              tag [RESERVATIONS];
    logic [RESERVATIONS-1:0] tag_write_slot;
    logic [RESERVATIONS-1:0] tag_read_slot;
    logic [2:0]              tag_count;
    logic                    tag_pop;
    logic [8:0]              tag_head;

    always_ff @(posedge clk) begin
        if (rst) begin
            tag_write_slot <= RESERVATIONS'(1);
            tag_read_slot  <= RESERVATIONS'(1);
            tag_count      <= '0;
        end else begin
            if (reserve) begin
                tag_write_slot <= {tag_write_slot[RESERVATIONS-2:0], tag_write_slot[RESERVATIONS-1]};
            end
            if (tag_pop) begin
                tag_read_slot <= {tag_read_slot[RESERVATIONS-2:0], tag_read_slot[RESERVATIONS-1]};
            end
            if (reserve & !tag_pop) begin
                tag_count <= tag_count + 3'd1;
            end else if (tag_pop & !reserve) begin
                tag_count <= tag_count - 3'd1;
            end
        end
    end

    for (genvar slot = 0; slot < RESERVATIONS; slot++) begin : g_tag
        always_ff @(posedge clk) begin
            if (reserve & tag_write_slot[slot]) begin
                tag[slot] <= reserve_tag;
            end
        end
    end

    always_comb begin
        tag_head = '0;
        for (int slot = 0; slot < RESERVATIONS; slot++) begin
            tag_head = tag_head | (tag[slot] & {9{tag_read_slot[slot]}});
        end
    end

    assign tags_empty = tag_count == 3'd0;

    // ------------------------------------------------------------------------
    // Reservations
    // ------------------------------------------------------------------------

    // A reservation is held from the queue until the top takes the beat,
    // which covers the read FIFO, the check register and the return register.
    logic [2:0] reserved_count;
    logic       taken;
    logic       rt_reserved;
    logic       released;

    assign released = taken & rt_reserved;

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved_count <= '0;
        end else begin
            if (reserve & !released) begin
                reserved_count <= reserved_count + 3'd1;
            end else if (released & !reserve) begin
                reserved_count <= reserved_count - 3'd1;
            end
        end
    end

    assign reserve_ok = reserved_count != 3'(RESERVATIONS);
    assign reads_idle = reserved_count == 3'd0;

    // ------------------------------------------------------------------------
    // Return handshake
    // ------------------------------------------------------------------------

    // The grant is registered, so a transfer in cycle t is seen in t + 1, and
    // the next beat shows on the port in t + 2. The top never grants a
    // channel in two cycles in a row.
    logic grant_seen;
    logic offered;
    logic rt_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            grant_seen <= 1'b0;
            offered    <= 1'b0;
        end else begin
            grant_seen <= rt_grant;
            offered    <= rt_valid;
        end
    end

    assign taken   = grant_seen & offered;
    assign rt_free = !rt_valid | taken;

    // ------------------------------------------------------------------------
    // Check register
    // ------------------------------------------------------------------------

    logic                 check_valid;
    logic                 check_forced;
    logic                 check_fault;
    logic [LANES-1:0]     check_lanes;
    logic [8:0]           check_tag;
    logic                 check_reserved;
    logic [BEAT_BITS-1:0] check_data;
    logic                 check_free;
    logic                 check_move;
    logic                 load_beat;
    logic                 load_tag_error;
    logic                 load_queue_error;
    logic                 check_load;
    logic                 check_clk;

    assign check_move = check_valid & rt_free;
    assign check_free = !check_valid | rt_free;

    // Beats are discarded while a reset or drain window runs, and so is a
    // beat that no tag waits for.
    assign load_beat        = !discard & beat_ready & !tags_empty & check_free;
    assign load_tag_error   = answer & !tags_empty & check_free;
    assign load_queue_error = answer & tags_empty & answer_valid & check_free;
    assign check_load       = load_beat | load_tag_error | load_queue_error;

    assign beat_pop   = load_beat | (beat_ready & (discard | tags_empty));
    assign tag_pop    = load_beat | load_tag_error;
    assign answer_pop = load_queue_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
        end else if (check_load) begin
            check_valid <= 1'b1;
        end else if (check_move) begin
            check_valid <= 1'b0;
        end
    end

    // A data beat still in the check register when a reset of the channel
    // is seen is answered as an error, like the beats discarded after it.
    always_ff @(posedge clk) begin
        if (check_load) begin
            check_forced   <= !load_beat;
            check_reserved <= !load_queue_error;
            check_tag      <= load_queue_error ? answer_tag : tag_head;
        end else if (discard) begin
            check_forced   <= 1'b1;
        end
    end

    psb_clk_gate u_check_gate (
        .clk         (clk),
        .enable      (load_beat),
        .test_enable (test_enable),
        .gated_clk   (check_clk)
    );

    always_ff @(posedge check_clk) begin
        check_data  <= strip_parity(beat);
        check_lanes <= lane_parity_errors(beat);
        check_fault <= beat_rvalid != 2'b11;
    end

    // ------------------------------------------------------------------------
    // Return register
    // ------------------------------------------------------------------------

    logic beat_error;
    logic data_clk;

    assign beat_error = check_fault | (|check_lanes);

    always_ff @(posedge clk) begin
        if (rst) begin
            rt_valid <= 1'b0;
        end else if (rt_free) begin
            rt_valid <= check_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rt_tag      <= '0;
            rt_err      <= 1'b0;
            rt_reserved <= 1'b0;
        end else if (check_move) begin
            rt_tag      <= check_tag;
            rt_err      <= check_forced | beat_error;
            rt_reserved <= check_reserved;
        end
    end

    psb_clk_gate u_data_gate (
        .clk         (clk),
        .enable      (check_move & !check_forced),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rt_data <= check_data;
    end

    assign parity_event = check_move & !check_forced & beat_error;

endmodule
