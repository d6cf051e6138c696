// ----------------------------------------------------------------------------
// psb_xcheck_tb.sv : four-state check of psb_top outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module psb_xcheck_tb;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  localparam realtime CORE_PERIOD  = 1.0;
  localparam realtime PHY_PERIOD   = 1.25;
  localparam int      RESET_CYCLES = 24;
  localparam int      RUN_CYCLES   = 400;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;

  logic         noc_awvalid = 1'b0;
  logic         noc_awready;
  logic [7:0]   noc_awid    = '0;
  logic [39:0]  noc_awaddr  = '0;
  logic [7:0]   noc_awlen   = '0;
  logic [2:0]   noc_awsize  = 3'd5;
  logic [1:0]   noc_awburst = 2'b01;
  logic         noc_wvalid  = 1'b0;
  logic         noc_wready;
  logic [255:0] noc_wdata   = '0;
  logic [31:0]  noc_wstrb   = '0;
  logic         noc_wlast   = 1'b0;
  logic         noc_bvalid;
  logic         noc_bready  = 1'b1;
  logic [7:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         noc_arvalid = 1'b0;
  logic         noc_arready;
  logic [7:0]   noc_arid    = '0;
  logic [39:0]  noc_araddr  = '0;
  logic [7:0]   noc_arlen   = '0;
  logic [2:0]   noc_arsize  = 3'd5;
  logic [1:0]   noc_arburst = 2'b01;
  logic         noc_rvalid;
  logic         noc_rready  = 1'b1;
  logic [7:0]   noc_rid;
  logic [255:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;

  logic [7:0]   dfi_clk   = '0;
  logic [7:0]   dfi_rst_n = '0;
  logic [7:0]   dfi_clk_fwd;
  logic [287:0] phy_wdata [8];
  logic [39:0]  phy_cmd   [8];
  logic [7:0]   rd_clk    = '0;
  logic [7:0]   rd_rst_n  = '0;
  logic [287:0] phy_rdata [8];
  logic [1:0]   phy_rvalid [8];

  logic         scan_clk  = 1'b0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [24:0]  scan_in   = '0;
  logic [24:0]  scan_out;

  initial begin
    for (int channel = 0; channel < 8; channel++) begin
      phy_rdata[channel]  = '0;
      phy_rvalid[channel] = '0;
    end
  end

`define PHY_PORTS(N) \
    .phy``N``_dfi_clk     (dfi_clk[N]), \
    .phy``N``_dfi_rst_n   (dfi_rst_n[N]), \
    .phy``N``_dfi_clk_fwd (dfi_clk_fwd[N]), \
    .phy``N``_wdata       (phy_wdata[N]), \
    .phy``N``_cmd         (phy_cmd[N]), \
    .phy``N``_rd_clk      (rd_clk[N]), \
    .phy``N``_rd_rst_n    (rd_rst_n[N]), \
    .phy``N``_rdata       (phy_rdata[N]), \
    .phy``N``_rvalid      (phy_rvalid[N]),

  psb_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .noc_awvalid (noc_awvalid),
    .noc_awready (noc_awready),
    .noc_awid    (noc_awid),
    .noc_awaddr  (noc_awaddr),
    .noc_awlen   (noc_awlen),
    .noc_awsize  (noc_awsize),
    .noc_awburst (noc_awburst),
    .noc_wvalid  (noc_wvalid),
    .noc_wready  (noc_wready),
    .noc_wdata   (noc_wdata),
    .noc_wstrb   (noc_wstrb),
    .noc_wlast   (noc_wlast),
    .noc_bvalid  (noc_bvalid),
    .noc_bready  (noc_bready),
    .noc_bid     (noc_bid),
    .noc_bresp   (noc_bresp),
    .noc_arvalid (noc_arvalid),
    .noc_arready (noc_arready),
    .noc_arid    (noc_arid),
    .noc_araddr  (noc_araddr),
    .noc_arlen   (noc_arlen),
    .noc_arsize  (noc_arsize),
    .noc_arburst (noc_arburst),
    .noc_rvalid  (noc_rvalid),
    .noc_rready  (noc_rready),
    .noc_rid     (noc_rid),
    .noc_rdata   (noc_rdata),
    .noc_rresp   (noc_rresp),
    .noc_rlast   (noc_rlast),
    `PHY_PORTS(0)
    `PHY_PORTS(1)
    `PHY_PORTS(2)
    `PHY_PORTS(3)
    `PHY_PORTS(4)
    `PHY_PORTS(5)
    `PHY_PORTS(6)
    `PHY_PORTS(7)
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Each channel's PHY clocks start at a phase of their own, so that no two
  // domains share edges.
  for (genvar channel = 0; channel < 8; channel++) begin : g_phy_clock
    initial begin
      #(0.07 + 0.11 * channel);
      forever #(PHY_PERIOD / 2) dfi_clk[channel] = ~dfi_clk[channel];
    end
    initial begin
      #(0.13 + 0.05 * channel);
      forever #(PHY_PERIOD / 2) rd_clk[channel] = ~rd_clk[channel];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs under check
  // --------------------------------------------------------------------------

  // noc_rdata and phyN_wdata are left out. Both are data buses whose value
  // counts only with its qualifier (noc_rvalid, or a WR or PIM opcode on
  // phyN_cmd), and both carry staging SRAM words that are unknown until
  // written.
  localparam int OUTPUTS = 11 + 2 * 8;

  string names [OUTPUTS];
  logic  unknown [OUTPUTS];
  int    unknown_cycles [OUTPUTS];

  always_comb begin
    unknown[0]  = $isunknown(noc_awready);
    unknown[1]  = $isunknown(noc_wready);
    unknown[2]  = $isunknown(noc_bvalid);
    unknown[3]  = $isunknown(noc_bid);
    unknown[4]  = $isunknown(noc_bresp);
    unknown[5]  = $isunknown(noc_arready);
    unknown[6]  = $isunknown(noc_rvalid);
    unknown[7]  = $isunknown(noc_rid);
    unknown[8]  = $isunknown(noc_rresp);
    unknown[9]  = $isunknown(noc_rlast);
    unknown[10] = $isunknown(scan_out);
    for (int channel = 0; channel < 8; channel++) begin
      unknown[11 + 2 * channel] = $isunknown(dfi_clk_fwd[channel]);
      unknown[12 + 2 * channel] = $isunknown(phy_cmd[channel]);
    end
  end

  initial begin
    names[0:10] = '{"noc_awready", "noc_wready", "noc_bvalid", "noc_bid", "noc_bresp", "noc_arready",
                    "noc_rvalid", "noc_rid", "noc_rresp", "noc_rlast", "scan_out"};
    for (int channel = 0; channel < 8; channel++) begin
      names[11 + 2 * channel] = $sformatf("phy%0d_dfi_clk_fwd", channel);
      names[12 + 2 * channel] = $sformatf("phy%0d_cmd", channel);
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // Every output is sampled on both core clock edges, so that the forwarded
  // clocks are seen high and low.
  bit checking = 1'b0;
  int samples  = 0;

  always @(core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0)
            $display("%0t ps: %s is unknown", $time, names[index]);
          unknown_cycles[index]++;
        end
      end
    end
  end

  initial begin
    int failures;

    // Resets asserted from time 0, released between edges, PHY resets later
    // than core_rst_n on some channels and earlier on others
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    checking = 1'b1;
    repeat (4) @(posedge core_clk);
    fork
      #(0.3) core_rst_n = 1'b1;
      for (int channel = 0; channel < 8; channel++) begin
        automatic int ch = channel;
        fork
          #(0.21 + 0.9 * ch) dfi_rst_n[ch] = 1'b1;
          #(6.9 - 0.8 * ch) rd_rst_n[ch] = 1'b1;
        join_none
      end
    join
    wait fork;

    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s: unknown in %0d of %0d samples", names[index], unknown_cycles[index], samples);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d control outputs known in all %0d samples from %0d core cycles into reset",
               OUTPUTS, samples, RESET_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown", failures, OUTPUTS);
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * (RESET_CYCLES + RUN_CYCLES + 100));
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
