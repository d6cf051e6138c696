// ----------------------------------------------------------------------------
// psb_return.sv : return chain root and R channel output
// ----------------------------------------------------------------------------

module psb_return (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // West half of the chain, from u_ch3's hop
    input  logic         west_send,
    input  logic [265:0] west_beat,
    output logic         west_credit,

    // East half of the chain, from u_ch4's hop
    input  logic         east_send,
    input  logic [265:0] east_beat,
    output logic         east_credit,

    // Local beats from the dispatch
    input  logic         local_valid,
    input  logic [1:0]   local_kind,
    input  logic [7:0]   local_id,
    input  logic         local_last,
    input  logic [1:0]   local_resp,
    input  logic         sram_free,
    output logic         local_grant,
    input  logic [255:0] stage_data,
    input  logic [255:0] status_data,

    // Picked beats, for the ID table
    output logic         landed,
    output logic [7:0]   landed_id,

    // NoC read data
    output logic         noc_rvalid,
    input  logic         noc_rready,
    output logic [7:0]   noc_rid,
    output logic [255:0] noc_rdata,
    output logic [1:0]   noc_rresp,
    output logic         noc_rlast
);

    localparam logic [1:0] KIND_STAGE  = 2'd1;
    localparam logic [1:0] KIND_STATUS = 2'd2;

    localparam int LOCAL_ENTRIES  = 4;
    localparam int OUTPUT_ENTRIES = 3;

    // Sources in pick order: west, east, local
    localparam int WEST  = 0;
    localparam int EAST  = 1;
    localparam int LOCAL = 2;

    // The local buffer and the output FIFO hold {data, id, last, resp}.
    logic [2:0] choose;
    logic [2:0] picked;
    logic [2:0] ready;

    // ------------------------------------------------------------------------
    // Link buffers
    // ------------------------------------------------------------------------

    logic [1:0]        half_send;
    logic [1:0][265:0] half_beat;
    logic [1:0][266:0] half_head;

    assign half_send = {east_send, west_send};
    assign half_beat = {east_beat, west_beat};

    for (genvar half = 0; half < 2; half++) begin : g_link
        logic              arrive;
        logic              write_index;
        logic              read_index;
        logic [1:0]        held;
        logic [1:0][265:0] entry;
        logic [265:0]      head;

        always_ff @(posedge clk) begin
            if (rst) begin
                arrive      <= 1'b0;
                write_index <= 1'b0;
                read_index  <= 1'b0;
                held        <= '0;
            end else begin
                arrive <= half_send[half];
                if (arrive) begin
                    write_index <= ~write_index;
                end
                if (picked[half]) begin
                    read_index <= ~read_index;
                end
                held <= held + {1'b0, arrive} - {1'b0, choose[half]};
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
                entry[index] <= half_beat[half];
            end
        end

        assign ready[half] = (held != 2'd0) | arrive;

        // The chain carries {data, id, last, err}, and err becomes SLVERR.
        assign head            = entry[read_index];
        assign half_head[half] = {head[265:1], head[0], 1'b0};
    end

    assign west_credit = choose[WEST];
    assign east_credit = choose[EAST];

    // ------------------------------------------------------------------------
    // Local beat pipeline
    // ------------------------------------------------------------------------

    // A staging read returns its data three cycles after the grant, so the
    // grant takes a credit of the local buffer, given back at the pick.
    logic [2:0] local_credit;

    assign local_grant = local_valid & (local_kind != KIND_STAGE | sram_free) & (local_credit != 3'd0);

    logic [2:0]       local_stage_valid;
    logic [2:0][1:0]  local_stage_kind;
    logic [2:0][7:0]  local_stage_id;
    logic [2:0]       local_stage_last;
    logic [2:0][1:0]  local_stage_resp;

    always_ff @(posedge clk) begin
        if (rst) begin
            local_stage_valid <= '0;
            local_credit      <= 3'(LOCAL_ENTRIES);
        end else begin
            local_stage_valid <= {local_stage_valid[1:0], local_grant};
            local_credit      <= local_credit - {2'b00, local_grant} + {2'b00, choose[LOCAL]};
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
    // Local buffer
    // ------------------------------------------------------------------------

    logic                              local_arrive;
    logic [1:0]                        local_write;
    logic [1:0]                        local_read;
    logic [2:0]                        local_held;
    logic [LOCAL_ENTRIES-1:0][266:0]   local_entry;
    logic [266:0]                      local_head;

    assign local_arrive = local_stage_valid[2];

    always_ff @(posedge clk) begin
        if (rst) begin
            local_write <= '0;
            local_read  <= '0;
            local_held  <= '0;
        end else begin
            if (local_arrive) begin
                local_write <= local_write + 2'd1;
            end
            if (picked[LOCAL]) begin
                local_read <= local_read + 2'd1;
            end
            local_held <= local_held + {2'b00, local_arrive} - {2'b00, choose[LOCAL]};
        end
    end

    // One clock gate for each 64-bit slice of an entry, as at the output
    // FIFO. The ID, last and response bits go with slice 2, beside the root.
    logic [266:0] local_word;

    assign local_word = {local_data, local_stage_id[2], local_stage_last[2], local_stage_resp[2]};

    for (genvar index = 0; index < LOCAL_ENTRIES; index++) begin : g_local
        for (genvar slice = 0; slice < 4; slice++) begin : g_slice
            logic clk_entry;

            psb_clk_gate u_gate (
                .clk         (clk),
                .enable      (local_arrive & (local_write == 2'(index))),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always_ff @(posedge clk_entry) begin
                local_entry[index][11+64*slice +: 64] <= local_word[11+64*slice +: 64];
            end

            if (slice == 2) begin : g_control
                always_ff @(posedge clk_entry) begin
                    local_entry[index][10:0] <= local_word[10:0];
                end
            end
        end
    end

    assign ready[LOCAL] = (local_held != 3'd0) | local_arrive;
    assign local_head   = local_entry[local_read];

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------

    // Nine slots, W E W E W E W E L. The first ready source at or after the
    // slot pointer is picked, and the pointer moves past its slot.
    logic [3:0] slot;
    logic [3:0] slot_next;
    logic [2:0] first;
    logic [1:0] used;
    logic       room;

    always_comb begin
        first = '0;
        if (slot == 4'd8) begin
            if (ready[LOCAL]) begin
                first[LOCAL] = 1'b1;
            end else if (ready[WEST]) begin
                first[WEST] = 1'b1;
            end else if (ready[EAST]) begin
                first[EAST] = 1'b1;
            end
        end else if (slot == 4'd7) begin
            if (ready[EAST]) begin
                first[EAST] = 1'b1;
            end else if (ready[LOCAL]) begin
                first[LOCAL] = 1'b1;
            end else if (ready[WEST]) begin
                first[WEST] = 1'b1;
            end
        end else if (slot[0]) begin
            if (ready[EAST]) begin
                first[EAST] = 1'b1;
            end else if (ready[WEST]) begin
                first[WEST] = 1'b1;
            end else if (ready[LOCAL]) begin
                first[LOCAL] = 1'b1;
            end
        end else begin
            if (ready[WEST]) begin
                first[WEST] = 1'b1;
            end else if (ready[EAST]) begin
                first[EAST] = 1'b1;
            end else if (ready[LOCAL]) begin
                first[LOCAL] = 1'b1;
            end
        end
    end

    assign room   = used != 2'(OUTPUT_ENTRIES);
    assign choose = room ? first : 3'b000;

    always_comb begin
        slot_next = slot;
        if (choose[WEST]) begin
            if (slot >= 4'd7) begin
                slot_next = 4'd1;
            end else if (slot[0]) begin
                slot_next = slot + 4'd2;
            end else begin
                slot_next = slot + 4'd1;
            end
        end else if (choose[EAST]) begin
            if (slot == 4'd8) begin
                slot_next = 4'd2;
            end else if (slot[0]) begin
                slot_next = slot + 4'd1;
            end else begin
                slot_next = slot + 4'd2;
            end
        end else if (choose[LOCAL]) begin
            slot_next = 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot   <= '0;
            picked <= '0;
        end else begin
            slot   <= slot_next;
            picked <= choose;
        end
    end

    // ------------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------------

    // The pick reserves an entry through the registered count, and
    // noc_rready only moves the read side, so the pin reaches no clock gate,
    // credit or pick in the cycle it changes.
    logic [266:0]                     word;
    logic                             write;
    logic                             pop;
    logic [OUTPUT_ENTRIES-1:0]        write_slot;
    logic [OUTPUT_ENTRIES-1:0]        read_slot;
    logic [OUTPUT_ENTRIES-1:0]        read_next;
    logic [OUTPUT_ENTRIES-1:0]        entry_valid;
    logic [OUTPUT_ENTRIES-1:0]        valid_next;
    logic [OUTPUT_ENTRIES-1:0][266:0] entry;
    logic                             out_valid;

    assign word = ({267{picked[WEST]}} & half_head[WEST])
                | ({267{picked[EAST]}} & half_head[EAST])
                | ({267{picked[LOCAL]}} & local_head);

    assign write = |picked;

    assign landed    = write;
    assign landed_id = word[10:3];

    assign pop        = out_valid & noc_rready;
    assign read_next  = pop ? {read_slot[OUTPUT_ENTRIES-2:0], read_slot[OUTPUT_ENTRIES-1]} : read_slot;
    assign valid_next = (entry_valid & ~({OUTPUT_ENTRIES{pop}} & read_slot)) | ({OUTPUT_ENTRIES{write}} & write_slot);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_slot  <= OUTPUT_ENTRIES'(1);
            read_slot   <= OUTPUT_ENTRIES'(1);
            entry_valid <= '0;
            out_valid   <= 1'b0;
            used        <= '0;
        end else begin
            if (write) begin
                write_slot <= {write_slot[OUTPUT_ENTRIES-2:0], write_slot[OUTPUT_ENTRIES-1]};
            end
            read_slot   <= read_next;
            entry_valid <= valid_next;
            out_valid   <= |(valid_next & read_next);
            used        <= used + {1'b0, |choose} - {1'b0, pop};
        end
    end

    // Each entry has one clock gate for each 64-bit slice of the data, beside
    // that slice's read data pins. The ID, last and response bits go with
    // slice 3, next to their pins on the east flank.
    for (genvar index = 0; index < OUTPUT_ENTRIES; index++) begin : g_entry
        for (genvar slice = 0; slice < 4; slice++) begin : g_slice
            logic clk_entry;

            psb_clk_gate u_gate (
                .clk         (clk),
                .enable      (write & write_slot[index]),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always_ff @(posedge clk_entry) begin
                entry[index][11+64*slice +: 64] <= word[11+64*slice +: 64];
            end

            if (slice == 3) begin : g_control
                always_ff @(posedge clk_entry) begin
                    entry[index][10:0] <= word[10:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The R channel pins come straight from flops. This register copies the
    // entry that will be at the head next cycle, the one being written
    // included, and reloads the same beat while noc_rready is 0.
    logic [266:0] head_next;
    logic         clk_out;

    always_comb begin
        head_next = '0;
        for (int index = 0; index < OUTPUT_ENTRIES; index++) begin
            if (write & write_slot[index]) begin
                head_next = head_next | (word & {267{read_next[index]}});
            end else begin
                head_next = head_next | (entry[index] & {267{read_next[index]}});
            end
        end
    end

    logic load_out;

    assign load_out = (|entry_valid) | write | rst;

    for (genvar slice = 0; slice < 4; slice++) begin : g_out
        logic clk_slice;

        psb_clk_gate u_gate (
            .clk         (clk),
            .enable      (load_out),
            .test_enable (scan_en),
            .gated_clk   (clk_slice)
        );

        always_ff @(posedge clk_slice) begin
            noc_rdata[64*slice +: 64] <= head_next[11+64*slice +: 64];
        end

        if (slice == 3) begin : g_control
            assign clk_out = clk_slice;
        end
    end

    // The control fields are reset, so no R channel output but the data is
    // unknown after reset.
    always_ff @(posedge clk_out) begin
        if (rst) begin
            noc_rid   <= '0;
            noc_rlast <= 1'b0;
            noc_rresp <= 2'b00;
        end else begin
            {noc_rid, noc_rlast, noc_rresp} <= head_next[10:0];
        end
    end

    // No beat is offered while the core reset is asserted.
    assign noc_rvalid = out_valid & ~rst;

endmodule
