// ----------------------------------------------------------------------------
// psb_top.sv : PIM staging buffer and eight-channel HBM3 data path
// ----------------------------------------------------------------------------

module psb_top (
    input  logic         core_clk,
    input  logic         core_rst_n,

    // NoC write address
    input  logic         noc_awvalid,
    output logic         noc_awready,
    input  logic [7:0]   noc_awid,
    input  logic [39:0]  noc_awaddr,
    input  logic [7:0]   noc_awlen,
    input  logic [2:0]   noc_awsize,
    input  logic [1:0]   noc_awburst,

    // NoC write data
    input  logic         noc_wvalid,
    output logic         noc_wready,
    input  logic [255:0] noc_wdata,
    input  logic [31:0]  noc_wstrb,
    input  logic         noc_wlast,

    // NoC write response
    output logic         noc_bvalid,
    input  logic         noc_bready,
    output logic [7:0]   noc_bid,
    output logic [1:0]   noc_bresp,

    // NoC read address
    input  logic         noc_arvalid,
    output logic         noc_arready,
    input  logic [7:0]   noc_arid,
    input  logic [39:0]  noc_araddr,
    input  logic [7:0]   noc_arlen,
    input  logic [2:0]   noc_arsize,
    input  logic [1:0]   noc_arburst,

    // NoC read data
    output logic         noc_rvalid,
    input  logic         noc_rready,
    output logic [7:0]   noc_rid,
    output logic [255:0] noc_rdata,
    output logic [1:0]   noc_rresp,
    output logic         noc_rlast,

    // PHY channel 0
    input  logic         phy0_dfi_clk,
    input  logic         phy0_dfi_rst_n,
    output logic         phy0_dfi_clk_fwd,
    output logic [287:0] phy0_wdata,
    output logic [39:0]  phy0_cmd,
    input  logic         phy0_rd_clk,
    input  logic         phy0_rd_rst_n,
    input  logic [287:0] phy0_rdata,
    input  logic [1:0]   phy0_rvalid,
    // PHY channel 1
    input  logic         phy1_dfi_clk,
    input  logic         phy1_dfi_rst_n,
    output logic         phy1_dfi_clk_fwd,
    output logic [287:0] phy1_wdata,
    output logic [39:0]  phy1_cmd,
    input  logic         phy1_rd_clk,
    input  logic         phy1_rd_rst_n,
    input  logic [287:0] phy1_rdata,
    input  logic [1:0]   phy1_rvalid,
    // PHY channel 2
    input  logic         phy2_dfi_clk,
    input  logic         phy2_dfi_rst_n,
    output logic         phy2_dfi_clk_fwd,
    output logic [287:0] phy2_wdata,
    output logic [39:0]  phy2_cmd,
    input  logic         phy2_rd_clk,
    input  logic         phy2_rd_rst_n,
    input  logic [287:0] phy2_rdata,
    input  logic [1:0]   phy2_rvalid,
    // PHY channel 3
    input  logic         phy3_dfi_clk,
    input  logic         phy3_dfi_rst_n,
    output logic         phy3_dfi_clk_fwd,
    output logic [287:0] phy3_wdata,
    output logic [39:0]  phy3_cmd,
    input  logic         phy3_rd_clk,
    input  logic         phy3_rd_rst_n,
    input  logic [287:0] phy3_rdata,
    input  logic [1:0]   phy3_rvalid,
    // PHY channel 4
    input  logic         phy4_dfi_clk,
    input  logic         phy4_dfi_rst_n,
    output logic         phy4_dfi_clk_fwd,
    output logic [287:0] phy4_wdata,
    output logic [39:0]  phy4_cmd,
    input  logic         phy4_rd_clk,
    input  logic         phy4_rd_rst_n,
    input  logic [287:0] phy4_rdata,
    input  logic [1:0]   phy4_rvalid,
    // PHY channel 5
    input  logic         phy5_dfi_clk,
    input  logic         phy5_dfi_rst_n,
    output logic         phy5_dfi_clk_fwd,
    output logic [287:0] phy5_wdata,
    output logic [39:0]  phy5_cmd,
    input  logic         phy5_rd_clk,
    input  logic         phy5_rd_rst_n,
    input  logic [287:0] phy5_rdata,
    input  logic [1:0]   phy5_rvalid,
    // PHY channel 6
    input  logic         phy6_dfi_clk,
    input  logic         phy6_dfi_rst_n,
    output logic         phy6_dfi_clk_fwd,
    output logic [287:0] phy6_wdata,
    output logic [39:0]  phy6_cmd,
    input  logic         phy6_rd_clk,
    input  logic         phy6_rd_rst_n,
    input  logic [287:0] phy6_rdata,
    input  logic [1:0]   phy6_rvalid,
    // PHY channel 7
    input  logic         phy7_dfi_clk,
    input  logic         phy7_dfi_rst_n,
    output logic         phy7_dfi_clk_fwd,
    output logic [287:0] phy7_wdata,
    output logic [39:0]  phy7_cmd,
    input  logic         phy7_rd_clk,
    input  logic         phy7_rd_rst_n,
    input  logic [287:0] phy7_rdata,
    input  logic [1:0]   phy7_rvalid,
    // Scan
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [24:0]  scan_in,
    output logic [24:0]  scan_out
);

    // The credit count must match the partition's queue, so this value must
    // follow the default of psb_channel, which the top never overrides.
    localparam int CMDQ_DEPTH = 24;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    logic clk;
    logic rst;

    psb_clk_mux u_clk_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk)
    );

    psb_reset_sync u_rst_sync (
        .clk         (clk),
        .rst_n_async (core_rst_n),
        .rst         (rst)
    );

    // ------------------------------------------------------------------------
    // Partition signals
    // ------------------------------------------------------------------------

    logic [7:0]            bc_valid;
    logic [7:0][63:0]      bc_cmd;
    logic [7:0][255:0]     bc_data;
    logic [7:0]            bc_rd_valid;
    logic [7:0][24:0]      bc_rd_addr;
    logic [7:0][7:0]       bc_rd_id;
    logic [7:0]            bc_rd_last;

    logic [7:0]            rt_valid;
    logic [7:0][255:0]     rt_data;
    logic [7:0][8:0]       rt_tag;
    logic [7:0]            rt_err;
    logic [7:0]            rt_grant;

    logic [7:0]            st_ready;
    logic [7:0]            st_reset;
    logic [7:0][2:0]       st_level;
    logic [7:0]            st_credit;
    logic [7:0]            st_refresh_due;
    logic [7:0]            st_need_timing;
    logic [7:0]            st_error;
    logic [7:0]            st_drop;
    logic [7:0]            st_parity_err;

    // The top's own chain is stitched after placement.
    assign scan_out[0] = 1'b0;

    // ------------------------------------------------------------------------
    // NoC port
    // ------------------------------------------------------------------------

    logic         ar_valid;
    logic         ar_take;
    logic [7:0]   ar_id;
    logic [39:5]  ar_addr;
    logic [7:0]   ar_len;
    logic [2:0]   ar_size;
    logic [1:0]   ar_burst;

    logic         stage_wr_valid;
    logic         stage_wr_done;
    logic [1:0]   stage_wr_bank;
    logic [7:0]   stage_wr_row;
    logic [3:0]   stage_wr_slices;
    logic [255:0] stage_wr_data;

    logic         packet_valid;
    logic         packet_done;
    logic         packet_error;
    logic [103:0] packet_data;

    psb_axi_sub u_axi_sub (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .noc_awvalid     (noc_awvalid),
        .noc_awready     (noc_awready),
        .noc_awid        (noc_awid),
        .noc_awaddr      (noc_awaddr[39:5]),
        .noc_awlen       (noc_awlen),
        .noc_awsize      (noc_awsize),
        .noc_awburst     (noc_awburst),
        .noc_wvalid      (noc_wvalid),
        .noc_wready      (noc_wready),
        .noc_wdata       (noc_wdata),
        .noc_wstrb       (noc_wstrb),
        .noc_wlast       (noc_wlast),
        .noc_bvalid      (noc_bvalid),
        .noc_bready      (noc_bready),
        .noc_bid         (noc_bid),
        .noc_bresp       (noc_bresp),
        .noc_arvalid     (noc_arvalid),
        .noc_arready     (noc_arready),
        .noc_arid        (noc_arid),
        .noc_araddr      (noc_araddr[39:5]),
        .noc_arlen       (noc_arlen),
        .noc_arsize      (noc_arsize),
        .noc_arburst     (noc_arburst),
        .ar_valid        (ar_valid),
        .ar_take         (ar_take),
        .ar_id           (ar_id),
        .ar_addr         (ar_addr),
        .ar_len          (ar_len),
        .ar_size         (ar_size),
        .ar_burst        (ar_burst),
        .stage_wr_valid  (stage_wr_valid),
        .stage_wr_done   (stage_wr_done),
        .stage_wr_bank   (stage_wr_bank),
        .stage_wr_row    (stage_wr_row),
        .stage_wr_slices (stage_wr_slices),
        .stage_wr_data   (stage_wr_data),
        .packet_valid    (packet_valid),
        .packet_done     (packet_done),
        .packet_error    (packet_error),
        .packet_data     (packet_data)
    );

    // ------------------------------------------------------------------------
    // Channel status registers
    // ------------------------------------------------------------------------

    logic [7:0]      ch_ready;
    logic [7:0]      ch_reset;
    logic [7:0][2:0] ch_level;
    logic [7:0]      ch_credit;
    logic [7:0]      ch_refresh_due;
    logic [7:0]      ch_need_timing;
    logic [7:0]      ch_error;
    logic [7:0]      ch_drop;
    logic [7:0]      ch_parity_err;

    psb_ch_status u_ch_status (
        .clk            (clk),
        .rst            (rst),
        .st_ready       (st_ready),
        .st_reset       (st_reset),
        .st_level       (st_level),
        .st_credit      (st_credit),
        .st_refresh_due (st_refresh_due),
        .st_need_timing (st_need_timing),
        .st_error       (st_error),
        .st_drop        (st_drop),
        .st_parity_err  (st_parity_err),
        .ready          (ch_ready),
        .in_reset       (ch_reset),
        .level          (ch_level),
        .credit         (ch_credit),
        .refresh_due    (ch_refresh_due),
        .need_timing    (ch_need_timing),
        .error          (ch_error),
        .drop           (ch_drop),
        .parity_err     (ch_parity_err)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic            desc_write;
    logic [2:0]      desc_index;
    logic [1:0]      desc_bank;
    logic [7:0]      desc_start_row;
    logic [7:0]      desc_last_beat;
    logic [7:0]      desc_mask;
    logic [1:0]      desc_opcode;
    logic [7:0]      desc_pim_op;
    logic [24:0]     desc_base;
    logic [7:0]      desc_last_pass;
    logic [7:0]      desc_in_use;

    logic            start_valid;
    logic [2:0]      start_first;
    logic [2:0]      start_last;
    logic            start_accept;
    logic            seq_idle;

    logic            cmd_valid;
    logic [3:0]      cmd_opcode;
    logic [7:0]      cmd_mask;
    logic [7:0]      cmd_value;
    logic [73:0]     cmd_payload;
    logic            cmd_taken;

    logic [7:0]      local_row;
    logic [255:0]    status_data;

    psb_cfg #(
        .CMDQ_DEPTH (CMDQ_DEPTH)
    ) u_cfg (
        .clk            (clk),
        .rst            (rst),
        .packet_valid   (packet_valid),
        .packet_data    (packet_data),
        .packet_done    (packet_done),
        .packet_error   (packet_error),
        .desc_write     (desc_write),
        .desc_index     (desc_index),
        .desc_bank      (desc_bank),
        .desc_start_row (desc_start_row),
        .desc_last_beat (desc_last_beat),
        .desc_mask      (desc_mask),
        .desc_opcode    (desc_opcode),
        .desc_pim_op    (desc_pim_op),
        .desc_base      (desc_base),
        .desc_last_pass (desc_last_pass),
        .desc_in_use    (desc_in_use),
        .start_valid    (start_valid),
        .start_first    (start_first),
        .start_last     (start_last),
        .start_accept   (start_accept),
        .seq_idle       (seq_idle),
        .cmd_valid      (cmd_valid),
        .cmd_opcode     (cmd_opcode),
        .cmd_mask       (cmd_mask),
        .cmd_value      (cmd_value),
        .cmd_payload    (cmd_payload),
        .cmd_taken      (cmd_taken),
        .ch_ready       (ch_ready),
        .ch_reset       (ch_reset),
        .ch_level       (ch_level),
        .ch_refresh_due (ch_refresh_due),
        .ch_need_timing (ch_need_timing),
        .ch_error       (ch_error),
        .ch_drop        (ch_drop),
        .ch_parity_err  (ch_parity_err),
        .status_row     (local_row),
        .status_data    (status_data)
    );

    // ------------------------------------------------------------------------
    // Replay sequencer
    // ------------------------------------------------------------------------

    logic [7:0]  credit_ok;
    logic [7:0]  hold_mask;
    logic [7:0]  lane_mask;
    logic        replay_read;
    logic [1:0]  replay_bank;
    logic [7:0]  replay_row;
    logic [3:0]  bank_busy;
    logic        sram_free;
    logic        bus_valid;
    logic [63:0] bus_cmd;
    logic        payload_select;
    logic [73:0] payload;

    psb_replay u_replay (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .desc_write     (desc_write),
        .desc_index     (desc_index),
        .desc_bank      (desc_bank),
        .desc_start_row (desc_start_row),
        .desc_last_beat (desc_last_beat),
        .desc_mask      (desc_mask),
        .desc_opcode    (desc_opcode),
        .desc_pim_op    (desc_pim_op),
        .desc_base      (desc_base),
        .desc_last_pass (desc_last_pass),
        .desc_in_use    (desc_in_use),
        .start_valid    (start_valid),
        .start_first    (start_first),
        .start_last     (start_last),
        .start_accept   (start_accept),
        .seq_idle       (seq_idle),
        .cmd_valid      (cmd_valid),
        .cmd_opcode     (cmd_opcode),
        .cmd_mask       (cmd_mask),
        .cmd_value      (cmd_value),
        .cmd_payload    (cmd_payload),
        .cmd_taken      (cmd_taken),
        .ch_ready       (ch_ready),
        .ch_refresh_due (ch_refresh_due),
        .credit_ok      (credit_ok),
        .hold_mask      (hold_mask),
        .lane_mask      (lane_mask),
        .replay_read    (replay_read),
        .replay_bank    (replay_bank),
        .replay_row     (replay_row),
        .bank_busy      (bank_busy),
        .sram_free      (sram_free),
        .bus_valid      (bus_valid),
        .bus_cmd        (bus_cmd),
        .payload_select (payload_select),
        .payload        (payload)
    );

    // ------------------------------------------------------------------------
    // Read dispatch
    // ------------------------------------------------------------------------

    logic        local_valid;
    logic [1:0]  local_kind;
    logic [7:0]  local_id;
    logic        local_last;
    logic [1:0]  local_resp;
    logic [1:0]  local_bank;
    logic        local_grant;
    logic        landed;
    logic [7:0]  landed_id;
    logic        lane_rd_valid;
    logic [2:0]  lane_rd_chan;
    logic [24:0] lane_rd_addr;
    logic [7:0]  lane_rd_id;
    logic        lane_rd_last;

    psb_dispatch #(
        .CMDQ_DEPTH (CMDQ_DEPTH)
    ) u_dispatch (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .ar_valid    (ar_valid),
        .ar_take     (ar_take),
        .ar_id       (ar_id),
        .ar_addr     (ar_addr),
        .ar_len      (ar_len),
        .ar_size     (ar_size),
        .ar_burst    (ar_burst),
        .ch_reset    (ch_reset),
        .ch_credit   (ch_credit),
        .hold_mask   (hold_mask),
        .lane_mask   (lane_mask),
        .credit_ok   (credit_ok),
        .rd_valid    (lane_rd_valid),
        .rd_chan     (lane_rd_chan),
        .rd_addr     (lane_rd_addr),
        .rd_id       (lane_rd_id),
        .rd_last     (lane_rd_last),
        .local_valid (local_valid),
        .local_kind  (local_kind),
        .local_id    (local_id),
        .local_last  (local_last),
        .local_resp  (local_resp),
        .local_bank  (local_bank),
        .local_row   (local_row),
        .local_grant (local_grant),
        .landed      (landed),
        .landed_id   (landed_id)
    );

    // ------------------------------------------------------------------------
    // Staging banks
    // ------------------------------------------------------------------------

    logic [3:0][3:0]   sram_enable;
    logic [3:0][3:0]   sram_write;
    logic [3:0][7:0]   sram_address;
    logic [255:0]      sram_write_data;
    logic [3:0][255:0] bank_data;
    logic              read_done;
    logic [1:0]        read_bank;
    logic              stage_read;

    assign stage_read = local_grant & (local_kind == 2'd1);

    psb_stage_ctrl u_stage_ctrl (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .replay_read     (replay_read),
        .replay_bank     (replay_bank),
        .replay_row      (replay_row),
        .stage_read      (stage_read),
        .stage_rd_bank   (local_bank),
        .stage_rd_row    (local_row),
        .stage_wr_valid  (stage_wr_valid),
        .stage_wr_done   (stage_wr_done),
        .stage_wr_bank   (stage_wr_bank),
        .stage_wr_row    (stage_wr_row),
        .stage_wr_slices (stage_wr_slices),
        .stage_wr_data   (stage_wr_data),
        .bank_busy       (bank_busy),
        .sram_enable     (sram_enable),
        .sram_write      (sram_write),
        .sram_address    (sram_address),
        .sram_write_data (sram_write_data),
        .read_done       (read_done),
        .read_bank       (read_bank)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        psb_stage_bank u_bank (
            .clk          (clk),
            .slice_enable (sram_enable[bank]),
            .slice_write  (sram_write[bank]),
            .address      (sram_address[bank]),
            .write_data   (sram_write_data),
            .read_data    (bank_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Broadcast bus
    // ------------------------------------------------------------------------

    logic [255:0] stage_data;
    logic [255:0] bus_data;
    logic [255:0] payload_word;

    assign payload_word = {182'd0, payload};

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        psb_bank_read u_bank_read (
            .clk            (clk),
            .scan_en        (scan_en),
            .read_done      (read_done),
            .read_bank      (read_bank),
            .bank0_data     (bank_data[0][64*slice +: 64]),
            .bank1_data     (bank_data[1][64*slice +: 64]),
            .bank2_data     (bank_data[2][64*slice +: 64]),
            .bank3_data     (bank_data[3][64*slice +: 64]),
            .payload_select (payload_select),
            .payload        (payload_word[64*slice +: 64]),
            .data           (stage_data[64*slice +: 64]),
            .bus_data       (bus_data[64*slice +: 64])
        );
    end

    logic [1:0]        half_valid;
    logic [1:0][63:0]  half_cmd;
    logic [1:0][255:0] half_data;
    logic [1:0]        half_rd_valid;
    logic [1:0][2:0]   half_rd_chan;
    logic [1:0][24:0]  half_rd_addr;
    logic [1:0][7:0]   half_rd_id;
    logic [1:0]        half_rd_last;

    for (genvar half = 0; half < 2; half++) begin : g_half
        psb_bcast_stage u_half (
            .clk          (clk),
            .rst          (rst),
            .scan_en      (scan_en),
            .in_valid     (bus_valid),
            .in_cmd       (bus_cmd),
            .in_data      (bus_data),
            .in_rd_valid  (lane_rd_valid),
            .in_rd_chan   (lane_rd_chan),
            .in_rd_addr   (lane_rd_addr),
            .in_rd_id     (lane_rd_id),
            .in_rd_last   (lane_rd_last),
            .out_valid    (half_valid[half]),
            .out_cmd      (half_cmd[half]),
            .out_data     (half_data[half]),
            .out_rd_valid (half_rd_valid[half]),
            .out_rd_chan  (half_rd_chan[half]),
            .out_rd_addr  (half_rd_addr[half]),
            .out_rd_id    (half_rd_id[half]),
            .out_rd_last  (half_rd_last[half])
        );
    end

    for (genvar channel = 0; channel < 8; channel++) begin : g_tap
        psb_bcast_stage #(
            .TAP     (1'b1),
            .CHANNEL (channel)
        ) u_tap (
            .clk          (clk),
            .rst          (rst),
            .scan_en      (scan_en),
            .in_valid     (half_valid[channel / 4]),
            .in_cmd       (half_cmd[channel / 4]),
            .in_data      (half_data[channel / 4]),
            .in_rd_valid  (half_rd_valid[channel / 4]),
            .in_rd_chan   (half_rd_chan[channel / 4]),
            .in_rd_addr   (half_rd_addr[channel / 4]),
            .in_rd_id     (half_rd_id[channel / 4]),
            .in_rd_last   (half_rd_last[channel / 4]),
            .out_valid    (bc_valid[channel]),
            .out_cmd      (bc_cmd[channel]),
            .out_data     (bc_data[channel]),
            .out_rd_valid (bc_rd_valid[channel]),
            .out_rd_chan  (),
            .out_rd_addr  (bc_rd_addr[channel]),
            .out_rd_id    (bc_rd_id[channel]),
            .out_rd_last  (bc_rd_last[channel])
        );
    end

    // ------------------------------------------------------------------------
    // Read return chain
    // ------------------------------------------------------------------------

    // West hops run u_ch0 to u_ch3 and east hops u_ch7 to u_ch4, each
    // half ending at the root. A hop's position counts from the outer end.
    logic [7:0]        hop_send;
    logic [7:0][265:0] hop_beat;
    logic [7:0]        hop_credit;
    logic [1:0]        root_credit;

    for (genvar channel = 0; channel < 8; channel++) begin : g_hop
        localparam int POSITION   = (channel < 4) ? channel : 7 - channel;
        localparam int UPSTREAM   = (channel < 4) ? channel - 1 : channel + 1;
        localparam int DOWNSTREAM = (channel < 4) ? channel + 1 : channel - 1;

        logic         up_send;
        logic [265:0] up_beat;
        logic         down_credit;

        if (POSITION == 0) begin : g_outer
            assign up_send = 1'b0;
            assign up_beat = '0;
        end else begin : g_inner
            assign up_send = hop_send[UPSTREAM];
            assign up_beat = hop_beat[UPSTREAM];
        end

        if (POSITION == 3) begin : g_root
            assign down_credit = root_credit[channel / 4];
        end else begin : g_next
            assign down_credit = hop_credit[DOWNSTREAM];
        end

        psb_return_hop #(
            .POSITION (POSITION)
        ) u_hop (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (scan_en),
            .rt_valid    (rt_valid[channel]),
            .rt_data     (rt_data[channel]),
            .rt_tag      (rt_tag[channel]),
            .rt_err      (rt_err[channel]),
            .rt_grant    (rt_grant[channel]),
            .up_send     (up_send),
            .up_beat     (up_beat),
            .up_credit   (hop_credit[channel]),
            .down_send   (hop_send[channel]),
            .down_beat   (hop_beat[channel]),
            .down_credit (down_credit)
        );
    end

    psb_return u_return (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .west_send   (hop_send[3]),
        .west_beat   (hop_beat[3]),
        .west_credit (root_credit[0]),
        .east_send   (hop_send[4]),
        .east_beat   (hop_beat[4]),
        .east_credit (root_credit[1]),
        .local_valid (local_valid),
        .local_kind  (local_kind),
        .local_id    (local_id),
        .local_last  (local_last),
        .local_resp  (local_resp),
        .sram_free   (sram_free),
        .local_grant (local_grant),
        .stage_data  (stage_data),
        .status_data (status_data),
        .landed      (landed),
        .landed_id   (landed_id),
        .noc_rvalid  (noc_rvalid),
        .noc_rready  (noc_rready),
        .noc_rid     (noc_rid),
        .noc_rdata   (noc_rdata),
        .noc_rresp   (noc_rresp),
        .noc_rlast   (noc_rlast)
    );

    // ------------------------------------------------------------------------
    // Channel partitions, in PHY order
    // ------------------------------------------------------------------------

    // The partitions take the multiplexed clock, so that one trunk feeds
    // them and the top's flops in both modes. Their scan_clk pins take it
    // through a clock gate that opens in test mode, so in shift scan_clk
    // reaches the partitions' flops through the same trunk as the top's, and
    // in functional mode the pin stays low.
    logic [7:0] partition_scan_clk;

    for (genvar channel = 0; channel < 8; channel++) begin : g_scan_gate
        psb_clk_gate u_gate (
            .clk         (clk),
            .enable      (test_mode),
            .test_enable (scan_en),
            .gated_clk   (partition_scan_clk[channel])
        );
    end

    psb_channel u_ch0 (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (partition_scan_clk[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:1]),
        .scan_out        (scan_out[3:1]),
        .bc_valid        (bc_valid[0]),
        .bc_data         (bc_data[0]),
        .bc_cmd          (bc_cmd[0]),
        .bc_rd_valid     (bc_rd_valid[0]),
        .bc_rd_addr      (bc_rd_addr[0]),
        .bc_rd_id        (bc_rd_id[0]),
        .bc_rd_last      (bc_rd_last[0]),
        .rt_valid        (rt_valid[0]),
        .rt_data         (rt_data[0]),
        .rt_tag          (rt_tag[0]),
        .rt_err          (rt_err[0]),
        .rt_grant        (rt_grant[0]),
        .st_ready        (st_ready[0]),
        .st_reset        (st_reset[0]),
        .st_level        (st_level[0]),
        .st_credit       (st_credit[0]),
        .st_refresh_due  (st_refresh_due[0]),
        .st_need_timing  (st_need_timing[0]),
        .st_error        (st_error[0]),
        .st_drop         (st_drop[0]),
        .st_parity_err   (st_parity_err[0]),
        .phy_dfi_clk     (phy0_dfi_clk),
        .phy_dfi_rst_n   (phy0_dfi_rst_n),
        .phy_dfi_clk_fwd (phy0_dfi_clk_fwd),
        .phy_wdata       (phy0_wdata),
        .phy_cmd         (phy0_cmd),
        .phy_rd_clk      (phy0_rd_clk),
        .phy_rd_rst_n    (phy0_rd_rst_n),
        .phy_rdata       (phy0_rdata),
        .phy_rvalid      (phy0_rvalid)
    );

    psb_channel u_ch1 (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (partition_scan_clk[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[6:4]),
        .scan_out        (scan_out[6:4]),
        .bc_valid        (bc_valid[1]),
        .bc_data         (bc_data[1]),
        .bc_cmd          (bc_cmd[1]),
        .bc_rd_valid     (bc_rd_valid[1]),
        .bc_rd_addr      (bc_rd_addr[1]),
        .bc_rd_id        (bc_rd_id[1]),
        .bc_rd_last      (bc_rd_last[1]),
        .rt_valid        (rt_valid[1]),
        .rt_data         (rt_data[1]),
        .rt_tag          (rt_tag[1]),
        .rt_err          (rt_err[1]),
        .rt_grant        (rt_grant[1]),
        .st_ready        (st_ready[1]),
        .st_reset        (st_reset[1]),
        .st_level        (st_level[1]),
        .st_credit       (st_credit[1]),
        .st_refresh_due  (st_refresh_due[1]),
        .st_need_timing  (st_need_timing[1]),
        .st_error        (st_error[1]),
        .st_drop         (st_drop[1]),
        .st_parity_err   (st_parity_err[1]),
        .phy_dfi_clk     (phy1_dfi_clk),
        .phy_dfi_rst_n   (phy1_dfi_rst_n),
        .phy_dfi_clk_fwd (phy1_dfi_clk_fwd),
        .phy_wdata       (phy1_wdata),
        .phy_cmd         (phy1_cmd),
        .phy_rd_clk      (phy1_rd_clk),
        .phy_rd_rst_n    (phy1_rd_rst_n),
        .phy_rdata       (phy1_rdata),
        .phy_rvalid      (phy1_rvalid)
    );

    psb_channel u_ch2 (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (partition_scan_clk[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[9:7]),
        .scan_out        (scan_out[9:7]),
        .bc_valid        (bc_valid[2]),
        .bc_data         (bc_data[2]),
        .bc_cmd          (bc_cmd[2]),
        .bc_rd_valid     (bc_rd_valid[2]),
        .bc_rd_addr      (bc_rd_addr[2]),
        .bc_rd_id        (bc_rd_id[2]),
        .bc_rd_last      (bc_rd_last[2]),
        .rt_valid        (rt_valid[2]),
        .rt_data         (rt_data[2]),
        .rt_tag          (rt_tag[2]),
        .rt_err          (rt_err[2]),
        .rt_grant        (rt_grant[2]),
        .st_ready        (st_ready[2]),
        .st_reset        (st_reset[2]),
        .st_level        (st_level[2]),
        .st_credit       (st_credit[2]),
        .st_refresh_due  (st_refresh_due[2]),
        .st_need_timing  (st_need_timing[2]),
        .st_error        (st_error[2]),
        .st_drop         (st_drop[2]),
        .st_parity_err   (st_parity_err[2]),
        .phy_dfi_clk     (phy2_dfi_clk),
        .phy_dfi_rst_n   (phy2_dfi_rst_n),
        .phy_dfi_clk_fwd (phy2_dfi_clk_fwd),
        .phy_wdata       (phy2_wdata),
        .phy_cmd         (phy2_cmd),
        .phy_rd_clk      (phy2_rd_clk),
        .phy_rd_rst_n    (phy2_rd_rst_n),
        .phy_rdata       (phy2_rdata),
        .phy_rvalid      (phy2_rvalid)
    );

    psb_channel u_ch3 (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (partition_scan_clk[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[12:10]),
        .scan_out        (scan_out[12:10]),
        .bc_valid        (bc_valid[3]),
        .bc_data         (bc_data[3]),
        .bc_cmd          (bc_cmd[3]),
        .bc_rd_valid     (bc_rd_valid[3]),
        .bc_rd_addr      (bc_rd_addr[3]),
        .bc_rd_id        (bc_rd_id[3]),
        .bc_rd_last      (bc_rd_last[3]),
        .rt_valid        (rt_valid[3]),
        .rt_data         (rt_data[3]),
        .rt_tag          (rt_tag[3]),
        .rt_err          (rt_err[3]),
        .rt_grant        (rt_grant[3]),
        .st_ready        (st_ready[3]),
        .st_reset        (st_reset[3]),
        .st_level        (st_level[3]),
        .st_credit       (st_credit[3]),
        .st_refresh_due  (st_refresh_due[3]),
        .st_need_timing  (st_need_timing[3]),
        .st_error        (st_error[3]),
        .st_drop         (st_drop[3]),
        .st_parity_err   (st_parity_err[3]),
        .phy_dfi_clk     (phy3_dfi_clk),
        .phy_dfi_rst_n   (phy3_dfi_rst_n),
        .phy_dfi_clk_fwd (phy3_dfi_clk_fwd),
        .phy_wdata       (phy3_wdata),
        .phy_cmd         (phy3_cmd),
        .phy_rd_clk      (phy3_rd_clk),
        .phy_rd_rst_n    (phy3_rd_rst_n),
        .phy_rdata       (phy3_rdata),
        .phy_rvalid      (phy3_rvalid)
    );

    psb_channel u_ch4 (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (partition_scan_clk[4]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:13]),
        .scan_out        (scan_out[15:13]),
        .bc_valid        (bc_valid[4]),
        .bc_data         (bc_data[4]),
        .bc_cmd          (bc_cmd[4]),
        .bc_rd_valid     (bc_rd_valid[4]),
        .bc_rd_addr      (bc_rd_addr[4]),
        .bc_rd_id        (bc_rd_id[4]),
        .bc_rd_last      (bc_rd_last[4]),
        .rt_valid        (rt_valid[4]),
        .rt_data         (rt_data[4]),
        .rt_tag          (rt_tag[4]),
        .rt_err          (rt_err[4]),
        .rt_grant        (rt_grant[4]),
        .st_ready        (st_ready[4]),
        .st_reset        (st_reset[4]),
        .st_level        (st_level[4]),
        .st_credit       (st_credit[4]),
        .st_refresh_due  (st_refresh_due[4]),
        .st_need_timing  (st_need_timing[4]),
        .st_error        (st_error[4]),
        .st_drop         (st_drop[4]),
        .st_parity_err   (st_parity_err[4]),
        .phy_dfi_clk     (phy4_dfi_clk),
        .phy_dfi_rst_n   (phy4_dfi_rst_n),
        .phy_dfi_clk_fwd (phy4_dfi_clk_fwd),
        .phy_wdata       (phy4_wdata),
        .phy_cmd         (phy4_cmd),
        .phy_rd_clk      (phy4_rd_clk),
        .phy_rd_rst_n    (phy4_rd_rst_n),
        .phy_rdata       (phy4_rdata),
        .phy_rvalid      (phy4_rvalid)
    );

    psb_channel u_ch5 (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (partition_scan_clk[5]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[18:16]),
        .scan_out        (scan_out[18:16]),
        .bc_valid        (bc_valid[5]),
        .bc_data         (bc_data[5]),
        .bc_cmd          (bc_cmd[5]),
        .bc_rd_valid     (bc_rd_valid[5]),
        .bc_rd_addr      (bc_rd_addr[5]),
        .bc_rd_id        (bc_rd_id[5]),
        .bc_rd_last      (bc_rd_last[5]),
        .rt_valid        (rt_valid[5]),
        .rt_data         (rt_data[5]),
        .rt_tag          (rt_tag[5]),
        .rt_err          (rt_err[5]),
        .rt_grant        (rt_grant[5]),
        .st_ready        (st_ready[5]),
        .st_reset        (st_reset[5]),
        .st_level        (st_level[5]),
        .st_credit       (st_credit[5]),
        .st_refresh_due  (st_refresh_due[5]),
        .st_need_timing  (st_need_timing[5]),
        .st_error        (st_error[5]),
        .st_drop         (st_drop[5]),
        .st_parity_err   (st_parity_err[5]),
        .phy_dfi_clk     (phy5_dfi_clk),
        .phy_dfi_rst_n   (phy5_dfi_rst_n),
        .phy_dfi_clk_fwd (phy5_dfi_clk_fwd),
        .phy_wdata       (phy5_wdata),
        .phy_cmd         (phy5_cmd),
        .phy_rd_clk      (phy5_rd_clk),
        .phy_rd_rst_n    (phy5_rd_rst_n),
        .phy_rdata       (phy5_rdata),
        .phy_rvalid      (phy5_rvalid)
    );

    psb_channel u_ch6 (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (partition_scan_clk[6]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[21:19]),
        .scan_out        (scan_out[21:19]),
        .bc_valid        (bc_valid[6]),
        .bc_data         (bc_data[6]),
        .bc_cmd          (bc_cmd[6]),
        .bc_rd_valid     (bc_rd_valid[6]),
        .bc_rd_addr      (bc_rd_addr[6]),
        .bc_rd_id        (bc_rd_id[6]),
        .bc_rd_last      (bc_rd_last[6]),
        .rt_valid        (rt_valid[6]),
        .rt_data         (rt_data[6]),
        .rt_tag          (rt_tag[6]),
        .rt_err          (rt_err[6]),
        .rt_grant        (rt_grant[6]),
        .st_ready        (st_ready[6]),
        .st_reset        (st_reset[6]),
        .st_level        (st_level[6]),
        .st_credit       (st_credit[6]),
        .st_refresh_due  (st_refresh_due[6]),
        .st_need_timing  (st_need_timing[6]),
        .st_error        (st_error[6]),
        .st_drop         (st_drop[6]),
        .st_parity_err   (st_parity_err[6]),
        .phy_dfi_clk     (phy6_dfi_clk),
        .phy_dfi_rst_n   (phy6_dfi_rst_n),
        .phy_dfi_clk_fwd (phy6_dfi_clk_fwd),
        .phy_wdata       (phy6_wdata),
        .phy_cmd         (phy6_cmd),
        .phy_rd_clk      (phy6_rd_clk),
        .phy_rd_rst_n    (phy6_rd_rst_n),
        .phy_rdata       (phy6_rdata),
        .phy_rvalid      (phy6_rvalid)
    );

    psb_channel u_ch7 (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (partition_scan_clk[7]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[24:22]),
        .scan_out        (scan_out[24:22]),
        .bc_valid        (bc_valid[7]),
        .bc_data         (bc_data[7]),
        .bc_cmd          (bc_cmd[7]),
        .bc_rd_valid     (bc_rd_valid[7]),
        .bc_rd_addr      (bc_rd_addr[7]),
        .bc_rd_id        (bc_rd_id[7]),
        .bc_rd_last      (bc_rd_last[7]),
        .rt_valid        (rt_valid[7]),
        .rt_data         (rt_data[7]),
        .rt_tag          (rt_tag[7]),
        .rt_err          (rt_err[7]),
        .rt_grant        (rt_grant[7]),
        .st_ready        (st_ready[7]),
        .st_reset        (st_reset[7]),
        .st_level        (st_level[7]),
        .st_credit       (st_credit[7]),
        .st_refresh_due  (st_refresh_due[7]),
        .st_need_timing  (st_need_timing[7]),
        .st_error        (st_error[7]),
        .st_drop         (st_drop[7]),
        .st_parity_err   (st_parity_err[7]),
        .phy_dfi_clk     (phy7_dfi_clk),
        .phy_dfi_rst_n   (phy7_dfi_rst_n),
        .phy_dfi_clk_fwd (phy7_dfi_clk_fwd),
        .phy_wdata       (phy7_wdata),
        .phy_cmd         (phy7_cmd),
        .phy_rd_clk      (phy7_rd_clk),
        .phy_rd_rst_n    (phy7_rd_rst_n),
        .phy_rdata       (phy7_rdata),
        .phy_rvalid      (phy7_rvalid)
    );

endmodule
