// ----------------------------------------------------------------------------
// psb_return_hop.sv : one hop of the read return chain
// ----------------------------------------------------------------------------

module psb_return_hop #(
    parameter int POSITION = 0
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Partition return port
    input  logic         rt_valid,
    input  logic [255:0] rt_data,
    input  logic [8:0]   rt_tag,
    input  logic         rt_err,
    output logic         rt_grant,

    // Link from the upstream hop
    input  logic         up_send,
    input  logic [265:0] up_beat,
    output logic         up_credit,

    // Link to the downstream hop or the root
    output logic         down_send,
    output logic [265:0] down_beat,
    input  logic         down_credit
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic grant;

    always_ff @(posedge clk) begin
        if (rst) begin
            rt_grant <= 1'b0;
        end else begin
            rt_grant <= grant;
        end
    end

    // ------------------------------------------------------------------------
    // Capture register
    // ------------------------------------------------------------------------

    logic         capture_full;
    logic [265:0] capture;
    logic         clk_capture;
    logic         send;
    logic         send_link;
    logic         capture_leaves;

    assign capture_leaves = send & ~send_link;

    // The register loads on every grant, and only a grant that found
    // rt_valid at 1 marks it full, so the gate enable stays on a flop.
    psb_clk_gate u_gate_capture (
        .clk         (clk),
        .enable      (rt_grant),
        .test_enable (scan_en),
        .gated_clk   (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
        capture <= {rt_data, rt_tag, rt_err};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_full <= 1'b0;
        end else begin
            capture_full <= (rt_grant & rt_valid) | (capture_full & ~capture_leaves);
        end
    end

    // ------------------------------------------------------------------------
    // Link buffer and arbitration
    // ------------------------------------------------------------------------

    logic         capture_ready;
    logic         credit_ok;
    logic         take_link;
    logic         take_capture;
    logic         decide;
    logic [265:0] link_head;

    assign capture_ready = capture_full & ~capture_leaves;
    assign take_capture  = capture_ready & ~take_link;
    assign decide        = credit_ok & (take_link | take_capture);

    if (POSITION > 0) begin : g_link
        localparam int RUN_BITS = $clog2(POSITION + 1);

        logic                arrive;
        logic                write_index;
        logic                read_index;
        logic [1:0]          held;
        logic                link_ready;
        logic [RUN_BITS-1:0] link_run;
        logic [1:0][265:0]   entry;

        always_ff @(posedge clk) begin
            if (rst) begin
                arrive      <= 1'b0;
                write_index <= 1'b0;
                read_index  <= 1'b0;
                held        <= '0;
            end else begin
                arrive <= up_send;
                if (arrive) begin
                    write_index <= ~write_index;
                end
                if (send & send_link) begin
                    read_index <= ~read_index;
                end
                held <= held + {1'b0, arrive} - {1'b0, decide & take_link};
            end
        end

        for (genvar index = 0; index < 2; index++) begin : g_entry
            logic clk_entry;

            psb_clk_gate u_gate (
                .clk         (clk),
                .enable      (arrive & (write_index == 1'(index))),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always_ff @(posedge clk_entry) begin
                entry[index] <= up_beat;
            end
        end

        assign link_head = entry[read_index];

        // A beat that arrives this cycle can be sent next cycle, so it
        // counts as ready before its entry is written.
        assign link_ready = (held != 2'd0) | arrive;

        // Own beat after at most POSITION link beats
        assign take_link = link_ready & (~capture_ready | (link_run < RUN_BITS'(POSITION)));

        always_ff @(posedge clk) begin
            if (rst) begin
                link_run <= '0;
            end else if (decide & take_capture) begin
                link_run <= '0;
            end else if (decide & take_link & (link_run < RUN_BITS'(POSITION))) begin
                link_run <= link_run + RUN_BITS'(1);
            end
        end

        assign up_credit = decide & take_link;
    end else begin : g_outer
        assign take_link = 1'b0;
        assign link_head = '0;
        assign up_credit = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // The port is granted in every other cycle while the capture register
    // has room, whether or not a beat is offered, so a new beat is taken in
    // the first grant cycle after it shows. A grant that finds the port empty
    // takes nothing. The grant loads the capture register at the end of the
    // next cycle, so it may be decided while the captured beat leaves now or
    // is sent now.
    assign grant = ~rt_grant & (~capture_full | capture_leaves | (decide & take_capture));

    // ------------------------------------------------------------------------
    // Send register and credits
    // ------------------------------------------------------------------------

    logic       credit_return;
    logic [1:0] credit_count;

    assign credit_ok = (credit_count != 2'd0) | credit_return;

    always_ff @(posedge clk) begin
        if (rst) begin
            send          <= 1'b0;
            send_link     <= 1'b0;
            credit_return <= 1'b0;
            credit_count  <= 2'd2;
        end else begin
            send          <= decide;
            send_link     <= decide & take_link;
            credit_return <= down_credit;
            credit_count  <= credit_count + {1'b0, credit_return} - {1'b0, decide};
        end
    end

    assign down_send = decide;
    assign down_beat = send_link ? link_head : capture;

endmodule
