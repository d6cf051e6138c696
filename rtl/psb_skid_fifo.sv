// ----------------------------------------------------------------------------
// psb_skid_fifo.sv : two-entry FIFO with registered ready and valid
// ----------------------------------------------------------------------------

module psb_skid_fifo #(
    parameter int WIDTH     = 8,
    parameter int GATE_BITS = WIDTH,
    // 0: the output is a register of its own (head and spare).
    // 1: two entries written and read in turn, whose load enables are
    //    registered state alone, with a multiplexer at the output; GATE_BITS
    //    is not used.
    parameter bit RING      = 0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    // Both forms behave alike at the ports: ready while fewer than two words
    // are held, and a word pushed in one cycle is valid at the output in the
    // next. The head form gives the consumer its data straight from a
    // register, and serves narrow words whose consumer decides on them at
    // once. Its head loads on an enable that holds the producer's valid and
    // the consumer's ready, which reaches every data bit. The ring form keeps
    // both off the data registers' enables, and serves the wide write data
    // word (sign-off slack of run t12: that one enable drove all 261 bits of
    // the write data buffer and missed setup).
    localparam int GATES = WIDTH / GATE_BITS;

    if (!RING) begin : g_head
        // The head register drives the output straight, and the spare
        // register takes a word while the head is held. The head loads
        // through a plain enable and the spare takes every word pushed behind
        // a valid head, so the consumer's pop, which can be late, never
        // reaches a clock gate.
        logic             spare_valid;
        logic [WIDTH-1:0] spare;
        logic             push;
        logic             pop;
        logic             head_free;
        logic             load_head;
        logic             load_spare;

        assign in_ready   = ~spare_valid;
        assign push       = in_valid & in_ready;
        assign pop        = out_valid & out_ready;
        assign head_free  = pop | ~out_valid;
        assign load_head  = head_free & (spare_valid | push);
        assign load_spare = push & out_valid;

        always_ff @(posedge clk) begin
            if (rst) begin
                out_valid   <= 1'b0;
                spare_valid <= 1'b0;
            end else begin
                if (head_free) begin
                    out_valid   <= spare_valid | push;
                    spare_valid <= 1'b0;
                end else if (push) begin
                    spare_valid <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (load_head) begin
                out_data <= spare_valid ? spare : in_data;
            end
        end

        // The spare register has one clock gate for each GATE_BITS bits from
        // the top, so that each gate stands with the bits that it clocks
        // where a wide word spreads over many pins. The low bits that are
        // left over go with the lowest part.
        for (genvar part = 0; part < GATES; part++) begin : g_spare
            localparam int HIGH = WIDTH - 1 - part * GATE_BITS;
            localparam int LOW  = (part == GATES - 1) ? 0 : HIGH - GATE_BITS + 1;

            logic clk_spare;

            psb_clk_gate u_gate_spare (
                .clk         (clk),
                .enable      (load_spare),
                .test_enable (scan_en),
                .gated_clk   (clk_spare)
            );

            always_ff @(posedge clk_spare) begin
                spare[HIGH:LOW] <= in_data[HIGH:LOW];
            end
        end

    end else begin : g_ring

        // The entry that the write pointer names takes the input word on
        // every cycle in which it is free, and the word counts once a push
        // sets the entry's valid bit. The output is the entry that the read
        // pointer names. in_ready and out_valid come straight from registers
        // of their own, loaded with the next state of the valid bits.
        logic [1:0] valid;
        logic [1:0] valid_next;
        logic       full;
        logic       held;
        logic       wr_ptr;
        logic       rd_ptr;
        logic       push;
        logic       pop;
        logic [1:0] load;

        assign in_ready  = ~full;
        assign out_valid = held;
        assign push      = in_valid & in_ready;
        assign pop       = out_valid & out_ready;

        // A push and a pop never name the same entry: the pointers are equal
        // only with both entries free, when nothing pops, or both held, when
        // nothing pushes.
        always_comb begin
            valid_next = valid;
            if (push) begin
                valid_next[wr_ptr] = 1'b1;
            end
            if (pop) begin
                valid_next[rd_ptr] = 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                valid  <= 2'b00;
                full   <= 1'b0;
                held   <= 1'b0;
                wr_ptr <= 1'b0;
                rd_ptr <= 1'b0;
            end else begin
                valid  <= valid_next;
                full   <= valid_next[0] & valid_next[1];
                held   <= valid_next[0] | valid_next[1];
                wr_ptr <= wr_ptr ^ push;
                rd_ptr <= rd_ptr ^ pop;
            end
        end

        assign load[0] = ~valid[0] & ~wr_ptr;
        assign load[1] = ~valid[1] &  wr_ptr;

        // The entries load through plain enables on the ungated clock, as
        // the head form's output register does. With a clock gate for each
        // entry and slice, the entries hung on the gated branches of the
        // top's tree, which reach them well before the registers that read
        // them, and the routed repair needed 7,264 hold cells where it had
        // needed 4,279 (run t14).
        logic [WIDTH-1:0] entry0;
        logic [WIDTH-1:0] entry1;

        always_ff @(posedge clk) begin
            if (load[0]) begin
                entry0 <= in_data;
            end
            if (load[1]) begin
                entry1 <= in_data;
            end
        end

        assign out_data = rd_ptr ? entry1 : entry0;

    end

endmodule
