// ----------------------------------------------------------------------------
// psb_ch_ctrl.sv : partition reset, drain and abort control with status
// ----------------------------------------------------------------------------

module psb_ch_ctrl
    import psb_pkg::*;
(
    input  logic       clk,
    input  logic       rst,

    input  logic       dfi_in_reset,
    input  logic       rd_in_reset,
    input  logic       abort_ack,
    input  logic       stream_error,
    input  logic       dfi_ready,
    input  logic       refresh_warn,

    input  logic       wr_empty,
    input  logic [2:0] wr_level,
    input  logic       wr_overflow,
    input  logic       cmd_empty,
    input  logic       queue_empty,
    input  logic       queue_reads_empty,
    input  logic       tags_empty,
    input  logic       ingress_busy,
    input  logic       timing_idle,
    input  logic       timing_done,

    input  logic       consumed,
    input  logic       order_freed,
    input  logic       read_freed,
    input  logic       drop_ingress,
    input  logic       drop_queue,
    input  logic       parity_event,

    output logic       flush,
    output logic       aborting,
    output logic       answer,
    output logic       run,
    output logic       need_timing,
    output logic       abort_request,
    output logic       clear_overflow,

    output logic       st_ready,
    output logic       st_reset,
    output logic [2:0] st_level,
    output logic       st_credit,
    output logic       st_refresh_due,
    output logic       st_need_timing,
    output logic       st_error,
    output logic       st_drop,
    output logic       st_parity_err
);

    typedef enum logic [2:0] {
        RUN,
        ABORT,
        ABORT_END,
        RESET,
        DRAIN,
        ANSWER
    } state_t;

    state_t     state;
    state_t     state_next;
    logic [5:0] drain_count;
    logic       any_reset;
    logic       fifos_empty;

    assign any_reset   = dfi_in_reset | rd_in_reset;
    assign fifos_empty = wr_empty & cmd_empty;

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    // A reset of the dfi or rd domain, or a stream error seen on either
    // side, raises the abort request. The dfi side then discards stream commands and beats until
    // both FIFOs are empty. After a reset the drain window runs, and the
    // reads that still hold reservations are answered after it.
    always_comb begin
        state_next = state;
        if (any_reset) begin
            state_next = RESET;
        end else begin
            case (state)
                RUN: begin
                    if (stream_error | wr_overflow) begin
                        state_next = ABORT;
                    end
                end
                ABORT: begin
                    if (abort_ack & fifos_empty) begin
                        state_next = ABORT_END;
                    end
                end
                ABORT_END: begin
                    if (!abort_ack) begin
                        state_next = RUN;
                    end
                end
                RESET: begin
                    if (abort_ack & fifos_empty) begin
                        state_next = DRAIN;
                    end
                end
                DRAIN: begin
                    if (drain_count == 6'd0) begin
                        state_next = ANSWER;
                    end
                end
                default: begin
                    if (tags_empty & queue_reads_empty & !abort_ack) begin
                        state_next = RUN;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= RESET;
            abort_request <= 1'b1;
            drain_count   <= 6'(DRAIN_CYCLES - 1);
            need_timing   <= 1'b1;
        end else begin
            state         <= state_next;

            // Registered, because it crosses into the dfi domain and a state
            // decode could glitch at the synchronizer's first stage.
            abort_request <= (state_next == ABORT) | (state_next == RESET);

            if (state == DRAIN) begin
                drain_count <= drain_count - 6'd1;
            end else begin
                drain_count <= 6'(DRAIN_CYCLES - 1);
            end

            if (state_next == RESET) begin
                need_timing <= 1'b1;
            end else if (timing_done) begin
                need_timing <= 1'b0;
            end
        end
    end

    assign flush          = (state == RESET) | (state == DRAIN) | (state == ANSWER);
    assign aborting       = (state == ABORT) | (state == ABORT_END);
    assign answer         = state == ANSWER;
    assign run            = (state == RUN) & !need_timing;
    assign clear_overflow = flush | (state == ABORT_END);

    // ------------------------------------------------------------------------
    // Pending credits and drops
    // ------------------------------------------------------------------------

    // Up to three entries can be freed in one cycle, and the port returns
    // one credit per cycle. The events are registered first to keep the
    // queue's decisions out of the counter's adder.
    logic [2:0] freed;
    logic [1:0] dropped;
    logic [5:0] credit_count;
    logic [5:0] drop_count;
    logic       credit_pulse;
    logic       drop_pulse;

    assign credit_pulse = credit_count != 6'd0;
    assign drop_pulse   = drop_count != 6'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            freed        <= '0;
            dropped      <= '0;
            credit_count <= '0;
            drop_count   <= '0;
        end else begin
            freed        <= {consumed, order_freed, read_freed};
            dropped      <= {drop_ingress, drop_queue};
            credit_count <= credit_count + 6'(freed[2]) + 6'(freed[1]) + 6'(freed[0])
                          - 6'(credit_pulse);
            drop_count   <= drop_count + 6'(dropped[1]) + 6'(dropped[0]) - 6'(drop_pulse);
        end
    end

    // ------------------------------------------------------------------------
    // Status outputs
    // ------------------------------------------------------------------------

    // Ready must hold for two cycles, because the dfi side's ready report
    // and its FIFO read pointers cross in separate synchronisers and one of
    // them can resolve a cycle late. The dfi side's report already falls
    // with the refresh warning wherever the warning withdraws ready.
    logic ready_now;
    logic ready_before;
    logic error_pending;

    assign ready_now = (state == RUN) & !need_timing & timing_idle & queue_empty & fifos_empty
                     & !ingress_busy & dfi_ready & !any_reset;

    // The error pulse waits for the abort acknowledge, because until then
    // the dfi side may still be sending the intact beats ahead of the cut.
    // A dfi reset ends the abort as well, since a stopped dfi clock never
    // acknowledges it.
    always_ff @(posedge clk) begin
        if (rst | (state_next == RESET)) begin
            error_pending <= 1'b0;
        end else if ((state == RUN) & (state_next == ABORT)) begin
            error_pending <= 1'b1;
        end else if (abort_ack) begin
            error_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_before   <= 1'b0;
            st_ready       <= 1'b0;
            st_reset       <= 1'b1;
            st_level       <= '0;
            st_credit      <= 1'b0;
            st_refresh_due <= 1'b0;
            st_need_timing <= 1'b1;
            st_error       <= 1'b0;
            st_drop        <= 1'b0;
            st_parity_err  <= 1'b0;
        end else begin
            ready_before   <= ready_now;
            st_ready       <= ready_now & ready_before;
            st_reset       <= flush | any_reset;
            st_level       <= wr_level;
            st_credit      <= credit_pulse;
            st_refresh_due <= refresh_warn;
            st_need_timing <= need_timing;
            st_error       <= error_pending & (abort_ack | (state_next == RESET));
            st_drop        <= drop_pulse;
            st_parity_err  <= parity_event;
        end
    end

endmodule
