// ----------------------------------------------------------------------------
// psb_pkg.sv : shared sizes, opcodes and helper functions
// ----------------------------------------------------------------------------

package psb_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int BEAT_BITS     = 256;
    localparam int PHY_BEAT_BITS = 288;
    localparam int LANES         = 8;
    localparam int FIFO_DEPTH    = 6;
    localparam int RESERVATIONS  = 6;
    localparam int DRAIN_CYCLES  = 48;

    // ------------------------------------------------------------------------
    // Broadcast command opcodes (bc_cmd[3:0])
    // ------------------------------------------------------------------------

    localparam logic [3:0] BC_NONE   = 4'd0;
    localparam logic [3:0] BC_WR     = 4'd1;
    localparam logic [3:0] BC_PIM    = 4'd2;
    localparam logic [3:0] BC_FENCE  = 4'd3;
    localparam logic [3:0] BC_TIMING = 4'd4;
    localparam logic [3:0] BC_MODE   = 4'd5;
    localparam logic [3:0] BC_ALIGN  = 4'd6;

    // ------------------------------------------------------------------------
    // PHY command opcodes (phy_cmd[39:36])
    // ------------------------------------------------------------------------

    localparam logic [3:0] PHY_NOP = 4'd0;
    localparam logic [3:0] PHY_RD  = 4'd1;
    localparam logic [3:0] PHY_WR  = 4'd2;
    localparam logic [3:0] PHY_PIM = 4'd3;
    localparam logic [3:0] PHY_REF = 4'd4;
    localparam logic [3:0] PHY_MRS = 4'd5;

    // ------------------------------------------------------------------------
    // Command FIFO entry
    // ------------------------------------------------------------------------

    // The entry keeps the low three bits of the PHY opcode, so the dfi side
    // sends it without decoding.
    typedef struct packed {
        logic [2:0]  opcode;
        logic        last;
        logic [7:0]  op;
        logic [24:0] addr;
    } command_t;

    localparam int COMMAND_BITS = $bits(command_t);

    // ------------------------------------------------------------------------
    // Command queue entries
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [7:0]  id;
        logic        last;
        logic [24:0] addr;
    } read_t;

    typedef struct packed {
        logic [7:0]  op;
        logic        last;
        logic [24:0] addr;
    } beat_command_t;

    // ------------------------------------------------------------------------
    // HBM timing set
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [3:0]  t_ccd;
        logic [4:0]  t_wtr;
        logic [4:0]  t_rtw;
        logic [3:0]  t_pim;
        logic [15:0] t_refi;
        logic [9:0]  t_rfc;
    } timing_t;

    localparam int TIMING_BITS = $bits(timing_t);

    // Every entry that is not a read. The kind is the low three bits of the
    // bus opcode, and the payload holds a beat_command_t or a timing_t.
    typedef struct packed {
        logic [2:0]             kind;
        logic [TIMING_BITS-1:0] payload;
    } order_t;

    localparam timing_t TIMING_DEFAULT = '{
        t_ccd:  4'd2,
        t_wtr:  5'd8,
        t_rtw:  5'd6,
        t_pim:  4'd1,
        t_refi: 16'd3120,
        t_rfc:  10'd280
    };

    // Field positions in the TIMING packet, which the bus carries unchanged
    function automatic timing_t timing_from_packet(input logic [255:0] packet);
        timing_t set;
        set.t_ccd  = packet[19:16];
        set.t_wtr  = packet[28:24];
        set.t_rtw  = packet[36:32];
        set.t_pim  = packet[43:40];
        set.t_refi = packet[63:48];
        set.t_rfc  = packet[73:64];
        return set;
    endfunction

    // ------------------------------------------------------------------------
    // FIFO pointers
    // ------------------------------------------------------------------------

    // A six-entry FIFO counts its pointers modulo 12, so that a level of 0 to
    // 11 stays readable and an overflow shows. The ring code below changes
    // one bit per step, including the wrap from 11 to 0, because it is the
    // 4-bit reflected Gray sequence with codes 6 to 9 left out.
    function automatic logic [3:0] ring_gray(input logic [3:0] index);
        logic [3:0] position;
        position = (index < 4'd6) ? index : index + 4'd4;
        return position ^ (position >> 1);
    endfunction

    function automatic logic [3:0] ring_index(input logic [3:0] gray);
        logic [3:0] position;
        position[3] = gray[3];
        position[2] = gray[3] ^ gray[2];
        position[1] = gray[3] ^ gray[2] ^ gray[1];
        position[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        return (position < 4'd6) ? position : position - 4'd4;
    endfunction

    function automatic logic [3:0] ring_next(input logic [3:0] index);
        return (index == 4'd11) ? 4'd0 : index + 4'd1;
    endfunction

    function automatic logic [3:0] ring_level(input logic [3:0] write_index,
                                              input logic [3:0] read_index);
        logic [4:0] difference;
        difference = {1'b0, write_index} - {1'b0, read_index};
        return difference[4] ? difference[3:0] + 4'd12 : difference[3:0];
    endfunction

    // ------------------------------------------------------------------------
    // Beat parity
    // ------------------------------------------------------------------------

    function automatic logic [PHY_BEAT_BITS-1:0] add_parity(input logic [BEAT_BITS-1:0] data);
        logic [PHY_BEAT_BITS-1:0] beat;
        for (int lane = 0; lane < LANES; lane++) begin
            beat[36*lane +: 32] = data[32*lane +: 32];
            for (int part = 0; part < 4; part++) begin
                beat[36*lane + 32 + part] = ^data[32*lane + 8*part +: 8];
            end
        end
        return beat;
    endfunction

    function automatic logic [BEAT_BITS-1:0] strip_parity(input logic [PHY_BEAT_BITS-1:0] beat);
        logic [BEAT_BITS-1:0] data;
        for (int lane = 0; lane < LANES; lane++) begin
            data[32*lane +: 32] = beat[36*lane +: 32];
        end
        return data;
    endfunction

    // One flag per lane, set when any of its four parity bits is wrong
    function automatic logic [LANES-1:0] lane_parity_errors(input logic [PHY_BEAT_BITS-1:0] beat);
        logic [LANES-1:0] errors;
        for (int lane = 0; lane < LANES; lane++) begin
            errors[lane] = 1'b0;
            for (int part = 0; part < 4; part++) begin
                errors[lane] = errors[lane]
                             | (^{beat[36*lane + 8*part +: 8], beat[36*lane + 32 + part]});
            end
        end
        return errors;
    endfunction

endpackage
