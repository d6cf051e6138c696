// ----------------------------------------------------------------------------
// psb_axi_sub.sv : NoC AXI4 subordinate, write channels and read requests
// ----------------------------------------------------------------------------

module psb_axi_sub (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Write address
    input  logic         noc_awvalid,
    output logic         noc_awready,
    input  logic [7:0]   noc_awid,
    input  logic [39:5]  noc_awaddr,
    input  logic [7:0]   noc_awlen,
    input  logic [2:0]   noc_awsize,
    input  logic [1:0]   noc_awburst,

    // Write data
    input  logic         noc_wvalid,
    output logic         noc_wready,
    input  logic [255:0] noc_wdata,
    input  logic [31:0]  noc_wstrb,
    input  logic         noc_wlast,

    // Write response
    output logic         noc_bvalid,
    input  logic         noc_bready,
    output logic [7:0]   noc_bid,
    output logic [1:0]   noc_bresp,

    // Read address
    input  logic         noc_arvalid,
    output logic         noc_arready,
    input  logic [7:0]   noc_arid,
    input  logic [39:5]  noc_araddr,
    input  logic [7:0]   noc_arlen,
    input  logic [2:0]   noc_arsize,
    input  logic [1:0]   noc_arburst,

    // Read requests to the dispatch
    output logic         ar_valid,
    input  logic         ar_take,
    output logic [7:0]   ar_id,
    output logic [39:5]  ar_addr,
    output logic [7:0]   ar_len,
    output logic [2:0]   ar_size,
    output logic [1:0]   ar_burst,

    // Staging writes
    output logic         stage_wr_valid,
    input  logic         stage_wr_done,
    output logic [1:0]   stage_wr_bank,
    output logic [7:0]   stage_wr_row,
    output logic [3:0]   stage_wr_slices,
    output logic [255:0] stage_wr_data,

    // Configuration packets
    output logic         packet_valid,
    input  logic         packet_done,
    input  logic         packet_error,
    output logic [103:0] packet_data
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    localparam logic [1:0] KIND_DISCARD = 2'd0;
    localparam logic [1:0] KIND_STAGE   = 2'd1;
    localparam logic [1:0] KIND_PACKET  = 2'd2;

    // ------------------------------------------------------------------------
    // Input FIFOs
    // ------------------------------------------------------------------------

    logic         aw_in_ready;
    logic         aw_valid;
    logic         aw_take;
    logic [7:0]   aw_id;
    logic [39:5]  aw_addr;
    logic [7:0]   aw_len;
    logic [2:0]   aw_size;
    logic [1:0]   aw_burst;

    psb_skid_fifo #(.WIDTH(56)) u_aw_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (noc_awvalid),
        .in_ready  (aw_in_ready),
        .in_data   ({noc_awid, noc_awaddr, noc_awlen, noc_awsize, noc_awburst}),
        .out_valid (aw_valid),
        .out_ready (aw_take),
        .out_data  ({aw_id, aw_addr, aw_len, aw_size, aw_burst})
    );

    logic [3:0]   write_slices;
    logic         w_in_ready;
    logic         w_valid;
    logic         w_take;
    logic [255:0] w_data;
    logic [3:0]   w_slices;
    logic         w_last;

    // A 64-bit slice is written whole when any of its strobes is set.
    for (genvar slice = 0; slice < 4; slice++) begin : g_strobe
        assign write_slices[slice] = |noc_wstrb[8*slice +: 8];
    end

    psb_skid_fifo #(.WIDTH(261), .GATE_BITS(64), .RING(1)) u_w_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (noc_wvalid),
        .in_ready  (w_in_ready),
        .in_data   ({noc_wdata, write_slices, noc_wlast}),
        .out_valid (w_valid),
        .out_ready (w_take),
        .out_data  ({w_data, w_slices, w_last})
    );

    logic ar_in_ready;

    psb_skid_fifo #(.WIDTH(56)) u_ar_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (noc_arvalid),
        .in_ready  (ar_in_ready),
        .in_data   ({noc_arid, noc_araddr, noc_arlen, noc_arsize, noc_arburst}),
        .out_valid (ar_valid),
        .out_ready (ar_take),
        .out_data  ({ar_id, ar_addr, ar_len, ar_size, ar_burst})
    );

    // No transfer is accepted while the core reset is asserted.
    assign noc_awready = aw_in_ready & ~rst;
    assign noc_wready  = w_in_ready & ~rst;
    assign noc_arready = ar_in_ready & ~rst;

    // ------------------------------------------------------------------------
    // Write burst decode
    // ------------------------------------------------------------------------

    logic       window_stage;
    logic       window_config;
    logic       format_ok;
    logic [1:0] start_kind;
    logic [1:0] start_resp;

    assign window_stage  = aw_addr[39:15] == 25'd0;
    assign window_config = aw_addr[39:16] == 24'h000001;
    assign format_ok     = (aw_size == 3'd5) & (aw_burst == 2'b01);

    always_comb begin
        if (~window_stage & ~window_config) begin
            start_kind = KIND_DISCARD;
            start_resp = RESP_DECERR;
        end else if (~format_ok) begin
            start_kind = KIND_DISCARD;
            start_resp = RESP_SLVERR;
        end else if (window_stage) begin
            start_kind = KIND_STAGE;
            start_resp = RESP_OKAY;
        end else begin
            start_kind = KIND_PACKET;
            start_resp = RESP_OKAY;
        end
    end

    // ------------------------------------------------------------------------
    // Write beats
    // ------------------------------------------------------------------------

    logic       burst_active;
    logic [1:0] burst_kind;
    logic [7:0] burst_id;
    logic [1:0] burst_resp;
    logic [1:0] burst_bank;
    logic [7:0] burst_row;
    logic [7:0] burst_len;
    logic [7:0] burst_count;
    logic       b_valid;
    logic       last_beat;
    logic       beat_ready;
    logic       beat_done;
    logic       beat_error;
    logic [1:0] final_resp;

    assign aw_take   = ~burst_active & aw_valid;
    assign last_beat = burst_count == burst_len;

    // The last beat waits for a free response register, so that a packet is
    // never finished without a place for its response.
    assign beat_ready = burst_active & w_valid & (~last_beat | ~b_valid);

    assign stage_wr_valid  = beat_ready & (burst_kind == KIND_STAGE);
    assign stage_wr_bank   = burst_bank;
    assign stage_wr_row    = burst_row;
    assign stage_wr_slices = w_slices;
    assign stage_wr_data   = w_data;

    assign packet_valid = beat_ready & (burst_kind == KIND_PACKET);
    assign packet_data  = w_data[103:0];

    always_comb begin
        case (burst_kind)
            KIND_STAGE:  beat_done = stage_wr_done;
            KIND_PACKET: beat_done = packet_done;
            default:     beat_done = beat_ready;
        endcase
    end

    assign w_take = beat_done;

    // A WLAST that disagrees with AWLEN, or a refused packet, fails the burst.
    assign beat_error = (w_last != last_beat) | (packet_done & packet_error);

    always_comb begin
        if (beat_error & (burst_resp == RESP_OKAY)) begin
            final_resp = RESP_SLVERR;
        end else begin
            final_resp = burst_resp;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            burst_active <= 1'b0;
        end else if (aw_take) begin
            burst_active <= 1'b1;
        end else if (beat_done & last_beat) begin
            burst_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (aw_take) begin
            burst_kind  <= start_kind;
            burst_id    <= aw_id;
            burst_resp  <= start_resp;
            burst_bank  <= aw_addr[14:13];
            burst_row   <= aw_addr[12:5];
            burst_len   <= aw_len;
            burst_count <= 8'd0;
        end else if (beat_done) begin
            burst_resp  <= final_resp;
            burst_row   <= burst_row + 8'd1;
            burst_count <= burst_count + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Write response
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
        end else if (beat_done & last_beat) begin
            b_valid <= 1'b1;
        end else if (noc_bready) begin
            b_valid <= 1'b0;
        end
    end

    // The response ID and code are reset, so that no response output is
    // unknown after reset (four-state check of the top).
    always_ff @(posedge clk) begin
        if (rst) begin
            noc_bid   <= 8'd0;
            noc_bresp <= 2'b00;
        end else if (beat_done & last_beat) begin
            noc_bid   <= burst_id;
            noc_bresp <= final_resp;
        end
    end

    assign noc_bvalid = b_valid & ~rst;

endmodule
