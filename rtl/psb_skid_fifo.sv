// ----------------------------------------------------------------------------
// psb_skid_fifo.sv : two-entry FIFO with registered ready and output
// ----------------------------------------------------------------------------

module psb_skid_fifo #(
    parameter int WIDTH     = 8,
    parameter int GATE_BITS = WIDTH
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

    // The head register drives the output straight, and the spare register
    // takes a word while the head is held. The head loads through a plain
    // enable and the spare takes every word pushed behind a valid head, so
    // the consumer's pop, which can be late, never reaches a clock gate.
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

    // The spare register has one clock gate for each GATE_BITS bits from the
    // top, so that each gate stands with the bits that it clocks where a wide
    // word spreads over many pins. The low bits that are left over go with
    // the lowest part.
    localparam int GATES = WIDTH / GATE_BITS;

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

endmodule
