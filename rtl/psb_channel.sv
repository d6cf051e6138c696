// ----------------------------------------------------------------------------
// psb_channel.sv : channel partition, one HBM3 pseudo-channel
// ----------------------------------------------------------------------------

module psb_channel
    import psb_pkg::*;
#(
    parameter int CMDQ_DEPTH = 24
) (
    input  logic                     core_clk,
    input  logic                     core_rst_n,

    input  logic                     scan_clk,
    input  logic                     scan_en,
    input  logic                     test_mode,
    input  logic [2:0]               scan_in,
    output logic [2:0]               scan_out,

    input  logic                     bc_valid,
    input  logic [BEAT_BITS-1:0]     bc_data,
    input  logic [63:0]              bc_cmd,
    input  logic                     bc_rd_valid,
    input  logic [24:0]              bc_rd_addr,
    input  logic [7:0]               bc_rd_id,
    input  logic                     bc_rd_last,

    output logic                     rt_valid,
    output logic [BEAT_BITS-1:0]     rt_data,
    output logic [8:0]               rt_tag,
    output logic                     rt_err,
    input  logic                     rt_grant,

    output logic                     st_ready,
    output logic                     st_reset,
    output logic [2:0]               st_level,
    output logic                     st_credit,
    output logic                     st_refresh_due,
    output logic                     st_need_timing,
    output logic                     st_error,
    output logic                     st_drop,
    output logic                     st_parity_err,

    input  logic                     phy_dfi_clk,
    input  logic                     phy_dfi_rst_n,
    output logic                     phy_dfi_clk_fwd,
    output logic [PHY_BEAT_BITS-1:0] phy_wdata,
    output logic [39:0]              phy_cmd,

    input  logic                     phy_rd_clk,
    input  logic                     phy_rd_rst_n,
    input  logic [PHY_BEAT_BITS-1:0] phy_rdata,
    input  logic [1:0]               phy_rvalid
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk_core;
    logic clk_dfi;
    logic clk_rd;

    psb_clk_mux u_core_clk_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_core)
    );

    psb_clk_mux u_dfi_clk_mux (
        .clk_func  (phy_dfi_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_dfi)
    );

    psb_clk_mux u_rd_clk_mux (
        .clk_func  (phy_rd_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_rd)
    );

    // Scan chains are stitched in the layout.
    assign scan_out = 3'b000;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each raw reset is synchronised separately in every domain that it
    // clears. A FIFO side resets with either of its two domains, except in
    // the command and write FIFOs. They reset with the dfi domain alone, and
    // a core reset empties them from the dfi side. Both sides see a core
    // reset some cycles apart, and the dfi side must never compare its read
    // pointer with a write pointer that was cleared under it.
    logic core_reset_core;
    logic dfi_reset_core;
    logic rd_reset_core;
    logic dfi_reset_dfi;
    logic core_reset_dfi;
    logic rd_reset_rd;
    logic core_reset_rd;

    psb_reset_sync u_core_reset_core (
        .clk         (clk_core),
        .rst_n_async (core_rst_n),
        .rst         (core_reset_core)
    );

    psb_reset_sync u_dfi_reset_core (
        .clk         (clk_core),
        .rst_n_async (phy_dfi_rst_n),
        .rst         (dfi_reset_core)
    );

    psb_reset_sync u_rd_reset_core (
        .clk         (clk_core),
        .rst_n_async (phy_rd_rst_n),
        .rst         (rd_reset_core)
    );

    psb_reset_sync u_dfi_reset_dfi (
        .clk         (clk_dfi),
        .rst_n_async (phy_dfi_rst_n),
        .rst         (dfi_reset_dfi)
    );

    psb_reset_sync u_core_reset_dfi (
        .clk         (clk_dfi),
        .rst_n_async (core_rst_n),
        .rst         (core_reset_dfi)
    );

    psb_reset_sync u_rd_reset_rd (
        .clk         (clk_rd),
        .rst_n_async (phy_rd_rst_n),
        .rst         (rd_reset_rd)
    );

    psb_reset_sync u_core_reset_rd (
        .clk         (clk_rd),
        .rst_n_async (core_rst_n),
        .rst         (core_reset_rd)
    );

    logic core_dfi_reset_core;
    logic core_rd_reset_core;
    logic core_dfi_reset_dfi;
    logic core_rd_reset_rd;

    assign core_dfi_reset_core = core_reset_core | dfi_reset_core;
    assign core_rd_reset_core  = core_reset_core | rd_reset_core;
    assign core_dfi_reset_dfi  = core_reset_dfi | dfi_reset_dfi;
    assign core_rd_reset_rd    = core_reset_rd | rd_reset_rd;

    // ------------------------------------------------------------------------
    // Domain crossings of control levels
    // ------------------------------------------------------------------------

    logic abort_request;
    logic abort_request_dfi;
    logic abort_ack_dfi;
    logic stream_error_dfi;
    logic ready_dfi;
    logic refresh_warn_dfi;
    logic abort_ack;
    logic stream_error;
    logic dfi_ready;
    logic refresh_warn;

    psb_sync u_abort_sync (
        .clk (clk_dfi),
        .d   (abort_request),
        .q   (abort_request_dfi)
    );

    psb_sync #(
        .WIDTH (4)
    ) u_status_sync (
        .clk (clk_core),
        .d   ({abort_ack_dfi, stream_error_dfi, ready_dfi, refresh_warn_dfi}),
        .q   ({abort_ack, stream_error, dfi_ready, refresh_warn})
    );

    // ------------------------------------------------------------------------
    // Core side: ingress, queue and control
    // ------------------------------------------------------------------------

    logic                     flush;
    logic                     aborting;
    logic                     answer;
    logic                     run;
    logic                     need_timing;

    logic                     order_push;
    order_t                   order;
    logic                     read_push;
    read_t                    read;
    logic                     bypass_start;
    timing_t                  bypass_set;
    logic                     beat_push;
    logic [PHY_BEAT_BITS-1:0] beat;
    logic                     consumed;
    logic                     drop_ingress;
    logic                     ingress_busy;

    logic                     timing_idle;
    logic                     timing_done;

    psb_ch_ingress u_ingress (
        .clk          (clk_core),
        .rst          (core_reset_core),
        .test_enable  (scan_en),
        .bc_valid     (bc_valid),
        .bc_data      (bc_data),
        .bc_cmd       (bc_cmd[38:0]),
        .bc_rd_valid  (bc_rd_valid),
        .bc_rd_addr   (bc_rd_addr),
        .bc_rd_id     (bc_rd_id),
        .bc_rd_last   (bc_rd_last),
        .flush        (flush),
        .aborting     (aborting),
        .need_timing  (need_timing),
        .timing_idle  (timing_idle),
        .order_push   (order_push),
        .order        (order),
        .read_push    (read_push),
        .read         (read),
        .timing_start (bypass_start),
        .timing_set   (bypass_set),
        .beat_push    (beat_push),
        .beat         (beat),
        .consumed     (consumed),
        .drop_counted (drop_ingress),
        .busy         (ingress_busy)
    );

    logic       command_push;
    command_t   command;
    logic       cmd_space;
    logic       cmd_empty;
    logic       reserve;
    logic       reserve_ok;
    logic       reads_idle;
    logic [8:0] reserve_tag;
    logic       answer_valid;
    logic [8:0] answer_tag;
    logic       answer_pop;
    logic       queue_start;
    timing_t    queue_set;
    logic       queue_empty;
    logic       queue_reads_empty;
    logic       order_freed;
    logic       read_freed;
    logic       drop_queue;
    logic       tags_empty;
    logic       parity_event;
    logic       wr_empty;
    logic       wr_overflow;
    logic       cmd_overflow;
    logic       wr_stalled;
    logic       clear_overflow;
    logic [2:0] wr_level;

    psb_cmd_queue #(
        .DEPTH (CMDQ_DEPTH)
    ) u_cmd_queue (
        .clk          (clk_core),
        .rst          (core_reset_core),
        .test_enable  (scan_en),
        .order_push   (order_push),
        .order        (order),
        .read_push    (read_push),
        .read         (read),
        .run          (run),
        .flush        (flush),
        .aborting     (aborting),
        .cmd_space    (cmd_space),
        .cmd_empty    (cmd_empty),
        .reserve_ok   (reserve_ok),
        .reads_idle   (reads_idle),
        .timing_idle  (timing_idle),
        .timing_done  (timing_done),
        .timing_start (queue_start),
        .timing_set   (queue_set),
        .push         (command_push),
        .command      (command),
        .reserve      (reserve),
        .reserve_tag  (reserve_tag),
        .answer_valid (answer_valid),
        .answer_tag   (answer_tag),
        .answer_pop   (answer_pop),
        .empty        (queue_empty),
        .reads_empty  (queue_reads_empty),
        .order_freed  (order_freed),
        .read_freed   (read_freed),
        .dropped      (drop_queue)
    );

    psb_ch_ctrl u_ctrl (
        .clk               (clk_core),
        .rst               (core_reset_core),
        .dfi_in_reset      (dfi_reset_core),
        .rd_in_reset       (rd_reset_core),
        .abort_ack         (abort_ack),
        .stream_error      (stream_error),
        .dfi_ready         (dfi_ready),
        .refresh_warn      (refresh_warn),
        .wr_empty          (wr_empty),
        .wr_level          (wr_level),
        .wr_overflow       (wr_overflow | cmd_overflow | wr_stalled),
        .cmd_empty         (cmd_empty),
        .queue_empty       (queue_empty),
        .queue_reads_empty (queue_reads_empty),
        .tags_empty        (tags_empty),
        .ingress_busy      (ingress_busy),
        .timing_idle       (timing_idle),
        .timing_done       (timing_done),
        .consumed          (consumed),
        .order_freed       (order_freed),
        .read_freed        (read_freed),
        .drop_ingress      (drop_ingress),
        .drop_queue        (drop_queue),
        .parity_event      (parity_event),
        .flush             (flush),
        .aborting          (aborting),
        .answer            (answer),
        .run               (run),
        .need_timing       (need_timing),
        .abort_request     (abort_request),
        .clear_overflow    (clear_overflow),
        .st_ready          (st_ready),
        .st_reset          (st_reset),
        .st_level          (st_level),
        .st_credit         (st_credit),
        .st_refresh_due    (st_refresh_due),
        .st_need_timing    (st_need_timing),
        .st_error          (st_error),
        .st_drop           (st_drop),
        .st_parity_err     (st_parity_err)
    );

    // ------------------------------------------------------------------------
    // Core to dfi crossings
    // ------------------------------------------------------------------------

    logic                     beat_ready;
    logic                     beat_pop;
    logic [PHY_BEAT_BITS-1:0] beat_out;
    logic                     overflow;
    logic                     command_overwritten;
    logic                     command_ready;
    logic                     command_pop;
    command_t                 command_out;
    logic                     dfi_idle;
    logic                     timing_apply;
    timing_t                  timing_set_dfi;

    psb_wr_fifo u_wr_fifo (
        .test_enable   (scan_en),
        .core_clk      (clk_core),
        .core_rst      (dfi_reset_core),
        .clear         (clear_overflow),
        .push          (beat_push),
        .beat_in       (beat),
        .core_level    (wr_level),
        .core_empty    (wr_empty),
        .core_overflow (wr_overflow),
        .core_stalled  (wr_stalled),
        .dfi_clk       (clk_dfi),
        .dfi_rst       (dfi_reset_dfi),
        .pop           (beat_pop),
        .beat_ready    (beat_ready),
        .beat_out      (beat_out),
        .overflow      (overflow)
    );

    psb_cmd_fifo u_cmd_fifo (
        .test_enable   (scan_en),
        .core_clk      (clk_core),
        .core_rst      (dfi_reset_core),
        .clear         (clear_overflow),
        .push          (command_push),
        .command_in    (command),
        .core_space    (cmd_space),
        .core_empty    (cmd_empty),
        .core_overflow (cmd_overflow),
        .dfi_clk       (clk_dfi),
        .dfi_rst       (dfi_reset_dfi),
        .pop           (command_pop),
        .command_ready (command_ready),
        .command_out   (command_out),
        .overwritten   (command_overwritten)
    );

    psb_timing_xfer u_timing_xfer (
        .test_enable (scan_en),
        .core_clk    (clk_core),
        .core_rst    (core_dfi_reset_core),
        .start       (bypass_start | queue_start),
        .set_in      (bypass_start ? bypass_set : queue_set),
        .idle        (timing_idle),
        .done        (timing_done),
        .dfi_clk     (clk_dfi),
        .dfi_rst     (core_dfi_reset_dfi),
        .dfi_idle    (dfi_idle),
        .apply       (timing_apply),
        .set_out     (timing_set_dfi)
    );

    // ------------------------------------------------------------------------
    // dfi side: issue, timing and write output
    // ------------------------------------------------------------------------

    logic        rd_ok;
    logic        wr_ok;
    logic        pim_ok;
    logic        any_ok;
    logic        refresh_due;
    logic        stream_ok_next;
    logic        issue_rd;
    logic        issue_beat;
    logic        issue_pim;
    logic        issue_ref;
    logic [39:0] phy_cmd_next;
    logic        data_enable;

    psb_issue u_issue (
        .clk                 (clk_dfi),
        .rst                 (dfi_reset_dfi),
        .core_reset          (core_reset_dfi),
        .beat_ready          (beat_ready),
        .overflow            (overflow),
        .beat_pop            (beat_pop),
        .command_ready       (command_ready),
        .command             (command_out),
        .command_overwritten (command_overwritten),
        .command_pop         (command_pop),
        .rd_ok               (rd_ok),
        .wr_ok               (wr_ok),
        .pim_ok              (pim_ok),
        .any_ok              (any_ok),
        .refresh_due         (refresh_due),
        .stream_ok_next      (stream_ok_next),
        .issue_rd            (issue_rd),
        .issue_beat          (issue_beat),
        .issue_pim           (issue_pim),
        .issue_ref           (issue_ref),
        .abort_request       (abort_request_dfi),
        .abort_ack           (abort_ack_dfi),
        .stream_error        (stream_error_dfi),
        .ready               (ready_dfi),
        .idle                (dfi_idle),
        .phy_cmd_next        (phy_cmd_next),
        .data_enable         (data_enable)
    );

    // The timing set and its counters reset with the dfi domain alone, as do
    // the issue stage and the output flops, so the refresh interval runs
    // through a core reset and its REFs reach phy_cmd. During a core reset
    // the issue stage sends only REF.
    psb_hbm_timing u_hbm_timing (
        .clk            (clk_dfi),
        .rst            (dfi_reset_dfi),
        .apply          (timing_apply),
        .set_in         (timing_set_dfi),
        .issue_rd       (issue_rd),
        .issue_beat     (issue_beat),
        .issue_pim      (issue_pim),
        .issue_ref      (issue_ref),
        .rd_ok          (rd_ok),
        .wr_ok          (wr_ok),
        .pim_ok         (pim_ok),
        .any_ok         (any_ok),
        .refresh_due    (refresh_due),
        .refresh_warn   (refresh_warn_dfi),
        .stream_ok_next (stream_ok_next)
    );

    psb_wr_out u_wr_out (
        .clk             (clk_dfi),
        .rst             (dfi_reset_dfi),
        .phy_cmd_next    (phy_cmd_next),
        .data_enable     (data_enable),
        .beat            (beat_out),
        .phy_dfi_clk_fwd (phy_dfi_clk_fwd),
        .phy_cmd         (phy_cmd),
        .phy_wdata       (phy_wdata)
    );

    // ------------------------------------------------------------------------
    // rd side and return
    // ------------------------------------------------------------------------

    logic [PHY_BEAT_BITS-1:0] rdata;
    logic [1:0]               rvalid;
    logic                     capture_valid;
    logic                     read_beat_ready;
    logic                     read_beat_pop;
    logic [1:0]               read_beat_rvalid;
    logic [PHY_BEAT_BITS-1:0] read_beat;

    psb_rd_capture u_rd_capture (
        .clk        (clk_rd),
        .rst        (core_rd_reset_rd),
        .phy_rdata  (phy_rdata),
        .phy_rvalid (phy_rvalid),
        .rdata      (rdata),
        .rvalid     (rvalid),
        .beat_valid (capture_valid)
    );

    psb_rd_fifo u_rd_fifo (
        .test_enable (scan_en),
        .rd_clk      (clk_rd),
        .rd_rst      (core_rd_reset_rd),
        .push        (capture_valid),
        .rvalid_in   (rvalid),
        .beat_in     (rdata),
        .core_clk    (clk_core),
        .core_rst    (core_rd_reset_core),
        .pop         (read_beat_pop),
        .beat_ready  (read_beat_ready),
        .rvalid_out  (read_beat_rvalid),
        .beat_out    (read_beat)
    );

    psb_ch_egress u_egress (
        .clk          (clk_core),
        .rst          (core_reset_core),
        .test_enable  (scan_en),
        .reserve      (reserve),
        .reserve_tag  (reserve_tag),
        .reserve_ok   (reserve_ok),
        .reads_idle   (reads_idle),
        .beat_ready   (read_beat_ready),
        .beat_rvalid  (read_beat_rvalid),
        .beat         (read_beat),
        .beat_pop     (read_beat_pop),
        .discard      (flush),
        .answer       (answer),
        .answer_valid (answer_valid),
        .answer_tag   (answer_tag),
        .answer_pop   (answer_pop),
        .tags_empty   (tags_empty),
        .parity_event (parity_event),
        .rt_valid     (rt_valid),
        .rt_data      (rt_data),
        .rt_tag       (rt_tag),
        .rt_err       (rt_err),
        .rt_grant     (rt_grant)
    );

endmodule
