// ----------------------------------------------------------------------------
// psb_bench_pkg.sv : shared types, settings and checks of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package psb_bench_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int CHANNELS      = 8;
  localparam int MAX_STEPS     = 4096;
  localparam int MAX_EXPECTED  = 20480;
  localparam int SEGMENTS      = 64;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [3:0] CMD_NOP = 4'd0;
  localparam logic [3:0] CMD_RD  = 4'd1;
  localparam logic [3:0] CMD_WR  = 4'd2;
  localparam logic [3:0] CMD_PIM = 4'd3;
  localparam logic [3:0] CMD_REF = 4'd4;
  localparam logic [3:0] CMD_MRS = 4'd5;

  // Step kinds of a case program
  localparam logic [7:0] STEP_END          = 8'h00;
  localparam logic [7:0] STEP_WRITE        = 8'h01;
  localparam logic [7:0] STEP_BEAT         = 8'h02;
  localparam logic [7:0] STEP_READ         = 8'h03;
  localparam logic [7:0] STEP_WAIT         = 8'h04;
  localparam logic [7:0] STEP_SYNC_READS   = 8'h05;
  localparam logic [7:0] STEP_SYNC_PHY     = 8'h06;
  localparam logic [7:0] STEP_MARK         = 8'h07;
  localparam logic [7:0] STEP_HOLD         = 8'h08;
  localparam logic [7:0] STEP_POLL         = 8'h09;
  localparam logic [7:0] STEP_FAULT        = 8'h0A;
  localparam logic [7:0] STEP_CHECK_TIMING = 8'h0B;
  localparam logic [7:0] STEP_AFTER_MODE   = 8'h0C;
  localparam logic [7:0] STEP_BEGIN        = 8'hA5;

  // Step flags
  localparam int FLAG_CHECK_RESP = 0;
  localparam int FLAG_WAIT       = 1;
  localparam int FLAG_ERROR_OK   = 2;
  localparam int FLAG_NO_WAIT    = 3;

  // PHY read faults
  localparam int FAULT_DATA   = 1;
  localparam int FAULT_PARITY = 2;
  localparam int FAULT_RVALID = 3;

  // R back-pressure patterns of the NoC manager
  localparam int READY_PERCENT   = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_RUNS      = 2;
  localparam int READY_RANDOM    = 3;

  // --------------------------------------------------------------------------
  // File records
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [23:0]  pad;
    logic [7:0]   kind;
    logic [7:0]   flags;
    logic [7:0]   aux;
    logic [39:0]  addr;
    logic [7:0]   len;
    logic [7:0]   id;
    logic [7:0]   size;
    logic [7:0]   burst;
    logic [7:0]   resp;
    logic [31:0]  count;
    logic [31:0]  strb;
    logic [255:0] mask;
    logic [255:0] data;
  } step_t;

  typedef struct packed {
    logic [7:0]   valid;
    logic [7:0]   channels;
    logic [7:0]   segment;
    logic [7:0]   opcode;
    logic [7:0]   op;
    logic [31:0]  addr;
    logic [287:0] beat;
  } expected_t;

  typedef struct {
    logic [255:0] data;
    logic [255:0] mask;
    logic [1:0]   resp;
    logic         last;
    logic         error_ok;
  } read_beat_t;

  typedef struct {
    logic [39:0] addr;
    logic [7:0]  len;
    logic [7:0]  id;
    logic [2:0]  size;
    logic [1:0]  burst;
  } request_t;

  // --------------------------------------------------------------------------
  // Run state shared by the bench parts
  // --------------------------------------------------------------------------

  int unsigned errors = 0;
  realtime     core_period = 1.0;

  expected_t   expected_list [MAX_EXPECTED];
  int          expected_count = 0;
  bit          expected_loaded = 0;

  // PHY clocking and read return, per channel
  realtime     dfi_period  [CHANNELS];
  realtime     dfi_phase   [CHANNELS];
  realtime     rd_period   [CHANNELS];
  realtime     rd_phase    [CHANNELS];
  realtime     rd_launch   [CHANNELS];
  int          read_latency[CHANNELS];
  bit          dfi_hold    [CHANNELS];
  realtime     dfi_slip    [CHANNELS];
  int          dfi_reset_request[CHANNELS];
  bit          dfi_reset_held   [CHANNELS];  // asserted at once, also with dfi_clk stopped
  int          rd_reset_request [CHANNELS];

  // Timing set that the PHY model holds each channel to
  int          t_ccd[CHANNELS];
  int          t_wtr[CHANNELS];
  int          t_rtw[CHANNELS];
  int          t_pim[CHANNELS];
  int          t_rfc[CHANNELS];

  // Stream checking mode
  bit          by_address [CHANNELS];
  bit          excused    [CHANNELS][SEGMENTS];
  bit          gap_refresh[CHANNELS];

  // Streams ended early on a channel, whose remaining commands must never
  // reach its PHY
  bit          cut        [CHANNELS][SEGMENTS];

  // One-shot read faults
  logic [24:0] fault_addr[CHANNELS];
  int          fault_kind[CHANNELS];

  // What each PHY model saw
  int          beats_seen   [CHANNELS];
  int          reads_seen   [CHANNELS];
  int          refreshes    [CHANNELS];
  int          modes_seen   [CHANNELS];
  int          gaps         [CHANNELS];
  int          reads_pending[CHANNELS];
  int          segment_total[CHANNELS][SEGMENTS];
  int          segment_done [CHANNELS][SEGMENTS];
  int          dfi_edges    [CHANNELS];
  int          forwarded    [CHANNELS];
  realtime     first_beat   [CHANNELS];
  realtime     last_beat    [CHANNELS];
  int          mismatches   [CHANNELS];
  int          phy_cycle    [CHANNELS];
  int          ref_cycle    [CHANNELS];
  realtime     ref_time     [CHANNELS];

  // Refresh interval watch, in dfi cycles from one REF to the next
  bit          ref_watch    [CHANNELS];
  int          ref_least    [CHANNELS];
  int          ref_most     [CHANNELS];

  // Channels on which only NOP and REF may appear
  bit          quiet        [CHANNELS];

  // A read that must reach the PHY after a given number of MRS commands
  logic [24:0] after_mode_addr [CHANNELS];
  int          after_mode_count[CHANNELS];

  // Gate-level runs start from random values, so every shared variable is
  // set here before the clocks start.
  function automatic void clear_state();
    expected_count = 0;
    expected_loaded = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dfi_hold[channel]          = 0;
      dfi_slip[channel]          = 0.0;
      dfi_reset_request[channel] = 0;
      dfi_reset_held[channel]    = 0;
      rd_reset_request[channel]  = 0;
      by_address[channel]        = 0;
      gap_refresh[channel]       = 0;
      fault_addr[channel]        = '0;
      fault_kind[channel]        = 0;
      beats_seen[channel]        = 0;
      reads_seen[channel]        = 0;
      refreshes[channel]         = 0;
      modes_seen[channel]        = 0;
      gaps[channel]              = 0;
      reads_pending[channel]     = 0;
      dfi_edges[channel]         = 0;
      forwarded[channel]         = 0;
      first_beat[channel]        = 0.0;
      last_beat[channel]         = 0.0;
      mismatches[channel]        = 0;
      phy_cycle[channel]         = 0;
      ref_cycle[channel]         = 0;
      ref_time[channel]          = 0.0;
      ref_watch[channel]         = 0;
      ref_least[channel]         = 0;
      ref_most[channel]          = 0;
      quiet[channel]             = 0;
      after_mode_addr[channel]   = '0;
      after_mode_count[channel]  = 0;
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        excused[channel][segment]       = 0;
        cut[channel][segment]           = 0;
        segment_total[channel][segment] = 0;
        segment_done[channel][segment]  = 0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("note %0.3f ns: %s", $realtime, what);
  endfunction

  // --------------------------------------------------------------------------
  // Data formats
  // --------------------------------------------------------------------------

  function automatic logic [287:0] phy_beat(logic [255:0] data);
    logic [287:0] beat;
    for (int lane = 0; lane < 8; lane++) begin
      beat[36 * lane +: 32] = data[32 * lane +: 32];
      for (int part = 0; part < 4; part++)
        beat[36 * lane + 32 + part] = ^data[32 * lane + 8 * part +: 8];
    end
    return beat;
  endfunction

  function automatic logic [255:0] beat_data(logic [287:0] beat);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++)
      data[32 * lane +: 32] = beat[36 * lane +: 32];
    return data;
  endfunction

  // HBM content before any write, the same as the reference model's
  function automatic logic [255:0] initial_beat(int channel, logic [24:0] addr);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = (32'(channel) << 28) | (32'(addr) << 3) | 32'(word);
    return data;
  endfunction

  function automatic logic [39:0] hbm_addr(int channel, logic [24:0] beat);
    return (40'd1 << 39) | (40'(beat[24:7]) << 15) | (40'(channel) << 12) | (40'(beat[6:0]) << 5);
  endfunction

  function automatic logic [39:0] config_addr(int row);
    return (40'd1 << 16) | (40'(row) << 5);
  endfunction

  // PIM operation 0 writes, every other operation XORs the beat into memory
  function automatic logic [255:0] apply_command(logic [255:0] old, logic [3:0] opcode, logic [7:0] op,
                                                 logic [255:0] data);
    if (opcode == CMD_PIM && op != 8'd0)
      return old ^ data;
    return data;
  endfunction

endpackage
