// ----------------------------------------------------------------------------
// psb_timing_xfer.sv : timing set handshake from core_clk to dfi_clk
// ----------------------------------------------------------------------------

module psb_timing_xfer
    import psb_pkg::*;
(
    input  logic    test_enable,

    input  logic    core_clk,
    input  logic    core_rst,
    input  logic    start,
    input  timing_t set_in,
    output logic    idle,
    output logic    done,

    input  logic    dfi_clk,
    input  logic    dfi_rst,
    input  logic    dfi_idle,
    output logic    apply,
    output timing_t set_out
);

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        WAIT_START,
        WAIT_ACK,
        WAIT_RELEASE
    } phase_t;

    phase_t  phase;
    logic    request;
    logic    ack_seen;
    logic    hold_clk;
    timing_t hold;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            phase   <= WAIT_START;
            request <= 1'b0;
        end else begin
            case (phase)
                WAIT_START: begin
                    if (start) begin
                        phase   <= WAIT_ACK;
                        request <= 1'b1;
                    end
                end
                WAIT_ACK: begin
                    if (ack_seen) begin
                        phase   <= WAIT_RELEASE;
                        request <= 1'b0;
                    end
                end
                default: begin
                    if (!ack_seen) begin
                        phase <= WAIT_START;
                    end
                end
            endcase
        end
    end

    assign idle = phase == WAIT_START;
    assign done = (phase == WAIT_ACK) & ack_seen;

    // The set stays in its register from the request until the acknowledge
    // returns, so the dfi side can take it without a synchroniser.
    psb_clk_gate u_hold_gate (
        .clk         (core_clk),
        .enable      (start & idle),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold <= set_in;
    end

    // ------------------------------------------------------------------------
    // dfi side
    // ------------------------------------------------------------------------

    logic request_seen;
    logic ack;

    psb_sync u_request_sync (
        .clk (dfi_clk),
        .d   (request),
        .q   (request_seen)
    );

    always_ff @(posedge dfi_clk) begin
        if (dfi_rst) begin
            ack <= 1'b0;
        end else if (!request_seen) begin
            ack <= 1'b0;
        end else if (dfi_idle) begin
            ack <= 1'b1;
        end
    end

    assign apply   = request_seen & !ack & dfi_idle;
    assign set_out = hold;

    psb_sync u_ack_sync (
        .clk (core_clk),
        .d   (ack),
        .q   (ack_seen)
    );

endmodule
