// ----------------------------------------------------------------------------
// psb_tb.sv : self-checking top-level testbench of psb_top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module psb_tb;

  import psb_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  string   test        = "staging";
  realtime period_ns   = 1.0;
  int      test_index  = 0;
  realtime limit_ns    = 40000.0;
  int      mark_reached = 0;
  bit      released [16];
  int      cycles      = 0;
  bit      started     = 0;
  bit      verbose     = 0;
  bit      actions_done = 0;

  // --------------------------------------------------------------------------
  // Design and its surroundings
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;

  logic         noc_awvalid;
  logic         noc_awready;
  logic [7:0]   noc_awid;
  logic [39:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic [2:0]   noc_awsize;
  logic [1:0]   noc_awburst;
  logic         noc_wvalid;
  logic         noc_wready;
  logic [255:0] noc_wdata;
  logic [31:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_bvalid;
  logic         noc_bready;
  logic [7:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         noc_arvalid;
  logic         noc_arready;
  logic [7:0]   noc_arid;
  logic [39:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic [2:0]   noc_arsize;
  logic [1:0]   noc_arburst;
  logic         noc_rvalid;
  logic         noc_rready;
  logic [7:0]   noc_rid;
  logic [255:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;

  logic [7:0]   dfi_clk;
  logic [7:0]   dfi_rst_n;
  logic [7:0]   dfi_clk_fwd;
  logic [287:0] phy_wdata  [8];
  logic [39:0]  phy_cmd    [8];
  logic [7:0]   rd_clk;
  logic [7:0]   rd_rst_n;
  logic [287:0] phy_rdata  [8];
  logic [1:0]   phy_rvalid [8];

  logic         scan_clk  = 1'b0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [24:0]  scan_in   = '0;
  logic [24:0]  scan_out;

  psb_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),

    .noc_awvalid      (noc_awvalid),
    .noc_awready      (noc_awready),
    .noc_awid         (noc_awid),
    .noc_awaddr       (noc_awaddr),
    .noc_awlen        (noc_awlen),
    .noc_awsize       (noc_awsize),
    .noc_awburst      (noc_awburst),
    .noc_wvalid       (noc_wvalid),
    .noc_wready       (noc_wready),
    .noc_wdata        (noc_wdata),
    .noc_wstrb        (noc_wstrb),
    .noc_wlast        (noc_wlast),
    .noc_bvalid       (noc_bvalid),
    .noc_bready       (noc_bready),
    .noc_bid          (noc_bid),
    .noc_bresp        (noc_bresp),
    .noc_arvalid      (noc_arvalid),
    .noc_arready      (noc_arready),
    .noc_arid         (noc_arid),
    .noc_araddr       (noc_araddr),
    .noc_arlen        (noc_arlen),
    .noc_arsize       (noc_arsize),
    .noc_arburst      (noc_arburst),
    .noc_rvalid       (noc_rvalid),
    .noc_rready       (noc_rready),
    .noc_rid          (noc_rid),
    .noc_rdata        (noc_rdata),
    .noc_rresp        (noc_rresp),
    .noc_rlast        (noc_rlast),

    .phy0_dfi_clk     (dfi_clk[0]),
    .phy0_dfi_rst_n   (dfi_rst_n[0]),
    .phy0_dfi_clk_fwd (dfi_clk_fwd[0]),
    .phy0_wdata       (phy_wdata[0]),
    .phy0_cmd         (phy_cmd[0]),
    .phy0_rd_clk      (rd_clk[0]),
    .phy0_rd_rst_n    (rd_rst_n[0]),
    .phy0_rdata       (phy_rdata[0]),
    .phy0_rvalid      (phy_rvalid[0]),

    .phy1_dfi_clk     (dfi_clk[1]),
    .phy1_dfi_rst_n   (dfi_rst_n[1]),
    .phy1_dfi_clk_fwd (dfi_clk_fwd[1]),
    .phy1_wdata       (phy_wdata[1]),
    .phy1_cmd         (phy_cmd[1]),
    .phy1_rd_clk      (rd_clk[1]),
    .phy1_rd_rst_n    (rd_rst_n[1]),
    .phy1_rdata       (phy_rdata[1]),
    .phy1_rvalid      (phy_rvalid[1]),

    .phy2_dfi_clk     (dfi_clk[2]),
    .phy2_dfi_rst_n   (dfi_rst_n[2]),
    .phy2_dfi_clk_fwd (dfi_clk_fwd[2]),
    .phy2_wdata       (phy_wdata[2]),
    .phy2_cmd         (phy_cmd[2]),
    .phy2_rd_clk      (rd_clk[2]),
    .phy2_rd_rst_n    (rd_rst_n[2]),
    .phy2_rdata       (phy_rdata[2]),
    .phy2_rvalid      (phy_rvalid[2]),

    .phy3_dfi_clk     (dfi_clk[3]),
    .phy3_dfi_rst_n   (dfi_rst_n[3]),
    .phy3_dfi_clk_fwd (dfi_clk_fwd[3]),
    .phy3_wdata       (phy_wdata[3]),
    .phy3_cmd         (phy_cmd[3]),
    .phy3_rd_clk      (rd_clk[3]),
    .phy3_rd_rst_n    (rd_rst_n[3]),
    .phy3_rdata       (phy_rdata[3]),
    .phy3_rvalid      (phy_rvalid[3]),

    .phy4_dfi_clk     (dfi_clk[4]),
    .phy4_dfi_rst_n   (dfi_rst_n[4]),
    .phy4_dfi_clk_fwd (dfi_clk_fwd[4]),
    .phy4_wdata       (phy_wdata[4]),
    .phy4_cmd         (phy_cmd[4]),
    .phy4_rd_clk      (rd_clk[4]),
    .phy4_rd_rst_n    (rd_rst_n[4]),
    .phy4_rdata       (phy_rdata[4]),
    .phy4_rvalid      (phy_rvalid[4]),

    .phy5_dfi_clk     (dfi_clk[5]),
    .phy5_dfi_rst_n   (dfi_rst_n[5]),
    .phy5_dfi_clk_fwd (dfi_clk_fwd[5]),
    .phy5_wdata       (phy_wdata[5]),
    .phy5_cmd         (phy_cmd[5]),
    .phy5_rd_clk      (rd_clk[5]),
    .phy5_rd_rst_n    (rd_rst_n[5]),
    .phy5_rdata       (phy_rdata[5]),
    .phy5_rvalid      (phy_rvalid[5]),

    .phy6_dfi_clk     (dfi_clk[6]),
    .phy6_dfi_rst_n   (dfi_rst_n[6]),
    .phy6_dfi_clk_fwd (dfi_clk_fwd[6]),
    .phy6_wdata       (phy_wdata[6]),
    .phy6_cmd         (phy_cmd[6]),
    .phy6_rd_clk      (rd_clk[6]),
    .phy6_rd_rst_n    (rd_rst_n[6]),
    .phy6_rdata       (phy_rdata[6]),
    .phy6_rvalid      (phy_rvalid[6]),

    .phy7_dfi_clk     (dfi_clk[7]),
    .phy7_dfi_rst_n   (dfi_rst_n[7]),
    .phy7_dfi_clk_fwd (dfi_clk_fwd[7]),
    .phy7_wdata       (phy_wdata[7]),
    .phy7_cmd         (phy_cmd[7]),
    .phy7_rd_clk      (rd_clk[7]),
    .phy7_rd_rst_n    (rd_rst_n[7]),
    .phy7_rdata       (phy_rdata[7]),
    .phy7_rvalid      (phy_rvalid[7]),

    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_phy
    psb_phy_model #(.CHANNEL(channel)) u_phy (
      .dfi_clk     (dfi_clk[channel]),
      .dfi_rst_n   (dfi_rst_n[channel]),
      .rd_clk      (rd_clk[channel]),
      .rd_rst_n    (rd_rst_n[channel]),
      .dfi_clk_fwd (dfi_clk_fwd[channel]),
      .wdata       (phy_wdata[channel]),
      .cmd         (phy_cmd[channel]),
      .rdata       (phy_rdata[channel]),
      .rvalid      (phy_rvalid[channel])
    );
  end

  psb_noc_manager u_noc (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .awvalid    (noc_awvalid),
    .awready    (noc_awready),
    .awid       (noc_awid),
    .awaddr     (noc_awaddr),
    .awlen      (noc_awlen),
    .awsize     (noc_awsize),
    .awburst    (noc_awburst),
    .wvalid     (noc_wvalid),
    .wready     (noc_wready),
    .wdata      (noc_wdata),
    .wstrb      (noc_wstrb),
    .wlast      (noc_wlast),
    .bvalid     (noc_bvalid),
    .bready     (noc_bready),
    .bid        (noc_bid),
    .bresp      (noc_bresp),
    .arvalid    (noc_arvalid),
    .arready    (noc_arready),
    .arid       (noc_arid),
    .araddr     (noc_araddr),
    .arlen      (noc_arlen),
    .arsize     (noc_arsize),
    .arburst    (noc_arburst),
    .rvalid     (noc_rvalid),
    .rready     (noc_rready),
    .rid        (noc_rid),
    .rdata      (noc_rdata),
    .rresp      (noc_rresp),
    .rlast      (noc_rlast)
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

`ifdef RETURN_RUNS
  // --------------------------------------------------------------------------
  // Partition return ports
  // --------------------------------------------------------------------------

  // The rt_ ports are pins of the hardened partitions, so these names stand
  // in the RTL and in the top's netlists alike.
  localparam int RETURN_WAIT_BOUND = 16;

  logic [7:0] rt_valid;
  logic [7:0] rt_grant;

  assign rt_valid = {dut.u_ch7.rt_valid, dut.u_ch6.rt_valid, dut.u_ch5.rt_valid, dut.u_ch4.rt_valid,
                     dut.u_ch3.rt_valid, dut.u_ch2.rt_valid, dut.u_ch1.rt_valid, dut.u_ch0.rt_valid};
  assign rt_grant = {dut.u_ch7.rt_grant, dut.u_ch6.rt_grant, dut.u_ch5.rt_grant, dut.u_ch4.rt_grant,
                     dut.u_ch3.rt_grant, dut.u_ch2.rt_grant, dut.u_ch1.rt_grant, dut.u_ch0.rt_grant};

  int         return_cycle = 0;
  logic [7:0] grant_before = '0;
  logic [7:0] taken_before = '0;
  int         rt_taken     [CHANNELS];
  int         offer_start  [CHANNELS];
  bit         offer_ready  [CHANNELS];
  int         wait_worst   [CHANNELS];
  int         wait_samples [CHANNELS];

  initial
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rt_taken[channel]     = 0;
      offer_start[channel]  = -1;
      offer_ready[channel]  = 0;
      wait_worst[channel]   = 0;
      wait_samples[channel] = 0;
    end

  // A beat stands offered from the first cycle in which rt_valid is 1,
  // except the cycle after a transfer, which still shows the old beat. Its
  // wait counts only while noc_rready stays 1.
  always @(posedge core_clk) begin
    return_cycle++;
    if (started) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (rt_grant[channel] && grant_before[channel])
          fail($sformatf("ch%0d: rt_grant at 1 in two consecutive cycles", channel));

        if (rt_valid[channel] && !taken_before[channel] && offer_start[channel] < 0) begin
          offer_start[channel] = return_cycle;
          offer_ready[channel] = 1;
        end
        if (noc_rready !== 1'b1)
          offer_ready[channel] = 0;

        if (rt_valid[channel] && rt_grant[channel]) begin
          rt_taken[channel]++;
          if (offer_start[channel] >= 0 && offer_ready[channel]) begin
            wait_samples[channel]++;
            if (return_cycle - offer_start[channel] > wait_worst[channel])
              wait_worst[channel] = return_cycle - offer_start[channel];
          end
          offer_start[channel] = -1;
        end else if (!rt_valid[channel]) begin
          offer_start[channel] = -1;
        end
      end
    end
    grant_before = rt_grant;
    taken_before = rt_valid & rt_grant;
  end
`endif

`ifdef RETURN_RUNS
  // --------------------------------------------------------------------------
  // Broadcast latency
  // --------------------------------------------------------------------------

  // Core cycles from the edge on which a staging bank captures a read address
  // to the edge on which each channel's write FIFO takes the beat, paired by
  // the beat's data. Both are sampled at the falling edge before the rising
  // edge that acts on them. +latency_shift=N moves channel 7's write edges
  // by N cycles, so that the check can be seen to fail.
  localparam int LATENCY_BOUND = 7;

  typedef struct {
    int           cycle;
    logic [255:0] data;
    int           written;
    int           writer;
  } stage_read_t;

  stage_read_t  stage_reads [$];
  int           read_cycle    = -1;
  int           read_bank     = 0;
  int           latency_shift = 0;
  int           latency_least = 0;
  int           latency_most  = 0;
  int           read_next     [CHANNELS];
  int           latency_beats [CHANNELS];

  logic [3:0]   bank_reading;
  logic [255:0] bank_data [4];
  logic [7:0]   fifo_push;
  logic [287:0] fifo_beat [CHANNELS];

  assign bank_reading[0] = |dut.g_bank[0].u_bank.slice_enable && !(|dut.g_bank[0].u_bank.slice_write);
  assign bank_reading[1] = |dut.g_bank[1].u_bank.slice_enable && !(|dut.g_bank[1].u_bank.slice_write);
  assign bank_reading[2] = |dut.g_bank[2].u_bank.slice_enable && !(|dut.g_bank[2].u_bank.slice_write);
  assign bank_reading[3] = |dut.g_bank[3].u_bank.slice_enable && !(|dut.g_bank[3].u_bank.slice_write);
  assign bank_data[0] = dut.g_bank[0].u_bank.read_data;
  assign bank_data[1] = dut.g_bank[1].u_bank.read_data;
  assign bank_data[2] = dut.g_bank[2].u_bank.read_data;
  assign bank_data[3] = dut.g_bank[3].u_bank.read_data;

  assign fifo_push = {dut.u_ch7.u_wr_fifo.push, dut.u_ch6.u_wr_fifo.push, dut.u_ch5.u_wr_fifo.push,
                      dut.u_ch4.u_wr_fifo.push, dut.u_ch3.u_wr_fifo.push, dut.u_ch2.u_wr_fifo.push,
                      dut.u_ch1.u_wr_fifo.push, dut.u_ch0.u_wr_fifo.push};
  assign fifo_beat[0] = dut.u_ch0.u_wr_fifo.beat_in;
  assign fifo_beat[1] = dut.u_ch1.u_wr_fifo.beat_in;
  assign fifo_beat[2] = dut.u_ch2.u_wr_fifo.beat_in;
  assign fifo_beat[3] = dut.u_ch3.u_wr_fifo.beat_in;
  assign fifo_beat[4] = dut.u_ch4.u_wr_fifo.beat_in;
  assign fifo_beat[5] = dut.u_ch5.u_wr_fifo.beat_in;
  assign fifo_beat[6] = dut.u_ch6.u_wr_fifo.beat_in;
  assign fifo_beat[7] = dut.u_ch7.u_wr_fifo.beat_in;

  initial begin
    if (!$value$plusargs("latency_shift=%d", latency_shift))
      latency_shift = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_next[channel]     = 0;
      latency_beats[channel] = 0;
    end
  end

  // A beat is paired with the channel's next staging read of the same data,
  // which skips the staging reads of the NoC.
  function automatic void time_beat(int channel, int cycle, logic [255:0] data);
    int index;
    int latency;

    index = read_next[channel];
    while (index < stage_reads.size() && stage_reads[index].data != data)
      index++;
    if (index >= stage_reads.size()) begin
      fail($sformatf("ch%0d: write FIFO beat at cycle %0d follows no staging read", channel, cycle));
      return;
    end
    read_next[channel] = index + 1;

    latency = cycle - stage_reads[index].cycle;
    latency_beats[channel]++;
    if (latency > latency_most)
      latency_most = latency;
    if (latency < latency_least || latency_least == 0)
      latency_least = latency;
    if (latency > LATENCY_BOUND)
      fail($sformatf("ch%0d: beat written to the write FIFO %0d cycles after its staging read, at most %0d allowed",
                     channel, latency, LATENCY_BOUND));

    if (stage_reads[index].written < 0) begin
      stage_reads[index].written = cycle;
      stage_reads[index].writer = channel;
    end else if (stage_reads[index].written != cycle) begin
      fail($sformatf("staging read of cycle %0d reached the write FIFO of ch%0d at cycle %0d and of ch%0d at %0d",
                     stage_reads[index].cycle, stage_reads[index].writer, stage_reads[index].written, channel,
                     cycle));
    end
  endfunction

  always @(negedge core_clk) begin
    if (read_cycle == cycles)
      stage_reads.push_back('{cycle: read_cycle, data: bank_data[read_bank], written: -1, writer: -1});
    for (int bank = 0; bank < 4; bank++)
      if (bank_reading[bank]) begin
        read_cycle = cycles + 1;
        read_bank = bank;
      end
    if (started)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (fifo_push[channel])
          time_beat(channel, cycles + 1 + (channel == CHANNELS - 1 ? latency_shift : 0),
                    beat_data(fifo_beat[channel]));
  end

  task automatic check_latency();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (latency_beats[channel] == 0)
        fail($sformatf("ch%0d: no stream beat reached its write FIFO, so the broadcast latency was not measured",
                       channel));
    note($sformatf("broadcast latency %0d to %0d core cycles over %0d beats per channel", latency_least,
                   latency_most, latency_beats[0]));
    $display("FIGURE broadcast_latency_cycles %0d", latency_most);
  endtask
`endif

  // --------------------------------------------------------------------------
  // Settings of each run
  // --------------------------------------------------------------------------

  // Every run gets its own dfi and rd phase for each channel, and its own
  // read latency, launch delay and NoC back-pressure. PHY edges and launch
  // times lie on a 125 ps grid that core_clk edges never meet, because each
  // distinct event time costs a full evaluation of the design. The watchdog
  // budget, in core cycles, is about a quarter above the run's length, and
  // in the refresh and reset_core runs also covers the bounded waits that a
  // failing design runs into.
  function automatic void settings();
`ifdef RETURN_RUNS
    string names [15] = '{"staging", "reads", "fence", "workload", "phase", "stall", "refresh", "partial",
                          "reset_core", "reset_dfi", "reset_rd", "parity", "rready", "return_wait",
                          "reset_return"};
    int    latency [15] = '{12, 16, 10, 20, 24, 14, 18, 24, 20, 22, 24, 8, 16, 12, 20};
    real   launch  [15] = '{0.250, 0.375, 0.125, 0.250, 0.500, 0.125, 0.375, 0.250, 0.500, 0.250, 0.500, 0.125,
                            0.375, 0.125, 0.500};
    int    step    [15] = '{1, 3, 7, 9, 3, 1, 9, 7, 3, 7, 1, 9, 3, 7, 9};
    int    ready   [15] = '{100, 60, 100, 100, 100, 100, 100, 100, 85, 100, 100, 75, 100, 100, 100};
    int    budget  [15] = '{1000, 3300, 4200, 3700, 32000, 4100, 16000, 2500, 11000, 12000, 3400, 600, 4400, 1800,
                            2600};
`else
    string names [12] = '{"staging", "reads", "fence", "workload", "phase", "stall", "refresh", "partial",
                          "reset_core", "reset_dfi", "reset_rd", "parity"};
    int    latency [12] = '{12, 16, 10, 20, 24, 14, 18, 24, 20, 22, 24, 8};
    real   launch  [12] = '{0.250, 0.375, 0.125, 0.250, 0.500, 0.125, 0.375, 0.250, 0.500, 0.250, 0.500, 0.125};
    int    step    [12] = '{1, 3, 7, 9, 3, 1, 9, 7, 3, 7, 1, 9};
    int    ready   [12] = '{100, 60, 100, 100, 100, 100, 100, 100, 85, 100, 100, 75};
    int    budget  [12] = '{1000, 3300, 4200, 3700, 32000, 4100, 16000, 2500, 11000, 12000, 3400, 600};
`endif
    real   ppm;

    test_index = -1;
    foreach (names[index])
      if (names[index] == test)
        test_index = index;
    if (test_index < 0) begin
      fail($sformatf("unknown test %s", test));
      test_index = 0;
    end

    limit_ns = budget[test_index] * period_ns;
    ppm = test == "phase" ? 300.0 : 0.0;
    core_period = period_ns;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dfi_period[channel]   = period_ns * 1.25 * (1.0 - ppm * 1.0e-6);
      rd_period[channel]    = period_ns * 1.25;
      dfi_phase[channel]    = period_ns * (0.0625 + 0.125 * ((test_index + step[test_index] * channel) % 10));
      rd_phase[channel]     = period_ns * (0.0625 + 0.125 * ((test_index + step[test_index] * channel + 1 +
                                                              (3 * test_index) % 9) % 10));
      rd_launch[channel]    = period_ns * launch[test_index];
      read_latency[channel] = latency[test_index];
      t_ccd[channel] = 2;
      t_wtr[channel] = 8;
      t_rtw[channel] = 6;
      t_pim[channel] = 1;
      t_rfc[channel] = 280;
    end
    u_noc.rready_percent = ready[test_index];
    u_noc.bready_percent = ready[test_index];
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  step_t steps [MAX_STEPS];

  task automatic load_cases();
    string prefix;
    prefix = {"tests/cases/", test};
    foreach (steps[index])
      steps[index] = '0;
    foreach (expected_list[index])
      expected_list[index] = '0;
    $readmemh({prefix, ".steps"}, steps);
    $readmemh({prefix, ".phy"}, expected_list);

    if (steps[0].kind != STEP_BEGIN || steps[int'(steps[0].count) - 1].kind != STEP_END
        || steps[int'(steps[0].count) - 1].id != 8'hA5)
      fail($sformatf("%s.steps is missing or cut short", prefix));
    if (expected_list[0].valid != 8'hA5)
      fail($sformatf("%s.phy is missing", prefix));
    expected_count = int'(expected_list[0].addr) + 1;
    expected_list[0].valid = 8'h00;
    for (int index = 1; index < expected_count; index++) begin
      if (expected_list[index].valid != 8'h01)
        fail($sformatf("%s.phy entry %0d is missing", prefix, index));
      for (int channel = 0; channel < CHANNELS; channel++)
        if (expected_list[index].channels[channel])
          segment_total[channel][expected_list[index].segment]++;
    end
    expected_loaded = 1;
  endtask

  // --------------------------------------------------------------------------
  // Case program
  // --------------------------------------------------------------------------

  function automatic request_t request_of(step_t step);
    return '{addr: step.addr, len: step.len, id: step.id, size: step.size[2:0], burst: step.burst[1:0]};
  endfunction

  task automatic wait_phy(int upto, int limit);
    int waited;
    bit open;
    waited = 0;
    do begin
      open = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int segment = 0; segment <= upto; segment++)
          if (!excused[channel][segment] && segment_done[channel][segment] < segment_total[channel][segment])
            open = 1;
      if (open) begin
        @(posedge core_clk);
        waited++;
      end
    end while (open && waited < limit);
    if (open)
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int segment = 0; segment <= upto; segment++)
          if (!excused[channel][segment] && segment_done[channel][segment] < segment_total[channel][segment])
            fail($sformatf("ch%0d: %0d of %0d commands of segment %0d after %0d cycles", channel,
                           segment_done[channel][segment], segment_total[channel][segment], segment, limit));
  endtask

  task automatic poll(step_t step);
    request_t   request;
    read_beat_t beat;
    int         tries;
    bit         done;
    request = '{addr: step.addr, len: 8'd0, id: 8'hFE, size: 3'd5, burst: 2'b01};
    beat = '{data: '0, mask: '0, resp: OKAY, last: 1'b1, error_ok: 1'b0};
    tries = 0;
    done = 0;
    while (!done && tries < int'(step.count)) begin
      u_noc.read(request, '{beat});
      u_noc.wait_reads(2000);
      done = ((u_noc.last_rdata[8'hFE] ^ step.data) & step.mask) == '0;
      tries++;
      if (!done)
        repeat (step.aux) @(posedge core_clk);
    end
    if (!done)
      fail($sformatf("status row %0d reads %064x, expected %064x under mask %064x", step.addr[12:5],
                     u_noc.last_rdata[8'hFE], step.data, step.mask));
  endtask

  task automatic run_program();
    int             index;
    step_t          step;
    logic [255:0]   data [$];
    logic [31:0]    strb [$];
    read_beat_t     beats [$];
    bit             lost;

    index = 1;
    while (index < MAX_STEPS && steps[index].kind != STEP_END) begin
      step = steps[index];
      if (verbose)
        note($sformatf("step %0d kind %02x addr %010x len %0d id %02x", index, step.kind, step.addr, step.len,
                       step.id));
      index++;
      case (step.kind)
        STEP_WRITE: begin
          data.delete();
          strb.delete();
          for (int beat = 0; beat <= int'(step.len); beat++) begin
            data.push_back(steps[index].data);
            strb.push_back(steps[index].strb);
            index++;
          end
          u_noc.write(request_of(step), data, strb, step.resp[1:0], step.flags[FLAG_CHECK_RESP],
                      step.flags[FLAG_ERROR_OK], !step.flags[FLAG_NO_WAIT], lost);
          if (lost)
            fail($sformatf("write to %010x lost", step.addr));
        end

        STEP_READ: begin
          beats.delete();
          for (int beat = 0; beat <= int'(step.len); beat++) begin
            beats.push_back('{data: steps[index].data, mask: steps[index].mask, resp: steps[index].resp[1:0],
                              last: beat == int'(step.len), error_ok: steps[index].flags[FLAG_ERROR_OK]});
            index++;
          end
          u_noc.read(request_of(step), beats);
          if (step.flags[FLAG_WAIT])
            u_noc.wait_reads(int'(step.count));
        end

        STEP_WAIT:       repeat (step.count) @(posedge core_clk);
        STEP_SYNC_READS: u_noc.wait_reads(int'(step.count));
        STEP_SYNC_PHY:   wait_phy(int'(step.aux), int'(step.count));
        STEP_MARK:       mark_reached = int'(step.id);
        STEP_POLL:       poll(step);

        STEP_HOLD: begin
          while (!released[step.id])
            @(posedge core_clk);
        end

        STEP_CHECK_TIMING: u_noc.timing_packet(step.data, 1);

        STEP_AFTER_MODE: begin
          after_mode_addr[step.aux]  = step.addr[24:0];
          after_mode_count[step.aux] = modes_seen[step.aux] + 1;
        end

        STEP_FAULT: begin
          fault_addr[step.aux] = step.addr[24:0];
          fault_kind[step.aux] = int'(step.id);
        end

        default: begin
          fail($sformatf("step %0d has unknown kind %02x", index - 1, step.kind));
          return;
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Timed actions of the runs
  // --------------------------------------------------------------------------

  task automatic wait_mark(int mark);
    while (mark_reached < mark)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Reads of HBM beats that no stream of the run writes
  task automatic read_untouched(int channel, logic [24:0] first, int beats, logic [7:0] id, bit error_ok);
    request_t   request;
    read_beat_t expected [$];
    request = '{addr: hbm_addr(channel, first), len: 8'(beats - 1), id: id, size: 3'd5, burst: 2'b01};
    for (int beat = 0; beat < beats; beat++)
      expected.push_back('{data: initial_beat(channel, first + 25'(beat)), mask: '1, resp: OKAY,
                           last: beat == beats - 1, error_ok: error_ok});
    u_noc.read(request, expected);
  endtask

  // A read that the channel must answer SLVERR while it recovers
  task automatic read_refused(int channel, logic [24:0] first, int beats, logic [7:0] id);
    request_t   request;
    read_beat_t expected [$];
    request = '{addr: hbm_addr(channel, first), len: 8'(beats - 1), id: id, size: 3'd5, burst: 2'b01};
    for (int beat = 0; beat < beats; beat++)
      expected.push_back('{data: '0, mask: '0, resp: SLVERR, last: beat == beats - 1, error_ok: 1'b0});
    u_noc.read(request, expected);
  endtask

  task automatic measure_workload();
    realtime earliest;
    realtime latest;
    realtime first_latest;
    int      rate;
    int      lowest;

    earliest = first_beat[0];
    latest = last_beat[0];
    first_latest = first_beat[0];
    lowest = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (gaps[channel] != 0)
        fail($sformatf("ch%0d: workload stream has %0d gaps", channel, gaps[channel]));
      if (beats_seen[channel] < 2000)
        fail($sformatf("ch%0d: workload stream of %0d beats, 2000 needed", channel, beats_seen[channel]));
      earliest = first_beat[channel] < earliest ? first_beat[channel] : earliest;
      first_latest = first_beat[channel] > first_latest ? first_beat[channel] : first_latest;
      latest = last_beat[channel] > latest ? last_beat[channel] : latest;
      rate = int'($floor(beats_seen[channel] * 1000.0 * core_period / (last_beat[channel] - first_beat[channel])));
      lowest = channel == 0 || rate < lowest ? rate : lowest;
    end

    // Each channel sees its first beat on its own dfi edge, so identical
    // latency in core cycles shows as a spread below one PHY cycle.
    if (first_latest - earliest > dfi_period[0] + 0.001)
      fail($sformatf("first beats spread over %0.3f ns, more than one PHY cycle", first_latest - earliest));

    $display("FIGURE replay_beats_per_kcycle %0d", lowest);
    $display("FIGURE stream_first_ns %0d", int'($floor(earliest)));
    $display("FIGURE stream_last_ns %0d", int'($ceil(latest)));
    if (lowest < 800)
      fail($sformatf("replay rate %0d beats per kcycle, 800 needed", lowest));
  endtask

  // A 300 ppm slow dfi_clk adds 0.94 beats to the write FIFO level over the
  // longest stream. Channel 0 takes that drift at once, as one dfi_clk cycle
  // stretched by 1.0 ns in the middle of the stream.
  task automatic slip_channel();
    while (beats_seen[0] < 512)
      @(posedge core_clk);
    note("ch0: one dfi_clk cycle stretched by 1.0 ns");
    dfi_slip[0] = core_period;
  endtask

  int fast_gaps [CHANNELS];

  task automatic check_phase();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (fast_gaps[channel] != 0)
        fail($sformatf("ch%0d: stream has %0d gaps at a fast dfi clock", channel, fast_gaps[channel]));
  endtask

  // Channel 5 stalls alone in the first stream, and the other seven stall
  // together in the second, so every channel sets its own sticky error and
  // drops the rest of a stream. In the first stream channel 0's dfi_clk also
  // runs at the core rate for a while, so its write FIFO runs dry.
  task automatic stall_channel();
    localparam int STALLED = 5;
    localparam int DRAINED = 0;
    int start;

    wait_mark(1);
    while (beats_seen[STALLED] < 120)
      @(posedge core_clk);
    note($sformatf("ch%0d: dfi_clk stopped for 12 cycles", STALLED));
    dfi_hold[STALLED] = 1;
    #(12 * dfi_period[STALLED]);
    dfi_hold[STALLED] = 0;

    while (beats_seen[DRAINED] < 200)
      @(posedge core_clk);
    note($sformatf("ch%0d: dfi_clk at the core rate for 24 cycles", DRAINED));
    dfi_period[DRAINED] = core_period;
    #(24 * core_period);
    dfi_period[DRAINED] = 1.25 * core_period;

    // About 40 beats of the 128-beat stream are left to drop at each
    // stalled channel's input, more than its queue credits, so a dropped
    // beat that returned no credit would stop the next stream.
    wait_mark(2);
    for (int channel = 0; channel < CHANNELS; channel++)
      by_address[channel] = 1;
    start = beats_seen[0];
    while (beats_seen[0] < start + 80)
      @(posedge core_clk);
    note($sformatf("dfi_clk of every channel but ch%0d stopped for 12 cycles", STALLED));
    for (int channel = 0; channel < CHANNELS; channel++)
      dfi_hold[channel] = channel != STALLED;
    #(12 * dfi_period[0]);
    for (int channel = 0; channel < CHANNELS; channel++)
      dfi_hold[channel] = 0;
  endtask

  // Channel 2's dfi_clk stops in a stream to every channel once the given
  // number of its beats are at its PHY. The PHY asserts the dfi reset 250
  // core cycles later, runs the clock again 5 core cycles after that and
  // releases the reset after 16 of its cycles, the shortest case that the
  // interface allows. The beats before the stop are matched by address, so
  // none may be wrong or repeated, and none of the stream may follow the
  // reset.
  task automatic stop_and_reset(int mark, int segment, int beats_before);
    localparam int STOPPED = 2;
    int start;

    wait_mark(mark);
    start = beats_seen[STOPPED];
    while (beats_seen[STOPPED] < start + beats_before)
      @(posedge core_clk);
    note($sformatf("ch%0d: dfi_clk stopped in a stream, %0d of its %0d beats at its PHY", STOPPED,
                   segment_done[STOPPED][segment], segment_total[STOPPED][segment]));
    dfi_hold[STOPPED] = 1;
    excused[STOPPED][segment] = 1;

    wait_cycles(250);
    #0.3 dfi_reset_held[STOPPED] = 1;
    note($sformatf("ch%0d: dfi reset asserted with dfi_clk stopped, %0d beats of the stream at its PHY", STOPPED,
                   segment_done[STOPPED][segment]));
    wait_cycles(5);
    dfi_hold[STOPPED] = 0;

    // phy_cmd is not defined until the reset has acted, so only later
    // commands of the stream count as leaks
    repeat (4) @(posedge dfi_clk[STOPPED]);
    cut[STOPPED][segment] = 1;
    repeat (12) @(posedge dfi_clk[STOPPED]);
    #0.4 dfi_reset_held[STOPPED] = 0;
    released[mark] = 1;
  endtask

  task automatic check_refresh();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (gaps[channel] == 0)
        fail($sformatf("ch%0d: no refresh fell inside a stream", channel));
      if (refreshes[channel] == 0)
        fail($sformatf("ch%0d: no refresh command seen", channel));
    end
  endtask

  // Read rate of a group of IDs on the R channel, from the first to the last
  // beat, in beats per 1,000 core cycles
  function automatic int read_rate(int first_id, int ids);
    realtime earliest;
    realtime latest;
    int      count;
    earliest = u_noc.first_by_id[first_id];
    latest = 0.0;
    count = 0;
    for (int id = first_id; id < first_id + ids; id++) begin
      earliest = u_noc.first_by_id[id] < earliest ? u_noc.first_by_id[id] : earliest;
      latest = u_noc.last_by_id[id] > latest ? u_noc.last_by_id[id] : latest;
      count += u_noc.beats_by_id[id];
    end
    return int'($floor((count - 1) * 1000.0 * core_period / (latest - earliest)));
  endfunction

  function automatic int beats_of(int first_id, int ids);
    int count;
    count = 0;
    for (int id = first_id; id < first_id + ids; id++)
      count += u_noc.beats_by_id[id];
    return count;
  endfunction

  // Reads to idle channels 4 to 7 while a stream holds channels 0 to 3,
  // then reads on all channels at the planned PHY latency.
  task automatic partial_reads();
    int streamed;
    int rate;

    wait_mark(1);
    while (beats_seen[0] < 16)
      @(posedge core_clk);
    for (int burst = 0; burst < 8; burst++)
      for (int channel = 4; channel < 8; channel++)
        read_untouched(channel, 25'h0004000 + 25'(burst * 8), 8, 8'(channel), 0);
    read_untouched(0, 25'h0004100, 4, 8'h10, 0);
    read_untouched(2, 25'h0004100, 4, 8'h12, 0);
    while (beats_of(4, 4) < 256)
      @(posedge core_clk);
    rate = read_rate(4, 4);
    $display("FIGURE idle_read_beats_per_kcycle %0d", rate);
    streamed = beats_seen[0];
    wait_cycles(10);
    if (beats_seen[0] == streamed)
      fail("the idle-channel reads outlasted the stream, so the rate is not taken during a stream");
    if (rate < 400)
      fail($sformatf("idle-channel read rate %0d beats per kcycle, 400 needed", rate));
    released[1] = 1;

    wait_mark(2);
    for (int burst = 0; burst < 16; burst++)
      for (int channel = 0; channel < CHANNELS; channel++)
        read_untouched(channel, 25'h0005000 + 25'(burst * 4), 4, 8'(8'h20 + channel), 0);
    while (beats_of(8'h20, CHANNELS) < 512)
      @(posedge core_clk);
    rate = read_rate(8'h20, CHANNELS);
    $display("FIGURE read_beats_per_kcycle %0d", rate);
    if (rate < 950)
      fail($sformatf("all-channel read rate %0d beats per kcycle at a PHY latency of 24, 950 needed", rate));
    released[2] = 1;
  endtask

  // The R channel is held and a long first burst fills the return path, so
  // no later read can retire. Fifteen more IDs then fill the ID table, and
  // each of their reads must reach its PHY, while the read of a seventeenth
  // ID must wait for a free entry. Once R runs again, every ID reads at
  // another channel, which it can do only after its own entry has retired.
  task automatic fill_id_table();
    int ready;
    int issued [CHANNELS];
    int wanted [CHANNELS];

    wait_mark(1);
    ready = u_noc.rready_percent;
    u_noc.rready_percent = 0;
    read_untouched(0, 25'h0007000, 16, 8'h6F, 0);
    wait_cycles(150);

    foreach (issued[channel]) begin
      issued[channel] = reads_seen[channel];
      wanted[channel] = 0;
    end
    for (int id = 0; id < 15; id++) begin
      read_untouched(1 + id % 7, 25'h0007020 + 25'(id), 1, 8'(8'h70 + id), 0);
      wanted[1 + id % 7]++;
    end
    read_untouched(1, 25'h0007030, 1, 8'h7F, 0);
    wait_cycles(150);
    for (int channel = 1; channel < CHANNELS; channel++)
      if (reads_seen[channel] - issued[channel] != wanted[channel])
        fail($sformatf("ch%0d: %0d reads issued with the ID table filled, expected %0d", channel,
                       reads_seen[channel] - issued[channel], wanted[channel]));
    u_noc.rready_percent = ready;

    for (int id = 0; id < 16; id++)
      read_untouched((id + 4) % CHANNELS, 25'h0007040 + 25'(id), 1, 8'(8'h70 + id), 0);
    read_untouched(5, 25'h0007060, 2, 8'h6F, 0);
    u_noc.wait_reads(1500);
    released[1] = 1;
  endtask

  task automatic reset_begin(string domain, int channel);
    if (domain == "dfi") begin
      dfi_reset_request[channel] = 20;
      wait (!dfi_rst_n[channel]);
    end else begin
      rd_reset_request[channel] = 20;
      wait (!rd_rst_n[channel]);
    end
  endtask

  task automatic reset_end(string domain, int channel);
    if (domain == "dfi")
      wait (dfi_rst_n[channel]);
    else
      wait (rd_rst_n[channel]);
  endtask

  task automatic pulse_reset(string domain, int channel);
    reset_begin(domain, channel);
    reset_end(domain, channel);
  endtask

  // The master copy of the timing set returns to its defaults, and the dfi
  // side keeps the old set until the defaults arrive, so either may apply.
  function automatic void core_timing_defaults();
    for (int other = 0; other < CHANNELS; other++) begin
      t_ccd[other] = t_ccd[other] < 2 ? t_ccd[other] : 2;
      t_wtr[other] = t_wtr[other] < 8 ? t_wtr[other] : 8;
      t_rtw[other] = t_rtw[other] < 6 ? t_rtw[other] : 6;
      t_pim[other] = t_pim[other] < 1 ? t_pim[other] : 1;
      t_rfc[other] = t_rfc[other] < 280 ? t_rfc[other] : 280;
    end
  endfunction

  task automatic core_reset_pulse();
    #0.3 core_rst_n = 1'b0;
    core_timing_defaults();
    wait_cycles(20);
    #0.3 core_rst_n = 1'b1;
  endtask

  task automatic wait_reset_clear(int channel);
    step_t step;
    step = '0;
    step.addr = config_addr(0);
    step.mask = 256'd1 << (16 + channel);
    step.count = 400;
    step.aux = 5;
    poll(step);
  endtask

  // The first reset finds reads at the channel's PHY while other channels
  // stream. Each reset is followed by a read offered in the first core
  // cycle after it ends.
  task automatic reset_with_reads(string domain, int channel);
    request_t   request;
    read_beat_t beat;
    int         streaming;

    streaming = domain == "core" ? 0 : (channel + 1) % CHANNELS;
    wait_mark(1);
    while (beats_seen[streaming] < 64)
      @(posedge core_clk);

    // Within the channel's queue credits, so that no burst is left at the
    // head of the dispatch when the reset comes.
    read_untouched(channel, 25'h0006000, 12, 8'h01, 1);
    read_untouched((channel + 3) % CHANNELS, 25'h0006000, 4, 8'h0E, 1);
    wait_cycles(30);
    while (reads_pending[channel] < 2)
      @(posedge core_clk);
    note($sformatf("%s reset with %0d reads at the ch%0d PHY, ch%0d streaming", domain, reads_pending[channel],
                   channel, streaming));

    if (domain == "core") begin
      // Offered during the reset and held, so it is taken in the first
      // cycle that the port can take it.
      #0.3 core_rst_n = 1'b0;
      core_timing_defaults();
      wait_cycles(5);
      request = '{addr: config_addr(9), len: 8'd0, id: 8'h03, size: 3'd5, burst: 2'b01};
      beat = '{data: 256'h0100, mask: 256'hFF00, resp: OKAY, last: 1'b1, error_ok: 1'b0};
      u_noc.read(request, '{beat});
      wait_cycles(15);
      #0.3 core_rst_n = 1'b1;
    end else begin
      // murphi_dispatch_error_early: a read of an ID still open at another
      // channel waits for it, then gets its SLVERR
      read_untouched((channel + 3) % CHANNELS, 25'h0006080, 2, 8'h02, 1);
      reset_begin(domain, channel);
      read_refused(channel, 25'h0006090, 2, 8'h02);
      reset_end(domain, channel);
    end
    read_refused(channel, 25'h0006020, 4, 8'h04);
    u_noc.wait_reads(4000);
    released[1] = 1;
  endtask

  task automatic reset_in_stream(string domain, int channel);
    int start;
    wait_mark(2);
    start = beats_seen[channel];
    while (beats_seen[channel] < start + 64)
      @(posedge core_clk);
    note($sformatf("%s reset in a stream, ch%0d", domain, channel));
    pulse_reset(domain, channel);
    read_refused(channel, 25'h0006030, 2, 8'h08);
    u_noc.wait_reads(4000);
    released[2] = 1;
  endtask

  // Reads sent just after a refresh wait in the command FIFO for t_rfc, and
  // the reset ends before they reach the PHY.
  task automatic reset_behind_refresh(string domain, int channel, int mark);
    int start;
    wait_mark(mark);
    start = refreshes[channel];
    while (refreshes[channel] == start)
      @(posedge core_clk);
    read_untouched(channel, 25'h0006040, 8, 8'h09, 1);
    read_untouched(channel, 25'h0006048, 8, 8'h09, 1);
    wait_cycles(24);
    note($sformatf("%s reset behind a refresh, ch%0d", domain, channel));
    if (domain == "core") begin
      // The reads waiting in the command FIFO are lost, so only REF may
      // reach the PHY until the next reads are sent.
      #0.3 core_rst_n = 1'b0;
      core_timing_defaults();
      wait_cycles(8);
      quiet[channel] = 1;
      wait_cycles(12);
      #0.3 core_rst_n = 1'b1;
    end else begin
      pulse_reset(domain, channel);
    end
    read_refused(channel, 25'h0006050, 2, 8'h0D);
    u_noc.wait_reads(4000);
    wait_reset_clear(channel);
    quiet[channel] = 0;
    read_untouched(channel, 25'h0006060, 8, 8'h0A, 0);
    u_noc.wait_reads(4000);
    released[mark] = 1;
  endtask

  // --------------------------------------------------------------------------
  // Refresh through core resets
  // --------------------------------------------------------------------------

  // The reset runs hold t_refi at 300 here, and a core reset sends the
  // default of 3120 to the channels once it ends.
  localparam int REF_SPACING     = 301;
  localparam int DEFAULT_SPACING = 3121;

  function automatic void watch_refresh(int least, int most);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ref_least[channel] = least;
      ref_most[channel]  = most;
      ref_watch[channel] = 1;
    end
  endfunction

  task automatic wait_refreshes(int limit, string what);
    int since [CHANNELS];
    int waited;
    bit open;
    foreach (since[channel])
      since[channel] = refreshes[channel];
    waited = 0;
    do begin
      open = 0;
      foreach (since[channel])
        if (refreshes[channel] == since[channel])
          open = 1;
      if (open) begin
        @(posedge core_clk);
        waited++;
      end
    end while (open && waited < limit);
    foreach (since[channel])
      if (refreshes[channel] == since[channel])
        fail($sformatf("ch%0d: no REF %s within %0d core cycles", channel, what, limit));
  endtask

  // The reset is placed 8 dfi cycles ahead of one channel's REF, chosen so
  // that the REFs of as many channels as possible fall due 4 to 18 dfi
  // cycles after it is asserted. Each channel's next REF is taken as t_refi
  // + 1 cycles after its last one.
  task automatic short_core_reset();
    realtime due [CHANNELS];
    realtime chosen;
    realtime ahead;
    int      best;
    int      count;
    string   hit;

    foreach (due[channel]) begin
      due[channel] = $realtime + (ref_cycle[channel] + REF_SPACING - phy_cycle[channel]) * dfi_period[channel];
      while (due[channel] < $realtime + 40.0)
        due[channel] += REF_SPACING * dfi_period[channel];
    end
    best = -1;
    foreach (due[candidate]) begin
      count = 0;
      foreach (due[channel]) begin
        ahead = (due[channel] - (due[candidate] - 8.0 * dfi_period[candidate])) / dfi_period[channel];
        if (ahead >= 4.0 && ahead <= 18.0)
          count++;
      end
      if (count > best) begin
        best = count;
        chosen = due[candidate] - 8.0 * dfi_period[candidate];
      end
    end

    while ($realtime < chosen - period_ns)
      @(posedge core_clk);
    fork
      wait_refreshes(2 * REF_SPACING, "after the start of the short core reset");
      begin
        #0.3 core_rst_n = 1'b0;
        core_timing_defaults();
        hit = "";
        foreach (due[channel]) begin
          ahead = (due[channel] - $realtime) / dfi_period[channel];
          if (ahead >= 4.0 && ahead <= 18.0)
            hit = {hit, $sformatf(" ch%0d", channel)};
        end
        note($sformatf("core reset of 16 cycles, a REF due 4 to 18 dfi cycles later on%s", hit));
        wait_cycles(16);
        #0.3 core_rst_n = 1'b1;
        release_watch();
      end
    join
  endtask

  // The default set that a core reset sends can reach the dfi side no
  // sooner than 8 cycles after the release, and from then on the interval
  // may run under either set.
  task automatic release_watch();
    wait_cycles(8);
    foreach (ref_most[channel])
      ref_most[channel] = DEFAULT_SPACING;
  endtask

  // REFs must keep their spacing of t_refi + 1 through a core reset, since
  // the dfi domain and its refresh interval keep running. A short reset
  // comes just before REFs fall due with every channel idle, and a long one
  // of 1,000 cycles (2.7 intervals) in the middle of a stream to channels 0
  // to 3, after which no command but REF may reach any PHY.
  task automatic refresh_through_reset();
    localparam int SEGMENT = 3;
    int start;

    wait_mark(3);
    wait_refreshes(2 * REF_SPACING, "before the short core reset");
    watch_refresh(REF_SPACING, REF_SPACING);
    short_core_reset();
    foreach (ref_watch[channel])
      ref_watch[channel] = 0;
    released[3] = 1;

    // The first interval may run under the default set
    wait_mark(4);
    watch_refresh(REF_SPACING, DEFAULT_SPACING);
    wait_refreshes(DEFAULT_SPACING * 5 / 4 + 100, "before the long core reset");
    watch_refresh(REF_SPACING, REF_SPACING);
    start = beats_seen[0];
    for (int waited = 0; waited < 400 && beats_seen[0] < start + 32; waited++)
      @(posedge core_clk);
    if (beats_seen[0] < start + 32)
      fail("the stream to ch0 to ch3 was over before the long core reset");

    note("core reset of 1000 cycles in a stream to ch0 to ch3");
    #0.3 core_rst_n = 1'b0;
    core_timing_defaults();

    // A command already in the output stage may still leave
    wait_cycles(8);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      quiet[channel] = 1;
      excused[channel][SEGMENT] = 1;
    end
    wait_cycles(992);
    #0.3 core_rst_n = 1'b1;
    release_watch();
    wait_refreshes(DEFAULT_SPACING * 5 / 4 + 100, "after the long core reset");
    foreach (ref_watch[channel])
      ref_watch[channel] = 0;
    released[4] = 1;
  endtask

  // --------------------------------------------------------------------------
  // Write FIFO overflow
  // --------------------------------------------------------------------------

  // Channels 3 and 6 take a stream of 400 beats with their dfi clocks 3%
  // slow, a drift of 12 beats, more than the write FIFO can absorb. Each
  // must end it with its sticky error after an unbroken prefix of it, and
  // issue none of it after the cut. The other channels take it whole.
  task automatic overflow_stream();
    localparam int SEGMENT = 2;
    bit           slow [CHANNELS];
    int           counted [CHANNELS];
    int           seen;
    int           total;
    int           wrong;
    int           last;
    int           still;
    bit           sticky;
    request_t     request;
    read_beat_t   beat;
    logic [255:0] row;

    foreach (slow[channel])
      slow[channel] = channel == 3 || channel == 6;
    wait_mark(1);
    fast_gaps = gaps;
    foreach (slow[channel]) begin
      counted[channel] = mismatches[channel];
      if (slow[channel])
        dfi_period[channel] = core_period * 1.25 * 1.03;
    end
    note("ch3 and ch6: dfi_clk 3% slow");

    // The slow channels drain, or stop at an error
    wait_mark(2);
    still = 0;
    last = -1;
    for (int waited = 0; waited < 3000 && still < 100; waited++) begin
      @(posedge core_clk);
      seen = segment_done[3][SEGMENT] + segment_done[6][SEGMENT];
      still = seen == last ? still + 1 : 0;
      last = seen;
    end
    foreach (slow[channel])
      if (slow[channel])
        dfi_period[channel] = core_period * 1.25 * (1.0 - 300.0e-6);

    request = '{addr: config_addr(0), len: 8'd0, id: 8'hFD, size: 3'd5, burst: 2'b01};
    beat = '{data: '0, mask: '0, resp: OKAY, last: 1'b1, error_ok: 1'b0};
    u_noc.read(request, '{beat});
    u_noc.wait_reads(2000);
    row = u_noc.last_rdata[8'hFD];

    foreach (slow[channel]) begin
      sticky = row[8 + channel];
      seen = segment_done[channel][SEGMENT];
      total = segment_total[channel][SEGMENT];
      wrong = mismatches[channel] - counted[channel];
      if (!slow[channel]) begin
        if (sticky)
          fail($sformatf("ch%0d: sticky stream error at the full dfi rate", channel));
        continue;
      end
      note($sformatf("ch%0d: %0d of %0d beats at the PHY, %0d out of place, sticky error %0b", channel, seen, total,
                     wrong, sticky));
      if (wrong != 0)
        fail($sformatf("ch%0d: %0d WRs of the stream out of place, so beats were lost, repeated or reordered",
                       channel, wrong));
      if (seen < total && !sticky)
        fail($sformatf("ch%0d: the stream stopped after %0d of %0d beats without a stream error", channel, seen,
                       total));
      if (seen == total)
        fail($sformatf("ch%0d: every beat of the stream issued with dfi_clk 3%% slow", channel));
      cut[channel][SEGMENT] = 1;
    end
    released[2] = 1;
  endtask

  // --------------------------------------------------------------------------
  // Rated clock error over refresh intervals
  // --------------------------------------------------------------------------

  // Every dfi clock runs 300 ppm slow, the rated limit, while a PIM chain of
  // 16,384 beats runs under the default set. Refresh breaks cut it into
  // streams of about one interval, which must absorb the drift, so every
  // beat reaches every channel in order, every gap holds a REF and no
  // sticky error is set (status row 0 of the case program).
  task automatic slow_chain();
    localparam int SEGMENT = 3;
    int gaps_at_start [CHANNELS];

    wait_mark(3);
    foreach (dfi_period[channel]) begin
      dfi_period[channel] = core_period * 1.25 * (1.0 + 300.0e-6);
      gaps_at_start[channel] = gaps[channel];
    end
    note("every dfi_clk 300 ppm slow");

    for (int waited = 0; waited < 26000 && segment_done[0][SEGMENT] < segment_total[0][SEGMENT]; waited++)
      @(posedge core_clk);
    wait_cycles(50);
    foreach (gaps_at_start[channel]) begin
      note($sformatf("ch%0d: %0d of %0d beats of the chain, %0d refresh breaks", channel,
                     segment_done[channel][SEGMENT], segment_total[channel][SEGMENT], gaps[channel] - gaps_at_start[channel]));
      if (gaps[channel] == gaps_at_start[channel])
        fail($sformatf("ch%0d: no refresh break in a chain of %0d beats", channel, segment_total[channel][SEGMENT]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Short refresh intervals
  // --------------------------------------------------------------------------

  // Each t_refi of 11, 1 and 32 is followed by a START of five PIM beats to
  // mask EC and a staging write to the bank that the stream reads, which
  // must wait for it. Both must finish. A hang is ended by a core reset, so
  // that the next value is tried.
  task automatic short_refresh_intervals();
    localparam logic [7:0] MASK  = 8'hEC;
    localparam int         LIMIT = 600;
    int intervals [3] = '{11, 1, 32};
    int segment;
    int issued;
    int waited;
    bit finished;
    bit answered;

    for (int number = 1; number <= 3; number++) begin
      // segments 12 to 14 of the case program
      segment = 11 + number;
      wait_mark(number);
      issued = u_noc.writes_issued;
      waited = 0;
      do begin
        finished = 1;
        for (int channel = 0; channel < CHANNELS; channel++)
          if (MASK[channel] && segment_done[channel][segment] < segment_total[channel][segment])
            finished = 0;
        answered = u_noc.writes_done >= issued;
        if (!finished || !answered) begin
          @(posedge core_clk);
          waited++;
        end
      end while ((!finished || !answered) && waited < LIMIT);

      if (finished && answered) begin
        note($sformatf("t_refi %0d: stream and staging write done in %0d cycles", intervals[number - 1], waited));
      end else begin
        for (int channel = 0; channel < CHANNELS; channel++)
          if (MASK[channel] && segment_done[channel][segment] < segment_total[channel][segment])
            fail($sformatf("t_refi %0d: ch%0d issued %0d of the stream's %0d PIM commands in %0d cycles",
                           intervals[number - 1], channel, segment_done[channel][segment],
                           segment_total[channel][segment], LIMIT));
        if (!answered)
          fail($sformatf("t_refi %0d: no response to the staging write behind the START in %0d cycles",
                         intervals[number - 1], LIMIT));
        for (int channel = 0; channel < CHANNELS; channel++)
          if (MASK[channel]) begin
            by_address[channel] = 1;
            excused[channel][segment] = 1;
          end
        note("core reset to end the hang");
        core_reset_pulse();
        for (int channel = 0; channel < CHANNELS; channel++)
          wait_reset_clear(channel);
      end
      released[number] = 1;
    end
  endtask

  // A TIMING with t_refi 7 and t_rfc 97 to channel 4 is refused, so the 20
  // reads that follow it must issue under the set in force. A hang is ended
  // by a core reset.
  task automatic refused_interval_reads();
    localparam int LIMIT = 1000;
    int waited;

    wait_mark(4);
    waited = 0;
    while (u_noc.reads_open() != 0 && waited < LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_noc.reads_open() == 0) begin
      note($sformatf("ch4: 20 reads done in %0d cycles after the refused set", waited));
    end else begin
      fail($sformatf("ch4: %0d of 20 reads open %0d cycles after a TIMING with t_refi 7 and t_rfc 97",
                     u_noc.reads_open(), LIMIT));
      note("core reset to end the hang");
      core_reset_pulse();
      for (int channel = 0; channel < CHANNELS; channel++)
        wait_reset_clear(channel);
    end
    released[4] = 1;
  endtask

  // --------------------------------------------------------------------------
  // Refresh intervals out of phase
  // --------------------------------------------------------------------------

  // With t_refi 1560 and t_rfc 280 a channel is not ready from the lead of
  // 32 cycles before each REF to t_rfc after it. Dfi resets of channels 1 to
  // 7 place their REFs at the offsets below from channel 0's, so that the
  // eight windows cover the whole interval and no two channels are ever
  // ready together. The offsets are measured at the PHY models.
  localparam int OUT_OF_PHASE_REFI = 1560;
  localparam int OUT_OF_PHASE_RFC  = 280;

  // Dfi cycles from the release of a dfi reset to the start of the shortened
  // interval, when the top has sent the timing set again, as measured
  localparam int SET_AGAIN = 57;

  task automatic refresh_out_of_phase();
    localparam int SPACING = OUT_OF_PHASE_REFI + 1;
    int      target [CHANNELS] = '{0, 193, 388, 582, 778, 973, 1168, 1362};
    int      offset [CHANNELS];
    int      counted [CHANNELS];
    realtime first;
    realtime period;
    bit      covered;
    int      open_from;
    string   text;

    wait_mark(3);
    period = dfi_period[0];
    counted[0] = refreshes[0];
    while (refreshes[0] == counted[0])
      @(posedge core_clk);
    first = ref_time[0];

    // Each reset request holds the reset for 20 cycles from the next edge
    for (int channel = 1; channel < CHANNELS; channel++) begin
      while ($realtime < first + (target[channel] - SET_AGAIN - 21) * period)
        @(posedge core_clk);
      counted[channel] = refreshes[channel];
      dfi_reset_request[channel] = 20;
    end

    for (int channel = 1; channel < CHANNELS; channel++) begin
      for (int waited = 0; waited < 2 * SPACING && refreshes[channel] == counted[channel]; waited++)
        @(posedge core_clk);
      if (refreshes[channel] == counted[channel])
        fail($sformatf("ch%0d: no REF within %0d core cycles of its dfi reset", channel, 2 * SPACING));
    end

    // Offsets of the latest REFs, against channel 0's schedule
    text = "";
    foreach (offset[channel]) begin
      offset[channel] = int'($floor((ref_time[channel] - first) / period + 0.5)) % SPACING;
      text = {text, $sformatf(" %0d", offset[channel])};
    end
    note($sformatf("REF offsets from ch0 in dfi cycles:%s", text));

    // A stream can start only in a cycle outside every channel's window
    open_from = -1;
    for (int cycle = 0; cycle < SPACING && open_from < 0; cycle++) begin
      covered = 0;
      foreach (offset[channel])
        if ((cycle - offset[channel] + 32 + SPACING) % SPACING <= 32 + OUT_OF_PHASE_RFC)
          covered = 1;
      if (!covered)
        open_from = cycle;
    end
    if (open_from >= 0)
      fail($sformatf("REF offsets leave every channel ready at cycle %0d of the interval", open_from));
    released[3] = 1;
  endtask

  // A START of 32 beats to every channel, a staging write to its bank and a
  // read of channel 5 must all finish within BOUND core cycles of the START.
  // The sequencer holds the start for 2,048 cycles, then asks every channel
  // to refresh at once, and the stream can start once t_rfc (350 core
  // cycles) has passed after those REFs. The stream, the write and the read
  // take under 200 cycles. The rest of the bound covers the refresh request
  // through the command queues and the ready reports. REFs may come early
  // then, but never less than t_rfc or more than t_refi + 1 cycles apart.
  task automatic start_out_of_phase();
    localparam int SEGMENT = 4;
    localparam int BOUND   = 3000;
    int  issued;
    int  waited;
    bit  finished;
    bit  answered;

    wait_mark(4);
    watch_refresh(OUT_OF_PHASE_RFC, OUT_OF_PHASE_REFI + 1);
    issued = u_noc.writes_issued;
    waited = 0;
    do begin
      finished = 1;
      foreach (segment_done[channel])
        if (segment_done[channel][SEGMENT] < segment_total[channel][SEGMENT])
          finished = 0;
      answered = u_noc.writes_done >= issued && u_noc.reads_open() == 0;
      if (!finished || !answered) begin
        @(posedge core_clk);
        waited++;
      end
    end while ((!finished || !answered) && waited < BOUND);

    if (finished && answered) begin
      note($sformatf("refresh out of phase: stream, staging write and read done in %0d cycles", waited));
    end else begin
      foreach (segment_done[channel])
        if (segment_done[channel][SEGMENT] < segment_total[channel][SEGMENT])
          fail($sformatf("ch%0d: %0d of the stream's %0d WRs issued %0d cycles after its START", channel,
                         segment_done[channel][SEGMENT], segment_total[channel][SEGMENT], BOUND));
      if (u_noc.writes_done < issued)
        fail($sformatf("no response to the staging write behind the START in %0d cycles", BOUND));
      if (u_noc.reads_open() != 0)
        fail($sformatf("the read of ch5 behind the START open after %0d cycles", BOUND));
      foreach (excused[channel]) begin
        excused[channel][SEGMENT] = 1;
        cut[channel][SEGMENT] = 1;
      end
      note("core reset to end the hang");
      core_reset_pulse();
      for (int channel = 0; channel < CHANNELS; channel++)
        wait_reset_clear(channel);
    end
    foreach (ref_watch[channel])
      ref_watch[channel] = 0;
    released[4] = 1;
  endtask

`ifdef RETURN_RUNS
  // --------------------------------------------------------------------------
  // Read return runs
  // --------------------------------------------------------------------------

  function automatic logic [255:0] staging_beat(int bank, int row);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = 32'h5A000000 | (32'(bank) << 16) | (32'(row) << 8) | 32'(word);
    return data;
  endfunction

  function automatic logic [39:0] staging_addr(int bank, int row);
    return (40'(bank) << 13) | (40'(row) << 5);
  endfunction

  task automatic fill_staging(int bank, int rows);
    request_t     request;
    logic [255:0] data [$];
    logic [31:0]  strb [$];
    bit           lost;
    for (int row = 0; row < rows; row++) begin
      data.push_back(staging_beat(bank, row));
      strb.push_back('1);
    end
    request = '{addr: staging_addr(bank, 0), len: 8'(rows - 1), id: 8'h11, size: 3'd5, burst: 2'b01};
    u_noc.write(request, data, strb, OKAY, 1, 0, 1, lost);
  endtask

  task automatic read_staging(int bank, int row, int beats, logic [7:0] id);
    request_t   request;
    read_beat_t expected [$];
    request = '{addr: staging_addr(bank, row), len: 8'(beats - 1), id: id, size: 3'd5, burst: 2'b01};
    for (int beat = 0; beat < beats; beat++)
      expected.push_back('{data: staging_beat(bank, row + beat), mask: '1, resp: OKAY, last: beat == beats - 1,
                           error_ok: 1'b0});
    u_noc.read(request, expected);
  endtask

  // Status row 9 holds CMDQ_DEPTH (24) and the build identifier
  task automatic read_depth(logic [7:0] id);
    request_t   request;
    read_beat_t beat;
    request = '{addr: config_addr(9), len: 8'd0, id: id, size: 3'd5, burst: 2'b01};
    beat = '{data: 256'h0118, mask: '1, resp: OKAY, last: 1'b1, error_ok: 1'b0};
    u_noc.read(request, '{beat});
  endtask

  // Every channel reads its own ID in bursts of four. Four more IDs move
  // over channels of both halves and over staging and status reads.
  task automatic busy_reads(int rounds, int base, int offset);
    for (int round = 0; round < rounds; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        read_untouched(channel, 25'(base + round * 4), 4, 8'(8'h20 + channel), 0);
      read_untouched((3 * round + offset) % CHANNELS, 25'(base + 25'h800 + round * 4), 4,
                     8'(8'h30 + round % 4), 0);
      read_untouched((3 * round + offset + 4) % CHANNELS, 25'(base + 25'h900 + round * 2), 2,
                     8'(8'h30 + (round + 1) % 4), 0);
      read_staging(2, (round * 2) % 32, 2, 8'(8'h30 + (round + 2) % 4));
      read_depth(8'(8'h30 + (round + 3) % 4));
    end
  endtask

  // Three R back-pressure patterns with all channels and local reads busy,
  // then the R rate with noc_rready held at 1
  task automatic rready_patterns();
    int rate;

    wait_mark(1);
    fill_staging(2, 32);

    note("R pattern: alternating");
    u_noc.rready_mode = READY_ALTERNATE;
    busy_reads(6, 25'h0010000, 0);
    u_noc.wait_reads(6000);

    note("R pattern: 1, 1, 0");
    u_noc.rready_mode = READY_RUNS;
    u_noc.rready_low = 1;
    u_noc.rready_high = 2;
    busy_reads(4, 25'h0010800, 3);
    u_noc.wait_reads(6000);

    note("R pattern: 48 cycles low, 12 high");
    u_noc.rready_mode = READY_RUNS;
    u_noc.rready_low = 48;
    u_noc.rready_high = 12;
    busy_reads(6, 25'h0011000, 1);
    u_noc.wait_reads(6000);

    note("R pattern: random, 50 percent");
    u_noc.rready_mode = READY_RANDOM;
    u_noc.rready_percent = 50;
    busy_reads(6, 25'h0012000, 2);
    u_noc.wait_reads(6000);

    // A local answer of an ID waits while R is held, and a read of the same
    // ID to channel 4 must not overtake it.
    note("R held at 0 for 80 cycles");
    u_noc.rready_mode = READY_PERCENT;
    u_noc.rready_percent = 0;
    read_staging(2, 8, 2, 8'h70);
    read_untouched(4, 25'h0012800, 4, 8'h70, 0);
    read_depth(8'h71);
    read_untouched(3, 25'h0012800, 4, 8'h71, 0);
    wait_cycles(80);
    u_noc.rready_percent = 100;
    u_noc.wait_reads(2000);

    note("R held at 1");
    u_noc.rready_mode = READY_PERCENT;
    u_noc.rready_percent = 100;
    for (int burst = 0; burst < 16; burst++)
      for (int channel = 0; channel < CHANNELS; channel++)
        read_untouched(channel, 25'h0013000 + 25'(burst * 4), 4, 8'(8'h60 + channel), 0);
    while (beats_of(8'h60, CHANNELS) < 512)
      @(posedge core_clk);
    rate = read_rate(8'h60, CHANNELS);
    $display("FIGURE r_beats_per_kcycle %0d", rate);
    if (rate < 950)
      fail($sformatf("R rate %0d beats per kcycle with noc_rready at 1, 950 needed", rate));
    released[1] = 1;
  endtask

  // All channels read at full rate with a status read between rounds, and
  // noc_rready stays at 1 throughout.
  task automatic return_load();
    wait_mark(1);
    for (int round = 0; round < 24; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        read_untouched(channel, 25'h0014000 + 25'(round * 4), 4, 8'(8'h20 + channel), 0);
      if (round % 2 == 1)
        read_depth(8'h41);
    end
    u_noc.wait_reads(6000);
    released[1] = 1;
  endtask

  task automatic check_return_wait();
    int worst;
    worst = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      note($sformatf("ch%0d: %0d beats, longest wait for rt_grant %0d cycles", channel, wait_samples[channel],
                     wait_worst[channel]));
      if (wait_samples[channel] < 90)
        fail($sformatf("ch%0d: only %0d beats timed at its rt_ port", channel, wait_samples[channel]));
      worst = wait_worst[channel] > worst ? wait_worst[channel] : worst;
    end
    $display("FIGURE return_wait_cycles %0d", worst);
    if (worst > RETURN_WAIT_BOUND)
      fail($sformatf("a beat waited %0d cycles for rt_grant, the bound is %0d", worst, RETURN_WAIT_BOUND));
  endtask

  // Responses of the ID that moves over channels 2 and 5 and local reads
  localparam logic [7:0] MOVING_ID = 8'h50;
  logic [1:0] moving_resp [$];

  always @(posedge core_clk)
    if (noc_rvalid && noc_rready && noc_rid == MOVING_ID)
      moving_resp.push_back(noc_rresp);

  // A reset of one domain of channel 2 while R is held, with a beat of the
  // moving ID from channel 2 taken into the return path and more of its
  // reads at the PHY and in the queue. Beats taken before the reset must
  // arrive OKAY and every later read of the burst SLVERR. The beat offered
  // on rt_ when the reset comes may go either way, because the port holds it
  // until it is taken.
  task automatic reset_in_return(string domain, int mark, int base, logic [7:0] refused_id);
    localparam int CHANNEL = 2;
    localparam int OTHER   = 5;
    localparam int WARM    = 16;
    localparam int BURST   = 16;
    int first_taken;
    int first_seen;
    int answered;
    int ahead;
    int held;
    int taken_at_reset;
    int taken_after;
    int okay;

    wait_mark(mark);
    u_noc.wait_reads(4000);
    first_taken = rt_taken[CHANNEL];
    first_seen = reads_seen[CHANNEL];
    answered = moving_resp.size();
    u_noc.rready_mode = READY_RANDOM;
    u_noc.rready_percent = 60;

    ahead = 0;
    for (int round = 0; round < WARM / 4; round++) begin
      read_untouched(CHANNEL, 25'(base + round * 4), 4, MOVING_ID, 0);
      read_untouched(OTHER, 25'(base + round * 4), 4, 8'h55, 0);
      read_untouched(OTHER, 25'(base + 25'h100 + round * 4), 4, MOVING_ID, 0);
      read_depth(MOVING_ID);
      read_staging(2, round * 4, 2, MOVING_ID);
      read_untouched(OTHER, 25'(base + 25'h200 + round * 4), 4, 8'h55, 0);
      ahead += 4 + 4 + 1 + 2;
    end
    read_untouched(CHANNEL, 25'(base + 25'h300), BURST, MOVING_ID, 1);
    while (reads_seen[CHANNEL] < first_seen + WARM + 2)
      @(posedge core_clk);

    // R is held until a beat of the burst has been taken from channel 2
    u_noc.rready_mode = READY_PERCENT;
    u_noc.rready_percent = 0;
    wait_cycles(2);
    held = rt_taken[CHANNEL];
    for (int waited = 0; waited < 200 && rt_taken[CHANNEL] == held; waited++)
      @(posedge core_clk);
    if (rt_taken[CHANNEL] == held)
      fail($sformatf("ch%0d: no beat entered the return path while R was held", CHANNEL));
    wait_cycles(6);

    reset_begin(domain, CHANNEL);
    taken_at_reset = rt_taken[CHANNEL] - first_taken - WARM;
    note($sformatf("%s reset of ch%0d with R held, %0d beats of the burst taken, %0d reads at its PHY", domain,
                   CHANNEL, taken_at_reset, reads_pending[CHANNEL]));
    wait_cycles(10);
    taken_after = rt_taken[CHANNEL] - first_taken - WARM;
    u_noc.rready_mode = READY_RANDOM;
    u_noc.rready_percent = 60;
    read_refused(CHANNEL, 25'(base + 25'h400), 2, refused_id);
    reset_end(domain, CHANNEL);

    // First cycle after the reset, then the moving ID at channel 5 and a
    // local read, which must wait for the error answers of channel 2
    read_refused(CHANNEL, 25'(base + 25'h410), 2, refused_id + 8'd1);
    read_untouched(OTHER, 25'(base + 25'h500), 4, MOVING_ID, 0);
    read_depth(MOVING_ID);
    for (int round = 0; round < 4; round++) begin
      read_untouched(OTHER, 25'(base + 25'h600 + round * 4), 4, 8'h55, 0);
      read_staging(2, 16 + round * 2, 2, 8'h40);
    end
    u_noc.wait_reads(4000);

    okay = 0;
    while (okay < BURST && moving_resp[answered + ahead + okay] == OKAY)
      okay++;
    for (int beat = okay; beat < BURST; beat++)
      if (moving_resp[answered + ahead + beat] != SLVERR)
        fail($sformatf("%s reset: beat %0d of the burst answered %0d after an error", domain, beat,
                       moving_resp[answered + ahead + beat]));
    note($sformatf("%s reset: burst answered with %0d OKAY, then %0d SLVERR", domain, okay, BURST - okay));
    if (okay < taken_at_reset || okay > taken_after + 1)
      fail($sformatf("%s reset: %0d beats of the burst OKAY, %0d to %0d expected", domain, okay, taken_at_reset,
                     taken_after + 1));

    wait_reset_clear(CHANNEL);
    read_untouched(CHANNEL, 25'(base + 25'h700), 4, MOVING_ID, 0);
    read_untouched(CHANNEL, 25'(base + 25'h710), 4, 8'h52, 0);
    u_noc.wait_reads(4000);
    released[mark] = 1;
  endtask
`endif

  initial begin : timed_actions
    wait (started);
    case (test)
      "stall": begin
        stall_channel();

        // About 20 beats in, so the core side ends the stream on a refused
        // write. Then 6 beats before the end, when two beats are still to be
        // written and the write FIFO keeps room for them, so only the beats
        // left unread can end the stream.
        stop_and_reset(3, 4, 12);
        stop_and_reset(4, 6, segment_total[2][6] - 6);
      end
      "reads":      fill_id_table();
      "partial":    partial_reads();
      "refresh": begin
        short_refresh_intervals();
        refused_interval_reads();
      end
      "phase": begin
        slip_channel();
        overflow_stream();
        slow_chain();
      end
      "reset_core": begin
        reset_with_reads("core", 6);
        reset_behind_refresh("core", 0, 2);
        refresh_through_reset();
      end
      "reset_dfi": begin
        reset_with_reads("dfi", 2);
        reset_in_stream("dfi", 2);
        refresh_out_of_phase();
        start_out_of_phase();
      end
      "reset_rd": begin
        reset_with_reads("rd", 6);
        reset_in_stream("rd", 6);
        reset_behind_refresh("rd", 6, 3);
      end
`ifdef RETURN_RUNS
      "rready":       rready_patterns();
      "return_wait":  return_load();
      "reset_return": begin
        fill_staging(2, 32);
        reset_in_return("dfi", 1, 25'h0020000, 8'h5A);
        reset_in_return("rd", 2, 25'h0021000, 8'h6A);
      end
`endif
      default: ;
    endcase
    actions_done = 1;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (forwarded[channel] < dfi_edges[channel] - 2 || forwarded[channel] > dfi_edges[channel] + 2)
        fail($sformatf("ch%0d: %0d forwarded clock cycles against %0d dfi_clk cycles", channel,
                       forwarded[channel], dfi_edges[channel]));
      for (int segment = 0; segment < SEGMENTS; segment++)
        if (!excused[channel][segment] && segment_done[channel][segment] != segment_total[channel][segment])
          fail($sformatf("ch%0d: %0d of %0d commands of segment %0d seen", channel,
                         segment_done[channel][segment], segment_total[channel][segment], segment));
    end
    if (u_noc.reads_open() != 0)
      fail($sformatf("%0d read beats never answered", u_noc.reads_open()));

    $display("FIGURE cycles %0d", cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "staging";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    verbose = $test$plusargs("verbose");
    clear_state();
    foreach (released[index])
      released[index] = 0;
    settings();
    $display("note: test %s, core period %0.3f ns, read latency %0d dfi cycles", test, period_ns,
             read_latency[0]);

    case (test)
      "stall": begin
        by_address[0] = 1;
        by_address[5] = 1;
        excused[0][1] = 1;
        for (int channel = 0; channel < CHANNELS; channel++)
          excused[channel][channel == 5 ? 1 : 2] = 1;
      end
      "reset_core":
        for (int channel = 0; channel < CHANNELS; channel++) begin
          by_address[channel] = 1;
          excused[channel][1] = 1;
        end
      "reset_dfi": begin
        by_address[2] = 1;
        excused[2][2] = 1;
      end
      "reset_rd": begin
        by_address[6] = 1;
        excused[6][2] = 1;
      end
      "phase": begin
        excused[3][2] = 1;
        excused[6][2] = 1;
      end
      default: ;
    endcase

    load_cases();

    #0.3;
    repeat (20) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    started = 1;
    run_program();
    while (!actions_done)
      @(posedge core_clk);
    u_noc.wait_reads(4000);
    u_noc.wait_writes(4000);
    wait_cycles(50);
    if (test == "workload")
      measure_workload();
    if (test == "phase")
      check_phase();
    if (test == "refresh")
      check_refresh();
`ifdef RETURN_RUNS
    if (test == "return_wait") begin
      check_return_wait();
      check_latency();
    end
`endif
    finish_run();
  end

  // A hung run ends a little after its normal length, so the runs of a
  // mutant that stops the design cost little time.
  initial begin
    wait (started);
    #(limit_ns - $realtime);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test, limit_ns));
    finish_run();
  end

endmodule
