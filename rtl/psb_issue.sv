// ----------------------------------------------------------------------------
// psb_issue.sv : dfi-side command issue and stream drain
// ----------------------------------------------------------------------------

module psb_issue
    import psb_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        core_reset,

    input  logic        beat_ready,
    input  logic        overflow,
    output logic        beat_pop,

    input  logic        command_ready,
    input  command_t    command,
    input  logic        command_overwritten,
    output logic        command_pop,

    input  logic        rd_ok,
    input  logic        wr_ok,
    input  logic        pim_ok,
    input  logic        any_ok,
    input  logic        refresh_due,
    input  logic        stream_ok_next,
    output logic        issue_rd,
    output logic        issue_beat,
    output logic        issue_pim,
    output logic        issue_ref,

    input  logic        abort_request,
    output logic        abort_ack,
    output logic        stream_error,
    output logic        ready,
    output logic        idle,

    output logic [39:0] phy_cmd_next,
    output logic        data_enable
);

    typedef enum logic [2:0] {
        IDLE,
        STREAM,
        HOLD,
        ERROR,
        DISCARD
    } state_t;

    // An error waits this many cycles before it is reported, because a reset
    // on the core side also starves the stream, and its abort request
    // arrives a few cycles after the FIFO runs dry.
    localparam logic [2:0] HOLD_CYCLES = 3'd7;

    state_t     state;
    state_t     state_next;
    logic [2:0] hold_count;

    // ------------------------------------------------------------------------
    // Command head
    // ------------------------------------------------------------------------

    logic head_valid;
    logic head_rd;
    logic head_beat;
    logic head_pim;
    logic head_mrs;
    logic head_ref;

    // An entry written over before the dfi side took it is no command, and
    // only a stream command can be written over.
    assign head_valid = command_ready & !command_overwritten;
    assign head_rd    = head_valid & (command.opcode == PHY_RD[2:0]);
    assign head_pim   = head_valid & (command.opcode == PHY_PIM[2:0]);
    assign head_beat  = head_valid & (command.opcode == PHY_WR[2:0]) | head_pim;
    assign head_mrs   = head_valid & (command.opcode == PHY_MRS[2:0]);
    assign head_ref   = head_valid & (command.opcode == PHY_REF[2:0]);

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------

    logic dropping;
    logic single;
    logic do_ref;
    logic do_rd;
    logic do_mrs;
    logic do_beat;
    logic do_align;
    logic align_ref;
    logic drop_command;
    logic drop_beat;

    assign dropping = (state == HOLD) | (state == ERROR) | (state == DISCARD);
    assign single   = (state == IDLE) | dropping;

    // A stream command or beat at an idle channel means its stream is on the
    // way, so the refresh waits for the end of that stream.
    assign do_ref  = refresh_due & any_ok
                   & (core_reset | single & !((state == IDLE) & (head_beat | beat_ready)));
    assign do_rd   = single & !core_reset & !refresh_due & head_rd & rd_ok;
    assign do_mrs  = single & !core_reset & !refresh_due & head_mrs & any_ok;
    assign do_beat = (state == STREAM) & !core_reset & beat_ready & head_beat & !overflow
                   & (head_pim ? pim_ok : wr_ok);

    // The sequencer's request to refresh early leaves as a REF, unless one
    // left within t_rfc, which already lines this channel up with the rest.
    assign do_align  = single & !core_reset & head_ref;
    assign align_ref = do_align & any_ok & !do_ref;

    // Stream commands and beats of an aborted stream are discarded, while
    // reads and mode commands still issue. A core reset keeps both FIFOs,
    // so their pointers never part, and every entry is discarded here while
    // it lasts. Only a refresh issues then.
    assign drop_command = (dropping & (head_beat | command_ready & command_overwritten))
                        | (core_reset & command_ready);
    assign drop_beat    = (dropping | core_reset) & beat_ready;

    assign beat_pop    = do_beat | drop_beat;
    assign command_pop = do_beat | do_rd | do_mrs | do_align | drop_command;

    assign issue_rd   = do_rd;
    assign issue_beat = do_beat;
    assign issue_pim  = do_beat & head_pim;
    assign issue_ref  = do_ref | align_ref;

    always_comb begin
        if (do_beat | do_rd | do_mrs) begin
            phy_cmd_next = {1'b0, command.opcode, command.op, 3'b000, command.addr};
        end else if (do_ref | align_ref) begin
            phy_cmd_next = {PHY_REF, 36'd0};
        end else begin
            phy_cmd_next = {PHY_NOP, 36'd0};
        end
    end

    assign data_enable = do_beat;

    // ------------------------------------------------------------------------
    // Stream state
    // ------------------------------------------------------------------------

    // The drain starts one cycle after the synchronised write pointer first
    // shows a beat, which gives every later beat a full PHY cycle of margin
    // against a late synchroniser sample.
    always_comb begin
        state_next = state;
        if (core_reset) begin
            state_next = DISCARD;
        end else if (abort_request & (state != DISCARD)) begin
            state_next = DISCARD;
        end else begin
            case (state)
                IDLE: begin
                    if (beat_ready) begin
                        state_next = STREAM;
                    end
                end
                STREAM: begin
                    if (!do_beat) begin
                        state_next = HOLD;
                    end else if (command.last) begin
                        state_next = IDLE;
                    end
                end
                HOLD: begin
                    if (hold_count == 3'd0) begin
                        state_next = ERROR;
                    end
                end
                ERROR: begin
                    state_next = ERROR;
                end
                default: begin
                    if (!abort_request) begin
                        state_next = IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            hold_count   <= HOLD_CYCLES;
            abort_ack    <= 1'b0;
            stream_error <= 1'b0;
            ready        <= 1'b0;
        end else begin
            state        <= state_next;
            abort_ack    <= state_next == DISCARD;
            stream_error <= state_next == ERROR;
            ready        <= (state_next == IDLE) & stream_ok_next;
            if (state == HOLD) begin
                hold_count <= hold_count - 3'd1;
            end else begin
                hold_count <= HOLD_CYCLES;
            end
        end
    end

    assign idle = (state == IDLE) & !command_ready & !beat_ready;

endmodule
