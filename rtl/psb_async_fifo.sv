// ----------------------------------------------------------------------------
// psb_async_fifo.sv : six-entry dual-clock FIFO with ring-coded pointers
// ----------------------------------------------------------------------------

module psb_async_fifo
    import psb_pkg::*;
#(
    parameter int WIDTH       = 8,
    parameter bit WRITE_LEVEL = 1'b1,
    parameter bit READ_LEVEL  = 1'b0
) (
    input  logic             test_enable,

    input  logic             write_clk,
    input  logic             write_rst,
    input  logic             push,
    input  logic [WIDTH-1:0] write_data,
    output logic [3:0]       write_level,
    output logic [3:0]       write_level_now,

    input  logic             read_clk,
    input  logic             read_rst,
    input  logic             pop,
    output logic             read_ready,
    output logic [WIDTH-1:0] read_data,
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

    logic [WIDTH-1:0] entry [FIFO_DEPTH];

    for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
        logic entry_clk;

        psb_clk_gate u_gate (
            .clk         (write_clk),
            .enable      (push & write_slot[slot]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        logic [WIDTH-1:0] word;

        always_ff @(posedge entry_clk) begin
            word <= write_data;
        end

        assign entry[slot] = word;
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

    // The entry was written at least two read cycles before its pointer shows,
    // so the selected word is steady when the read side takes it.
    always_comb begin
        read_data = '0;
        for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
            read_data = read_data | (entry[slot] & {WIDTH{read_slot[slot]}});
        end
    end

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
        logic [3:0] read_index_seen;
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
    end

endmodule
