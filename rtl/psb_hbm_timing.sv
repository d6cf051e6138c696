// ----------------------------------------------------------------------------
// psb_hbm_timing.sv : HBM timing set and spacing counters
// ----------------------------------------------------------------------------

module psb_hbm_timing
    import psb_pkg::*;
(
    input  logic    clk,
    input  logic    rst,

    input  logic    apply,
    input  timing_t set_in,

    input  logic    issue_rd,
    input  logic    issue_beat,
    input  logic    issue_pim,
    input  logic    issue_ref,

    output logic    rd_ok,
    output logic    wr_ok,
    output logic    pim_ok,
    output logic    any_ok,
    output logic    refresh_due,
    output logic    refresh_warn,
    output logic    stream_ok_next
);

    // ------------------------------------------------------------------------
    // Timing set
    // ------------------------------------------------------------------------

    timing_t set;
    logic    applied;

    always_ff @(posedge clk) begin
        if (rst) begin
            set     <= TIMING_DEFAULT;
            applied <= 1'b0;
        end else begin
            applied <= apply;
            if (apply) begin
                set <= set_in;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Spacing counters
    // ------------------------------------------------------------------------

    logic ccd_open;
    logic wtr_open;
    logic rtw_open;
    logic pim_open;
    logic rfc_open;
    logic rtw_open_next;
    logic rfc_open_next;

    psb_gap_timer #(
        .WIDTH (4)
    ) u_ccd (
        .clk       (clk),
        .rst       (rst),
        .start     (issue_rd),
        .gap       (set.t_ccd),
        .open_now  (ccd_open),
        .open_next ()
    );

    psb_gap_timer #(
        .WIDTH (5)
    ) u_wtr (
        .clk       (clk),
        .rst       (rst),
        .start     (issue_beat),
        .gap       (set.t_wtr),
        .open_now  (wtr_open),
        .open_next ()
    );

    psb_gap_timer #(
        .WIDTH (5)
    ) u_rtw (
        .clk       (clk),
        .rst       (rst),
        .start     (issue_rd),
        .gap       (set.t_rtw),
        .open_now  (rtw_open),
        .open_next (rtw_open_next)
    );

    psb_gap_timer #(
        .WIDTH (4)
    ) u_pim (
        .clk       (clk),
        .rst       (rst),
        .start     (issue_pim),
        .gap       (set.t_pim),
        .open_now  (pim_open),
        .open_next ()
    );

    psb_gap_timer #(
        .WIDTH (10)
    ) u_rfc (
        .clk       (clk),
        .rst       (rst),
        .start     (issue_ref),
        .gap       (set.t_rfc),
        .open_now  (rfc_open),
        .open_next (rfc_open_next)
    );

    assign rd_ok  = ccd_open & wtr_open & rfc_open;
    assign wr_ok  = rtw_open & rfc_open;
    assign pim_ok = rtw_open & rfc_open & pim_open;
    assign any_ok = rfc_open;

    // ------------------------------------------------------------------------
    // Refresh interval
    // ------------------------------------------------------------------------

    // The interval restarts at each REF, and a new set shortens a running
    // interval but never lengthens it. The warning to the core side rises
    // REFRESH_LEAD cycles early and withdraws ready, because a stream that
    // started on an older ready report must reach the dfi side before the
    // REF is due. The REF then waits for the end of that stream.
    //
    // That lead needs an interval of at least t_rfc + 2 x REFRESH_LEAD, or
    // ready would never show for long enough to start a stream. A shorter
    // interval gets no lead: the warning rises when the refresh falls due,
    // only to end a running stream, and ready ignores it.
    localparam logic [15:0] REFRESH_LEAD = 16'd32;

    logic        lead;
    logic [15:0] refresh_count;
    logic        refresh_due_next;
    logic        refresh_warn_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            lead <= TIMING_DEFAULT.t_refi >= 16'(TIMING_DEFAULT.t_rfc) + 2 * REFRESH_LEAD;
        end else if (apply) begin
            lead <= set_in.t_refi >= 16'(set_in.t_rfc) + 2 * REFRESH_LEAD;
        end
    end

    always_comb begin
        if (issue_ref) begin
            refresh_due_next  = 1'b0;
            refresh_warn_next = 1'b0;
        end else begin
            refresh_due_next  = refresh_due | (refresh_count == 16'd1);
            refresh_warn_next = refresh_due_next
                              | lead & (refresh_warn | (refresh_count <= REFRESH_LEAD + 16'd1));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            refresh_count <= TIMING_DEFAULT.t_refi;
            refresh_due   <= 1'b0;
            refresh_warn  <= 1'b0;
        end else begin
            refresh_due  <= refresh_due_next;
            refresh_warn <= refresh_warn_next;
            if (issue_ref) begin
                refresh_count <= set.t_refi;
            end else if (applied & (set.t_refi < refresh_count)) begin
                refresh_count <= set.t_refi;
            end else if (refresh_count != 16'd0) begin
                refresh_count <= refresh_count - 16'd1;
            end
        end
    end

    // Looks one cycle ahead, so the ready report leaves with the command that
    // closes the gap.
    assign stream_ok_next = rtw_open_next & rfc_open_next & !(lead & refresh_warn_next);

endmodule
