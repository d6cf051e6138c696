// ----------------------------------------------------------------------------
// psb_skid_tb.sv : the two forms of psb_skid_fifo side by side
// ----------------------------------------------------------------------------
//
// The write skid buffer uses the ring form and the other buffers the head
// form (Design Plan, section 14). Both take the same random pushes and pops,
// with resets in between, and must agree at every clock edge on in_ready and
// out_valid, and on out_data while out_valid is 1. A scoreboard also checks
// that the ring form gives out every accepted word once, in order. With
// SKID_BAD defined the ring form sees the consumer's ready one cycle late,
// which the bench must catch.

`timescale 1ns/1ps

module psb_skid_tb;

    localparam int WIDTH     = 20;
    localparam int GATE_BITS = 8;
    localparam int CYCLES    = 200000;

    logic             clk = 1'b0;
    logic             rst;
    logic             in_valid;
    logic [WIDTH-1:0] in_data;
    logic             out_ready;
    logic             ring_ready_in;

    logic             head_in_ready, ring_in_ready;
    logic             head_out_valid, ring_out_valid;
    logic [WIDTH-1:0] head_out_data, ring_out_data;

    always #0.5 clk = ~clk;

    psb_skid_fifo #(.WIDTH(WIDTH), .GATE_BITS(GATE_BITS), .RING(0)) u_head (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .in_valid (in_valid), .in_ready (head_in_ready), .in_data (in_data),
        .out_valid (head_out_valid), .out_ready (out_ready), .out_data (head_out_data)
    );

    psb_skid_fifo #(.WIDTH(WIDTH), .GATE_BITS(GATE_BITS), .RING(1)) u_ring (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .in_valid (in_valid), .in_ready (ring_in_ready), .in_data (in_data),
        .out_valid (ring_out_valid), .out_ready (ring_ready_in), .out_data (ring_out_data)
    );

`ifdef SKID_BAD
    logic late_ready = 1'b0;
    always @(posedge clk) late_ready <= out_ready;
    assign ring_ready_in = late_ready;
`else
    assign ring_ready_in = out_ready;
`endif

    int unsigned      errors = 0;
    int unsigned      pushes = 0;
    int unsigned      pops   = 0;
    int unsigned      resets = 0;
    logic [WIDTH-1:0] queue[$];

    task automatic report_error(input string what);
        errors++;
        if (errors <= 10) begin
            $display("SKID ERROR at %0t: %s", $time, what);
        end
    endtask

    initial begin
        rst       = 1'b1;
        in_valid  = 1'b0;
        in_data   = '0;
        out_ready = 1'b0;
        repeat (2) @(posedge clk);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            // Stimulus a quarter cycle after the edge, and the comparison
            // of what both forms show for the next edge half a cycle later.
            @(posedge clk);
            #0.25;
            rst       = ($urandom_range(0, 4999) == 0) || cycle < 2;
            in_valid  = $urandom_range(0, 99) < 60;
            in_data   = WIDTH'($urandom());
            out_ready = $urandom_range(0, 99) < 55;
            #0.5;
            if (!rst) begin
                if (head_in_ready !== ring_in_ready) begin
                    report_error($sformatf("in_ready %b against %b", head_in_ready, ring_in_ready));
                end
                if (head_out_valid !== ring_out_valid) begin
                    report_error($sformatf("out_valid %b against %b", head_out_valid, ring_out_valid));
                end
                if (head_out_valid && head_out_data !== ring_out_data) begin
                    report_error($sformatf("out_data %h against %h", head_out_data, ring_out_data));
                end
                if (ring_out_valid && ring_ready_in) begin
                    pops++;
                    if (queue.size() == 0) begin
                        report_error("a word was popped that was never pushed");
                    end else begin
                        if (queue[0] !== ring_out_data) begin
                            report_error($sformatf("popped %h where %h was next", ring_out_data, queue[0]));
                        end
                        void'(queue.pop_front());
                    end
                end
                if (in_valid && ring_in_ready) begin
                    pushes++;
                    queue.push_back(in_data);
                end
            end else begin
                resets++;
                queue.delete();
            end
        end
        $display("FIGURE skid_cycles %0d", CYCLES);
        $display("FIGURE skid_pushes %0d", pushes);
        $display("FIGURE skid_pops %0d", pops);
        $display("FIGURE skid_resets %0d", resets);
        if (errors == 0 && pushes > CYCLES / 4 && pops > CYCLES / 4) begin
            $display("SKID PASS");
        end else begin
            $display("SKID FAIL: %0d errors, %0d pushes, %0d pops", errors, pushes, pops);
        end
        $finish;
    end

endmodule
