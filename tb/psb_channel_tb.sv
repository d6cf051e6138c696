// ----------------------------------------------------------------------------
// psb_channel_tb.sv : testbench of one channel partition at its ports
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module psb_channel_tb;

  import psb_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] BUS_FENCE  = 4'd3;
  localparam logic [3:0] BUS_TIMING = 4'd4;
  localparam logic [3:0] BUS_MODE   = 4'd5;
  localparam logic [3:0] BUS_ALIGN  = 4'd6;

  // Default timing set in core cycles, with the PHY at 1.25 core periods
  localparam int REFRESH_CYCLES = 350;
  localparam int READ_LATENCY   = 24;

  localparam int ROUNDS = 40;

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  string       test      = "align_order";
  realtime     period_ns = 1.0;
  realtime     limit_ns  = 300000.0;
  int unsigned seed      = 1;
  int unsigned random_state;
  int          cycles    = 0;
  bit          started   = 0;

  // --------------------------------------------------------------------------
  // Design and its surroundings
  // --------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;

  logic         scan_clk  = 1'b0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [2:0]   scan_in   = '0;
  logic [2:0]   scan_out;

  logic         bc_valid    = 1'b0;
  logic [255:0] bc_data     = '0;
  logic [63:0]  bc_cmd      = '0;
  logic         bc_rd_valid = 1'b0;
  logic [24:0]  bc_rd_addr  = '0;
  logic [7:0]   bc_rd_id    = '0;
  logic         bc_rd_last  = 1'b0;

  logic         rt_valid;
  logic [255:0] rt_data;
  logic [8:0]   rt_tag;
  logic         rt_err;
  logic         rt_grant = 1'b0;

  logic         st_ready;
  logic         st_reset;
  logic [2:0]   st_level;
  logic         st_credit;
  logic         st_refresh_due;
  logic         st_need_timing;
  logic         st_error;
  logic         st_drop;
  logic         st_parity_err;

  logic         dfi_clk;
  logic         dfi_rst_n;
  logic         dfi_clk_fwd;
  logic [287:0] phy_wdata;
  logic [39:0]  phy_cmd;
  logic         rd_clk;
  logic         rd_rst_n;
  logic [287:0] phy_rdata;
  logic [1:0]   phy_rvalid;

  psb_channel dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bc_valid        (bc_valid),
    .bc_data         (bc_data),
    .bc_cmd          (bc_cmd),
    .bc_rd_valid     (bc_rd_valid),
    .bc_rd_addr      (bc_rd_addr),
    .bc_rd_id        (bc_rd_id),
    .bc_rd_last      (bc_rd_last),
    .rt_valid        (rt_valid),
    .rt_data         (rt_data),
    .rt_tag          (rt_tag),
    .rt_err          (rt_err),
    .rt_grant        (rt_grant),
    .st_ready        (st_ready),
    .st_reset        (st_reset),
    .st_level        (st_level),
    .st_credit       (st_credit),
    .st_refresh_due  (st_refresh_due),
    .st_need_timing  (st_need_timing),
    .st_error        (st_error),
    .st_drop         (st_drop),
    .st_parity_err   (st_parity_err),
    .phy_dfi_clk     (dfi_clk),
    .phy_dfi_rst_n   (dfi_rst_n),
    .phy_dfi_clk_fwd (dfi_clk_fwd),
    .phy_wdata       (phy_wdata),
    .phy_cmd         (phy_cmd),
    .phy_rd_clk      (rd_clk),
    .phy_rd_rst_n    (rd_rst_n),
    .phy_rdata       (phy_rdata),
    .phy_rvalid      (phy_rvalid)
  );

  psb_phy_model #(.CHANNEL(0)) u_phy (
    .dfi_clk     (dfi_clk),
    .dfi_rst_n   (dfi_rst_n),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .dfi_clk_fwd (dfi_clk_fwd),
    .wdata       (phy_wdata),
    .cmd         (phy_cmd),
    .rdata       (phy_rdata),
    .rvalid      (phy_rvalid)
  );

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  initial begin
    #0.02;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycles++;

  // --------------------------------------------------------------------------
  // Credits and read return
  // --------------------------------------------------------------------------

  int          credits_taken    = 0;
  int          credits_returned = 0;
  logic [24:0] read_addr [$];
  logic [7:0]  read_id   [$];
  logic [7:0]  next_id   = '0;
  int          beats     = 0;

  // The credit count restarts with every core reset, as the top's does.
  always @(posedge core_clk)
    if (started && core_rst_n && st_credit === 1'b1)
      credits_returned++;

  function automatic void take_beat();
    logic [24:0] addr;
    logic [7:0]  id;
    if (read_addr.size() == 0) begin
      fail($sformatf("read beat with tag %03x and no open read", rt_tag));
      return;
    end
    addr = read_addr.pop_front();
    id   = read_id.pop_front();
    beats++;
    if (rt_tag !== {id, 1'b1} || rt_err !== 1'b0)
      fail($sformatf("read of %07x: tag %03x err %b, expected tag %03x err 0", addr, rt_tag, rt_err, {id, 1'b1}));
    else if (rt_data !== initial_beat(0, addr))
      fail($sformatf("read of %07x: data differs", addr));
  endfunction

  // Grant, never in two consecutive cycles
  always @(posedge core_clk) begin
    if (started && core_rst_n && rt_valid === 1'b1 && rt_grant)
      take_beat();
    rt_grant <= core_rst_n && rt_valid === 1'b1 && !rt_grant;
  end

  // --------------------------------------------------------------------------
  // Lane drive
  // --------------------------------------------------------------------------

  function automatic logic [255:0] default_set();
    logic [255:0] payload;
    payload = '0;
    payload[19:16] = 4'd2;
    payload[28:24] = 5'd8;
    payload[36:32] = 5'd6;
    payload[43:40] = 4'd1;
    payload[63:48] = 16'd3120;
    payload[73:64] = 10'd280;
    return payload;
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      BUS_FENCE:  return "FENCE";
      BUS_TIMING: return "TIMING";
      BUS_MODE:   return "MODE";
      BUS_ALIGN:  return "ALIGN";
      default:    return "none";
    endcase
  endfunction

  // One core cycle on both lanes, which change a quarter period after the
  // edge. Opcode 0 leaves the command lane idle. Each MODE adds its MRS to
  // the expected commands of the segment.
  task automatic drive(logic [3:0] opcode, logic [7:0] value, bit read, int segment);
    logic [63:0] word;
    logic [24:0] addr;
    addr = 25'(next_id) * 25'd37 + 25'h40;
    word = '0;
    word[3:0]   = opcode;
    word[38:31] = opcode == BUS_MODE ? value : 8'd0;
    word[63:56] = 8'h01;
    @(posedge core_clk);
    #(period_ns / 4.0);
    bc_valid    = opcode != 4'd0;
    bc_cmd      = opcode != 4'd0 ? word : '0;
    bc_data     = opcode == BUS_TIMING ? default_set() : '0;
    bc_rd_valid = read;
    bc_rd_addr  = read ? addr : '0;
    bc_rd_id    = read ? next_id : '0;
    bc_rd_last  = read;
    if (opcode != 4'd0)
      credits_taken++;
    if (read) begin
      credits_taken++;
      read_addr.push_back(addr);
      read_id.push_back(next_id);
      next_id++;
    end
    if (opcode == BUS_MODE) begin
      expected_list[expected_count] = '{valid: 8'h01, channels: 8'h01, segment: 8'(segment), opcode: 8'(CMD_MRS),
                                        op: value, addr: '0, beat: '0};
      segment_total[0][segment]++;
      expected_count++;
    end
  endtask

  task automatic lanes_idle(int count);
    repeat (count) drive(4'd0, 8'd0, 1'b0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Start and recovery
  // --------------------------------------------------------------------------

  // The bench plays the top's part after a reset: it waits for the
  // partition to leave reset and sends the default timing set.
  task automatic bring_up();
    int waited;
    repeat (8) @(posedge core_clk);
    waited = 0;
    while ((st_reset !== 1'b0 || st_need_timing !== 1'b1) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (st_reset !== 1'b0)
      fail("st_reset still 1 1000 core cycles after the resets");
    drive(BUS_TIMING, 8'd0, 1'b0, 0);
    lanes_idle(1);
    waited = 0;
    while ((st_need_timing !== 1'b0 || st_ready !== 1'b1) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (st_need_timing !== 1'b0 || st_ready !== 1'b1)
      fail($sformatf("timing set not acknowledged or channel not ready (st_need_timing %b, st_ready %b)",
                     st_need_timing, st_ready));
  endtask

  // A hung step is ended with a core reset, so the steps after it still run.
  // Its outstanding reads and MRS commands are given up.
  task automatic recover(int segment);
    #0.3 core_rst_n = 1'b0;
    cut[0][segment] = 1;
    repeat (24) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    credits_taken = 0;
    credits_returned = 0;
    read_addr.delete();
    read_id.delete();
    bring_up();
  endtask

  // --------------------------------------------------------------------------
  // Settling of a step
  // --------------------------------------------------------------------------

  // A step is over when every credit has returned, every read beat has been
  // taken, every MRS of the step has issued and st_ready is 1 again. The
  // bound allows t_rfc and 50 cycles more for each REF that the step can
  // cause (one for each ALIGN and one that falls due), 40 cycles for each
  // command or read (a read latency of 24 PHY cycles and the crossings, for
  // the MRS that waits for the beats of older reads), and 200 cycles for the
  // crossings and the ready report at the end.
  function automatic int settle_bound(int aligns, int commands);
    return 200 + (aligns + 1) * (REFRESH_CYCLES + 50) + 40 * commands;
  endfunction

  function automatic bit settled(int segment);
    return credits_returned == credits_taken && read_addr.size() == 0
           && segment_done[0][segment] == segment_total[0][segment] && st_ready === 1'b1;
  endfunction

  // Returns 1 when the step settled and each ALIGN was answered by a REF
  // (or dropped, within t_rfc of one).
  task automatic settle(string step, int segment, int aligns, int commands, int refreshes_before, output bit good);
    int bound;
    int waited;
    int taken;
    int returned;
    bound = settle_bound(aligns, commands);
    waited = 0;
    // st_ready may still show the report from before the step
    repeat (4) @(posedge core_clk);
    while (!settled(segment) && waited < bound) begin
      @(posedge core_clk);
      waited++;
    end
    good = settled(segment);
    taken = commands;
    returned = commands - (credits_taken - credits_returned);
    if (credits_returned != credits_taken)
      fail($sformatf("%s: %0d of %0d credits returned after %0d core cycles", step, returned, taken, bound));
    if (read_addr.size() != 0)
      fail($sformatf("%s: %0d read beats not returned after %0d core cycles", step, read_addr.size(), bound));
    if (segment_done[0][segment] != segment_total[0][segment])
      fail($sformatf("%s: %0d of %0d MRS issued after %0d core cycles", step, segment_done[0][segment],
                     segment_total[0][segment], bound));
    if (st_ready !== 1'b1)
      fail($sformatf("%s: st_ready still 0 %0d core cycles after the last command, channel never idle", step,
                     bound));
    // The step starts on st_ready, so at least t_rfc has passed since the
    // last REF, and its first ALIGN must issue one.
    if (aligns > 0 && refreshes[0] == refreshes_before) begin
      fail($sformatf("%s: no REF for %0d ALIGN within %0d core cycles", step, aligns, bound));
      good = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // ALIGN passed by a newer read
  // --------------------------------------------------------------------------

  // Three reads, a MODE, an ALIGN and a read, at cycles n to n + 6, on an
  // idle channel under the default set.
  task automatic align_behind_mode();
    int refreshes_before;
    bit good;
    refreshes_before = refreshes[0];
    drive(4'd0, 8'd0, 1'b1, 0);
    drive(4'd0, 8'd0, 1'b1, 0);
    drive(4'd0, 8'd0, 1'b1, 0);
    drive(BUS_MODE, 8'h5A, 1'b0, 0);
    drive(BUS_ALIGN, 8'd0, 1'b0, 0);
    lanes_idle(1);
    drive(4'd0, 8'd0, 1'b1, 0);
    lanes_idle(1);
    settle("reads, MODE, ALIGN, read", 0, 1, 6, refreshes_before, good);
    note($sformatf("ALIGN behind a MODE: %0d REF, %0d credits outstanding, st_ready %b",
                   refreshes[0] - refreshes_before, credits_taken - credits_returned, st_ready));
    if (!good)
      recover(0);
  endtask

  // --------------------------------------------------------------------------
  // Random mixes
  // --------------------------------------------------------------------------

  // Own xorshift, so every simulator sees the same mixes
  function automatic int unsigned random_below(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  function automatic logic [3:0] random_command();
    case (random_below(4))
      0:       return BUS_FENCE;
      1:       return BUS_TIMING;
      2:       return BUS_MODE;
      default: return BUS_ALIGN;
    endcase
  endfunction

  // Each round starts on an idle channel and sends 4 to 12 requests, reads
  // and commands, one lane or both in a cycle, with gaps of up to three
  // cycles. Twelve requests stay within the credits of the smallest queue
  // depth accepted.
  task automatic random_rounds();
    int hung;
    hung = 0;
    for (int round = 1; round <= ROUNDS; round++) begin
      int         requests;
      int         aligns;
      int         sent;
      int         refreshes_before;
      logic [3:0] opcode;
      bit         read;
      bit         good;
      string      mix;

      requests = 4 + random_below(9);
      aligns = 0;
      sent = 0;
      mix = "";
      refreshes_before = refreshes[0];
      while (sent < requests) begin
        case (random_below(3))
          0: begin
            opcode = 4'd0;
            read = 1'b1;
          end
          1: begin
            opcode = random_command();
            read = 1'b0;
          end
          default: begin
            opcode = random_command();
            read = sent + 1 < requests;
          end
        endcase
        if (opcode == BUS_ALIGN)
          aligns++;
        sent += (opcode != 4'd0) + read;
        mix = {mix, " ", opcode == 4'd0 ? "RD" : read ? {opcode_name(opcode), "+RD"} : opcode_name(opcode)};
        drive(opcode, 8'(random_below(256)), read, round);
        if (random_below(2) == 0)
          lanes_idle(random_below(4));
      end
      lanes_idle(1);
      settle($sformatf("round %0d of seed %0d", round, seed), round, aligns, sent, refreshes_before, good);
      if (!good) begin
        note($sformatf("round %0d sent%s", round, mix));
        hung++;
        recover(round);
      end
    end
    note($sformatf("%0d of %0d random rounds settled", ROUNDS - hung, ROUNDS));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    if (forwarded[0] < dfi_edges[0] - 2 || forwarded[0] > dfi_edges[0] + 2)
      fail($sformatf("%0d forwarded clock cycles against %0d dfi_clk cycles", forwarded[0], dfi_edges[0]));
    note($sformatf("%0d read beats taken, %0d REF and %0d MRS at the PHY", beats, refreshes[0], modes_seen[0]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "align_order";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h9E3779B9 + 32'h1;
    clear_state();
    core_period       = period_ns;
    dfi_period[0]     = period_ns * 1.25;
    rd_period[0]      = period_ns * 1.25;
    dfi_phase[0]      = period_ns * 0.3125;
    rd_phase[0]       = period_ns * 0.8125;
    rd_launch[0]      = period_ns * 0.375;
    read_latency[0]   = READ_LATENCY;
    t_ccd[0]          = 2;
    t_wtr[0]          = 8;
    t_rtw[0]          = 6;
    t_pim[0]          = 1;
    t_rfc[0]          = 280;
    foreach (expected_list[index])
      expected_list[index] = '0;
    expected_loaded = 1;
    $display("note: test %s, seed %0d, core period %0.3f ns", test, seed, period_ns);
    if (test != "align_order")
      fail($sformatf("unknown test %s", test));

    #0.3;
    repeat (24) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    started = 1;
    bring_up();

    align_behind_mode();
    random_rounds();
    lanes_idle(20);
    finish_run();
  end

  // A hung design ends each step at its bound, so the watchdog only catches
  // a bench that stops itself.
  initial begin
    wait (started);
    #(limit_ns - $realtime);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test, limit_ns));
    finish_run();
  end

endmodule
