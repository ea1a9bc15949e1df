// Reset and clock-crossing tests, driven through the top-level bench and judged by its scoreboard
module reset_cross_tb;
  import pru_tb_pkg::*;

  pru_tb bench ();

  string reset_test = "alone";
  string reset_fault = "";

  // The specification's minimum low time of every reset, in cycles of its own clock
  int reset_cycles = 16;
  localparam int LEAD = 3;
  localparam int LINE = 256;
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_AGING_PERIOD = 16'h0008;
  localparam logic [15:0] A_ERRORS = 16'h0010;
  localparam logic [15:0] A_FREE_CELLS = 16'h0014;
  localparam logic [15:0] A_FREE_HANDLES = 16'h0018;
  localparam logic [15:0] A_ING_PACKETS = 16'h0040;
  localparam logic [15:0] A_HDR_WORDS = 16'h0048;
  localparam logic [15:0] A_REALIGNS = 16'h0064;
  localparam logic [31:0] ID_VALUE = 32'h70727531;
  localparam logic [31:0] AGING_DEFAULT = 32'd32768;
  localparam logic [31:0] CONTROL_DEFAULT = 32'd1;

  // Check results, printed at the end of every run
  string check_names [$];
  int check_trials [string];
  int check_misses [string];
  string check_notes [string];

  function automatic void tally(input string name, input bit pass, input string note = "");
    if (!check_trials.exists(name)) begin
      check_names.push_back(name);
      check_trials[name] = 0;
      check_misses[name] = 0;
      check_notes[name] = "";
    end
    check_trials[name]++;
    if (!pass) begin
      check_misses[name]++;
      if (check_misses[name] <= 4) begin
        $display("@%0d MISS %s %s", bench.cycle, name, note);
      end
      if (check_notes[name] == "") begin
        check_notes[name] = note;
      end
    end
  endfunction

  // Ports seen at every clock edge while their reset input is low
  int core_edges_low = 0;
  int reg_edges_low = 0;
  int first_edge_transfers = 0;
  int later_edge_transfers = 0;
  string first_edge_note = "";
  string later_edge_note = "";
  int edges_in_reset = 0;
  int ack_in_core_reset = 0;
  longint reg_ack_rise_ps = -1;
  bit judge_first_edge = 1'b0;

  int first_edge_kinds [string];

  function automatic void port_transfer(input int edge_number, input string kind, input string what);
    if (edge_number == 1) begin
      first_edge_transfers++;
      if (!first_edge_kinds.exists(kind)) first_edge_kinds[kind] = 0;
      first_edge_kinds[kind]++;
      if (first_edge_note == "") first_edge_note = what;
    end else begin
      later_edge_transfers++;
      if (later_edge_note == "") later_edge_note = what;
    end
  endfunction

  always @(posedge bench.core_clk) begin
    if (bench.started && bench.core_rst_n === 1'b0) begin
      core_edges_low++;
      edges_in_reset++;
      if (bench.ing_valid && bench.ing_ready === 1'b1) begin
        port_transfer(core_edges_low, "ingress",
                      $sformatf("ingress beat taken at core edge %0d of a reset", core_edges_low));
      end
      if (bench.egr_valid === 1'b1 && bench.egr_ready) begin
        port_transfer(core_edges_low, "egress",
                      $sformatf("egress beat sent at core edge %0d of a reset", core_edges_low));
      end
      if (bench.hnd_valid === 1'b1) begin
        port_transfer(core_edges_low, "handle",
                      $sformatf("handle returned at core edge %0d of a reset", core_edges_low));
      end
      if (bench.hnd_credit === 1'b1) begin
        port_transfer(core_edges_low, "credit",
                      $sformatf("credit returned at core edge %0d of a reset", core_edges_low));
      end
    end else begin
      core_edges_low = 0;
    end
  end

  // Register port in a register reset
  longint reg_edge_ps = 0;

  always @(posedge bench.reg_clk) begin
    if (bench.started && bench.reg_rst_n === 1'b0) begin
      reg_edges_low++;
      edges_in_reset++;
      if (bench.reg_ack === 1'b1) begin
        port_transfer(reg_edges_low, "reg_ack",
                      $sformatf("reg_ack high at reg_clk edge %0d of a register reset", reg_edges_low));
      end
    end else begin
      reg_edges_low = 0;
    end
    reg_edge_ps = bench.now_ps();
  end

  // Every rise of reg_ack in every run is judged against the core reset input as the port sees it. The port takes
  // core_rst_n two reg_clk edges late, so reg_ack must not rise at an edge with core_rst_n low at the rising edge two
  // before, nor in the first five edges after core_rst_n rises.
  longint core_fall_ps = 0;
  longint core_rise_ps = 0;
  bit [2:0] core_low_edges = '0;

  // Edges are counted from the last one with core_rst_n low, so a start from a random state with core_rst_n
  // already high opens no window
  int edges_after_core_reset = 1000;
  bit ack_rose = 1'b0;

  always @(negedge bench.core_rst_n) core_fall_ps = bench.now_ps();
  always @(posedge bench.core_rst_n) core_rise_ps = bench.now_ps();

  always @(posedge bench.reg_ack) begin
    reg_ack_rise_ps = bench.now_ps();
    ack_rose = bench.started;
  end

  // The level at each rising edge is read at the falling edge after it, once every change at the rising edge is in.
  // A fall exactly at the edge counts as after it, as the port takes it.
  always @(negedge bench.reg_clk) begin
    bit low;
    bit early;
    low = bench.core_rst_n !== 1'b1 ? core_fall_ps < reg_edge_ps : core_rise_ps > reg_edge_ps;
    core_low_edges = {core_low_edges[1:0], low};
    if (low) begin
      edges_after_core_reset = 0;
    end else if (edges_after_core_reset < 1000) begin
      edges_after_core_reset++;
    end
    if (ack_rose) begin
      early = core_low_edges[2] || edges_after_core_reset inside {[1:5]};
      ack_in_core_reset += early;
      tally("ack_in_core_reset", !early, core_low_edges[2] ?
            "reg_ack rose with core_rst_n low at the reg_clk rising edge two before" :
            $sformatf("reg_ack rose at reg_clk edge %0d after core_rst_n rose", edges_after_core_reset));
    end
    ack_rose = 1'b0;
  end

  // Framed slices sampled while their cluster's reset input is low. A word whose header has at least
  // 16 bytes can be told apart on egress, so only those are followed.
  logic [511:0] tainted_word [$];
  int tainted_hlen [$];
  int tainted_slices = 0;
  int tainted_followed = 0;
  int tainted_sent = 0;
  string tainted_note = "";

  for (genvar c = 0; c < 4; c++) begin : g_capture
    always @(negedge bench.rx_fclk[c]) begin
      longint n;
      int slot;
      n = bench.cluster_cycle[c];
      slot = int'(n % LINE);
      if (bench.started && bench.rx_rst_n[c] === 1'b0 && bench.hdr_frame[c] === 1'b1 && bench.slot_frame[slot] &&
          bench.slot_cycle[slot] == n) begin
        tainted_slices++;
        if (bench.slot_word[slot][453:448] >= 16 && bench.slot_word[slot][453:448] <= 56) begin
          tainted_followed++;
          tainted_word.push_back(bench.slot_word[slot]);
          tainted_hlen.push_back(int'(bench.slot_word[slot][453:448]));
        end
        $display("@%0d TAINTED cluster %0d slot %0d sampled in reset", bench.cycle, c, n);
      end
    end
  end

  // A packet on egress that starts with the header of a word sampled in reset
  always @(posedge bench.core_clk) begin
    if (bench.started && bench.core_rst_n && bench.egr_valid === 1'b1 && bench.egr_ready &&
        bench.egr_sop === 1'b1) begin
      for (int i = 0; i < tainted_word.size(); i++) begin
        bit same;
        same = 1'b1;
        for (int b = 0; b < 56 && same; b++) begin
          if (b < tainted_hlen[i] && bench.egr_data[8 * b +: 8] !== tainted_word[i][8 * b +: 8]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          tainted_sent++;
          if (tainted_note == "") begin
            tainted_note = $sformatf("header of a word sampled in reset left on egress (handle %0d)",
                                     tainted_word[i][462:454]);
          end
          tainted_word.delete(i);
          tainted_hlen.delete(i);
          break;
        end
      end
    end
  end

  // Port activity at the first edge of each clock after a reset input rises
  bit first_ing_valid;
  bit first_ing_ready;
  bit first_egr_ready;
  bit first_egr_valid;
  bit first_reg_req;
  bit [3:0] first_frame;
  longint first_slot;

  task automatic sample_first();
    first_frame = '0;
    fork
      begin
        @(posedge bench.core_clk);
        first_ing_valid = bench.ing_valid;
        first_ing_ready = bench.ing_ready === 1'b1;
        first_egr_ready = bench.egr_ready;
        first_egr_valid = bench.egr_valid === 1'b1;
      end
      begin
        @(posedge bench.reg_clk);
        first_reg_req = bench.reg_req;
      end
      begin
        @(negedge bench.rx_fclk[0]);
        first_frame[0] = bench.hdr_frame[0];
        first_slot = bench.cluster_cycle[0];
      end
      begin
        @(negedge bench.rx_fclk[1]);
        first_frame[1] = bench.hdr_frame[1];
      end
      begin
        @(negedge bench.rx_fclk[2]);
        first_frame[2] = bench.hdr_frame[2];
      end
      begin
        @(negedge bench.rx_fclk[3]);
        first_frame[3] = bench.hdr_frame[3];
      end
    join
  endtask

  // A register access whose request is up before the first reg_clk edge after now
  task automatic first_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    int waited;
    value = '0;
    if (bench.reg_busy) begin
      bench.fail("register port busy at a first-cycle access");
      return;
    end
    bench.reg_busy = 1'b1;
    bench.reg_write = write;
    bench.reg_addr = address;
    bench.reg_wdata = data;
    bench.reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge bench.reg_clk);
      waited++;
      if (bench.reg_ack === 1'b1) begin
        break;
      end
      if (waited > 1000) begin
        bench.fail_now($sformatf("first-cycle access to %04x not acknowledged", address));
      end
    end
    value = bench.reg_rdata;
    bench.reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge bench.reg_clk);
      if (bench.reg_ack !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        bench.fail_now("reg_ack stuck high after a first-cycle access");
      end
    end
    bench.reg_busy = 1'b0;
    if (write && address == A_AGING_PERIOD) begin
      bench.aging_value = data;
    end
  endtask

  // An acknowledged write whose request the host holds high over a core reset
  task automatic held_write(input logic [15:0] address, input logic [31:0] data, input int hold_cycles,
                            input int start_cycles, input int edges);
    int waited;
    longint reset_end_ps;
    longint hold_end_ps;
    while (bench.reg_busy) begin
      @(negedge bench.reg_clk);
    end
    bench.reg_busy = 1'b1;
    @(negedge bench.reg_clk);
    bench.reg_write = 1'b1;
    bench.reg_addr = address;
    bench.reg_wdata = data;
    bench.reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge bench.reg_clk);
      if (bench.reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        bench.fail_now($sformatf("held write to %04x not acknowledged", address));
      end
    end

    fork
      begin
        repeat (hold_cycles) @(negedge bench.reg_clk);
        hold_end_ps = bench.now_ps();
      end
      begin
        #(real'(start_cycles * bench.period_ps + 200) / 1000.0);
        bench.core_reset_pulse(edges);
        reset_end_ps = bench.now_ps();
      end
    join
    if (reset_end_ps >= hold_end_ps) begin
      bench.fail_now($sformatf("core reset %0d cycles into a held write outlasted the hold", start_cycles));
    end

    bench.reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge bench.reg_clk);
      if (bench.reg_ack !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        bench.fail_now("reg_ack stuck high after a held write");
      end
    end
    bench.reg_busy = 1'b0;
  endtask

  // Rising edge of slot n on cluster c, with drift and jitter off
  function automatic longint rise_ps(input int c, input longint n);
    return bench.START_PS + n * bench.period_ps + bench.phase_offset_ps[c];
  endfunction

  task automatic equal_phases(input longint offset);
    for (int c = 0; c < 4; c++) begin
      bench.phase_offset_ps[c] = offset;
    end
  endtask

  task automatic begin_run(input int k);
    bench.set_phases(k);
    bench.drift_on = 1'b0;
    bench.jitter_ps = 0;
    bench.start_run();
    bench.check_reset_values();
    bench.set_aging(32'd4096);
    bench.wait_ready();
    bench.mixed_traffic();
    bench.traffic_for(1000);
  endtask

  task automatic wait_restart(input int rises, input string what);
    int waited;
    waited = 0;
    while (bench.restart_rises == rises) begin
      @(negedge bench.core_clk);
      waited++;
      if (waited > 300) begin
        bench.fail_now($sformatf("no link restart after %s", what));
      end
    end
  endtask

  // Realignments counted since the last check, within [low, high]
  task automatic count_realigns(input logic [31:0] realigns_before, input int low, input int high, input string what);
    logic [31:0] after;
    bench.reg_read(A_REALIGNS, after);
    tally("realign_counted", after >= realigns_before + low && after <= realigns_before + high,
          $sformatf("REALIGNS went from %0d to %0d after %s", realigns_before, after, what));
    bench.realign_events += int'(after - realigns_before);
  endtask

  // One payload whose header the partner holds back
  task automatic park_one(output packet_t packet);
    int waited;
    bench.park_mode = PARK_ALL;
    bench.length_min = 1;
    bench.length_max = 128;
    bench.long_percent = 0;
    bench.header_min = 24;
    bench.header_max = 56;
    bench.send_count = 1;
    waited = 0;
    while (bench.park_q.size() == 0) begin
      @(negedge bench.core_clk);
      waited++;
      if (waited > 2000) bench.fail_now("parked payload was not written");
    end
    packet = bench.park_q.pop_front();
    bench.park_mode = PARK_OFF;
    while (!bench.eop_cycle.exists(packet.serial) || bench.cycle - bench.eop_cycle[packet.serial] < 20) begin
      @(negedge bench.core_clk);
    end
  endtask

  // The partner frames the word in exactly slot n
  task automatic frame_at(input packet_t packet, input longint n);
    packet_t copy;
    if (reset_fault == "no_frame") begin
      return;
    end
    copy = packet;
    copy.ready = n - LEAD;
    bench.force_slot = n;
    bench.insert_rtt(copy);
  endtask

  // A header already on its way is held back for slot n
  function automatic bit hold_for_slot(input longint n, input bit need_plain);
    packet_t packet;
    if (reset_fault == "no_frame") begin
      return 1'b0;
    end
    for (int i = 0; i < bench.rtt_q.size(); i++) begin
      packet = bench.rtt_q[i];
      if ((!need_plain || bench.plain(packet)) && packet.ready > bench.cycle + 5 && packet.ready < n) begin
        bench.rtt_q.delete(i);
        packet.ready = n - LEAD;
        bench.insert_rtt(packet);
        bench.force_slot = n;
        bench.note($sformatf("HOLD handle %0d for slot %0d", packet.handle, n));
        return 1'b1;
      end
    end
    bench.note($sformatf("HOLD nothing waiting for slot %0d", n));
    return 1'b0;
  endfunction

  function automatic bit framed(input longint n);
    return bench.slot_frame[int'(n % LINE)] && bench.slot_cycle[int'(n % LINE)] == n;
  endfunction

  // Where the transfer of slot n on cluster c stands at time t
  function automatic string crossing_phase(input int c, input longint n, input longint t);
    longint write_edge;
    longint core_edge;
    write_edge = rise_ps(c, n + 1);
    if (t < write_edge - bench.period_ps / 2) return "before capture";
    if (t < write_edge) return "captured, not written";
    core_edge = bench.START_PS + ((write_edge - bench.START_PS) / bench.period_ps + 1) * bench.period_ps;
    if (t < core_edge) return "written, pointer not sampled";
    if (t < core_edge + bench.period_ps) return "pointer in synchronizer stage 1";
    if (t < core_edge + 2 * bench.period_ps) return "pointer in synchronizer stage 2";
    return "pointer seen by the aligner";
  endfunction

  // Tests

  // Each reset alone at its minimum length in mid-traffic, with an access at every port in the first
  // cycle after it ends
  task automatic test_alone();
    logic [31:0] value;
    logic [31:0] realigns_before;
    logic [31:0] packets_before;
    logic [31:0] unused;
    longint ingress_mark;
    longint egress_mark;
    int rises;
    bit done;
    longint n0;
    begin_run(5);
    equal_phases(bench.period_ps * 3 / 8);
    bench.valid_percent = 100;
    bench.egress_mode = 0;
    bench.rtt_min = 5;
    bench.rtt_max = 60;
    bench.length_max = 256;
    bench.long_percent = 0;
    bench.traffic_for(1500);

    // Register reset alone, over a handshake
    for (int step = 0; step < 4; step++) begin
      bench.set_aging(32'd20000 + step);
      bench.reg_read(A_REALIGNS, realigns_before);
      bench.reg_read(A_ING_PACKETS, packets_before);
      rises = bench.restart_rises;
      fork
        bench.reg_access(1'b0, A_ING_PACKETS, '0, unused, done);
        begin
          wait (bench.reg_req === 1'b1);
          repeat (2 * step) @(posedge bench.reg_clk);
          #(0.7);
          ingress_mark = bench.last_ingress_cycle;
          egress_mark = bench.last_egress_cycle;
          bench.reg_reset_pulse(reset_cycles);
          fork
            sample_first();
          join_none
          first_access(1'b0, A_AGING_PERIOD, '0, value);
        end
      join
      tally("first_access_register", first_reg_req && value === 32'd20000 + step,
            $sformatf("AGING_PERIOD reads %0d in the first access after a register reset, written %0d", value,
                      20000 + step));
      tally("register_reset_alone", bench.restart_rises == rises && bench.last_ingress_cycle > ingress_mark &&
            bench.last_egress_cycle > egress_mark, "a register reset stopped the link, ingress or egress");
      tally("first_cycle_ports", first_ing_valid && first_egr_ready, "no ingress or egress access in the first cycle");
      bench.reg_read(A_ING_PACKETS, value);
      tally("register_reset_alone", value > packets_before, "ING_PACKETS did not advance over a register reset");
      count_realigns(realigns_before, 0, 0, "a register reset");
    end
    bench.set_aging(32'd4096);

    // Each cluster reset alone, with a word framed in the cluster's first cycle after the release
    for (int c = 0; c < 4; c++) begin
      // Handles of headers lost in the last realignment come back from the aging scrub first
      bench.quiesce();
      bench.wait_reclaimed(2 * (4096 + 2048));
      bench.traffic_for(500);
      bench.wait_link_steady();
      bench.reg_read(A_REALIGNS, realigns_before);
      bench.risk_mode = RISK_REALIGN;
      bench.wait_cycles(40);
      @(posedge bench.rx_fclk[c]);
      #(0.1);
      n0 = bench.cluster_cycle[c];
      void'(hold_for_slot(n0 + reset_cycles, 1'b1));
      ingress_mark = bench.last_ingress_cycle;
      egress_mark = bench.last_egress_cycle;
      rises = bench.restart_rises;
      if (reset_fault == "stop_egress") bench.egress_mode = 2;
      bench.rx_reset_pulse(c, reset_cycles);
      fork
        sample_first();
      join_none
      first_access(1'b0, A_ID, '0, value);
      bench.egress_mode = 0;
      bench.note($sformatf("FIRST slot %0d frames %b", first_slot, first_frame));
      tally("first_access_register", first_reg_req && value === ID_VALUE,
            $sformatf("ID reads %08x in the first access after a reset of cluster %0d", value, c));
      tally("first_cycle_ports", first_ing_valid && first_egr_ready && first_frame[c] && framed(n0 + reset_cycles),
            $sformatf("ports idle in the first cycle after a reset of cluster %0d: ingress %0d egress %0d frame %0d",
                      c, first_ing_valid, first_egr_ready, first_frame[c]));
      tally("cluster_reset_alone", bench.last_ingress_cycle > ingress_mark && bench.last_egress_cycle > egress_mark,
            $sformatf("ingress or egress stopped over a reset of cluster %0d", c));
      wait_restart(rises, $sformatf("a reset of cluster %0d", c));
      bench.wait_link_steady();
      bench.wait_cycles(bench.partner_delay + 20);
      bench.force_slot = -1;
      bench.risk_mode = RISK_NONE;
      count_realigns(realigns_before, 1, 1, $sformatf("a reset of cluster %0d", c));
      bench.traffic_for(500);
    end

    // Core reset alone with headers in flight, then a register read and an ingress beat in its first cycle after
    bench.rtt_min = 200;
    bench.rtt_max = 1500;
    bench.traffic_for(1500);
    while (!(bench.pay_active && bench.pay_beat > 0)) begin
      @(negedge bench.core_clk);
    end
    bench.offer_in_reset = 1'b1;
    @(posedge bench.core_clk);
    #(0.05);
    n0 = (bench.now_ps() + reset_cycles * bench.period_ps - bench.START_PS - bench.phase_offset_ps[0] -
          bench.period_ps / 2) / bench.period_ps + 1;
    void'(hold_for_slot(n0, 1'b0));
    bench.core_reset_pulse(reset_cycles);
    fork
      sample_first();
    join_none
    first_access(1'b0, A_FREE_CELLS, '0, value);
    bench.note($sformatf("FIRST slot %0d frames %b", first_slot, first_frame));
    bench.offer_in_reset = 1'b0;
    tally("first_access_register", first_reg_req && value === 32'd1024,
          $sformatf("FREE_CELLS reads %0d in the first access after a core reset", value));
    tally("first_cycle_ports", first_ing_valid && !first_ing_ready && first_egr_ready && !first_egr_valid &&
          first_frame == 4'hF && framed(n0), $sformatf(
          "first cycle after a core reset: ingress offered %0d ready %0d, egress ready %0d valid %0d, frames %b",
          first_ing_valid, first_ing_ready, first_egr_ready, first_egr_valid, first_frame));
    bench.force_slot = -1;
    bench.reg_read(A_HDR_WORDS, value);
    tally("core_reset_alone", value == 0,
          $sformatf("HDR_WORDS reads %0d during the restart after a core reset", value));
    bench.check_reset_values(1'b1);
    bench.wait_ready();
    @(posedge bench.core_clk);
    tally("first_cycle_ports", bench.ing_valid && bench.ing_ready === 1'b1,
          "no beat taken in the first cycle of ing_ready after the quarantine");
    bench.mixed_traffic();
    bench.traffic_for(1500);
  endtask

  // Each reset alone at its minimum length in a random order from a random start, then all together twice
  task automatic pulse_reset(input int which, input int edges);
    case (which)
      0: bench.core_reset_pulse(edges);
      5: bench.reg_reset_pulse(edges);
      default: bench.rx_reset_pulse(which - 1, edges);
    endcase
  endtask

  task automatic test_minimum();
    int order [6];
    int swap;
    int pick;
    int rx_after_core;
    bit core_done;
    logic [31:0] value;
    logic [31:0] realigns;
    logic [31:0] errors_value;
    bench.set_phases($urandom_range(7, 0));
    bench.drift_on = 1'b0;
    bench.jitter_ps = 0;

    // Random start with every reset input high, then each reset alone. The block's assertions judge
    // nothing until every domain has been reset once.
    $assertoff(0, bench.dut);
    bench.core_rst_n = 1'b1;
    bench.rx_rst_n = 4'hF;
    bench.reg_rst_n = 1'b1;
    for (int i = 0; i < 6; i++) order[i] = i;
    for (int i = 5; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    bench.note($sformatf("ORDER %0d %0d %0d %0d %0d %0d", order[0], order[1], order[2], order[3], order[4], order[5]));
    repeat ($urandom_range(80, 20)) @(posedge bench.core_clk);
    rx_after_core = 0;
    core_done = 1'b0;
    for (int i = 0; i < 6; i++) begin
      #(real'($urandom_range(900, 0)) / 1000.0);
      pulse_reset(order[i], reset_cycles);
      if (order[i] == 0) core_done = 1'b1;
      if (order[i] >= 1 && order[i] <= 4 && core_done) rx_after_core++;
      repeat ($urandom_range(40, 5)) @(posedge bench.core_clk);
    end
    $asserton(0, bench.dut);
    bench.wait_link_steady();
    bench.reg_read(A_REALIGNS, realigns);
    bench.reg_read(A_ERRORS, errors_value);
    tally("minimum_alone", realigns <= rx_after_core + 1 && errors_value == {30'd0, realigns != 0, 1'b0},
          $sformatf("after staggered resets REALIGNS reads %0d (%0d cluster resets after the core reset), ERRORS %02x",
                    realigns, rx_after_core, errors_value));
    bench.realign_events = int'(realigns);
    bench.reg_expect(A_ID, ID_VALUE, "ID after staggered resets");
    bench.reg_expect(A_FREE_CELLS, 32'd1024, "FREE_CELLS after staggered resets");
    bench.reg_expect(A_FREE_HANDLES, 32'd512, "FREE_HANDLES after staggered resets");
    bench.reg_expect(A_HDR_WORDS, 32'd0, "HDR_WORDS after staggered resets");
    bench.set_aging(32'd4096);
    bench.wait_ready();
    bench.mixed_traffic();
    bench.traffic_for(2000);

    // All together at the minimum length, started within three nanoseconds
    for (int round = 0; round < 2; round++) begin
      bench.risk_mode = RISK_REALIGN;
      fork
        begin
          #(real'($urandom_range(3000, 0)) / 1000.0);
          pulse_reset(0, reset_cycles);
        end
        begin
          #(real'($urandom_range(3000, 0)) / 1000.0);
          pulse_reset(1, reset_cycles);
        end
        begin
          #(real'($urandom_range(3000, 0)) / 1000.0);
          pulse_reset(2, reset_cycles);
        end
        begin
          #(real'($urandom_range(3000, 0)) / 1000.0);
          pulse_reset(3, reset_cycles);
        end
        begin
          #(real'($urandom_range(3000, 0)) / 1000.0);
          pulse_reset(4, reset_cycles);
        end
        begin
          #(real'($urandom_range(3000, 0)) / 1000.0);
          pulse_reset(5, reset_cycles);
        end
      join
      bench.risk_mode = RISK_NONE;
      first_access(1'b0, A_ID, '0, value);
      tally("minimum_together", value === ID_VALUE, $sformatf("ID reads %08x in the first access after all resets",
                                                               value));
      bench.check_reset_values(1'b1);
      bench.set_aging(32'd4096);
      bench.wait_ready();
      bench.mixed_traffic();
      bench.traffic_for(2000);
    end
  endtask

  // A reset in each quarter cycle of a FIFO word's crossing: capture, write, pointer synchronizer, pop
  task automatic test_fifo(input bit core);
    packet_t packet;
    packet_t parked [$];
    longint n;
    longint t;
    int rises;
    logic [31:0] words_before;
    logic [31:0] words_after;
    logic [31:0] realigns;
    string phase;
    begin_run(4);
    bench.rtt_min = 5;
    bench.rtt_max = 60;
    bench.length_max = 256;
    bench.long_percent = 0;
    bench.traffic_for(500);

    // Ingress waits out each quarantine, so the words for the core resets belong to payloads parked
    // beforehand. Their handles are free after the first core reset and must stay so.
    if (core) begin
      bench.quiesce();
      bench.park_mode = PARK_ALL;
      bench.length_min = 1;
      bench.length_max = 64;
      bench.header_min = 24;
      bench.send_count = 96;
      while (bench.park_q.size() < 96) begin
        bench.wait_cycles(10);
      end
      bench.park_mode = PARK_OFF;
      bench.wait_cycles(100);
      parked = bench.park_q;
      bench.park_q.delete();
    end
    for (int c = 0; c < 4; c++) begin
      for (int q = -4; q < 20; q++) begin
        if (core) begin
          bench.wait_link_steady();
          bench.wait_cycles(bench.partner_delay + 10);
          packet = parked.pop_front();
          n = bench.cycle + 30;
          frame_at(packet, n);
        end else begin
          bench.quiesce();
          bench.wait_link_steady();
          bench.reg_read(A_HDR_WORDS, words_before);
          bench.reg_read(A_REALIGNS, realigns);
          park_one(packet);
          bench.risk_mode = RISK_REALIGN;
          n = bench.cycle + 30;
          frame_at(packet, n);
        end
        t = rise_ps(c, n + 1) + q * bench.period_ps / 4 + 20;
        bench.wait_until_ps(t);
        phase = crossing_phase(c, n, t);
        tally("word_framed", framed(n), $sformatf("slot %0d was not framed", n));
        rises = bench.restart_rises;
        if (core) begin
          bench.core_reset_pulse(reset_cycles);
          bench.wait_cycles(20);
          bench.force_slot = -1;
          bench.wait_link_steady();
          bench.reg_read(A_HDR_WORDS, words_after);
          tally("core_reset_over_word", words_after == 0,
                $sformatf("HDR_WORDS reads %0d after a core reset at quarter %0d (%s)", words_after, q, phase));
          bench.note($sformatf("SWEEP core cluster %0d quarter %0d: %0s", c, q, phase));
        end else begin
          bench.rx_reset_pulse(c, reset_cycles);
          wait_restart(rises, $sformatf("a reset of cluster %0d", c));
          bench.wait_link_steady();
          bench.wait_cycles(bench.partner_delay + 20);
          bench.force_slot = -1;
          bench.risk_mode = RISK_NONE;
          count_realigns(realigns, 1, 1, $sformatf("a reset of cluster %0d", c));
          bench.reg_read(A_HDR_WORDS, words_after);
          bench.note($sformatf("SWEEP cluster %0d quarter %0d: %0s, word %0s", c, q, phase,
                               words_after > words_before ? "accepted" : "lost"));
          if (t < rise_ps(c, n) + bench.period_ps / 2) begin
            tally("slice_in_reset_ignored", words_after == words_before,
                  $sformatf("word accepted although cluster %0d was reset %0d ps before its slice was sampled", c,
                            rise_ps(c, n) + bench.period_ps / 2 - t));
          end
        end
      end
    end
    if (core) begin
      bench.wait_ready();
    end
    bench.mixed_traffic();
    bench.traffic_for(1500);
  endtask

  // A second reset in each core cycle of the FIFO clear handshake of a realignment
  task automatic test_clear(input bit core);
    longint t0;
    longint t;
    int waited;
    int c;
    int which;
    logic [31:0] realigns;
    string phase;
    begin_run(6);
    bench.rtt_min = 5;
    bench.rtt_max = 60;
    bench.length_max = 256;
    bench.long_percent = 0;
    bench.traffic_for(500);
    for (int k = 0; k < 21; k++) begin
      for (int b = 0; b < (core ? 1 : 4); b++) begin
        bench.quiesce();
        bench.wait_link_steady();
        if (!core) bench.reg_read(A_REALIGNS, realigns);
        bench.partner_enable = 1'b0;
        bench.wait_cycles(10);
        c = (k + b + 1) % 4;
        bench.lone_first = bench.cluster_cycle[c] + 3;
        bench.lone_cluster = c;
        waited = 0;
        forever begin
          @(posedge bench.core_clk);
          #(0.01);
          if (bench.dut.u_link.u_control.clear_request === 1'b1) break;
          waited++;
          if (waited > 300) bench.fail_now("no clear request after lone slices");
        end
        t0 = bench.now_ps() - 10;
        bench.lone_cluster = -1;
        t = t0 + k * bench.period_ps + 30 + (k % 4) * bench.period_ps / 4;
        bench.wait_until_ps(t);
        phase = $sformatf("state %0d clear_ack %b", bench.dut.u_link.u_control.state,
                          bench.dut.u_link.u_control.clear_ack);
        which = core ? 0 : b + 1;
        pulse_reset(which, reset_cycles);
        bench.wait_link_steady();
        bench.partner_enable = 1'b1;
        bench.note($sformatf("SWEEP clear cycle %0d reset %0d: %0s", k, which, phase));
        if (!core) begin
          count_realigns(realigns, 1, 2, $sformatf("a reset of cluster %0d in cycle %0d of a clear", b, k));
          bench.traffic_for(200);
        end
      end
    end
    if (core) begin
      bench.wait_ready();
    end
    bench.mixed_traffic();
    bench.traffic_for(1500);
  endtask

  // Register and core resets in each cycle of a register request and acknowledge
  task automatic test_register();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after;
    bit done;
    bit write;
    int in_reset_before;
    longint requested;
    longint fell;
    longint edges_to_ack;
    bit in_flight;
    string side;
    int in_flight_count;
    int late_falls [2];
    int after_ack;
    begin_run(7);
    bench.valid_percent = 100;
    bench.traffic_for(500);

    // Register reset, each half reg_clk cycle from the request to past the fall of the acknowledge
    for (int j = 0; j < 28; j++) begin
      old_value = 32'd10000 + j;
      new_value = 32'd20000 + j;
      write = j % 2 == 1;
      bench.set_aging(old_value);
      fork
        bench.reg_access(write, A_AGING_PERIOD, new_value, value, done);
        begin
          wait (bench.reg_req === 1'b1);
          #(real'(j * 2000 + 300) / 1000.0);
          bench.reg_reset_pulse(reset_cycles);
        end
      join
      if (done && !write) begin
        tally("register_reset_over_access", value === old_value,
              $sformatf("read before a register reset returns %0d, holds %0d", value, old_value));
      end
      first_access(1'b0, A_AGING_PERIOD, '0, after);
      tally("register_reset_over_access", after === old_value || (write && after === new_value),
            $sformatf("AGING_PERIOD reads %0d after a register reset %0d half cycles into an access", after, j));
      bench.aging_value = after;
      bench.note($sformatf("SWEEP register reset half cycle %0d: %0s", j, done ? "completed" : "abandoned"));
    end

    // Core reset, each core cycle from the request to past the fall of the acknowledge
    bench.quiesce();
    in_flight_count = 0;
    late_falls = '{0, 0};
    after_ack = 0;
    for (int j = 0; j < 56; j++) begin
      old_value = 32'd30000 + j;
      new_value = 32'd40000 + j;
      write = j % 2 == 1;
      bench.set_aging(old_value);
      in_reset_before = ack_in_core_reset;
      fork
        bench.reg_access(write, A_AGING_PERIOD, new_value, value, done);
        begin
          wait (bench.reg_req === 1'b1);
          requested = bench.now_ps();
          #(real'(j * bench.period_ps + 200) / 1000.0);
          fell = bench.now_ps();
          bench.core_reset_pulse(reset_cycles);
        end
      join
      tally("ack_after_core_reset", ack_in_core_reset == in_reset_before,
            $sformatf("reg_ack rose in a core reset as the port sees it, core reset %0d cycles into the access", j));

      // In flight when the core reset falls before the reg_clk rising edge two before that of reg_ack
      edges_to_ack = bench.reg_edges(fell, reg_ack_rise_ps);
      in_flight = edges_to_ack > 2;
      if (in_flight) begin
        in_flight_count++;
        side = "in flight";
      end else if (edges_to_ack > 0) begin
        late_falls[edges_to_ack - 1]++;
        side = $sformatf("acknowledged at the %0s reg_clk edge after the fall", edges_to_ack == 1 ? "first" : "second");
      end else begin
        after_ack++;
        side = "acknowledged before the fall";
      end
      bench.note($sformatf("SWEEP core reset cycle %0d: %0s, fall after reg_clk edge %0d of the access, reg_ack at edge %0d, %0s",
                           j, write ? "write" : "read", bench.reg_edges(requested, fell),
                           bench.reg_edges(requested, reg_ack_rise_ps), side));
      bench.reg_read(A_AGING_PERIOD, after);
      if (write) begin
        tally("register_outcome_over_core_reset", in_flight ? after === new_value : after === AGING_DEFAULT,
              $sformatf("write %0s, core reset %0d cycles in, leaves %0d", side, j, after));
      end else begin
        tally("register_outcome_over_core_reset", in_flight ? value === AGING_DEFAULT : value === old_value,
              $sformatf("read %0s, core reset %0d cycles in, returns %0d", side, j, value));
      end
      bench.aging_value = after;
      bench.wait_cycles(30);
    end
    bench.note($sformatf("SWEEP core reset: %0d in flight, %0d acknowledged at the first reg_clk edge after the fall, %0d at the second, %0d before the fall",
                         in_flight_count, late_falls[0], late_falls[1], after_ack));

    // Core reset while reg_req stays high after an acknowledged write. The write was done before the
    // reset, so it must not be done again after it.
    for (int k = 0; k < 24; k++) begin
      bit aging;
      logic [15:0] address;
      logic [31:0] expected;
      aging = k % 2 == 0;
      address = aging ? A_AGING_PERIOD : A_CONTROL;
      expected = aging ? AGING_DEFAULT : CONTROL_DEFAULT;
      held_write(address, aging ? 32'd5000 + k : 32'd0, 40, 5 * k, reset_cycles + k % 5);
      bench.reg_read(address, after);
      tally("register_acknowledged_over_core_reset", after === expected,
            $sformatf("%0s reads %0d after a core reset %0d cycles into the hold of an acknowledged write",
                      aging ? "AGING_PERIOD" : "CONTROL", after, 5 * k));
      bench.note($sformatf("SWEEP held write %0s, core reset %0d cycles into the hold, %0d long",
                           aging ? "AGING_PERIOD" : "CONTROL", 5 * k, reset_cycles + k % 5));

      // Back to the reset values after a miss
      if (aging) begin
        bench.aging_value = after;
      end else if (after !== CONTROL_DEFAULT) begin
        bench.reg_write_word(A_CONTROL, CONTROL_DEFAULT);
      end
      bench.wait_cycles(30);
    end
    bench.set_aging(32'd4096);
    bench.wait_ready();
    bench.mixed_traffic();
    bench.traffic_for(1500);
  endtask

  // Resets asserted just before an edge at which a port would take a transfer
  task automatic test_ports();
    packet_t packet;
    longint n;
    logic [31:0] words_before;
    logic [31:0] words_after;
    logic [31:0] realigns;
    logic [31:0] unused;
    int rises;
    int waited;
    bit done;
    judge_first_edge = 1'b1;
    begin_run(3);
    bench.valid_percent = 100;
    bench.egress_mode = 0;
    bench.length_min = 256;
    bench.length_max = 1024;
    bench.long_percent = 0;
    bench.rtt_min = 5;
    bench.rtt_max = 60;

    // Core reset just before an edge with an ingress beat and an egress beat offered and ready
    for (int i = 0; i < 4; i++) begin
      bench.traffic_for(1500);
      waited = 0;
      do begin
        @(negedge bench.core_clk);
        #(0.01);
        waited++;
        if (waited > 20000) bench.fail_now("no cycle with both ingress and egress moving");
      end while (!(bench.ing_valid && bench.ing_ready === 1'b1 && bench.egr_valid === 1'b1 && bench.egr_ready));
      #(real'(bench.period_ps / 2 - 120) / 1000.0);
      bench.core_reset_pulse(reset_cycles);
      bench.check_reset_values(1'b1);
      bench.set_aging(32'd4096);
      bench.wait_ready();
    end

    // Register reset just before an edge with reg_ack high
    for (int i = 0; i < 4; i++) begin
      fork
        bench.reg_access(1'b0, A_ID, '0, unused, done);
        begin
          wait (bench.reg_ack === 1'b1);
          @(negedge bench.reg_clk);
          #(1.8);
          bench.reg_reset_pulse(reset_cycles);
        end
      join
    end

    // Cluster reset between a slice's launch and its capture
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 2; i++) begin
        bench.quiesce();
        bench.wait_link_steady();
        bench.reg_read(A_HDR_WORDS, words_before);
        bench.reg_read(A_REALIGNS, realigns);
        park_one(packet);
        bench.risk_mode = RISK_REALIGN;
        n = bench.cycle + 30;
        frame_at(packet, n);
        bench.wait_until_ps(rise_ps(c, n) + 100 + i * 250);
        tally("word_framed", framed(n), $sformatf("slot %0d was not framed", n));
        rises = bench.restart_rises;
        bench.rx_reset_pulse(c, reset_cycles);
        wait_restart(rises, $sformatf("a reset of cluster %0d", c));
        bench.wait_link_steady();
        bench.wait_cycles(bench.partner_delay + 20);
        bench.force_slot = -1;
        bench.risk_mode = RISK_NONE;
        count_realigns(realigns, 1, 1, $sformatf("a reset of cluster %0d", c));
        bench.reg_read(A_HDR_WORDS, words_after);
        tally("slice_in_reset_ignored", words_after == words_before,
              $sformatf("word accepted although cluster %0d was reset before its slice was sampled", c));
      end
    end
    bench.mixed_traffic();
    bench.traffic_for(1500);
  endtask

  // Port checks over every edge seen in reset
  bit ports_judged = 1'b0;

  function automatic void port_checks();
    if (ports_judged) begin
      return;
    end
    ports_judged = 1'b1;
    if (edges_in_reset == 0) begin
      tally("ports_in_reset", 1'b0, "no clock edge was seen in reset");
      return;
    end
    check_names.push_back("ports_in_reset");
    check_trials["ports_in_reset"] = edges_in_reset;
    check_misses["ports_in_reset"] = later_edge_transfers;
    check_notes["ports_in_reset"] = later_edge_note;
    if (tainted_followed > 0) begin
      check_names.push_back("slice_in_reset_not_sent");
      check_trials["slice_in_reset_not_sent"] = tainted_followed;
      check_misses["slice_in_reset_not_sent"] = tainted_sent;
      check_notes["slice_in_reset_not_sent"] = tainted_note;
    end
    if (judge_first_edge) begin
      check_names.push_back("ports_first_edge");
      check_trials["ports_first_edge"] = edges_in_reset;
      check_misses["ports_first_edge"] = first_edge_transfers;
      check_notes["ports_first_edge"] = first_edge_note;
    end
  endfunction

  task automatic report();
    string kinds;
    port_checks();
    kinds = "";
    foreach (first_edge_kinds[kind]) begin
      kinds = {kinds, $sformatf(" %0s %0d", kind, first_edge_kinds[kind])};
    end
    foreach (check_names[i]) begin
      string name;
      name = check_names[i];
      $display("RESET CHECK %0s.%0s %0s trials=%0d misses=%0d%0s", reset_test, name,
               check_misses[name] == 0 ? "PASS" : "FAIL", check_trials[name], check_misses[name],
               check_misses[name] == 0 ? "" : {" first: ", check_notes[name]});
    end
    $write("RESET PORTS %0s first-edge transfers %0d%0s%0s, ", reset_test, first_edge_transfers, kinds,
           first_edge_note == "" ? "" : {" (first: ", first_edge_note, ")"});
    $display("later-edge transfers %0d%0s, reg_ack rises in a core reset as the port sees it %0d, slices sampled in reset %0d",
             later_edge_transfers, later_edge_note == "" ? "" : {" (", later_edge_note, ")"}, ack_in_core_reset,
             tainted_slices);
  endtask

  final begin
    report();
  end

  initial begin
    void'($value$plusargs("reset_test=%s", reset_test));
    void'($value$plusargs("reset_fault=%s", reset_fault));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    wait (bench.started);
    bench.note({"RESET TEST ", reset_test});
    case (reset_test)
      "alone": test_alone();
      "minimum": test_minimum();
      "fifo_rx": test_fifo(1'b0);
      "fifo_core": test_fifo(1'b1);
      "clear_rx": test_clear(1'b0);
      "clear_core": test_clear(1'b1);
      "register": test_register();
      "ports": test_ports();
      default: bench.fail_now({"unknown reset test ", reset_test});
    endcase
    port_checks();
    foreach (check_names[i]) begin
      if (check_misses[check_names[i]] > 0) begin
        bench.fail($sformatf("%s missed %0d of %0d", check_names[i], check_misses[check_names[i]],
                             check_trials[check_names[i]]));
      end
    end
    bench.finish_run();
  end

endmodule
