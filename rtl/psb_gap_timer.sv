// ----------------------------------------------------------------------------
// psb_gap_timer.sv : minimum spacing counter for one command pair
// ----------------------------------------------------------------------------

module psb_gap_timer #(
    parameter int WIDTH = 5
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             start,
    input  logic [WIDTH-1:0] gap,
    output logic             open_now,
    output logic             open_next
);

    // A command in cycle n allows the next one of the pair in cycle n + gap.
    // A gap of 0 or 1 allows it in the next cycle.
    logic [WIDTH-1:0] count;

    always_comb begin
        if (start) begin
            open_next = gap <= WIDTH'(1);
        end else begin
            open_next = count <= WIDTH'(1);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            count    <= '0;
            open_now <= 1'b1;
        end else begin
            open_now <= open_next;
            if (start) begin
                count <= (gap == '0) ? '0 : gap - WIDTH'(1);
            end else if (count != '0) begin
                count <= count - WIDTH'(1);
            end
        end
    end

endmodule
