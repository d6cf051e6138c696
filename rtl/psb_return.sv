// ----------------------------------------------------------------------------
// psb_return.sv : read return merge from channels and local sources
// ----------------------------------------------------------------------------

module psb_return (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // Channel return ports
    input  logic [7:0]            rt_valid,
    input  logic [7:0][255:0]     rt_data,
    input  logic [7:0][8:0]       rt_tag,
    input  logic [7:0]            rt_err,
    output logic [7:0]            rt_grant,

    // Local beats from the dispatch
    input  logic                  local_valid,
    input  logic [1:0]            local_kind,
    input  logic [7:0]            local_id,
    input  logic                  local_last,
    input  logic [1:0]            local_resp,
    input  logic                  sram_free,
    output logic                  local_grant,
    input  logic [255:0]          stage_data,
    input  logic [255:0]          status_data,

    // Completed beats, for the ID table
    output logic                  landed,
    output logic [7:0]            landed_id,

    // NoC read data
    output logic                  noc_rvalid,
    input  logic                  noc_rready,
    output logic [7:0]            noc_rid,
    output logic [255:0]          noc_rdata,
    output logic [1:0]            noc_rresp,
    output logic                  noc_rlast
);

    localparam logic [1:0] KIND_STAGE  = 2'd1;
    localparam logic [1:0] KIND_STATUS = 2'd2;

    // Every granted beat lands three cycles later, and a slot is held from
    // the grant until the beat leaves for the output register, which is five
    // cycles at full rate.
    localparam int DEPTH = 5;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    logic [7:0] valid_seen;
    logic [8:0] request;
    logic [8:0] masked;
    logic [8:0] pick;
    logic [8:0] grant;
    logic [8:0] priority_mask;
    logic [2:0] free_slots;

    // A channel is never granted twice in a row, because its port shows the
    // next beat only two cycles after a grant.
    assign request[7:0] = valid_seen & ~rt_grant;
    assign request[8]   = local_valid & (local_kind != KIND_STAGE | sram_free);

    assign masked = request & priority_mask;

    always_comb begin
        if (|masked) begin
            pick = masked & (~masked + 9'd1);
        end else begin
            pick = request & (~request + 9'd1);
        end
    end

    assign grant       = (free_slots != 3'd0) ? pick : 9'd0;
    assign local_grant = grant[8];

    always_ff @(posedge clk) begin
        if (rst) begin
            priority_mask <= '1;
            rt_grant      <= '0;
        end else begin
            if (|grant) begin
                priority_mask <= ~(grant | (grant - 9'd1));
            end
            rt_grant <= grant[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Channel capture
    // ------------------------------------------------------------------------

    logic [7:0]            taken;
    logic [7:0]            granted_before;
    logic [7:0][255:0]     beat_data;
    logic [7:0][8:0]       beat_tag;
    logic [7:0]            beat_err;
    logic                  wasted;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_seen     <= '0;
            taken          <= '0;
            granted_before <= '0;
        end else begin
            valid_seen     <= rt_valid;
            taken          <= rt_valid & rt_grant;
            granted_before <= rt_grant;
        end
    end

    for (genvar channel = 0; channel < 8; channel++) begin : g_capture
        logic         clk_capture;
        logic [255:0] data;
        logic [8:0]   tag;
        logic         err;

        // The register loads on every grant, found or not, so the clock gate
        // sees no partition output. Only a taken beat is used.
        psb_clk_gate u_gate (
            .clk         (clk),
            .enable      (rt_grant[channel]),
            .test_enable (scan_en),
            .gated_clk   (clk_capture)
        );

        always_ff @(posedge clk_capture) begin
            data <= rt_data[channel];
            tag  <= rt_tag[channel];
            err  <= rt_err[channel];
        end

        assign beat_data[channel] = data;
        assign beat_tag[channel]  = tag;
        assign beat_err[channel]  = err;
    end

    // A grant that found the port empty gives its slot back.
    assign wasted = |(granted_before & ~taken);

    // ------------------------------------------------------------------------
    // Half-tree merge
    // ------------------------------------------------------------------------

    logic [1:0]        half_valid;
    logic [1:0][255:0] half_data;
    logic [1:0][8:0]   half_tag;
    logic [1:0]        half_err;

    for (genvar half = 0; half < 2; half++) begin : g_half
        logic [255:0] merged_data;
        logic [8:0]   merged_tag;
        logic         merged_err;

        always_comb begin
            merged_data = '0;
            merged_tag  = '0;
            merged_err  = 1'b0;
            for (int channel = 4 * half; channel < 4 * half + 4; channel++) begin
                if (taken[channel]) begin
                    merged_data = merged_data | beat_data[channel];
                    merged_tag  = merged_tag | beat_tag[channel];
                    merged_err  = merged_err | beat_err[channel];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                half_valid[half] <= 1'b0;
            end else begin
                half_valid[half] <= |taken[4*half +: 4];
            end
        end

        logic         clk_half;
        logic [255:0] data;
        logic [8:0]   tag;
        logic         err;

        psb_clk_gate u_gate (
            .clk         (clk),
            .enable      (|taken[4*half +: 4]),
            .test_enable (scan_en),
            .gated_clk   (clk_half)
        );

        always_ff @(posedge clk_half) begin
            data <= merged_data;
            tag  <= merged_tag;
            err  <= merged_err;
        end

        assign half_data[half] = data;
        assign half_tag[half]  = tag;
        assign half_err[half]  = err;
    end

    // ------------------------------------------------------------------------
    // Local beat pipeline
    // ------------------------------------------------------------------------

    logic [2:0]       local_stage_valid;
    logic [2:0][1:0]  local_stage_kind;
    logic [2:0][7:0]  local_stage_id;
    logic [2:0]       local_stage_last;
    logic [2:0][1:0]  local_stage_resp;

    always_ff @(posedge clk) begin
        if (rst) begin
            local_stage_valid <= '0;
        end else begin
            local_stage_valid <= {local_stage_valid[1:0], local_grant};
        end
    end

    always_ff @(posedge clk) begin
        local_stage_kind <= {local_stage_kind[1:0], local_kind};
        local_stage_id   <= {local_stage_id[1:0], local_id};
        local_stage_last <= {local_stage_last[1:0], local_last};
        local_stage_resp <= {local_stage_resp[1:0], local_resp};
    end

    logic [255:0] local_data;

    always_comb begin
        case (local_stage_kind[2])
            KIND_STAGE:  local_data = stage_data;
            KIND_STATUS: local_data = status_data;
            default:     local_data = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Landing
    // ------------------------------------------------------------------------

    logic         push;
    logic [255:0] push_data;
    logic [7:0]   push_id;
    logic         push_last;
    logic [1:0]   push_resp;

    assign push = |half_valid | local_stage_valid[2];

    always_comb begin
        push_data = '0;
        push_id   = '0;
        push_last = 1'b0;
        push_resp = 2'b00;
        for (int half = 0; half < 2; half++) begin
            if (half_valid[half]) begin
                push_data = push_data | half_data[half];
                push_id   = push_id | half_tag[half][8:1];
                push_last = push_last | half_tag[half][0];
                push_resp = push_resp | {half_err[half], 1'b0};
            end
        end
        if (local_stage_valid[2]) begin
            push_data = push_data | local_data;
            push_id   = push_id | local_stage_id[2];
            push_last = push_last | local_stage_last[2];
            push_resp = push_resp | local_stage_resp[2];
        end
    end

    assign landed    = push;
    assign landed_id = push_id;

    // ------------------------------------------------------------------------
    // Beat FIFO and output register
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0][266:0] entry_out;
    logic [266:0]            head;
    logic [2:0]              write_index;
    logic [2:0]              read_index;
    logic [2:0]              count;
    logic                    out_valid;
    logic                    pop;

    assign pop = (count != 3'd0) & (~out_valid | noc_rready);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
            end
            if (pop) begin
                read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
            end
            count <= count + {2'b00, push} - {2'b00, pop};
        end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic         clk_entry;
        logic [266:0] word;

        psb_clk_gate u_gate (
            .clk         (clk),
            .enable      (push & (write_index == 3'(index))),
            .test_enable (scan_en),
            .gated_clk   (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
            word <= {push_data, push_id, push_last, push_resp};
        end

        assign entry_out[index] = (read_index == 3'(index)) ? word : '0;
    end

    always_comb begin
        head = '0;
        for (int index = 0; index < DEPTH; index++) begin
            head = head | entry_out[index];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            free_slots <= 3'(DEPTH);
        end else begin
            free_slots <= free_slots - {2'b00, |grant} + {2'b00, pop} + {2'b00, wasted};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (pop) begin
            out_valid <= 1'b1;
        end else if (noc_rready) begin
            out_valid <= 1'b0;
        end
    end

    logic clk_out;

    psb_clk_gate u_gate_out (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
    );

    always_ff @(posedge clk_out) begin
        {noc_rdata, noc_rid, noc_rlast, noc_rresp} <= head;
    end

    // No beat is offered while the core reset is asserted.
    assign noc_rvalid = out_valid & ~rst;

endmodule
