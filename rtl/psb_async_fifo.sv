// ----------------------------------------------------------------------------
// psb_async_fifo.sv : six-entry dual-clock FIFO with ring-coded pointers
// ----------------------------------------------------------------------------

module psb_async_fifo
    import psb_pkg::*;
#(
    parameter int WIDTH       = 8,
    parameter bit WRITE_LEVEL = 1'b1,
    parameter bit READ_LEVEL  = 1'b0,
    parameter bit HEAD        = 1'b0
) (
    input  logic             test_enable,

    input  logic             write_clk,
    input  logic             write_rst,
    input  logic             push,
    input  logic [WIDTH-1:0] write_data,
    output logic [3:0]       write_level,
    output logic [3:0]       write_level_now,
    output logic [3:0]       read_index_seen,

    input  logic             read_clk,
    input  logic             read_rst,
    input  logic             pop,
    output logic             read_ready,
    output logic [WIDTH-1:0] read_data,
    output logic             read_overwritten,
    output logic [3:0]       read_level
);

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    logic [3:0]            write_index;
    logic [FIFO_DEPTH-1:0] write_slot;
    logic [3:0]            write_gray;

    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            write_index <= '0;
            write_slot  <= FIFO_DEPTH'(1);
            write_gray  <= '0;
        end else if (push) begin
            write_index <= ring_next(write_index);
            write_slot  <= {write_slot[FIFO_DEPTH-2:0], write_slot[FIFO_DEPTH-1]};
            write_gray  <= ring_gray(ring_next(write_index));
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Each entry keeps the lap of the write pointer that wrote it, so the
    // read side can tell an entry written over before it was taken.
    logic             write_lap;
    logic [WIDTH:0]   entry [FIFO_DEPTH];

    assign write_lap = write_index >= 4'(FIFO_DEPTH);

    for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
        logic entry_clk;

        psb_clk_gate u_gate (
            .clk         (write_clk),
            .enable      (push & write_slot[slot]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        logic [WIDTH-1:0] word;
        logic             lap;

        always_ff @(posedge entry_clk) begin
            word <= write_data;
        end

        if (HEAD) begin : g_lap
            always_ff @(posedge entry_clk) begin
                lap <= write_lap;
            end
        end else begin : g_no_lap
            assign lap = 1'b0;
        end

        assign entry[slot] = {lap, word};
    end

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    logic [3:0]            read_index;
    logic [FIFO_DEPTH-1:0] read_slot;
    logic [3:0]            read_gray;

    always_ff @(posedge read_clk) begin
        if (read_rst) begin
            read_index <= '0;
            read_slot  <= FIFO_DEPTH'(1);
            read_gray  <= '0;
        end else if (pop) begin
            read_index <= ring_next(read_index);
            read_slot  <= {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};
            read_gray  <= ring_gray(ring_next(read_index));
        end
    end

    // ------------------------------------------------------------------------
    // Read side view
    // ------------------------------------------------------------------------

    logic [3:0] write_gray_seen;

    psb_sync #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    assign read_ready = write_gray_seen != read_gray;

    logic [WIDTH:0] head_word;

    if (HEAD) begin : g_head
        logic [FIFO_DEPTH-1:0] read_slot_next;
        logic [WIDTH:0]        selected;
        logic [WIDTH:0]        head;

        assign read_slot_next = pop ? {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]}
                                    : read_slot;

        // The head register takes the entry one read cycle before it is
        // used. The pointer that guards the entry showed a cycle earlier
        // still, so the word is steady when it is taken, and from then on
        // the write side may reuse its slot.
        always_comb begin
            selected = '0;
            for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
                selected = selected | (entry[slot] & {(WIDTH + 1){read_slot_next[slot]}});
            end
        end

        always_ff @(posedge read_clk) begin
            head <= selected;
        end

        assign head_word        = head;
        assign read_overwritten = read_ready & (head[WIDTH] != (read_index >= 4'(FIFO_DEPTH)));
    end else begin : g_no_head
        // The entry was written at least two read cycles before its pointer
        // shows, so the selected word is steady when the read side takes it.
        always_comb begin
            head_word = '0;
            for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
                head_word = head_word | (entry[slot] & {(WIDTH + 1){read_slot[slot]}});
            end
        end

        assign read_overwritten = 1'b0;
    end

    assign read_data = head_word[WIDTH-1:0];

    if (READ_LEVEL) begin : g_read_level
        logic [3:0] write_index_seen;
        logic [3:0] level_stay;
        logic [3:0] level_popped;

        assign write_index_seen = ring_index(write_gray_seen);
        assign level_stay       = ring_level(write_index_seen, read_index);
        assign level_popped     = ring_level(write_index_seen, ring_next(read_index));

        always_ff @(posedge read_clk) begin
            if (read_rst) begin
                read_level <= '0;
            end else begin
                read_level <= pop ? level_popped : level_stay;
            end
        end
    end else begin : g_no_read_level
        assign read_level = '0;
    end

    // ------------------------------------------------------------------------
    // Write side view
    // ------------------------------------------------------------------------

    if (WRITE_LEVEL) begin : g_write_level
        logic [3:0] read_gray_seen;
        logic [3:0] level_stay;
        logic [3:0] level_pushed;

        psb_sync #(
            .WIDTH (4)
        ) u_read_pointer_sync (
            .clk (write_clk),
            .d   (read_gray),
            .q   (read_gray_seen)
        );

        assign read_index_seen = ring_index(read_gray_seen);
        assign level_stay      = ring_level(write_index, read_index_seen);
        assign level_pushed    = ring_level(ring_next(write_index), read_index_seen);
        assign write_level_now = level_stay;

        always_ff @(posedge write_clk) begin
            if (write_rst) begin
                write_level <= '0;
            end else begin
                write_level <= push ? level_pushed : level_stay;
            end
        end
    end else begin : g_no_write_level
        assign write_level     = '0;
        assign write_level_now = '0;
        assign read_index_seen = '0;
    end

endmodule
