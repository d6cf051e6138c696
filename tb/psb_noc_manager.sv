// ----------------------------------------------------------------------------
// psb_noc_manager.sv : AXI4 manager and response scoreboard for the NoC port
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module psb_noc_manager
  import psb_bench_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [7:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,

  output logic         wvalid,
  input  logic         wready,
  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,

  output logic         arvalid,
  input  logic         arready,
  output logic [7:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,

  input  logic         rvalid,
  output logic         rready,
  input  logic [7:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast
);

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } write_beat_t;

  request_t    aw_queue [$];
  write_beat_t w_queue  [$];
  request_t    ar_queue [$];
  read_beat_t  ar_beats [$];
  read_beat_t  expect_q [256][$];

  int          open_beats      = 0;
  int          rready_percent  = 100;
  int          rready_mode     = READY_PERCENT;
  int          rready_low      = 1;
  int          rready_high     = 1;
  int          rready_phase    = 0;
  int unsigned rready_state    = 32'h2F6E2B1D;
  int          bready_percent  = 100;
  int          reset_cycles    = 0;
  bit          in_reset        = 0;

  typedef struct {
    logic [7:0]   id;
    logic [1:0]   resp;
    bit           check;
    bit           error_ok;
    logic [255:0] packet;
    bit           configuration;
  } response_t;

  typedef struct {
    logic [255:0] packet;
    int           due;
  } timing_t;

  response_t   b_queue [$];
  timing_t     timing_queue [$];
  int          writes_issued   = 0;
  int          writes_done     = 0;
  int          reset_count     = 0;
  int          cycle           = 0;

  // Read traffic counters for the rate figures
  int          r_beats         = 0;
  int          ar_accepted     = 0;
  realtime     last_r_time     = 0.0;
  realtime     last_ar_time    = 0.0;
  int          beats_by_id [256];
  realtime     first_by_id [256];
  realtime     last_by_id  [256];
  logic [255:0] last_rdata [256];
  logic [1:0]  last_rresp  [256];

  // Previous cycle of each response channel, for the AXI hold rule
  logic        r_stalled       = 0;
  logic [266:0] r_held;
  logic        b_stalled       = 0;
  logic [9:0]  b_held;

  initial begin
    foreach (beats_by_id[id]) begin
      beats_by_id[id] = 0;
      first_by_id[id] = 0.0;
      last_by_id[id]  = 0.0;
      last_rdata[id]  = '0;
      last_rresp[id]  = OKAY;
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
    awid    = '0;
    awaddr  = '0;
    awlen   = '0;
    awsize  = '0;
    awburst = '0;
    wdata   = '0;
    wstrb   = '0;
    wlast   = 1'b0;
    arid    = '0;
    araddr  = '0;
    arlen   = '0;
    arsize  = '0;
    arburst = '0;
  end

  // --------------------------------------------------------------------------
  // Reset watch
  // --------------------------------------------------------------------------

  // The port may take three cycles to see core_rst_n through its
  // synchronizer, so ready is judged from the fourth cycle on.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles++;
      in_reset = reset_cycles >= 4;
    end else begin
      if (in_reset)
        forget_open();
      reset_cycles = 0;
      in_reset = 0;
    end
    if (in_reset && (awready || wready || arready))
      fail($sformatf("NoC ready asserted in reset (aw %0b w %0b ar %0b)", awready, wready, arready));
  end

  function automatic void forget_open();
    for (int id = 0; id < 256; id++)
      expect_q[id].delete();
    open_beats = ar_beats.size();
    writes_done += b_queue.size();
    b_queue.delete();
    timing_queue.delete();
    reset_count++;
    r_stalled = 0;
    b_stalled = 0;
  endfunction

  // Timing sets reach the PHY checks a margin after their response
  always @(posedge core_clk) begin
    cycle++;
    while (timing_queue.size() > 0 && timing_queue[0].due <= cycle)
      timing_packet(timing_queue.pop_front().packet, 1);
  end

  // --------------------------------------------------------------------------
  // Request channels
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    request_t accepted;
    if (arvalid && arready) begin
      accepted = ar_queue.pop_front();
      for (int beat = 0; beat <= int'(accepted.len); beat++)
        expect_q[accepted.id].push_back(ar_beats.pop_front());
      ar_accepted++;
      last_ar_time = $realtime;
    end
    if (ar_queue.size() > 0) begin
      arvalid <= 1'b1;
      arid    <= ar_queue[0].id;
      araddr  <= ar_queue[0].addr;
      arlen   <= ar_queue[0].len;
      arsize  <= ar_queue[0].size;
      arburst <= ar_queue[0].burst;
    end else begin
      arvalid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (awvalid && awready)
      void'(aw_queue.pop_front());
    if (aw_queue.size() > 0) begin
      awvalid <= 1'b1;
      awid    <= aw_queue[0].id;
      awaddr  <= aw_queue[0].addr;
      awlen   <= aw_queue[0].len;
      awsize  <= aw_queue[0].size;
      awburst <= aw_queue[0].burst;
    end else begin
      awvalid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (wvalid && wready)
      void'(w_queue.pop_front());
    if (w_queue.size() > 0) begin
      wvalid <= 1'b1;
      wdata  <= w_queue[0].data;
      wstrb  <= w_queue[0].strb;
      wlast  <= w_queue[0].last;
    end else begin
      wvalid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    response_t wanted;
    if (b_stalled && !(bvalid && {bid, bresp} == b_held))
      fail("B channel dropped or changed a beat before bready");
    if (bvalid && bready) begin
      if (b_queue.size() == 0) begin
        fail($sformatf("write response with no write open (bid %02x)", bid));
      end else begin
        wanted = b_queue.pop_front();
        writes_done++;
        if (bid != wanted.id)
          fail($sformatf("write response bid %02x, expected %02x", bid, wanted.id));
        else if (wanted.check && bresp != wanted.resp && !(wanted.error_ok && bresp == SLVERR))
          fail($sformatf("write bid %02x: bresp %0d, expected %0d%s", bid, bresp, wanted.resp,
                         wanted.error_ok ? " or SLVERR" : ""));
        if (wanted.configuration && bresp == OKAY && wanted.packet[7:0] == 8'h02)
          timing_queue.push_back('{packet: wanted.packet, due: cycle + 100});
      end
    end
    b_stalled = bvalid && !bready && core_rst_n;
    b_held    = {bid, bresp};
    bready   <= core_rst_n && $urandom_range(99) < bready_percent;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    read_beat_t wanted;
    if (r_stalled && !(rvalid && {rid, rdata, rresp, rlast} == r_held))
      fail("R channel dropped or changed a beat before rready");
    if (rvalid && rready) begin
      r_beats++;
      last_r_time = $realtime;
      if (beats_by_id[rid] == 0)
        first_by_id[rid] = $realtime;
      beats_by_id[rid]++;
      last_by_id[rid] = $realtime;
      last_rdata[rid] = rdata;
      last_rresp[rid] = rresp;
      if (expect_q[rid].size() == 0) begin
        fail($sformatf("read beat with no read open (rid %02x rresp %0d)", rid, rresp));
      end else begin
        wanted = expect_q[rid].pop_front();
        open_beats--;
        if (rlast != wanted.last)
          fail($sformatf("rid %02x: rlast %0b, expected %0b", rid, rlast, wanted.last));
        if (rresp != wanted.resp && !(wanted.error_ok && rresp == SLVERR))
          fail($sformatf("rid %02x: rresp %0d, expected %0d%s", rid, rresp, wanted.resp,
                         wanted.error_ok ? " or SLVERR" : ""));
        else if (rresp == OKAY && ((rdata ^ wanted.data) & wanted.mask) != '0)
          fail($sformatf("rid %02x: rdata %064x, expected %064x under mask %064x", rid, rdata, wanted.data,
                         wanted.mask));
      end
    end
    r_stalled = rvalid && !rready && core_rst_n;
    r_held    = {rid, rdata, rresp, rlast};
    rready   <= core_rst_n && ready_next();
  end

  // The random pattern comes from its own xorshift register, so that it is
  // the same in every simulator.
  function automatic bit ready_next();
    case (rready_mode)
      READY_ALTERNATE: begin
        rready_phase = 1 - rready_phase;
        return rready_phase == 1;
      end
      READY_RUNS: begin
        rready_phase = (rready_phase + 1) % (rready_low + rready_high);
        return rready_phase >= rready_low;
      end
      READY_RANDOM: begin
        rready_state ^= rready_state << 13;
        rready_state ^= rready_state >> 17;
        rready_state ^= rready_state << 5;
        return rready_state % 100 < rready_percent;
      end
      default: return $urandom_range(99) < rready_percent;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Timing sets seen on the way
  // --------------------------------------------------------------------------

  // While a timing packet is on its way either set may govern a command, so
  // the PHY checks take the smaller value of each until the response.
  function automatic void timing_packet(logic [255:0] packet, bit applied);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (packet[7:0] != 8'h02 || !packet[8 + channel])
        continue;
      if (applied) begin
        t_ccd[channel] = int'(packet[19:16]);
        t_wtr[channel] = int'(packet[28:24]);
        t_rtw[channel] = int'(packet[36:32]);
        t_pim[channel] = int'(packet[43:40]);
        t_rfc[channel] = int'(packet[73:64]);
      end else begin
        t_ccd[channel] = t_ccd[channel] < int'(packet[19:16]) ? t_ccd[channel] : int'(packet[19:16]);
        t_wtr[channel] = t_wtr[channel] < int'(packet[28:24]) ? t_wtr[channel] : int'(packet[28:24]);
        t_rtw[channel] = t_rtw[channel] < int'(packet[36:32]) ? t_rtw[channel] : int'(packet[36:32]);
        t_pim[channel] = t_pim[channel] < int'(packet[43:40]) ? t_pim[channel] : int'(packet[43:40]);
        t_rfc[channel] = t_rfc[channel] < int'(packet[73:64]) ? t_rfc[channel] : int'(packet[73:64]);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tasks for the bench
  // --------------------------------------------------------------------------

  // The response is checked when it arrives, in burst order. A TIMING
  // packet is taken as one-beat burst for the PHY checks.
  task automatic write(input request_t request, input logic [255:0] data[$], input logic [31:0] strb[$],
                       input logic [1:0] resp, input bit check, input bit error_ok, input bit wait_response,
                       output bit lost);
    bit configuration;
    int ticket;
    int epoch;
    configuration = request.addr[39:16] == 24'h000001;
    if (configuration)
      foreach (data[beat])
        timing_packet(data[beat], 0);
    b_queue.push_back('{id: request.id, resp: resp, check: check, error_ok: error_ok, packet: data[0],
                        configuration: configuration && data.size() == 1});
    ticket = writes_issued;
    writes_issued++;
    epoch = reset_count;
    aw_queue.push_back(request);
    foreach (data[beat])
      w_queue.push_back('{data: data[beat], strb: strb[beat], last: beat == data.size() - 1});
    lost = 0;
    if (wait_response) begin
      while (writes_done <= ticket && reset_count == epoch)
        @(posedge core_clk);
      lost = reset_count != epoch;
    end
  endtask

  task automatic wait_writes(input int limit);
    int waited;
    waited = 0;
    while (writes_done < writes_issued && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (writes_done < writes_issued)
      fail($sformatf("%0d write responses still open after %0d cycles", writes_issued - writes_done, limit));
  endtask

  task automatic read(input request_t request, input read_beat_t beats[$]);
    if (beats.size() != int'(request.len) + 1)
      fail($sformatf("bench: %0d expected beats for arlen %0d", beats.size(), request.len));
    ar_queue.push_back(request);
    foreach (beats[beat])
      ar_beats.push_back(beats[beat]);
    open_beats += beats.size();
  endtask

  task automatic wait_reads(input int limit);
    int waited;
    waited = 0;
    while (open_beats > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (open_beats > 0)
      fail($sformatf("%0d read beats still open after %0d cycles", open_beats, limit));
  endtask

  function automatic int reads_open();
    return open_beats;
  endfunction

endmodule
