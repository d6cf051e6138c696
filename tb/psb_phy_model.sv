// ----------------------------------------------------------------------------
// psb_phy_model.sv : one HBM3 pseudo-channel of the PHY
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module psb_phy_model
  import psb_bench_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  output logic         dfi_clk,
  output logic         dfi_rst_n,
  output logic         rd_clk,
  output logic         rd_rst_n,
  input  logic         dfi_clk_fwd,
  input  logic [287:0] wdata,
  input  logic [39:0]  cmd,
  output logic [287:0] rdata,
  output logic [1:0]   rvalid
);

  localparam int LONG_AGO = -100000;

  logic [255:0] memory [int];

  // Reads at the PHY, oldest first
  realtime      pending_due  [$];
  logic [24:0]  pending_addr [$];
  logic [255:0] pending_data [$];

  int cycle          = 0;
  int last_rd        = LONG_AGO;
  int last_write     = LONG_AGO;
  int last_pim       = LONG_AGO;
  int last_ref       = LONG_AGO;
  int pointer        = 0;
  int prev_beat      = -1;
  int prev_segment   = -1;
  bit rd_since_beat  = 0;
  bit ref_since_beat = 0;
  bit index_built    = 0;
  int by_key [longint][$];
  int reset_cycles   = 0;
  bit armed          = 0;
  bit ref_overdue    = 0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Edges are placed on an absolute schedule, so a period with a fraction
  // of a picosecond (300 ppm) keeps its average rate.
  initial begin : dfi_clock
    realtime edge_time;
    dfi_clk = 1'b0;
    #0.01;
    edge_time = dfi_phase[CHANNEL];
    forever begin
      #(edge_time - $realtime);
      dfi_clk = !dfi_hold[CHANNEL];
      edge_time += dfi_period[CHANNEL] / 2.0;
      #(edge_time - $realtime);
      dfi_clk = 1'b0;
      edge_time += dfi_period[CHANNEL] / 2.0 + dfi_slip[CHANNEL];
      dfi_slip[CHANNEL] = 0.0;
    end
  end

  initial begin : rd_clock
    realtime edge_time;
    rd_clk = 1'b0;
    #0.01;
    edge_time = rd_phase[CHANNEL];
    forever begin
      #(edge_time - $realtime);
      rd_clk = 1'b1;
      edge_time += rd_period[CHANNEL] / 2.0;
      #(edge_time - $realtime);
      rd_clk = 1'b0;
      edge_time += rd_period[CHANNEL] / 2.0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  initial begin : dfi_reset
    dfi_rst_n = 1'b0;
    #0.01;
    repeat (20) @(posedge dfi_clk);
    #0.3 dfi_rst_n = 1'b1;
    forever begin
      @(posedge dfi_clk);
      if (dfi_reset_request[CHANNEL] > 0) begin
        #0.3 dfi_rst_n = 1'b0;
        repeat (dfi_reset_request[CHANNEL]) @(posedge dfi_clk);
        #0.4 dfi_rst_n = 1'b1;
        dfi_reset_request[CHANNEL] = 0;
      end
    end
  end

  initial begin : rd_reset
    rd_rst_n = 1'b0;
    #0.01;
    repeat (22) @(posedge rd_clk);
    #0.2 rd_rst_n = 1'b1;
    forever begin
      @(posedge rd_clk);
      if (rd_reset_request[CHANNEL] > 0) begin
        #0.2 rd_rst_n = 1'b0;
        repeat (rd_reset_request[CHANNEL]) @(posedge rd_clk);
        #0.45 rd_rst_n = 1'b1;
        rd_reset_request[CHANNEL] = 0;
      end
    end
  end

  // A PHY may reset the dfi domain while its clock is stopped, so this
  // reset is asserted at once and waits for no edge.
  initial begin : dfi_reset_stopped
    #0.01;
    forever begin
      wait (dfi_reset_held[CHANNEL]);
      dfi_rst_n = 1'b0;
      wait (!dfi_reset_held[CHANNEL]);
      dfi_rst_n = 1'b1;
    end
  end

  always @(posedge dfi_clk) dfi_edges[CHANNEL]++;

  // --------------------------------------------------------------------------
  // Expected commands
  // --------------------------------------------------------------------------

  function automatic bit mine(int index);
    return expected_list[index].valid != 0 && expected_list[index].channels[CHANNEL];
  endfunction

  function automatic longint key_of(logic [3:0] opcode, logic [24:0] addr);
    return (longint'(opcode) << 32) | longint'(addr);
  endfunction

  // Entries already matched in order stay out of the index, so a channel
  // can change to matching by address in the middle of a run.
  function automatic void build_index();
    for (int index = pointer; index < expected_count; index++)
      if (mine(index))
        by_key[key_of(expected_list[index].opcode[3:0], expected_list[index].addr[24:0])].push_back(index);
    index_built = 1;
  endfunction

  function automatic bit skipped(int index);
    return cut[CHANNEL][expected_list[index].segment];
  endfunction

  function automatic int next_expected(logic [3:0] opcode, logic [24:0] addr);
    longint key;
    if (!by_address[CHANNEL]) begin
      while (pointer < expected_count && (!mine(pointer) || skipped(pointer)))
        pointer++;
      if (pointer >= expected_count)
        return -1;
      pointer++;
      return pointer - 1;
    end
    if (!index_built)
      build_index();
    key = key_of(opcode, addr);
    while (by_key.exists(key) && by_key[key].size() > 0 && skipped(by_key[key][0]))
      void'(by_key[key].pop_front());
    if (!by_key.exists(key) || by_key[key].size() == 0)
      return -1;
    return by_key[key].pop_front();
  endfunction

  function automatic int match(logic [3:0] opcode, logic [7:0] op, logic [24:0] addr, logic [287:0] beat);
    int index;
    expected_t entry;
    index = next_expected(opcode, addr);
    if (index < 0) begin
      fail($sformatf("ch%0d: unexpected command %0d op %02x addr %07x", CHANNEL, opcode, op, addr));
      return -1;
    end
    entry = expected_list[index];
    if (entry.opcode[3:0] != opcode || entry.op != op || entry.addr[24:0] != addr || entry.beat != beat) begin
      mismatches[CHANNEL]++;
      fail($sformatf("ch%0d: command %0d op %02x addr %07x, expected %0d op %02x addr %07x (entry %0d)%s",
                     CHANNEL, opcode, op, addr, entry.opcode, entry.op, entry.addr, index,
                     entry.beat != beat ? ", beat differs" : ""));
    end
    segment_done[CHANNEL][entry.segment]++;
    return entry.segment;
  endfunction

  // --------------------------------------------------------------------------
  // Command monitor
  // --------------------------------------------------------------------------

  function automatic void check_spacing(string what, int since, int minimum);
    if (cycle - since < minimum)
      fail($sformatf("ch%0d: %s spacing %0d dfi cycles, timing set asks for %0d",
                     CHANNEL, what, cycle - since, minimum));
  endfunction

  function automatic void track_stream(int segment);
    if (beats_seen[CHANNEL] == 0)
      first_beat[CHANNEL] = $realtime;
    last_beat[CHANNEL] = $realtime;
    beats_seen[CHANNEL]++;
    if (by_address[CHANNEL] && excused[CHANNEL][segment])
      return;

    if (prev_beat >= 0 && segment == prev_segment) begin
      if (rd_since_beat)
        fail($sformatf("ch%0d: read command inside a stream", CHANNEL));
      if (cycle - prev_beat > 1) begin
        gaps[CHANNEL]++;
        if (!ref_since_beat)
          fail($sformatf("ch%0d: stream gap of %0d dfi cycles without a refresh", CHANNEL, cycle - prev_beat - 1));
      end
    end
    prev_beat = cycle;
    prev_segment = segment;
    rd_since_beat = 0;
    ref_since_beat = 0;
  endfunction

  // An if, not a conditional operator: reading a missing key would add it.
  function automatic logic [255:0] stored(logic [24:0] addr);
    if (memory.exists(int'(addr)))
      return memory[int'(addr)];
    return initial_beat(CHANNEL, addr);
  endfunction

  function automatic void observe();
    logic [3:0]   opcode;
    logic [7:0]   op;
    logic [24:0]  addr;
    logic [255:0] data;
    logic [255:0] old;
    int           segment;

    opcode = cmd[39:36];
    op     = cmd[35:28];
    addr   = cmd[24:0];
    data   = beat_data(wdata);

    if (cmd[27:25] != 3'd0)
      fail($sformatf("ch%0d: command bits 27:25 set (%010x)", CHANNEL, cmd));
    if (opcode != CMD_WR && opcode != CMD_PIM && wdata != '0)
      fail($sformatf("ch%0d: write data not zero with command %0d", CHANNEL, opcode));
    if (opcode != CMD_PIM && opcode != CMD_MRS && op != 8'd0)
      fail($sformatf("ch%0d: operation field %02x with command %0d", CHANNEL, op, opcode));

    if (reset_cycles > 4 && (cmd != '0 || wdata != '0))
      fail($sformatf("ch%0d: command %0d while dfi_rst_n is low", CHANNEL, opcode));
    if (quiet[CHANNEL] && opcode != CMD_NOP && opcode != CMD_REF)
      fail($sformatf("ch%0d: command %0d at %07x after a core reset, where only NOP and REF may follow", CHANNEL,
                     opcode, addr));

    case (opcode)
      CMD_NOP: begin
        if (cmd != '0)
          fail($sformatf("ch%0d: NOP with bits set (%010x)", CHANNEL, cmd));
      end

      CMD_RD: begin
        check_spacing("RD after RD", last_rd, t_ccd[CHANNEL]);
        check_spacing("RD after WR/PIM", last_write, t_wtr[CHANNEL]);
        check_spacing("RD after REF", last_ref, t_rfc[CHANNEL]);
        last_rd = cycle;
        rd_since_beat = 1;
        reads_seen[CHANNEL]++;
        if (after_mode_count[CHANNEL] != 0 && addr == after_mode_addr[CHANNEL]) begin
          if (modes_seen[CHANNEL] < after_mode_count[CHANNEL])
            fail($sformatf("ch%0d: RD at %07x issued ahead of the MRS of an older MODE", CHANNEL, addr));
          after_mode_count[CHANNEL] = 0;
        end
        reads_pending[CHANNEL]++;
        if (reads_pending[CHANNEL] > 6)
          fail($sformatf("ch%0d: %0d reads at the PHY, more than the six read FIFO entries", CHANNEL,
                         reads_pending[CHANNEL]));
        old = stored(addr);
        pending_due.push_back($realtime - dfi_period[CHANNEL] / 2.0 + read_latency[CHANNEL] * dfi_period[CHANNEL]);
        pending_addr.push_back(addr);
        pending_data.push_back(old);
      end

      CMD_WR, CMD_PIM: begin
        if (wdata != phy_beat(data))
          fail($sformatf("ch%0d: parity of write beat at %07x", CHANNEL, addr));
        check_spacing("WR/PIM after RD", last_rd, t_rtw[CHANNEL]);
        check_spacing("WR/PIM after REF", last_ref, t_rfc[CHANNEL]);
        if (opcode == CMD_PIM) begin
          check_spacing("PIM after PIM", last_pim, t_pim[CHANNEL]);
          last_pim = cycle;
        end
        last_write = cycle;
        segment = match(opcode, op, addr, wdata);
        old = stored(addr);
        memory[int'(addr)] = apply_command(old, opcode, op, data);
        track_stream(segment);
      end

      CMD_REF: begin
        if (addr != 25'd0)
          fail($sformatf("ch%0d: REF with address %07x", CHANNEL, addr));
        check_spacing("REF after REF", last_ref, t_rfc[CHANNEL]);
        if (ref_watch[CHANNEL] && last_ref != LONG_AGO
            && (cycle - last_ref < ref_least[CHANNEL] || cycle - last_ref > ref_most[CHANNEL]))
          fail($sformatf("ch%0d: REF %0d dfi cycles after the last one, %0d to %0d expected", CHANNEL,
                         cycle - last_ref, ref_least[CHANNEL], ref_most[CHANNEL]));
        ref_overdue = 0;
        ref_cycle[CHANNEL] = cycle;
        ref_time[CHANNEL] = $realtime;
        last_ref = cycle;
        ref_since_beat = 1;
        refreshes[CHANNEL]++;
      end

      CMD_MRS: begin
        if (addr != 25'd0)
          fail($sformatf("ch%0d: MRS with address %07x", CHANNEL, addr));
        check_spacing("MRS after REF", last_ref, t_rfc[CHANNEL]);
        void'(match(opcode, op, addr, '0));
        modes_seen[CHANNEL]++;
      end

      default: fail($sformatf("ch%0d: unknown command %0d", CHANNEL, opcode));
    endcase
  endfunction

  // The PHY samples each command in the middle of its forwarded clock cycle.
  // Nothing is judged before the first reset has reached the pins.
  always @(negedge dfi_clk_fwd) begin
    cycle++;
    phy_cycle[CHANNEL] = cycle;
    forwarded[CHANNEL]++;
    reset_cycles = dfi_rst_n ? 0 : reset_cycles + 1;
    armed = armed || reset_cycles > 4;
    if (!dfi_rst_n) begin
      // The partition loses its timing counters in a dfi reset, so the
      // spacing checks start afresh.
      last_rd    = LONG_AGO;
      last_write = LONG_AGO;
      last_pim   = LONG_AGO;
      last_ref   = LONG_AGO;
      prev_beat  = -1;
    end
    if (armed)
      observe();

    // A missing REF is reported once, as soon as it is overdue
    if (ref_watch[CHANNEL] && last_ref != LONG_AGO && !ref_overdue && cycle - last_ref > ref_most[CHANNEL]) begin
      fail($sformatf("ch%0d: no REF for %0d dfi cycles, at most %0d expected", CHANNEL, cycle - last_ref,
                     ref_most[CHANNEL]));
      ref_overdue = 1;
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  initial begin
    rdata  = '0;
    rvalid = 2'b00;
  end

  always @(posedge rd_clk) begin
    logic [24:0]  addr;
    logic [287:0] beat;
    logic [1:0]   valid;

    beat  = rdata;
    valid = 2'b00;
    if (pending_due.size() > 0 && pending_due[0] <= $realtime + 0.001) begin
      void'(pending_due.pop_front());
      addr  = pending_addr.pop_front();
      beat  = phy_beat(pending_data.pop_front());
      valid = 2'b11;
      reads_pending[CHANNEL]--;
      if (fault_kind[CHANNEL] != 0 && fault_addr[CHANNEL] == addr) begin
        case (fault_kind[CHANNEL])
          FAULT_DATA:   beat[36 * 2 + 3] = !beat[36 * 2 + 3];
          FAULT_PARITY: beat[36 * 5 + 33] = !beat[36 * 5 + 33];
          default:      valid = 2'b01;
        endcase
        fault_kind[CHANNEL] = 0;
        note($sformatf("ch%0d: read fault injected at %07x", CHANNEL, addr));
      end
    end
    // A slot without a beat leaves the pins as they are, to save simulation
    // events, except that the data of a beat never stays on after it.
    if (valid != 2'b00 || rvalid != 2'b00) begin
      if (valid == 2'b00)
        beat = ~rdata;
      #(rd_launch[CHANNEL]);
      rdata  = beat;
      rvalid = valid;
    end
  end

endmodule
