// ----------------------------------------------------------------------------
// psb_skid_fifo.sv : two-entry FIFO with registered ready
// ----------------------------------------------------------------------------

module psb_skid_fifo #(
    parameter int WIDTH = 8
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

    logic [WIDTH-1:0]      entry0;
    logic [WIDTH-1:0]      entry1;
    logic                  write_index;
    logic                  read_index;
    logic [1:0]            count;
    logic [1:0]            count_next;
    logic                  push;
    logic                  pop;

    assign push = in_valid & in_ready;
    assign pop  = out_valid & out_ready;

    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_index <= 1'b0;
            read_index  <= 1'b0;
            count       <= 2'd0;
            in_ready    <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            if (push) begin
                write_index <= ~write_index;
            end
            if (pop) begin
                read_index <= ~read_index;
            end
            count     <= count_next;
            in_ready  <= count_next != 2'd2;
            out_valid <= count_next != 2'd0;
        end
    end

    logic clk_entry0;
    logic clk_entry1;

    psb_clk_gate u_gate0 (
        .clk         (clk),
        .enable      (push & ~write_index),
        .test_enable (scan_en),
        .gated_clk   (clk_entry0)
    );

    psb_clk_gate u_gate1 (
        .clk         (clk),
        .enable      (push & write_index),
        .test_enable (scan_en),
        .gated_clk   (clk_entry1)
    );

    always_ff @(posedge clk_entry0) begin
        entry0 <= in_data;
    end

    always_ff @(posedge clk_entry1) begin
        entry1 <= in_data;
    end

    assign out_data = read_index ? entry1 : entry0;

endmodule
