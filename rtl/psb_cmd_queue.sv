// ----------------------------------------------------------------------------
// psb_cmd_queue.sv : command queue with reads passing queued PIM and WR
// ----------------------------------------------------------------------------

module psb_cmd_queue
    import psb_pkg::*;
#(
    parameter int DEPTH = 16
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       test_enable,

    input  logic       order_push,
    input  order_t     order,
    input  logic       read_push,
    input  read_t      read,

    input  logic       run,
    input  logic       flush,
    input  logic       aborting,
    input  logic       cmd_space,
    input  logic       cmd_empty,
    input  logic       reserve_ok,
    input  logic       reads_idle,
    input  logic       timing_idle,
    input  logic       timing_done,
    output logic       timing_start,
    output timing_t    timing_set,

    output logic       push,
    output command_t   command,
    output logic       reserve,
    output logic [8:0] reserve_tag,

    output logic       answer_valid,
    output logic [8:0] answer_tag,
    input  logic       answer_pop,

    output logic       empty,
    output logic       reads_empty,
    output logic       order_freed,
    output logic       read_freed,
    output logic       dropped
);

    // Reads and all other entries wait in two FIFOs of DEPTH entries each,
    // because either kind alone may fill the credits. Their relative age is
    // kept by counts: an entry records how many entries of the other FIFO
    // that matter to it arrived before it, and may leave once as many have
    // left. A read counts the barriers (FENCE, TIMING, MODE) before it, and
    // any other entry counts the reads before it. Both counts wrap at a
    // power of two above DEPTH. Barriers never pass a read (a reset drops
    // them, but its reads are then answered, not issued), so a read's test
    // is plain equality. Newer reads do pass WR, PIM and ALIGN entries, and
    // the read count can run any distance past such an entry's own count.
    // Each order entry therefore keeps a flag that is set when the read
    // count reaches its count. Until then at most DEPTH older reads are
    // queued, so that equality is exact.
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    typedef logic [COUNT_BITS-1:0] count_t;

    function automatic logic is_barrier(input logic [2:0] kind);
        return (kind == BC_FENCE[2:0]) | (kind == BC_TIMING[2:0]) | (kind == BC_MODE[2:0]);
    endfunction

    // ------------------------------------------------------------------------
    // Age counts
    // ------------------------------------------------------------------------

    count_t reads_in;
    count_t reads_out;
    count_t barriers_in;
    count_t barriers_out;
    logic   order_barrier;
    logic   read_pop;
    logic   order_pop;
    logic   head_barrier;
    logic   barrier_pop;
    count_t read_barriers_in;

    // A command and a read that arrive together count the command as older,
    // so a read never passes a barrier of the same cycle.
    assign order_barrier = order_push & is_barrier(order.kind);
    assign barrier_pop   = order_pop & head_barrier;

    assign read_barriers_in = barriers_in + count_t'(order_barrier);

    always_ff @(posedge clk) begin
        if (rst) begin
            reads_in     <= '0;
            reads_out    <= '0;
            barriers_in  <= '0;
            barriers_out <= '0;
        end else begin
            if (read_push) begin
                reads_in <= reads_in + count_t'(1);
            end
            if (read_pop) begin
                reads_out <= reads_out + count_t'(1);
            end
            if (order_barrier) begin
                barriers_in <= barriers_in + count_t'(1);
            end
            if (barrier_pop) begin
                barriers_out <= barriers_out + count_t'(1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read FIFO
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] read_tail;
    logic [DEPTH-1:0] read_head;
    logic [DEPTH-1:0] read_next;
    count_t           read_count;
    read_t            read_entry [DEPTH];
    count_t           read_barriers [DEPTH];

    assign read_next = {read_head[DEPTH-2:0], read_head[DEPTH-1]};

    always_ff @(posedge clk) begin
        if (rst) begin
            read_tail  <= DEPTH'(1);
            read_head  <= DEPTH'(1);
            read_count <= '0;
        end else begin
            if (read_push) begin
                read_tail <= {read_tail[DEPTH-2:0], read_tail[DEPTH-1]};
            end
            if (read_pop) begin
                read_head <= read_next;
            end
            if (read_push & !read_pop) begin
                read_count <= read_count + count_t'(1);
            end else if (read_pop & !read_push) begin
                read_count <= read_count - count_t'(1);
            end
        end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_read
        logic   entry_clk;
        read_t  entry;
        count_t barriers;

        psb_clk_gate u_gate (
            .clk         (clk),
            .enable      (read_push & read_tail[slot]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry    <= read;
            barriers <= read_barriers_in;
        end

        assign read_entry[slot]    = entry;
        assign read_barriers[slot] = barriers;
    end

    read_t            read_first;
    count_t           read_first_barriers;
    count_t           read_second_barriers;

    always_comb begin
        read_first           = '0;
        read_first_barriers  = '0;
        read_second_barriers = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            read_first           = read_first | (read_entry[slot] & {$bits(read_t){read_head[slot]}});
            read_first_barriers  = read_first_barriers | (read_barriers[slot] & {COUNT_BITS{read_head[slot]}});
            read_second_barriers = read_second_barriers | (read_barriers[slot] & {COUNT_BITS{read_next[slot]}});
        end
    end

    // ------------------------------------------------------------------------
    // Order FIFO
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] order_tail;
    logic [DEPTH-1:0] order_head;
    logic [DEPTH-1:0] order_next;
    count_t           order_count;
    order_t           order_entry [DEPTH];

    assign order_next = {order_head[DEPTH-2:0], order_head[DEPTH-1]};

    always_ff @(posedge clk) begin
        if (rst) begin
            order_tail  <= DEPTH'(1);
            order_head  <= DEPTH'(1);
            order_count <= '0;
        end else begin
            if (order_push) begin
                order_tail <= {order_tail[DEPTH-2:0], order_tail[DEPTH-1]};
            end
            if (order_pop) begin
                order_head <= order_next;
            end
            if (order_push & !order_pop) begin
                order_count <= order_count + count_t'(1);
            end else if (order_pop & !order_push) begin
                order_count <= order_count - count_t'(1);
            end
        end
    end

    // Older reads gone, per entry
    count_t           reads_out_after;
    logic [DEPTH-1:0] passed_stay;
    logic [DEPTH-1:0] passed_read;

    assign reads_out_after = reads_out + count_t'(1);

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_order
        logic   entry_clk;
        logic   written;
        order_t entry;
        count_t reads;
        logic   passed;

        assign written = order_push & order_tail[slot];

        psb_clk_gate u_gate (
            .clk         (clk),
            .enable      (written),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= order;
            reads <= reads_in;
        end

        assign passed_stay[slot] = written ? reads_in == reads_out : passed;
        assign passed_read[slot] = written ? reads_in == reads_out_after
                                           : passed | (reads == reads_out_after);

        always_ff @(posedge clk) begin
            if (rst) begin
                passed <= 1'b0;
            end else begin
                passed <= read_pop ? passed_read[slot] : passed_stay[slot];
            end
        end

        assign order_entry[slot] = entry;
    end

    order_t           order_first;

    always_comb begin
        order_first = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            order_first = order_first | (order_entry[slot] & {$bits(order_t){order_head[slot]}});
        end
    end

    // ------------------------------------------------------------------------
    // Head decode
    // ------------------------------------------------------------------------

    logic          read_valid;
    logic          order_valid;
    logic          read_clear;
    logic          order_clear;
    logic          head_beat;
    logic          head_fence;
    logic          head_timing;
    logic          head_mode;
    logic          head_align;
    beat_command_t head_command;

    assign read_valid  = read_count != '0;
    assign order_valid = order_count != '0;

    // ------------------------------------------------------------------------
    // Head clearance
    // ------------------------------------------------------------------------

    // read_clear: no barrier older than the head read is left. order_clear:
    // no read older than the head entry is left. Both are registered and
    // worked out a cycle ahead for each way the heads and counts can move,
    // so the issue decision starts from flops. A head that is written in
    // this cycle takes the count or flag that is being written with it.
    count_t read_stay;
    count_t read_advance;
    logic   read_clear_next;
    logic   order_clear_next;

    assign read_stay    = (read_count == count_t'(0)) ? read_barriers_in : read_first_barriers;
    assign read_advance = (read_count == count_t'(1)) ? read_barriers_in : read_second_barriers;

    always_comb begin
        case ({read_pop, barrier_pop})
            2'b00:   read_clear_next = read_stay == barriers_out;
            2'b01:   read_clear_next = read_stay == barriers_out + count_t'(1);
            2'b10:   read_clear_next = read_advance == barriers_out;
            default: read_clear_next = read_advance == barriers_out + count_t'(1);
        endcase
        case ({order_pop, read_pop})
            2'b00:   order_clear_next = |(passed_stay & order_head);
            2'b01:   order_clear_next = |(passed_read & order_head);
            2'b10:   order_clear_next = |(passed_stay & order_next);
            default: order_clear_next = |(passed_read & order_next);
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_clear  <= 1'b1;
            order_clear <= 1'b1;
        end else begin
            read_clear  <= read_clear_next;
            order_clear <= order_clear_next;
        end
    end

    assign head_beat    = (order_first.kind == BC_WR[2:0]) | (order_first.kind == BC_PIM[2:0]);
    assign head_fence   = order_first.kind == BC_FENCE[2:0];
    assign head_timing  = order_first.kind == BC_TIMING[2:0];
    assign head_mode    = order_first.kind == BC_MODE[2:0];
    assign head_align   = order_first.kind == BC_ALIGN[2:0];
    assign head_barrier = is_barrier(order_first.kind);
    assign head_command = beat_command_t'(order_first.payload[$bits(beat_command_t)-1:0]);

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // A read takes its reservation in the cycle it leaves. Reads go first,
    // which lets them pass queued PIM and WR. Stream commands need no space
    // check: the stream is paced, and an overflow shows on the dfi side.
    // A MODE waits until every earlier command has left the command FIFO
    // and no read holds a reservation. A TIMING stays at the head until the
    // dfi side has applied it, so everything behind it waits for the new set.
    logic timing_wait;
    logic read_go;
    logic order_ok;
    logic beat_go;
    logic fence_go;
    logic mode_go;
    logic align_go;
    logic timing_go;
    logic timing_end;
    logic abort_drop;

    assign read_go    = run & !flush & read_valid & read_clear & reserve_ok & cmd_space;
    assign order_ok   = run & !flush & order_valid & order_clear & !read_go;
    assign beat_go    = order_ok & head_beat;
    assign fence_go   = order_ok & head_fence;
    assign mode_go    = order_ok & head_mode & cmd_empty & reads_idle;
    assign align_go   = order_ok & head_align & cmd_space;
    assign timing_go  = order_ok & head_timing & !timing_wait & timing_idle & cmd_empty;
    assign timing_end = timing_wait & timing_done & !flush;
    assign abort_drop = aborting & order_valid & head_beat;

    // A reset drops every entry but the reads, which are answered later.
    assign order_pop = (flush & order_valid) | beat_go | fence_go | mode_go | align_go | timing_end
                     | abort_drop;
    assign read_pop  = read_go | answer_pop;

    always_ff @(posedge clk) begin
        if (rst) begin
            timing_wait <= 1'b0;
        end else if (timing_go) begin
            timing_wait <= 1'b1;
        end else if (timing_end | flush) begin
            timing_wait <= 1'b0;
        end
    end

    assign timing_start = timing_go;
    assign timing_set   = timing_t'(order_first.payload);

    always_comb begin
        if (read_go) begin
            command.opcode = PHY_RD[2:0];
            command.last   = 1'b0;
            command.op     = 8'd0;
            command.addr   = read_first.addr;
        end else begin
            command.opcode = head_mode  ? PHY_MRS[2:0]
                           : head_align ? PHY_REF[2:0]
                           : order_first.kind + 3'd1;
            command.last   = head_command.last;
            command.op     = head_command.op;
            command.addr   = head_command.addr;
        end
    end

    assign push        = read_go | beat_go | mode_go | align_go;
    assign reserve     = read_go;
    assign reserve_tag = {read_first.id, read_first.last};

    // ------------------------------------------------------------------------
    // Reads answered after a reset
    // ------------------------------------------------------------------------

    assign answer_valid = read_valid;
    assign answer_tag   = {read_first.id, read_first.last};

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign empty       = !read_valid & !order_valid;
    assign reads_empty = !read_valid;
    assign order_freed = order_pop;
    assign read_freed  = read_pop;
    assign dropped     = flush & order_valid & head_beat;

endmodule
