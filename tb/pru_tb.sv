// Self-checking top-level testbench of the packet rebuild unit. A splitter drives payloads and takes handles, a link
// partner returns rewritten headers on the four clusters against credits, and a scoreboard checks every egress packet,
// handle, credit and counter. Every core-domain action happens on the falling edge of core_clk, and each event is
// printed as one transcript line for scripts/check_transcript.py.
module pru_tb;
  import pru_tb_pkg::*;

  // Run options
  string test_name = "workload";
  int phase_run = 0;
  real period_ns = 0.941;
  longint period_ps = 941;

  localparam longint START_PS = 2000;
  localparam longint REG_PERIOD_PS = 4000;
  localparam int LEAD = 3;
  localparam int LINE = 256;
  localparam int CREDITS = 64;
  localparam int HANDLES = 512;
  localparam int CELLS = 1024;
  localparam int QUARANTINE = 4096;
  localparam int LATENCY_LIMIT = 24;

  // Register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_AGING_PERIOD = 16'h0008;
  localparam logic [15:0] A_STATUS = 16'h000C;
  localparam logic [15:0] A_ERRORS = 16'h0010;
  localparam logic [15:0] A_FREE_CELLS = 16'h0014;
  localparam logic [15:0] A_FREE_HANDLES = 16'h0018;
  localparam logic [15:0] A_CREDITS_OWED = 16'h001C;
  localparam logic [15:0] A_DROP_STATUS = 16'h0020;
  localparam logic [15:0] A_ING_PACKETS = 16'h0040;
  localparam logic [15:0] A_EGR_PACKETS = 16'h0044;
  localparam logic [15:0] A_HDR_WORDS = 16'h0048;
  localparam logic [15:0] A_HDR_BAD = 16'h004C;
  localparam logic [15:0] A_HDR_OVERFLOW = 16'h0050;
  localparam logic [15:0] A_HDR_LOST = 16'h0054;
  localparam logic [15:0] A_DROPS = 16'h0058;
  localparam logic [15:0] A_RECLAIMS = 16'h005C;
  localparam logic [15:0] A_ING_ERRORS = 16'h0060;
  localparam logic [15:0] A_REALIGNS = 16'h0064;
  localparam logic [31:0] ID_VALUE = 32'h70727531;
  localparam logic [31:0] AGING_DEFAULT = 32'd32768;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [511:0] ing_data = '0;
  logic         ing_sop = 1'b0;
  logic         ing_eop = 1'b0;
  logic [5:0]   ing_empty = '0;
  logic         hnd_valid;
  logic [8:0]   hnd_handle;
  logic         hnd_credit;
  logic         hnd_restart;
  logic [3:0]   rx_fclk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic [127:0] hdr_data [4] = '{default: '0};
  logic [3:0]   hdr_frame = '0;
  logic         egr_valid;
  logic         egr_ready = 1'b0;
  logic [511:0] egr_data;
  logic         egr_sop;
  logic         egr_eop;
  logic [5:0]   egr_empty;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  pru dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_sop     (ing_sop),
    .ing_eop     (ing_eop),
    .ing_empty   (ing_empty),
    .hnd_valid   (hnd_valid),
    .hnd_handle  (hnd_handle),
    .hnd_credit  (hnd_credit),
    .hnd_restart (hnd_restart),
    .rx_fclk0    (rx_fclk[0]),
    .rx_rst_n0   (rx_rst_n[0]),
    .hdr0_data   (hdr_data[0]),
    .hdr0_frame  (hdr_frame[0]),
    .rx_fclk1    (rx_fclk[1]),
    .rx_rst_n1   (rx_rst_n[1]),
    .hdr1_data   (hdr_data[1]),
    .hdr1_frame  (hdr_frame[1]),
    .rx_fclk2    (rx_fclk[2]),
    .rx_rst_n2   (rx_rst_n[2]),
    .hdr2_data   (hdr_data[2]),
    .hdr2_frame  (hdr_frame[2]),
    .rx_fclk3    (rx_fclk[3]),
    .rx_rst_n3   (rx_rst_n[3]),
    .hdr3_data   (hdr_data[3]),
    .hdr3_frame  (hdr_frame[3]),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_data    (egr_data),
    .egr_sop     (egr_sop),
    .egr_eop     (egr_eop),
    .egr_empty   (egr_empty),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  // Reporting
  longint cycle = 0;
  int errors = 0;
  bit started = 1'b0;

  function automatic void note(input string text);
    $display("@%0d %s", cycle, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("@%0d ERROR %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fail_now(input string text);
    errors++;
    $display("@%0d ERROR %s", cycle, text);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic bit roll(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // Time in picoseconds
  // The time goes through a variable: Verilator 5.046 truncates $realtime to whole units inside an expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  task automatic wait_until_ps(input longint target);
    longint delta;
    delta = target - now_ps();
    if (delta > 0) begin
      #(real'(delta) / 1000.0);
    end
  endtask

  // Clocks
  longint reg_offset_ps = 1300;
  longint phase_offset_ps [4] = '{default: 0};
  bit drift_on = 1'b0;
  longint drift_amplitude_ps = 400;
  int drift_divider = 4;
  int jitter_ps = 0;
  bit clock_stopped [4] = '{default: 1'b0};
  int lone_cluster = -1;
  longint lone_first = 0;
  bit idle_random = 1'b1;
  longint cluster_cycle [4] = '{default: -1};
  longint launch_ps [4][LINE];

  // Partner slots, one per partner cycle
  logic [511:0] slot_word [LINE];
  bit slot_frame [LINE];
  longint slot_cycle [LINE];

  task automatic run_core_clock();
    longint index;
    index = 0;
    forever begin
      wait_until_ps(START_PS + index * period_ps);
      core_clk = 1'b1;
      wait_until_ps(START_PS + index * period_ps + period_ps / 2);
      core_clk = 1'b0;
      index++;
    end
  endtask

  task automatic run_reg_clock();
    longint index;
    index = 0;
    forever begin
      wait_until_ps(START_PS + reg_offset_ps + index * REG_PERIOD_PS);
      reg_clk = 1'b1;
      wait_until_ps(START_PS + reg_offset_ps + index * REG_PERIOD_PS + REG_PERIOD_PS / 2);
      reg_clk = 1'b0;
      index++;
    end
  endtask

  // Slow triangular phase drift, one picosecond every drift_divider cycles
  function automatic longint drift_at(input longint n);
    longint quarter;
    longint position;
    if (!drift_on) begin
      return 0;
    end
    quarter = drift_amplitude_ps * drift_divider;
    position = n % (4 * quarter);
    if (position < quarter) begin
      return position / drift_divider;
    end
    if (position < 3 * quarter) begin
      return drift_amplitude_ps - (position - quarter) / drift_divider;
    end
    return (position - 3 * quarter) / drift_divider - drift_amplitude_ps;
  endfunction

  function automatic longint jitter_now();
    if (jitter_ps == 0) begin
      return 0;
    end
    return longint'($urandom_range(2 * jitter_ps, 0)) - jitter_ps;
  endfunction

  // Forwarded clock and slice of cluster c: edge n carries partner slot n, launched 300 ps after the edge
  task automatic run_cluster(input int c);
    longint n;
    longint rise;
    int slot;
    n = 0;
    forever begin
      rise = START_PS + n * period_ps + phase_offset_ps[c] + drift_at(n) + jitter_now();
      if (clock_stopped[c]) begin
        wait_until_ps(rise);
        n++;
        continue;
      end
      wait_until_ps(rise);
      rx_fclk[c] = 1'b1;
      slot = int'(n % LINE);
      launch_ps[c][slot] = rise;
      cluster_cycle[c] = n;
      wait_until_ps(rise + 300);
      if (c == lone_cluster && n >= lone_first && n < lone_first + 8) begin
        hdr_data[c] = {$urandom, $urandom, $urandom, $urandom};
        hdr_frame[c] = 1'b1;
      end else if (slot_frame[slot] && slot_cycle[slot] == n) begin
        hdr_data[c] = slot_word[slot][128 * c +: 128];
        hdr_frame[c] = 1'b1;
      end else begin
        hdr_frame[c] = 1'b0;
        if (idle_random) begin
          hdr_data[c] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      wait_until_ps(rise + period_ps / 2 + jitter_now() / 2);
      rx_fclk[c] = 1'b0;
      n++;
    end
  endtask

  // Traffic and partner settings
  bit traffic_on = 1'b0;
  int send_count = 0;
  int length_min = 1;
  int length_max = 1024;
  int long_percent = 0;
  int valid_percent = 100;
  bit garbage_fields = 1'b1;
  int inject_nosop = 0;
  int inject_cut = 0;
  int inject_long = 0;
  int cut_percent = 0;
  bit offer_in_reset = 1'b0;
  int park_mode = PARK_OFF;
  int stripe_prefix = 0;
  bit stripe_long = 1'b0;
  int trial_step = TRIAL_OFF;
  int trial_delay = 0;
  int hold_beat = -1;
  longint hold_until = 0;
  int header_min = 0;
  int header_max = 56;
  int rtt_min = 100;
  int rtt_max = 400;
  int late_percent = 0;
  int late_min = 2500;
  int late_max = 3500;
  int withhold_count = 0;
  int withhold_group = -1;
  int egress_mode = 0;
  int ready_percent = 80;
  int partner_delay = 40;
  bit partner_enable = 1'b1;
  int spacing_extra = 0;
  int frame_gap = 2;
  int gap_stretch = 0;
  bit ignore_credits = 1'b0;
  int risk_mode = RISK_NONE;
  int drop_permille = 0;
  int bad_permille = 0;
  int duplicate_permille = 0;
  int duplicate_delay = 0;
  bit reserved_random = 1'b0;
  longint force_slot = -1;
  int drop_header = 0;

  // Core reset and quarantine tracking
  int epoch = 0;
  bit judged = 1'b0;
  int core_low = 0;
  bit core_up = 1'b0;
  longint release_cycle = -1;
  bit awaiting_restart_fall = 1'b0;
  bit awaiting_quarantine = 1'b0;
  longint restart_fall_cycle = -1;
  bit restart_prev = 1'b1;
  int restart_rises = 0;
  longint restart_rise_cycle = -1;
  longint restart_fell = -1;
  longint credits_since_edge = 0;

  // Splitter state
  bit pay_active = 1'b0;
  int pay_length = 0;
  int pay_beats = 0;
  int pay_beat = 0;
  int pay_error = ERROR_NONE;
  int pay_cut_at = 0;
  logic [31:0] pay_seed = '0;
  longint pay_serial = 0;
  bit need_sop = 1'b0;
  bit ing_pending = 1'b0;
  bit nosop_beat = 1'b0;
  longint sop_serial = 0;
  sop_t sop_q [$];
  longint eop_cycle [longint];
  int handle_state [HANDLES];
  longint handle_done [HANDLES];
  longint handle_owner [HANDLES];
  longint handle_framed [HANDLES];
  bit passed_free [HANDLES];
  longint returned_at [2];
  int withheld_q [$];
  int last_handle = HANDLES - 1;
  bit probe_armed = 1'b0;
  packet_t probe_q [$];
  int probe_pending = 0;
  real latency_max = 0.0;

  // Partner state
  bit restart_line [LINE];
  bit credit_line [LINE];
  bit partner_restart = 1'b1;
  bit partner_synced = 1'b0;
  bit sync_pending = 1'b1;
  int partner_credits = 0;
  longint next_frame_slot = 0;
  longint last_frame_cycle = -1000;
  longint last_reload_cycle = -1;
  longint frames_total = 0;
  longint frame_history [64];
  int overflow_lost_since_reload = 0;
  int overflow_framed = 0;
  packet_t rtt_q [$];
  packet_t wait_q [$];
  packet_t inject_q [$];
  packet_t park_q [$];
  packet_t trial_lead;

  // Scoreboard
  packet_t expect_q [$];
  bit egr_in_packet = 1'b0;
  bit egr_junk = 1'b0;
  packet_t egr_packet;
  int egr_beat = 0;
  int egr_total = 0;
  logic [31:0] egr_hash = '0;
  bit egr_held = 1'b0;
  logic [511:0] held_data = '0;
  logic [7:0] held_flags = '0;
  longint egress_beats = 0;
  longint last_egress_cycle = 0;
  longint last_ingress_cycle = 0;

  // Header words across the link
  longint link_sent = 0;
  longint link_received = 0;
  longint link_lost = 0;
  longint link_duplicated = 0;
  longint link_reordered = 0;
  longint link_cut = 0;
  longint link_drops_read = 0;
  bit link_overtaken [longint];
  packet_t link_recent [$];
  bit link_printed = 1'b0;

  // Expected counters since the last core reset
  int n_sop = 0;
  int n_issued = 0;
  int n_accepted = 0;
  int n_egress = 0;
  int expect_bad = 0;
  int expect_drops = 0;
  int expect_overflow = 0;
  int lost_realign = 0;
  int lost_bound = 0;
  int n_ingress_errors = 0;
  int realign_events = 0;
  int drop_handle = -1;
  int drop_reason = 0;
  logic [31:0] errors_base [5] = '{default: '0};
  logic [31:0] aging_value = AGING_DEFAULT;
  longint aging_written = 0;

  // Scenario helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int pick_length();
    if (park_mode == PARK_STRIPE) begin
      if (stripe_prefix > 0) begin
        stripe_prefix--;
        return 64;
      end
      stripe_long = !stripe_long;
      return stripe_long ? 192 : 64;
    end
    if (long_percent > 0 && roll(long_percent)) begin
      return $urandom_range(9216, length_max);
    end
    return $urandom_range(length_max, length_min);
  endfunction

  function automatic bit plain(input packet_t packet);
    return packet.kind == WORD_NORMAL && packet.error == ERROR_NONE && !packet.drop && packet.epoch == epoch;
  endfunction

  function automatic bit definitely_free(input int handle);
    if (handle_state[handle] == HANDLE_FREE) begin
      return 1'b1;
    end
    return handle_state[handle] == HANDLE_DONE && cycle - handle_done[handle] > 64;
  endfunction

  function automatic int free_handle_far();
    int h;
    for (int i = 0; i < 256; i++) begin
      h = (last_handle + 128 + i) % HANDLES;
      if (definitely_free(h)) begin
        return h;
      end
    end
    return -1;
  endfunction

  // Core reset seen by the bench
  function automatic void core_reset_asserted();
    int recent;
    note("RESET core 0");
    epoch++;
    restart_rise_cycle = -1;
    core_up = 1'b0;
    pay_active = 1'b0;
    need_sop = 1'b0;
    ing_pending = 1'b0;
    sop_q.delete();
    foreach (expect_q[i]) begin
      if (expect_q[i].risk == RISK_NONE) begin
        link_cut++;
        link_overtaken.delete(expect_q[i].serial);
      end
    end
    link_cut += expect_drops;
    expect_q.delete();
    inject_q.delete();
    probe_q.delete();
    probe_pending = 0;
    probe_armed = 1'b0;
    egr_in_packet = 1'b0;
    egr_junk = 1'b0;
    egr_held = 1'b0;
    partner_synced = 1'b0;
    sync_pending = 1'b1;
    awaiting_restart_fall = 1'b0;
    awaiting_quarantine = 1'b0;
    for (int h = 0; h < HANDLES; h++) begin
      handle_state[h] = HANDLE_FREE;
      handle_done[h] = cycle;
      passed_free[h] = 1'b0;
    end
    returned_at = '{cycle, cycle};
    last_handle = HANDLES - 1;
    recent = 0;
    for (int i = 0; i < 64; i++) begin
      if (frame_history[i] > cycle - 40) begin
        recent++;
      end
    end
    lost_bound = recent;
  endfunction

  function automatic void core_reset_released();
    note("RESET core 1");
    release_cycle = cycle;
    core_up = 1'b1;
    awaiting_restart_fall = 1'b1;
    n_sop = 0;
    n_issued = 0;
    n_accepted = 0;
    n_egress = 0;
    expect_bad = 0;
    expect_drops = 0;
    expect_overflow = 0;
    lost_realign = 0;
    n_ingress_errors = 0;
    realign_events = 0;
    drop_handle = -1;
    drop_reason = 0;
    overflow_lost_since_reload = 0;
    for (int i = 0; i < 5; i++) begin
      errors_base[i] = '0;
    end
    aging_value = AGING_DEFAULT;
  endfunction

  function automatic void track_reset();
    if (!core_rst_n) begin
      if (core_low == 0) begin
        core_reset_asserted();
      end
      core_low++;
      if (core_low >= 3) begin
        judged = 1'b1;
        if (ing_ready !== 1'b0) fail("ing_ready high during core reset");
        if (egr_valid !== 1'b0) fail("egr_valid high during core reset");
        if (hnd_valid !== 1'b0) fail("hnd_valid high during core reset");
        if (hnd_credit !== 1'b0) fail("hnd_credit high during core reset");
        if (hnd_restart !== 1'b1) fail("hnd_restart low during core reset");
      end
    end else if (core_low > 0) begin
      core_low = 0;
      if (judged) begin
        core_reset_released();
      end
    end
  endfunction

  // Credits and restart as the block drives them
  function automatic void watch_link();
    int line;
    line = int'((cycle + partner_delay) % LINE);
    if (!judged) begin
      restart_line[line] = 1'b1;
      credit_line[line] = 1'b0;
      return;
    end
    restart_line[line] = hnd_restart;
    credit_line[line] = core_rst_n && hnd_credit;
    if (!core_up) begin
      restart_prev = hnd_restart;
      return;
    end
    if (hnd_credit) begin
      credits_since_edge++;
    end
    if (hnd_restart && !restart_prev) begin
      $display("@%0d RESTART 1 credits=%0d", cycle, credits_since_edge);
      credits_since_edge = 0;
      restart_rises++;
      restart_rise_cycle = cycle;
    end
    if (!hnd_restart && restart_prev) begin
      $display("@%0d RESTART 0 credits=%0d", cycle, credits_since_edge);
      credits_since_edge = 0;
      restart_fell = cycle;
      if (restart_rise_cycle >= 0 && cycle - restart_rise_cycle < 256) begin
        fail($sformatf("hnd_restart high for %0d cycles, under 256", cycle - restart_rise_cycle));
      end
      if (awaiting_restart_fall) begin
        if (cycle - release_cycle < 256) begin
          fail($sformatf("hnd_restart fell %0d cycles after core reset, under 256", cycle - release_cycle));
        end
        awaiting_restart_fall = 1'b0;
        awaiting_quarantine = 1'b1;
        restart_fall_cycle = cycle;
      end
    end
    restart_prev = hnd_restart;
    if (awaiting_restart_fall && ing_ready) begin
      fail("ing_ready high before the restart after core reset ended");
      awaiting_restart_fall = 1'b0;
    end
    if (awaiting_quarantine && ing_ready) begin
      if (cycle - restart_fall_cycle < QUARANTINE - 1) begin
        fail($sformatf("quarantine ended %0d cycles after the restart, under %0d", cycle - restart_fall_cycle,
                       QUARANTINE));
      end
      if (cycle - restart_fall_cycle > QUARANTINE + 64) begin
        fail($sformatf("quarantine lasted %0d cycles", cycle - restart_fall_cycle));
      end
      awaiting_quarantine = 1'b0;
      note($sformatf("QUARANTINE %0d", cycle - restart_fall_cycle));
    end
  endfunction

  // Handle return. The ports do not show when a payload has been read, so a handle counts as in use
  // until its header has had 8 cycles to reach the block. A free handle may be passed over on one lap.
  // The block picks each handle up to two returns ahead and may step back within a group it reloads,
  // so a pass counts only in a rising step and for a handle that was free two returns earlier.
  function automatic void check_allocation(input int handle);
    int g;
    bit rising;
    if (n_issued == 0 && handle != 0) begin
      fail($sformatf("first handle after core reset is %0d", handle));
    end
    if (handle_state[handle] == HANDLE_LIVE && (handle_framed[handle] < 0 || cycle - handle_framed[handle] < 8)) begin
      fail($sformatf("handle %0d returned while its packet waits for its header", handle));
    end
    rising = handle > last_handle;
    g = (last_handle + 1) % HANDLES;
    while (g != handle) begin
      if (rising && definitely_free(g) && handle_done[g] < returned_at[0]) begin
        if (passed_free[g]) begin
          fail($sformatf("handle %0d returned after %0d, passing free handle %0d on a second lap", handle,
                         last_handle, g));
        end
        passed_free[g] = 1'b1;
      end
      g = (g + 1) % HANDLES;
    end
    passed_free[handle] = 1'b0;
    last_handle = handle;
    returned_at[0] = returned_at[1];
    returned_at[1] = cycle;
  endfunction

  function automatic void insert_rtt(input packet_t packet);
    int i;
    i = rtt_q.size();
    while (i > 0 && rtt_q[i - 1].ready > packet.ready) begin
      i--;
    end
    rtt_q.insert(i, packet);
  endfunction

  function automatic void take_handle();
    sop_t sop;
    packet_t packet;
    longint delay;
    int handle;
    if (!core_up) begin
      return;
    end
    if (sop_q.size() > 0 && cycle - sop_q[0].cycle > 4) begin
      fail($sformatf("no handle returned within 4 cycles of SOP %0d", sop_q[0].serial));
      void'(sop_q.pop_front());
    end
    if (!hnd_valid) begin
      return;
    end
    if (sop_q.size() == 0) begin
      fail($sformatf("hnd_valid with handle %0d and no SOP beat waiting for one", hnd_handle));
      return;
    end
    sop = sop_q.pop_front();
    delay = cycle - sop.cycle;
    if (delay < 1) begin
      fail($sformatf("handle returned %0d cycles after its SOP beat", delay));
    end
    handle = int'(hnd_handle);
    check_allocation(handle);
    n_issued++;
    packet.serial = sop.serial;
    packet.handle = handle;
    packet.epoch = epoch;
    packet.length = sop.length;
    packet.payload_seed = sop.seed;
    packet.error = sop.error;
    packet.kind = WORD_NORMAL;
    packet.header_length = $urandom_range(header_max, header_min);
    packet.header_seed = $urandom;
    packet.drop = 1'b0;
    packet.risk = RISK_NONE;
    packet.probe = 1'b0;
    packet.framed = -1;
    packet.slot = -1;
    handle_state[handle] = HANDLE_LIVE;
    handle_owner[handle] = sop.serial;
    handle_framed[handle] = -1;
    $display("@%0d ING h=%0d len=%0d seed=%08x err=%0d", cycle, handle, sop.length, sop.seed, sop.error);
    if (probe_armed) begin
      probe_armed = 1'b0;
      packet.probe = 1'b1;
      probe_q.push_back(packet);
    end else if (withhold_count > 0 || (withhold_group >= 0 && handle % 8 == withhold_group)) begin
      if (withhold_count > 0) begin
        withhold_count--;
      end
      withheld_q.push_back(handle);
      handle_state[handle] = HANDLE_UNSURE;
      stall_limit = 4 * int'(AGING_DEFAULT);
    end else if (park_mode == PARK_ALL || (park_mode == PARK_STRIPE && packet.length > 64)) begin
      park_q.push_back(packet);
    end else if (trial_step == TRIAL_LEAD) begin
      packet.drop = 1'b1;
      trial_lead = packet;
      trial_step = TRIAL_SECOND;
    end else if (trial_step == TRIAL_SECOND) begin
      trial_lead.ready = cycle + 20;
      packet.ready = cycle + 20;
      insert_rtt(trial_lead);
      insert_rtt(packet);
      hold_until = cycle + 20 + trial_delay;
      trial_step = TRIAL_OFF;
    end else begin
      // One-cell payloads between parked ones are dropped
      packet.drop = park_mode == PARK_STRIPE;
      if (late_percent > 0 && roll(late_percent)) begin
        packet.ready = cycle + $urandom_range(late_max, late_min);
      end else begin
        packet.ready = cycle + $urandom_range(rtt_max, rtt_min);
      end
      insert_rtt(packet);
    end
  endfunction

  // Splitter
  function automatic void start_payload();
    pay_seed = $urandom;
    pay_error = ERROR_NONE;
    if (inject_long > 0) begin
      inject_long--;
      pay_error = ERROR_LONG;
      pay_length = $urandom_range(153, 145) * 64 - $urandom_range(63, 0);
    end else if (inject_cut > 0 && !need_sop) begin
      inject_cut--;
      pay_error = ERROR_CUT;
      pay_length = $urandom_range(12, 3) * 64;
    end else if (cut_percent > 0 && traffic_on && roll(cut_percent)) begin
      // Cut after its SOP beat
      pay_error = ERROR_CUT;
      pay_length = 128;
    end else begin
      pay_length = pick_length();
    end
    pay_beats = (pay_length + 63) / 64;
    pay_cut_at = pay_error == ERROR_CUT ? $urandom_range(pay_beats - 1, 1) : 0;
    pay_beat = 0;
    pay_active = 1'b1;
    need_sop = 1'b0;
  endfunction

  function automatic void drive_payload_beat();
    bit last;
    last = pay_error != ERROR_CUT && pay_beat == pay_beats - 1;
    ing_valid = 1'b1;
    ing_data = payload_beat(pay_seed, pay_length, pay_beat);
    ing_sop = pay_beat == 0;
    ing_eop = last;
    if (last) begin
      ing_empty = 6'(pay_beats * 64 - pay_length);
    end else begin
      ing_empty = garbage_fields ? 6'($urandom) : 6'd0;
    end
    nosop_beat = 1'b0;
  endfunction

  function automatic void beat_moved();
    last_ingress_cycle = cycle;
    if (nosop_beat) begin
      n_ingress_errors++;
      note("INGERR");
      return;
    end
    if (ing_sop) begin
      sop_serial++;
      pay_serial = sop_serial;
      n_sop++;
      sop_q.push_back('{cycle, sop_serial, pay_length, pay_seed, pay_error});
      if (pay_error != ERROR_NONE) begin
        n_ingress_errors++;
      end
    end
    pay_beat++;
    if (pay_error == ERROR_CUT && pay_beat == pay_cut_at) begin
      pay_active = 1'b0;
      need_sop = 1'b1;
      eop_cycle[pay_serial] = cycle;
    end else if (pay_beat == pay_beats) begin
      pay_active = 1'b0;
      eop_cycle[pay_serial] = cycle;
    end
  endfunction

  function automatic void drive_ingress();
    bit moved;
    if (!core_rst_n || !judged) begin
      ing_pending = 1'b0;
      if (offer_in_reset && roll(50)) begin
        ing_valid = 1'b1;
        ing_data = {16{$urandom}};
        ing_sop = 1'b1;
        ing_eop = $urandom_range(1, 0);
        ing_empty = 6'($urandom);
      end else begin
        ing_valid = 1'b0;
      end
      return;
    end
    if (!ing_pending) begin
      ing_valid = 1'b0;
      if (!pay_active) begin
        if (need_sop) begin
          start_payload();
        end else if (inject_nosop > 0 && roll(20)) begin
          inject_nosop--;
          ing_valid = 1'b1;
          ing_data = {16{$urandom}};
          ing_sop = 1'b0;
          ing_eop = $urandom_range(1, 0);
          ing_empty = 6'($urandom);
          nosop_beat = 1'b1;
        end else if ((traffic_on || send_count > 0) && roll(valid_percent)) begin
          if (send_count > 0) begin
            send_count--;
          end
          start_payload();
        end
      end
      if (pay_active && (pay_beat == 0 || roll(valid_percent)) && !(pay_beat == hold_beat && cycle < hold_until)) begin
        drive_payload_beat();
      end
    end
    moved = ing_valid && ing_ready;
    if (moved) begin
      beat_moved();
    end
    ing_pending = ing_valid && !moved;
  endfunction

  // Egress scoreboard
  function automatic bit first_beat_matches(input packet_t packet, input logic [511:0] data);
    logic [511:0] expected;
    int total;
    expected = packet_beat(packet, 0);
    total = packet.header_length + packet.length;
    for (int i = 0; i < 64 && i < total; i++) begin
      if (data[8 * i +: 8] !== expected[8 * i +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void resolve_lost(input packet_t packet);
    if (packet.risk == RISK_NONE) begin
      link_lost++;
      link_overtaken.delete(packet.serial);
    end
    if (packet.risk == RISK_OVERFLOW) begin
      expect_overflow++;
      if (packet.framed >= last_reload_cycle) begin
        overflow_lost_since_reload++;
      end
    end else begin
      lost_realign++;
    end
  endfunction

  function automatic void link_arrived(input packet_t packet);
    if (packet.risk != RISK_NONE) begin
      return;
    end
    link_received++;
    if (link_overtaken.exists(packet.serial)) begin
      link_reordered++;
      link_overtaken.delete(packet.serial);
    end
    link_recent.push_back(packet);
    if (link_recent.size() > 64) begin
      void'(link_recent.pop_front());
    end
  endfunction

  // A packet out of order took the place of every word framed before it, which is then late or lost
  function automatic bit link_out_of_order(input logic [511:0] data);
    for (int i = 0; i < expect_q.size(); i++) begin
      if (first_beat_matches(expect_q[i], data)) begin
        for (int j = 0; j < i; j++) begin
          if (expect_q[j].risk == RISK_NONE) begin
            link_overtaken[expect_q[j].serial] = 1'b1;
          end
        end
        egr_packet = expect_q[i];
        expect_q.delete(i);
        return 1'b1;
      end
    end
    foreach (link_recent[i]) begin
      if (first_beat_matches(link_recent[i], data)) begin
        link_duplicated++;
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic void egress_start();
    int found;
    found = -1;
    for (int i = 0; i < expect_q.size(); i++) begin
      if (first_beat_matches(expect_q[i], egr_data)) begin
        found = i;
        break;
      end
      if (expect_q[i].risk == RISK_NONE) begin
        break;
      end
    end
    egr_in_packet = 1'b1;
    egr_beat = 0;
    egr_hash = FNV_START;
    if (found < 0) begin
      if (expect_q.size() > 0) begin
        logic [511:0] expected;
        int first_byte;
        expected = packet_beat(expect_q[0], 0);
        first_byte = 0;
        while (first_byte < 63 && egr_data[8 * first_byte +: 8] === expected[8 * first_byte +: 8]) begin
          first_byte++;
        end
        fail($sformatf("egress packet is not the expected handle %0d (%0d header and %0d payload bytes): byte %0d is %02x, expected %02x",
                       expect_q[0].handle, expect_q[0].header_length, expect_q[0].length, first_byte,
                       egr_data[8 * first_byte +: 8], expected[8 * first_byte +: 8]));
      end else begin
        fail("egress packet while no packet is expected");
      end
      if (link_out_of_order(egr_data)) begin
        egr_junk = 1'b0;
        egr_total = egr_packet.header_length + egr_packet.length;
        link_arrived(egr_packet);
        return;
      end
      egr_junk = 1'b1;
      return;
    end
    for (int i = 0; i < found; i++) begin
      resolve_lost(expect_q[0]);
      void'(expect_q.pop_front());
    end
    egr_packet = expect_q.pop_front();
    link_arrived(egr_packet);
    egr_junk = 1'b0;
    egr_total = egr_packet.header_length + egr_packet.length;
    if (egr_packet.risk != RISK_NONE) begin
      n_accepted++;
    end
    if (egr_packet.probe) begin
      real latency;
      longint launch;
      launch = 0;
      for (int c = 0; c < 4; c++) begin
        if (launch_ps[c][egr_packet.slot % LINE] > launch) begin
          launch = launch_ps[c][egr_packet.slot % LINE];
        end
      end
      latency = real'(now_ps() - period_ps / 2 - launch) / real'(period_ps);
      note($sformatf("PROBE h=%0d latency=%0.2f", egr_packet.handle, latency));
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("first beat %0.2f cycles after the last header slice, over %0d", latency, LATENCY_LIMIT));
      end
      probe_pending--;
    end
  endfunction

  function automatic void egress_beat();
    int valid_bytes;
    int beats;
    bit last;
    logic [511:0] expected;
    egress_beats++;
    last_egress_cycle = cycle;
    if (!egr_in_packet) begin
      if (!egr_sop) begin
        fail("egress beat without egr_sop outside a packet");
        egr_in_packet = 1'b1;
        egr_junk = 1'b1;
        egr_hash = FNV_START;
      end else begin
        egress_start();
      end
    end
    valid_bytes = egr_eop ? 64 - int'(egr_empty) : 64;
    for (int i = 0; i < valid_bytes; i++) begin
      egr_hash = fnv_byte(egr_hash, egr_data[8 * i +: 8]);
    end
    if (!egr_junk) begin
      beats = (egr_total + 63) / 64;
      last = egr_beat == beats - 1;
      expected = packet_beat(egr_packet, egr_beat);
      if (egr_sop !== (egr_beat == 0)) begin
        fail($sformatf("egr_sop is %0d on beat %0d of handle %0d", egr_sop, egr_beat, egr_packet.handle));
      end
      if (egr_eop !== last) begin
        fail($sformatf("egr_eop is %0d on beat %0d of %0d of handle %0d", egr_eop, egr_beat, beats,
                       egr_packet.handle));
        egr_junk = 1'b1;
      end else if (egr_empty !== (last ? 6'(beats * 64 - egr_total) : 6'd0)) begin
        fail($sformatf("egr_empty is %0d on beat %0d of handle %0d (%0d bytes)", egr_empty, egr_beat,
                       egr_packet.handle, egr_total));
      end
      if (egr_data !== expected) begin
        for (int i = 0; i < 64; i++) begin
          if (egr_data[8 * i +: 8] !== expected[8 * i +: 8]) begin
            fail($sformatf("egress byte %0d of handle %0d is %02x, expected %02x (beat %0d, %0d header bytes)",
                           egr_beat * 64 + i, egr_packet.handle, egr_data[8 * i +: 8], expected[8 * i +: 8],
                           egr_beat, egr_packet.header_length));
            break;
          end
        end
      end
    end
    egr_beat++;
    if (egr_eop) begin
      n_egress++;
      $display("@%0d EGR len=%0d hash=%08x", cycle, egr_beat * 64 - int'(egr_empty), egr_hash);
      if (!egr_junk && handle_owner[egr_packet.handle] == egr_packet.serial) begin
        handle_state[egr_packet.handle] = HANDLE_DONE;
        handle_done[egr_packet.handle] = cycle;
      end
      egr_in_packet = 1'b0;
      egr_junk = 1'b0;
    end
  endfunction

  function automatic void drive_egress();
    bit ready;
    bit moved;
    case (egress_mode)
      0: ready = 1'b1;
      1: ready = roll(ready_percent);
      default: ready = 1'b0;
    endcase
    if (!core_up) begin
      egr_held = 1'b0;
      egr_ready = ready;
      return;
    end
    if (egr_held) begin
      if (egr_valid !== 1'b1) begin
        fail("egr_valid fell before its beat moved");
      end else if (egr_data !== held_data || {egr_sop, egr_eop, egr_empty} !== held_flags) begin
        fail("egress beat changed while egr_ready was low");
      end
    end
    moved = egr_valid && ready;
    if (moved) begin
      egress_beat();
    end
    egr_held = egr_valid && !moved;
    held_data = egr_data;
    held_flags = {egr_sop, egr_eop, egr_empty};
    egr_ready = ready;
  endfunction

  // Link partner
  function automatic void account_frame(inout packet_t packet);
    if (packet.epoch != epoch) begin
      packet.kind = WORD_STALE;
      if (partner_synced && core_up) begin
        expect_bad++;
      end else begin
        packet.risk = RISK_REALIGN;
        lost_bound++;
      end
      return;
    end
    case (packet.kind)
      WORD_FREE_HANDLE, WORD_DUPLICATE: begin
        expect_bad++;
      end
      WORD_BAD_LENGTH: begin
        stall_limit = 4 * int'(AGING_DEFAULT);
        expect_bad++;
        handle_state[packet.handle] = HANDLE_UNSURE;
      end
      default: begin
        if (packet.risk != RISK_NONE) begin
          stall_limit = 4 * int'(AGING_DEFAULT);
          expect_q.push_back(packet);
          handle_state[packet.handle] = HANDLE_UNSURE;
          if (packet.risk == RISK_REALIGN) begin
            lost_bound++;
          end
        end else begin
          link_sent++;
          n_accepted++;
          if (packet.drop || packet.error != ERROR_NONE) begin
            expect_drops++;
            drop_handle = packet.handle;
            drop_reason = packet.drop ? 1 : 2;
            handle_state[packet.handle] = HANDLE_UNSURE;
          end else begin
            expect_q.push_back(packet);
          end
        end
      end
    endcase
  endfunction

  function automatic void decorate(inout packet_t packet);
    packet_t copy;
    if (drop_permille > 0 && $urandom_range(999, 0) < drop_permille) begin
      packet.drop = 1'b1;
    end else if (bad_permille > 0 && $urandom_range(999, 0) < bad_permille) begin
      packet.kind = WORD_BAD_LENGTH;
      packet.header_length = $urandom_range(63, 57);
    end
    if (packet.kind == WORD_NORMAL && duplicate_permille > 0 && $urandom_range(999, 0) < duplicate_permille) begin
      copy = packet;
      copy.kind = WORD_DUPLICATE;
      copy.header_seed = $urandom;
      copy.ready = cycle + duplicate_delay;
      inject_q.push_back(copy);
    end
  endfunction

  function automatic int pick_word(input bit need_plain, ref packet_t queue [$]);
    for (int i = 0; i < queue.size(); i++) begin
      if (!need_plain || plain(queue[i])) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void run_partner();
    int line;
    int slot;
    longint target;
    bit seen_restart;
    bit seen_credit;
    bit need_plain;
    bit forced;
    int index;
    packet_t packet;
    line = int'(cycle % LINE);
    seen_restart = restart_line[line];
    seen_credit = credit_line[line];
    credit_line[line] = 1'b0;

    // Restart and credits through the loop delay
    if (seen_restart && !partner_restart) begin
      partner_restart = 1'b1;
      for (int i = 0; i < wait_q.size(); i++) begin
        if (wait_q[i].epoch == epoch) begin
          handle_state[wait_q[i].handle] = HANDLE_UNSURE;
        end
      end
      wait_q.delete();
    end
    if (!seen_restart && partner_restart) begin
      partner_restart = 1'b0;
      partner_credits = CREDITS;
      last_reload_cycle = cycle;
      overflow_lost_since_reload = 0;
      if (sync_pending && core_up && cycle - partner_delay > release_cycle) begin
        sync_pending = 1'b0;
        partner_synced = 1'b1;
      end
      note("RELOAD");
    end
    if (!partner_restart && seen_credit) begin
      partner_credits++;
      if (partner_credits > CREDITS) begin
        fail("more credits returned than header words framed");
        partner_credits = CREDITS;
      end
    end

    // Rewritten headers
    while (rtt_q.size() > 0 && rtt_q[0].ready <= cycle) begin
      packet = rtt_q.pop_front();
      if (partner_restart) begin
        if (packet.epoch == epoch) begin
          handle_state[packet.handle] = HANDLE_UNSURE;
        end
      end else begin
        wait_q.push_back(packet);
      end
    end

    // Frame one word
    target = cycle + LEAD;
    slot = int'(target % LINE);
    slot_cycle[slot] = target;
    slot_frame[slot] = 1'b0;
    if (partner_restart || !partner_enable) begin
      return;
    end
    forced = target == force_slot;
    if (!forced && (target < next_frame_slot || (force_slot >= 0 && target > force_slot - 2 &&
                                                 target < force_slot + 2))) begin
      return;
    end
    if (partner_credits <= 0 && !ignore_credits) begin
      return;
    end
    need_plain = risk_mode != RISK_NONE || partner_credits <= 0;
    index = pick_word(need_plain, inject_q);
    if (index >= 0 && inject_q[index].ready > cycle) begin
      index = -1;
    end
    if (index >= 0) begin
      packet = inject_q[index];
      if (packet.kind == WORD_FREE_HANDLE) begin
        packet.handle = free_handle_far();
        if (packet.handle < 0) begin
          return;
        end
      end
      inject_q.delete(index);
    end else begin
      index = pick_word(need_plain, wait_q);
      if (index < 0) begin
        return;
      end
      packet = wait_q[index];
      wait_q.delete(index);
      if (!need_plain && packet.kind == WORD_NORMAL && packet.epoch == epoch) begin
        decorate(packet);
      end
    end
    if (need_plain) begin
      packet.risk = risk_mode != RISK_NONE ? risk_mode : RISK_OVERFLOW;
    end else begin
      packet.risk = RISK_NONE;
    end
    packet.framed = cycle;
    packet.slot = target;
    if (packet.risk == RISK_OVERFLOW) begin
      overflow_framed++;
    end
    account_frame(packet);
    if (packet.kind == WORD_NORMAL && packet.epoch == epoch && handle_owner[packet.handle] == packet.serial) begin
      handle_framed[packet.handle] = cycle;
    end
    slot_word[slot] = header_word(packet, reserved_random ? 48'({$urandom, $urandom}) : 48'd0);
    slot_frame[slot] = frames_total + 1 != drop_header;
    partner_credits--;
    frames_total++;
    frame_history[frames_total % 64] = cycle;
    last_frame_cycle = cycle;
    next_frame_slot = target + frame_gap + (gap_stretch > 0 && frames_total % gap_stretch == 0 ? 1 : 0) +
                      (spacing_extra > 0 ? $urandom_range(spacing_extra, 0) : 0);
    $display("@%0d HDR h=%0d hlen=%0d drop=%0d seed=%08x risk=%0d", cycle, packet.handle, packet.header_length,
             packet.drop, packet.header_seed, packet.risk);
  endfunction

  // Egress progress
  int stall_limit = 8000;
  longint hold_cycle = 0;

  function automatic void watch_progress();
    // Cells of lost headers may hold ingress until the aging scrub frees them
    if (egress_mode == 2) begin
      hold_cycle = cycle;
    end
    if (core_up && pay_active && cycle - hold_cycle > stall_limit && cycle - last_ingress_cycle > stall_limit &&
        cycle - last_egress_cycle > stall_limit) begin
      fail_now($sformatf("ingress and egress stalled with payload %0d open at beat %0d of %0d", pay_serial, pay_beat,
                         pay_beats));
    end
    if (!core_up || expect_q.size() == 0 || expect_q[0].risk != RISK_NONE) begin
      return;
    end
    if (!eop_cycle.exists(expect_q[0].serial)) begin
      return;
    end
    if (cycle - expect_q[0].framed > 6000 && cycle - last_egress_cycle > 6000 && cycle - hold_cycle > 6000 &&
        cycle - eop_cycle[expect_q[0].serial] > 6000) begin
      fail_now($sformatf("egress stalled: handle %0d framed at %0d has not left", expect_q[0].handle,
                         expect_q[0].framed));
    end
  endfunction

  always @(negedge core_clk) begin
    if (started) begin
      cycle++;
      track_reset();
      watch_link();
      take_handle();
      drive_ingress();
      drive_egress();
      run_partner();
      watch_progress();
    end
  end

  // Register port, driven and judged on the falling edge of reg_clk
  bit reg_busy = 1'b0;
  int reg_low = 0;
  bit reg_judged = 1'b0;
  longint reg_request_cycle = 0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low++;
      if (reg_low >= 3) begin
        reg_judged = 1'b1;
        if (reg_ack !== 1'b0) fail("reg_ack high during register reset");
      end
    end else begin
      reg_low = 0;
    end
    if (reg_judged && !reg_ack && reg_rdata !== 32'd0) begin
      fail($sformatf("reg_rdata is %08x while reg_ack is low", reg_rdata));
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    @(negedge reg_clk);
    if (reg_rst_n && reg_ack) begin
      fail("reg_ack high before a request");
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
    reg_request_cycle = cycle;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || reg_ack) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail_now($sformatf("register access to %04x not acknowledged", address));
      end
    end
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      reg_busy = 1'b0;
      $display("@%0d REG X a=%04x w=%0d d=%08x", cycle, address, write, data);
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || !reg_ack) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail_now($sformatf("reg_ack stuck high after access to %04x", address));
      end
    end
    done = 1'b1;
    reg_busy = 1'b0;
    if (write) begin
      $display("@%0d REG W a=%04x d=%08x q=%0d", cycle, address, data, reg_request_cycle);
    end else begin
      $display("@%0d REG R a=%04x d=%08x q=%0d", cycle, address, rdata, reg_request_cycle);
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, '0, value, done);
    if (!done) begin
      fail($sformatf("read of %04x abandoned", address));
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, value, unused, done);
    if (!done) begin
      fail($sformatf("write of %04x abandoned", address));
    end
    if (address == A_AGING_PERIOD) begin
      aging_value = value;
      aging_written = cycle;
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %08x, expected %08x", name, value, expected));
    end
  endtask

  // Reset pulses of at least the stated cycles
  task automatic core_reset_pulse(input int edges);
    longint start;
    start = now_ps();
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    wait_until_ps(start + edges * period_ps);
    #(0.05 + $urandom_range(200, 0) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  task automatic rx_reset_pulse(input int c, input int edges);
    longint start;
    start = now_ps();
    rx_rst_n[c] = 1'b0;
    note($sformatf("RESET rx%0d 0", c));
    repeat (edges) @(posedge rx_fclk[c]);
    wait_until_ps(start + edges * period_ps + jitter_ps);
    #(0.05 + $urandom_range(200, 0) / 1000.0);
    rx_rst_n[c] = 1'b1;
    note($sformatf("RESET rx%0d 1", c));
  endtask

  task automatic reg_reset_pulse(input int edges);
    longint start;
    start = now_ps();
    reg_rst_n = 1'b0;
    note("RESET reg 0");
    repeat (edges) @(posedge reg_clk);
    wait_until_ps(start + edges * REG_PERIOD_PS);
    #(0.05 + $urandom_range(500, 0) / 1000.0);
    reg_rst_n = 1'b1;
    note("RESET reg 1");
  endtask

  // Waits
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(core_up && ing_ready === 1'b1 && !awaiting_restart_fall && !awaiting_quarantine)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 3 * QUARANTINE) begin
        fail_now("ing_ready did not rise after core reset");
      end
    end
  endtask

  task automatic wait_link_steady();
    int waited;
    waited = 0;
    while (partner_restart || hnd_restart !== 1'b0 || !core_up) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail_now("link did not leave restart");
      end
    end
  endtask

  function automatic bit expect_sure();
    foreach (expect_q[i]) begin
      if (expect_q[i].risk == RISK_NONE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit drained();
    return !pay_active && !ing_pending && !need_sop && send_count == 0 && sop_q.size() == 0 && rtt_q.size() == 0 &&
           wait_q.size() == 0 && inject_q.size() == 0 && !expect_sure() && !egr_in_packet && !egr_held &&
           cycle - last_egress_cycle > 200 && cycle - last_frame_cycle > 200 && !partner_restart &&
           hnd_restart === 1'b0 && core_up;
  endfunction

  task automatic quiesce();
    int waited;
    traffic_on = 1'b0;
    risk_mode = RISK_NONE;
    ignore_credits = 1'b0;
    if (egress_mode == 2) begin
      egress_mode = 1;
    end
    waited = 0;
    while (!drained()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 60000) begin
        if (expect_q.size() > 0) begin
          fail($sformatf("expected handle %0d framed at %0d never left", expect_q[0].handle, expect_q[0].framed));
        end
        fail_now($sformatf("block did not drain: %0d waiting, %0d expected, %0d partner credits, restart %0d",
                           wait_q.size(), expect_q.size(), partner_credits, hnd_restart));
      end
    end
  endtask

  // Idle counters against the bench's counts
  task automatic check_idle();
    logic [31:0] value [20];
    logic [15:0] addresses [20];
    int reclaims;
    int waited;
    logic [31:0] handles;
    logic [31:0] cells;

    // Words still unmatched were lost
    quiesce();
    while (expect_q.size() > 0) begin
      resolve_lost(expect_q.pop_front());
    end
    reclaims = n_issued - n_accepted;

    // Reclaims come from the aging scrub
    waited = 0;
    forever begin
      reg_read(A_FREE_HANDLES, handles);
      reg_read(A_FREE_CELLS, cells);
      if (handles == HANDLES && cells == CELLS) begin
        break;
      end
      if (reclaims == 0 || waited > 3 * int'(AGING_DEFAULT) + 16384) begin
        fail($sformatf("idle block holds %0d handles and %0d cells", HANDLES - handles, CELLS - cells));
        break;
      end
      wait_cycles(500);
      waited += 560;
    end
    wait_cycles(20);
    $display("@%0d IDLE credits=%0d", cycle, credits_since_edge);
    if (partner_credits != CREDITS - overflow_lost_since_reload) begin
      fail($sformatf("partner holds %0d credits when idle, expected %0d", partner_credits,
                     CREDITS - overflow_lost_since_reload));
    end

    // Every register
    addresses = '{A_ID, A_CONTROL, A_AGING_PERIOD, A_STATUS, A_ERRORS, A_FREE_CELLS, A_FREE_HANDLES, A_CREDITS_OWED,
                  A_DROP_STATUS, A_ING_PACKETS, A_EGR_PACKETS, A_HDR_WORDS, A_HDR_BAD, A_HDR_OVERFLOW, A_HDR_LOST,
                  A_DROPS, A_RECLAIMS, A_ING_ERRORS, A_REALIGNS, 16'h0068};
    for (int i = 0; i < 20; i++) begin
      reg_read(addresses[i], value[i]);
    end
    if (value[0] !== ID_VALUE) fail($sformatf("ID reads %08x", value[0]));
    if (value[3] !== 32'h4) fail($sformatf("STATUS reads %08x when idle, expected 4", value[3]));
    if (value[5] !== CELLS) fail($sformatf("FREE_CELLS reads %0d when idle", value[5]));
    if (value[6] !== HANDLES) fail($sformatf("FREE_HANDLES reads %0d when idle", value[6]));
    if (value[7] !== 0) fail($sformatf("CREDITS_OWED reads %0d when idle", value[7]));
    if (value[9] !== n_issued) fail($sformatf("ING_PACKETS reads %0d, expected %0d", value[9], n_issued));
    if (value[10] !== n_egress) fail($sformatf("EGR_PACKETS reads %0d, expected %0d", value[10], n_egress));
    if (value[11] !== n_accepted) fail($sformatf("HDR_WORDS reads %0d, expected %0d", value[11], n_accepted));
    if (value[12] !== expect_bad) fail($sformatf("HDR_BAD reads %0d, expected %0d", value[12], expect_bad));
    if (value[13] !== expect_overflow) begin
      fail($sformatf("HDR_OVERFLOW reads %0d, expected %0d", value[13], expect_overflow));
    end
    if (value[14] > lost_bound) fail($sformatf("HDR_LOST reads %0d, at most %0d words were lost", value[14], lost_bound));
    if (value[15] !== expect_drops) fail($sformatf("DROPS reads %0d, expected %0d", value[15], expect_drops));
    if (value[16] !== reclaims) fail($sformatf("RECLAIMS reads %0d, expected %0d", value[16], reclaims));
    if (value[17] !== n_ingress_errors) begin
      fail($sformatf("ING_ERRORS reads %0d, expected %0d", value[17], n_ingress_errors));
    end
    if (value[18] < realign_events || value[18] > realign_events + 1) begin
      fail($sformatf("REALIGNS reads %0d after %0d realignments", value[18], realign_events));
    end
    link_drops_read = value[15];
    if (value[19] !== 0) fail($sformatf("unmapped address 0068 reads %08x", value[19]));
    if (value[2] !== aging_value && !(aging_value < 4096 && value[2] == 4096)) begin
      fail($sformatf("AGING_PERIOD reads %0d, written %0d", value[2], aging_value));
    end
    if (value[4] !== {27'd0, value[16] > errors_base[4], value[12] > errors_base[3], value[17] > errors_base[2],
                      value[18] > errors_base[1], value[13] > errors_base[0]}) begin
      fail($sformatf("ERRORS reads %02x against counters overflow %0d realign %0d ingress %0d header %0d reclaim %0d",
                     value[4], value[13], value[18], value[17], value[12], value[16]));
    end
    if (value[8][31] !== (expect_drops + reclaims > 0)) begin
      fail($sformatf("DROP_STATUS reads %08x after %0d drops and %0d reclaims", value[8], expect_drops, reclaims));
    end
    if (value[8][31] && (value[8][10:9] == 2'd0 || value[8][30:11] != 0)) begin
      fail($sformatf("DROP_STATUS reads %08x", value[8]));
    end
    note($sformatf("CHECKED packets=%0d egress=%0d words=%0d bad=%0d drops=%0d reclaims=%0d overflow=%0d lost=%0d",
                   n_issued, n_egress, n_accepted, expect_bad, expect_drops, reclaims, expect_overflow, value[14]));
  endtask

  // Latency of lone packets in an idle block
  task automatic probe_latency(input int count);
    int waited;
    quiesce();
    egress_mode = 0;
    for (int i = 0; i < count; i++) begin
      probe_armed = 1'b1;
      send_count = 1;
      waited = 0;
      while (probe_q.size() == 0 || !eop_cycle.exists(probe_q[0].serial) ||
             cycle - eop_cycle[probe_q[0].serial] < 100) begin
        @(negedge core_clk);
        waited++;
        if (waited > 4000) begin
          fail_now("probe packet was not written");
        end
      end
      probe_pending++;
      inject_q.push_back(probe_q.pop_front());
      waited = 0;
      while (probe_pending > 0) begin
        @(negedge core_clk);
        waited++;
        if (waited > 2000) begin
          fail_now("probe packet did not leave");
        end
      end
      wait_cycles(50);
    end
  endtask

  // Register values after core reset
  task automatic check_reset_values(input bit stale_words = 1'b0);
    logic [31:0] value;
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_CONTROL, 32'h1, "CONTROL");
    reg_expect(A_AGING_PERIOD, AGING_DEFAULT, "AGING_PERIOD");
    reg_read(A_STATUS, value);
    if (value[2] !== 1'b0 || value[31:3] !== 0) begin
      fail($sformatf("STATUS reads %08x during quarantine", value));
    end
    if (value[1:0] == 2'b00) begin
      fail("STATUS shows neither restart nor quarantine after core reset");
    end
    reg_expect(A_ERRORS, 32'h0, "ERRORS");
    reg_expect(A_FREE_CELLS, CELLS, "FREE_CELLS");
    reg_expect(A_FREE_HANDLES, HANDLES, "FREE_HANDLES");
    reg_expect(A_CREDITS_OWED, 32'h0, "CREDITS_OWED");
    reg_expect(A_DROP_STATUS, 32'h0, "DROP_STATUS");
    // Stale header words of a busy link may be counted as bad or lost
    for (logic [15:0] a = A_ING_PACKETS; a < A_REALIGNS; a += 4) begin
      if (!(stale_words && (a == A_HDR_BAD || a == A_HDR_LOST))) begin
        reg_expect(a, 32'h0, $sformatf("counter %04x", a));
      end
    end
    reg_read(A_REALIGNS, value);
    if (value > 1) begin
      fail($sformatf("REALIGNS reads %0d after core reset", value));
    end
  endtask

  // Clocks, with cluster c at phase offset (k + 2c)/8
  task automatic set_phases(input int k);
    for (int c = 0; c < 4; c++) begin
      phase_offset_ps[c] = ((k + 2 * c) % 8) * period_ps / 8;
    end
    note($sformatf("PHASES %0d %0d %0d %0d", phase_offset_ps[0], phase_offset_ps[1], phase_offset_ps[2],
                   phase_offset_ps[3]));
  endtask

  // Every reset low together from time zero, each for its minimum length
  task automatic start_run();
    fork
      begin
        repeat (17) @(posedge core_clk);
        #(0.1);
        core_rst_n = 1'b1;
      end
      begin
        repeat (17) @(posedge rx_fclk[0]);
        #(0.1);
        rx_rst_n[0] = 1'b1;
      end
      begin
        repeat (17) @(posedge rx_fclk[1]);
        #(0.1);
        rx_rst_n[1] = 1'b1;
      end
      begin
        repeat (17) @(posedge rx_fclk[2]);
        #(0.1);
        rx_rst_n[2] = 1'b1;
      end
      begin
        repeat (17) @(posedge rx_fclk[3]);
        #(0.1);
        rx_rst_n[3] = 1'b1;
      end
      begin
        repeat (17) @(posedge reg_clk);
        #(0.1);
        reg_rst_n = 1'b1;
        note("RESET reg 1");
      end
    join
  endtask

  function automatic void link_report();
    longint lost;
    lost = link_lost + link_overtaken.size();
    $display("LINK sent=%0d received=%0d lost=%0d duplicated=%0d reordered=%0d cut=%0d open=%0d", link_sent,
             link_received, lost, link_duplicated, link_reordered, link_cut,
             link_sent - link_received - lost - link_cut);
    link_printed = 1'b1;
  endfunction

  // Drop words count as received when DROPS agrees
  function automatic void link_check();
    longint confirmed;
    confirmed = link_drops_read < expect_drops ? link_drops_read : expect_drops;
    link_received += confirmed;
    link_lost += expect_drops - confirmed;
    link_report();
    if (link_lost + link_overtaken.size() > 0 || link_duplicated > 0 || link_reordered > 0 ||
        link_sent != link_received + link_cut) begin
      fail("header words lost, duplicated or reordered across the link");
    end
  endfunction

  final begin
    if (test_name == "phase" && !link_printed) begin
      link_report();
    end
  end

  // Everything the block holds must leave or be counted
  task automatic finish_run();
    check_idle();
    if (test_name == "phase") begin
      link_check();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Tests

  bit reader_on = 1'b0;

  task automatic traffic_for(input int count);
    traffic_on = 1'b1;
    wait_cycles(count);
  endtask

  task automatic mixed_traffic();
    length_min = 1;
    length_max = 1500;
    long_percent = 2;
    valid_percent = 85;
    header_min = 0;
    header_max = 56;
    rtt_min = 30;
    rtt_max = 500;
    late_percent = 0;
    egress_mode = 1;
    ready_percent = 85;
  endtask

  task automatic set_aging(input logic [31:0] period);
    reg_write_word(A_AGING_PERIOD, period);
  endtask

  task automatic inject_free_handle_word();
    packet_t packet;
    packet.serial = 0;
    packet.handle = 0;
    packet.epoch = epoch;
    packet.length = 0;
    packet.payload_seed = '0;
    packet.error = ERROR_NONE;
    packet.kind = WORD_FREE_HANDLE;
    packet.header_length = $urandom_range(56, 0);
    packet.header_seed = $urandom;
    packet.drop = 1'b0;
    packet.risk = RISK_NONE;
    packet.probe = 1'b0;
    packet.ready = cycle;
    packet.framed = -1;
    packet.slot = -1;
    inject_q.push_back(packet);
  endtask

  // Counter reads in traffic, bounded by the bench's counts
  task automatic read_during_traffic();
    logic [31:0] value;
    int low;
    int high;
    int turn;
    turn = 0;
    while (reader_on) begin
      case (turn % 6)
        0: begin
          low = n_sop;
          reg_read(A_ING_PACKETS, value);
          high = n_sop;
          if (value < low || value > high) begin
            fail($sformatf("ING_PACKETS reads %0d between %0d and %0d SOP beats", value, low, high));
          end
        end
        1: begin
          low = n_egress;
          reg_read(A_EGR_PACKETS, value);
          high = n_egress;
          if (value < low || value > high) begin
            fail($sformatf("EGR_PACKETS reads %0d between %0d and %0d packets", value, low, high));
          end
        end
        2: begin
          reg_read(A_FREE_CELLS, value);
          if (value > CELLS) fail($sformatf("FREE_CELLS reads %0d", value));
        end
        3: begin
          reg_read(A_FREE_HANDLES, value);
          if (value > HANDLES) fail($sformatf("FREE_HANDLES reads %0d", value));
        end
        4: begin
          reg_read(A_CREDITS_OWED, value);
          if (value > CREDITS) fail($sformatf("CREDITS_OWED reads %0d", value));
        end
        default: begin
          reg_read(A_STATUS, value);
          if (value[31:3] != 0 || value[1]) fail($sformatf("STATUS reads %08x in traffic", value));
        end
      endcase
      turn++;
    end
  endtask

  // Counters that the ERRORS bits compare against after a clear
  task automatic rebase_errors();
    reg_read(A_HDR_OVERFLOW, errors_base[0]);
    reg_read(A_REALIGNS, errors_base[1]);
    reg_read(A_ING_ERRORS, errors_base[2]);
    reg_read(A_HDR_BAD, errors_base[3]);
    reg_read(A_RECLAIMS, errors_base[4]);
  endtask

  // Address decode, access kinds, W1C and reads in traffic
  task automatic scenario_registers();
    logic [31:0] value;
    logic [15:0] unmapped [9];

    // The two low address bits are ignored
    reg_expect(16'h0001, ID_VALUE, "ID at 0001");
    reg_expect(16'h0002, ID_VALUE, "ID at 0002");
    reg_expect(16'h0003, ID_VALUE, "ID at 0003");
    reg_expect(16'h0006, 32'h1, "CONTROL at 0006");

    // Unmapped addresses read zero and ignore writes
    unmapped = '{16'h0024, 16'h0030, 16'h003C, 16'h0068, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], $urandom);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped %04x", unmapped[i]));
    end

    // Read-only registers ignore writes
    reg_write_word(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_write_word(A_STATUS, 32'hFFFF_FFFF);
    reg_write_word(A_FREE_CELLS, 32'h5);
    reg_write_word(A_FREE_HANDLES, 32'h5);
    reg_write_word(A_CREDITS_OWED, 32'h5);
    reg_write_word(A_DROP_STATUS, 32'hFFFF_FFFF);
    for (logic [15:0] a = A_ING_PACKETS; a <= A_REALIGNS; a += 4) begin
      reg_write_word(a, 32'h0);
    end

    // Read-write registers
    reg_write_word(A_CONTROL, 32'h0);
    reg_expect(A_CONTROL, 32'h0, "CONTROL after writing 0");
    reg_write_word(A_CONTROL, 32'hFFFF_FFFF);
    reg_expect(A_CONTROL, 32'h1, "CONTROL after writing all ones");
    set_aging(32'h0001_2345);
    reg_expect(A_AGING_PERIOD, 32'h0001_2345, "AGING_PERIOD");
    set_aging(32'd100);
    reg_read(A_AGING_PERIOD, value);
    if (value != 100 && value != 4096) fail($sformatf("AGING_PERIOD reads %0d after writing 100", value));
    set_aging(AGING_DEFAULT);

    // Reads while traffic runs
    reader_on = 1'b1;
    fork
      read_during_traffic();
    join_none
    traffic_for(3000);

    // Sticky errors of two kinds, cleared one at a time
    inject_nosop = 2;
    inject_free_handle_word();
    wait_cycles(600);
    reader_on = 1'b0;
    reg_read(A_ERRORS, value);
    if (value[3:2] !== 2'b11) fail($sformatf("ERRORS reads %02x after an ingress and a header error", value));
    reg_write_word(A_ERRORS, 32'h0);
    reg_read(A_ERRORS, value);
    if (value[3:2] !== 2'b11) fail($sformatf("ERRORS reads %02x after writing 0", value));
    reg_write_word(A_ERRORS, 32'h4);
    reg_read(A_ERRORS, value);
    if (value[3:2] !== 2'b10) fail($sformatf("ERRORS reads %02x after clearing bit 2", value));
    reg_write_word(A_ERRORS, 32'h8);
    reg_read(A_ERRORS, value);
    if (value[3:2] !== 2'b00) fail($sformatf("ERRORS reads %02x after clearing bit 3", value));
    reg_write_word(A_ERRORS, 32'h1F);
    reg_expect(A_ERRORS, 32'h0, "ERRORS after clearing all");
    rebase_errors();

    // DROP_STATUS of one packet dropped by its header
    quiesce();
    drop_permille = 1000;
    send_count = 1;
    wait_cycles(30);
    quiesce();
    drop_permille = 0;
    reg_expect(A_DROP_STATUS, {1'b1, 20'd0, 2'd1, 9'(drop_handle)}, "DROP_STATUS after a drop");
  endtask

  // Register and core resets over a handshake
  task automatic scenario_register_resets();
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit done;
    for (int step = 0; step < 12; step++) begin
      old_value = aging_value;
      new_value = 32'd5000 + step * 16;
      fork
        reg_access(1'b1, A_AGING_PERIOD, new_value, unused, done);
        begin
          wait (reg_req === 1'b1);
          repeat (step) @(posedge reg_clk);
          #(real'($urandom_range(3500, 200)) / 1000.0);
          fork
            reg_reset_pulse(16);
            begin
              // The host is reset too and then tries a write that the block must ignore
              wait (reg_req === 1'b0);
              @(negedge reg_clk);
              reg_write = 1'b1;
              reg_addr = A_AGING_PERIOD;
              reg_wdata = 32'h0000_BEEF;
              reg_req = 1'b1;
              repeat (3) @(negedge reg_clk);
              reg_req = 1'b0;
            end
          join
        end
      join
      reg_read(A_AGING_PERIOD, value);
      if (value !== old_value && value !== new_value) begin
        fail($sformatf("AGING_PERIOD reads %08x after a register reset, written %08x over %08x", value, new_value,
                       old_value));
      end
      aging_value = value;
      traffic_for(200);
    end
    set_aging(32'd20000);

    // Core reset over a handshake
    quiesce();
    for (int step = 0; step < 12; step++) begin
      fork
        begin
          if (step % 2 == 0) begin
            reg_access(1'b0, A_AGING_PERIOD, '0, value, done);
            if (!done || (value !== aging_value && value !== AGING_DEFAULT)) begin
              fail($sformatf("read over a core reset returns %08x", value));
            end
          end else begin
            reg_access(1'b1, A_AGING_PERIOD, 32'd6000 + step, unused, done);
            if (!done) fail("write over a core reset not acknowledged");
          end
        end
        begin
          wait (reg_req === 1'b1);
          repeat (step * 3) @(posedge core_clk);
          #(0.1);
          core_reset_pulse(16);
        end
      join
      reg_read(A_AGING_PERIOD, value);
      if (value !== AGING_DEFAULT && !(step % 2 == 1 && value == 32'd6000 + step)) begin
        fail($sformatf("AGING_PERIOD reads %08x after a core reset over an access", value));
      end
      aging_value = value;
      if (value !== AGING_DEFAULT) begin
        set_aging(AGING_DEFAULT);
      end
      wait_cycles(40);
    end
    wait_ready();
    mixed_traffic();
  endtask

  // Header checks and ingress errors; bad lengths leave their handles to the aging scrub
  task automatic scenario_header_errors(input bit bad_lengths);
    logic [31:0] value;
    reserved_random = 1'b1;
    drop_permille = 40;
    bad_permille = bad_lengths ? 30 : 0;
    duplicate_permille = 40;
    inject_nosop = 3;
    inject_cut = 3;
    inject_long = 2;
    for (int i = 0; i < 6; i++) begin
      inject_free_handle_word();
      traffic_for(800);
    end
    drop_permille = 0;
    bad_permille = 0;
    duplicate_permille = 0;
    traffic_for(1000);

    // An errored payload dropped alone
    quiesce();
    inject_cut = 1;
    send_count = 2;
    wait_cycles(40);
    quiesce();
    reg_read(A_DROP_STATUS, value);
    if (value !== {1'b1, 20'd0, 2'd2, 9'(drop_handle)}) begin
      fail($sformatf("DROP_STATUS reads %08x after an errored payload with handle %0d", value, drop_handle));
    end
    reserved_random = 1'b0;
    mixed_traffic();
  endtask

  // Headers returned before their payload's EOP while other packets hold most cells
  task automatic scenario_early_headers();
    quiesce();
    late_percent = 100;
    late_min = 2500;
    late_max = 2600;
    length_min = 4096;
    length_max = 4096;
    long_percent = 0;
    valid_percent = 100;
    send_count = 12;
    wait_cycles(900);
    late_percent = 0;
    rtt_min = 5;
    rtt_max = 30;
    length_min = 1280;
    length_max = 6400;
    valid_percent = 90;
    traffic_for(5000);
    mixed_traffic();
  endtask

  // Core reset alone in mid-traffic
  task automatic scenario_core_reset(input bit during_holdoff);
    logic [31:0] value;
    rtt_min = 200;
    rtt_max = 1500;
    if (during_holdoff) begin
      length_min = 64;
      length_max = 256;
      long_percent = 0;
      egress_mode = 2;
      traffic_for(2500);
      if (wait_q.size() == 0 || partner_credits > 0) fail("no headers waiting at the partner before core reset");
    end else begin
      traffic_for(1500);
    end
    // Into a payload if ingress moves at all
    for (int i = 0; i < 300 && !(pay_active && pay_beat > 0); i++) begin
      @(negedge core_clk);
    end
    offer_in_reset = 1'b1;
    @(posedge core_clk);
    #(0.05);
    fork
      core_reset_pulse(16);
      begin
        wait (core_rst_n === 1'b1);
        reg_read(A_FREE_CELLS, value);
        if (value !== CELLS) fail($sformatf("FREE_CELLS reads %0d in the first access after core reset", value));
        reg_expect(A_ING_PACKETS, 32'h0, "ING_PACKETS after core reset");
      end
    join
    offer_in_reset = 1'b0;
    egress_mode = 1;
    traffic_on = 1'b1;
    check_reset_values(1'b1);
    wait_ready();
    mixed_traffic();
  endtask

  // Heavy back-pressure with drops and duplicates
  task automatic scenario_backpressure();
    ready_percent = 30;
    drop_permille = 20;
    duplicate_permille = 20;
    traffic_for(4000);
    drop_permille = 0;
    duplicate_permille = 0;
    mixed_traffic();
  endtask

  // Late headers and a hold-off
  task automatic scenario_late_headers();
    late_percent = 10;
    late_min = 1500;
    late_max = 2500;
    traffic_for(2000);
    egress_mode = 2;
    traffic_for(3000);
    egress_mode = 1;
    traffic_for(3000);
    mixed_traffic();
  endtask

  // Headers held back, then released at the minimum spacing
  task automatic scenario_bursts();
    length_min = 64;
    length_max = 256;
    long_percent = 0;
    for (int i = 0; i < 6; i++) begin
      partner_enable = 1'b0;
      traffic_for(300);
      partner_enable = 1'b1;
      traffic_for(500);
    end
    mixed_traffic();
  endtask

  // Cluster reset over a word's crossing
  task automatic rx_reset_point(input int c, input int step);
    longint first;
    longint edge_at_reset;
    int rises;
    int waited;
    logic [31:0] realigns_before;
    logic [31:0] realigns_after;
    wait_link_steady();
    reg_read(A_REALIGNS, realigns_before);
    risk_mode = RISK_REALIGN;
    wait_cycles(40);
    first = cycle + LEAD + 6;
    force_slot = first;
    while (cluster_cycle[c] < first - 1 + step / 4) begin
      @(posedge rx_fclk[c]);
    end
    #(real'((step % 4) * period_ps / 4 + 20) / 1000.0);
    rises = restart_rises;
    fork
      rx_reset_pulse(c, 16);
      begin
        wait_cycles(2);
        edge_at_reset = cluster_cycle[c];
        force_slot = edge_at_reset + 17;
      end
    join
    waited = 0;
    while (restart_rises == rises) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) begin
        fail_now($sformatf("no restart after a reset of cluster %0d", c));
      end
    end
    wait_link_steady();
    wait_cycles(partner_delay + 20);
    force_slot = -1;
    risk_mode = RISK_NONE;
    realign_events++;
    reg_read(A_REALIGNS, realigns_after);
    if (realigns_after != realigns_before + 1) begin
      fail($sformatf("REALIGNS went from %0d to %0d on a reset of cluster %0d", realigns_before, realigns_after, c));
    end
  endtask

  task automatic scenario_cluster_sweep();
    rtt_min = 5;
    rtt_max = 60;
    valid_percent = 95;
    length_max = 256;
    long_percent = 0;
    traffic_on = 1'b1;
    for (int c = 0; c < 4; c++) begin
      for (int step = 0; step < 32; step += 4) begin
        rx_reset_point(c, step + c);
        traffic_for(100);
      end
    end
    mixed_traffic();
  endtask

  // A stopped forwarded clock keeps the link in restart until it runs again
  task automatic scenario_stopped_clock();
    int rises;
    int waited;
    logic [31:0] realigns_before;
    logic [31:0] realigns_after;
    wait_link_steady();
    reg_read(A_REALIGNS, realigns_before);
    risk_mode = RISK_REALIGN;
    rtt_min = 10;
    rtt_max = 100;
    wait_cycles(40);
    rises = restart_rises;
    clock_stopped[2] = 1'b1;
    note("STOP rx2 1");
    waited = 0;
    while (restart_rises == rises) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) fail_now("no restart after a forwarded clock stopped");
    end
    repeat (400) begin
      @(negedge core_clk);
      if (hnd_restart !== 1'b1) fail("hnd_restart fell while a forwarded clock is stopped");
    end
    clock_stopped[2] = 1'b0;
    note("STOP rx2 0");
    wait_link_steady();
    wait_cycles(partner_delay + 20);
    risk_mode = RISK_NONE;
    realign_events++;
    reg_read(A_REALIGNS, realigns_after);
    if (realigns_after != realigns_before + 1) begin
      fail($sformatf("REALIGNS went from %0d to %0d on a stopped clock", realigns_before, realigns_after));
    end
    mixed_traffic();
  endtask

  // All resets together mid-traffic, asserted and released in a random order
  task automatic all_resets_together();
    logic [31:0] value;
    risk_mode = RISK_REALIGN;
    fork
      begin
        #(real'($urandom_range(3000, 0)) / 1000.0);
        core_reset_pulse(16 + $urandom_range(3, 0));
      end
      begin
        #(real'($urandom_range(3000, 0)) / 1000.0);
        rx_reset_pulse(0, 16 + $urandom_range(3, 0));
      end
      begin
        #(real'($urandom_range(3000, 0)) / 1000.0);
        rx_reset_pulse(1, 16 + $urandom_range(3, 0));
      end
      begin
        #(real'($urandom_range(3000, 0)) / 1000.0);
        rx_reset_pulse(2, 16 + $urandom_range(3, 0));
      end
      begin
        #(real'($urandom_range(3000, 0)) / 1000.0);
        rx_reset_pulse(3, 16 + $urandom_range(3, 0));
      end
      begin
        #(real'($urandom_range(3000, 0)) / 1000.0);
        reg_reset_pulse(16 + $urandom_range(3, 0));
      end
    join
    risk_mode = RISK_NONE;
    reg_read(A_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08x in the first access after all resets", value));
    wait_ready();
  endtask

  // Core reset swept over the crossing of a word that finds its handle free
  task automatic core_reset_over_crossing(input int step);
    int c;
    longint first;
    wait_link_steady();
    wait_cycles(partner_delay + 10);
    c = step % 4;
    first = cycle + LEAD + 6;
    force_slot = first;
    inject_free_handle_word();
    while (cluster_cycle[c] < first - 1 + step / 2) begin
      @(posedge rx_fclk[c]);
    end
    #(real'((step % 2) * period_ps / 2 + 30) / 1000.0);
    force_slot = -1;
    core_reset_pulse(16);
    wait_cycles(20);
  endtask

  // Handles of lost headers back from the aging scrub, within two passes and two periods
  task automatic wait_reclaimed(input int limit);
    logic [31:0] handles;
    logic [31:0] cells;
    longint start;
    start = cycle;
    forever begin
      reg_read(A_FREE_HANDLES, handles);
      reg_read(A_FREE_CELLS, cells);
      if (handles == HANDLES && cells == CELLS) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("idle block still holds %0d handles and %0d cells after %0d cycles", HANDLES - handles,
                       CELLS - cells, cycle - start));
        break;
      end
      wait_cycles(200);
    end
    note($sformatf("RECLAIMED after %0d cycles", cycle - start));
  endtask

  // A hold-off over two short aging periods while the partner waits for credits. The reclaims of
  // earlier lost headers must be done first: a reclaim waits for the scheduler, which a hold-off
  // stops, so cells left to the scrub would keep ingress below the 64 headers that use up the
  // credits.
  task automatic scenario_long_holdoff();
    int starved;
    while (cycle - aging_written < longint'(AGING_DEFAULT) + 600) begin
      traffic_for(1000);
    end
    quiesce();
    wait_reclaimed(2 * (4096 + 2048));
    rtt_min = 20;
    rtt_max = 300;
    length_min = 64;
    length_max = 256;
    long_percent = 0;
    egress_mode = 2;
    starved = 0;
    traffic_on = 1'b1;
    repeat (12000) begin
      @(negedge core_clk);
      if (partner_credits == 0 && wait_q.size() > 0) begin
        starved++;
      end
    end
    note($sformatf("HOLDOFF headers waited for credits %0d cycles", starved));
    if (starved < 8192) begin
      fail($sformatf("headers waited for credits only %0d cycles of the hold-off", starved));
    end
    egress_mode = 1;
    mixed_traffic();
    traffic_for(3000);
  endtask

  // The buffer fills during a hold-off, then ten words go without credit
  task automatic scenario_overflow();
    int sent;
    int waited;
    logic [31:0] value;
    quiesce();
    egress_mode = 2;
    rtt_min = 20;
    rtt_max = 200;
    length_min = 64;
    length_max = 256;
    long_percent = 0;
    traffic_on = 1'b1;
    waited = 0;
    while (!(partner_credits == 0 && wait_q.size() >= 12)) begin
      wait_cycles(100);
      waited += 100;
      if (waited > 20000) begin
        fail_now($sformatf("headers did not back up in a hold-off: %0d credits, %0d waiting", partner_credits,
                           wait_q.size()));
      end
    end
    wait_cycles(300);
    sent = overflow_framed;
    ignore_credits = 1'b1;
    while (overflow_framed < sent + 10) begin
      wait_cycles(10);
    end
    ignore_credits = 1'b0;
    wait_cycles(200);
    reg_read(A_ERRORS, value);
    if (!value[0]) fail($sformatf("ERRORS reads %02x after header words found the buffer full", value));
    egress_mode = 1;
    mixed_traffic();
    traffic_for(2000);
  endtask

  task automatic wait_sent();
    while (send_count > 0 || pay_active || sop_q.size() > 0) begin
      @(negedge core_clk);
    end
  endtask

  // A dropped payload whose header waits, then a three-cell payload that pauses after its SOP beat. Both
  // headers are framed 20 cycles after the second handle, and the second payload resumes 8 to 16 cycles
  // later, so its link writes meet the walk of the first in one bank.
  task automatic one_bank_trial();
    trial_step = TRIAL_LEAD;
    length_min = 64 * $urandom_range(13, 8);
    length_max = length_min;
    send_count = 1;
    wait_sent();
    hold_beat = 1;
    hold_until = cycle + 100000;
    trial_delay = $urandom_range(16, 8);
    length_min = 192;
    length_max = 192;
    send_count = 1;
    wait_sent();
    hold_beat = -1;
    wait_cycles(40);
  endtask

  // Trials with every free cell in one bank, each bank in turn (DR-4)
  task automatic scenario_one_bank();
    quiesce();
    egress_mode = 0;
    valid_percent = 100;
    rtt_min = 5;
    rtt_max = 20;
    late_percent = 0;
    long_percent = 0;
    for (int round = 0; round < 4; round++) begin
      // Three-cell payloads parked between one-cell drops hold three banks
      park_mode = PARK_STRIPE;
      stripe_prefix = 1;
      stripe_long = 1'b0;
      send_count = 513;
      wait_sent();
      wait_cycles(100);

      // One-cell payloads take what the three banks have left
      park_mode = PARK_ALL;
      length_min = 64;
      length_max = 64;
      send_count = 12;
      wait_sent();
      park_mode = PARK_OFF;
      wait_cycles(50);

      for (int i = 0; i < 12; i++) begin
        one_bank_trial();
      end

      // Parked headers
      foreach (park_q[i]) begin
        park_q[i].ready = cycle + i;
        insert_rtt(park_q[i]);
      end
      park_q.delete();
      quiesce();
    end
    mixed_traffic();
  endtask

  // Bursts of one-beat payloads while most handles wait for late headers
  task automatic scenario_handle_bursts();
    quiesce();
    length_min = 1;
    length_max = 64;
    long_percent = 0;
    valid_percent = 100;
    egress_mode = 0;
    rtt_min = 5;
    rtt_max = 30;
    late_percent = 70;
    late_min = 2000;
    late_max = 3000;
    for (int i = 0; i < 12; i++) begin
      send_count = 150;
      wait_sent();
      wait_cycles(300);
    end
    late_percent = 0;
    mixed_traffic();
  endtask

  // Eight slices on one cluster alone, which the partner may not send, must realign the clusters
  task automatic scenario_lone_slices();
    int rises;
    int waited;
    logic [31:0] realigns_before;
    logic [31:0] realigns_after;
    for (int c = 0; c < 4; c++) begin
      quiesce();
      wait_link_steady();
      reg_read(A_REALIGNS, realigns_before);
      partner_enable = 1'b0;
      wait_cycles(10);
      rises = restart_rises;
      lone_first = cluster_cycle[c] + 3;
      lone_cluster = c;
      waited = 0;
      while (restart_rises == rises) begin
        @(negedge core_clk);
        waited++;
        if (waited > 200) begin
          fail_now($sformatf("no realignment after eight slices on cluster %0d alone", c));
        end
      end
      lone_cluster = -1;
      wait_link_steady();
      partner_enable = 1'b1;
      realign_events++;
      reg_read(A_REALIGNS, realigns_after);
      if (realigns_after != realigns_before + 1) begin
        fail($sformatf("REALIGNS went from %0d to %0d on lone slices of cluster %0d", realigns_before, realigns_after,
                       c));
      end
      traffic_for(300);
    end
  endtask

  // A realignment during a hold-off keeps hnd_restart high until the header buffer has drained. The
  // buffer is empty by the last egress beat and the clusters have long been quiet, so hnd_restart must
  // fall within 8 cycles of that beat.
  task automatic restart_over_holdoff();
    int rises;
    int waited;
    int c;
    longint drained;
    longint limit;
    logic [31:0] realigns_before;
    logic [31:0] realigns_after;
    quiesce();
    wait_link_steady();
    reg_read(A_REALIGNS, realigns_before);
    length_min = 64;
    length_max = 256;
    long_percent = 0;
    valid_percent = 100;
    rtt_min = 20;
    rtt_max = 60;
    egress_mode = 2;
    traffic_for(300);
    traffic_on = 1'b0;
    risk_mode = RISK_REALIGN;
    wait_cycles(40);
    rises = restart_rises;
    c = $urandom_range(3, 0);
    rx_reset_pulse(c, 16);
    waited = 0;
    while (restart_rises == rises) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) begin
        fail_now($sformatf("no restart after a reset of cluster %0d", c));
      end
    end
    repeat ($urandom_range(464, 400)) begin
      @(negedge core_clk);
      if (hnd_restart !== 1'b1) begin
        fail("hnd_restart fell while egress held words in the header buffer");
      end
    end
    egress_mode = 0;
    waited = 0;
    while (expect_sure() || egr_in_packet || egr_held || cycle - last_egress_cycle < 40) begin
      @(negedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail_now("held packets did not leave after a realignment");
      end
    end
    drained = last_egress_cycle > restart_rise_cycle + 256 ? last_egress_cycle : restart_rise_cycle + 256;
    limit = drained + 8;
    while (hnd_restart === 1'b1) begin
      @(negedge core_clk);
      if (cycle > limit + 1000) begin
        fail_now("hnd_restart stayed high after a realignment");
      end
    end

    // The link monitor records the fall at the same edge
    wait_cycles(2);
    note($sformatf("REALIGNED after %0d cycles, %0d after the drain", restart_fell - restart_rise_cycle,
                   restart_fell - drained));
    if (restart_fell > limit) begin
      fail($sformatf("hnd_restart fell %0d cycles after the header buffer drained", restart_fell - drained));
    end
    wait_link_steady();
    wait_cycles(partner_delay + 20);
    risk_mode = RISK_NONE;
    realign_events++;
    reg_read(A_REALIGNS, realigns_after);
    if (realigns_after != realigns_before + 1) begin
      fail($sformatf("REALIGNS went from %0d to %0d on a reset of cluster %0d", realigns_before, realigns_after, c));
    end
    mixed_traffic();
  endtask

  task automatic scenario_restart_holdoff();
    for (int i = 0; i < 4; i++) begin
      restart_over_holdoff();
    end
  endtask

  // A parked handle is reclaimed no sooner than one aging period after its EOP and no later than three.
  // The period of 4,096 was written long enough ago to be in force.
  task automatic scenario_reclaim_time();
    logic [31:0] reclaims_before;
    logic [31:0] value;
    longint eop;
    longint asked;
    longint last_asked;
    int waited;

    // Handles of lost headers come back first
    quiesce();
    waited = 0;
    value = 0;
    while (value != HANDLES) begin
      reg_read(A_FREE_HANDLES, value);
      waited++;
      if (waited > 1000) begin
        fail_now($sformatf("FREE_HANDLES reads %0d before the reclaim timing", value));
      end
    end
    wait_cycles(200);
    reg_read(A_RECLAIMS, reclaims_before);
    withhold_count = 1;
    length_min = 256;
    length_max = 256;
    send_count = 1;
    wait_sent();
    eop = eop_cycle[sop_serial];
    value = reclaims_before;
    asked = eop;
    last_asked = eop;
    while (value == reclaims_before && cycle - eop < 4 * 4096) begin
      last_asked = asked;
      asked = cycle;
      reg_read(A_RECLAIMS, value);
    end
    note($sformatf("RECLAIM after %0d to %0d cycles", last_asked - eop, cycle - eop));
    if (value != reclaims_before + 1) begin
      fail($sformatf("RECLAIMS went from %0d to %0d for one parked handle", reclaims_before, value));
    end else if (cycle - eop < 4096) begin
      fail($sformatf("handle reclaimed %0d cycles after its EOP, under one aging period", cycle - eop));
    end else if (last_asked - eop > 3 * 4096) begin
      fail($sformatf("handle reclaimed over %0d cycles after its EOP, three aging periods", last_asked - eop));
    end
  endtask

  // One withheld header, and the time of its reclaim as the middle of the last two reads of RECLAIMS
  task automatic park_until_reclaimed(output longint reclaimed, output int handle);
    logic [31:0] counted;
    logic [31:0] value;
    longint asked;
    longint last_asked;
    longint start;
    reg_read(A_RECLAIMS, counted);
    withhold_count = 1;
    length_min = 64;
    length_max = 64;
    send_count = 1;
    wait_sent();
    handle = last_handle;
    start = cycle;
    value = counted;
    asked = cycle;
    last_asked = cycle;
    while (value == counted) begin
      last_asked = asked;
      asked = cycle;
      reg_read(A_RECLAIMS, value);
      if (cycle - start > 4 * (int'(aging_value) + 2048)) begin
        fail_now($sformatf("withheld handle %0d not reclaimed", handle));
      end
    end
    reclaimed = (last_asked + cycle) / 2;
  endtask

  // Passes of the scrub lie one period plus one pass apart. A handle parked just after a reclaim is
  // marked one or two passes later and reclaimed on the next, three cycles per handle into its pass.
  // The period's low byte is zero, so a period counter that borrows early or late is 255 cycles off.
  task automatic scenario_pass_spacing();
    localparam longint PERIOD = 5120;
    localparam longint PASS = 1536;
    longint first;
    longint second;
    longint span;
    longint spacing;
    int first_handle;
    int second_handle;
    int passes;
    quiesce();
    set_aging(32'(PERIOD));
    park_until_reclaimed(first, first_handle);
    park_until_reclaimed(second, second_handle);
    span = second - first - 3 * (second_handle - first_handle);
    passes = int'((span + (PERIOD + PASS) / 2) / (PERIOD + PASS));
    spacing = passes > 0 ? span / passes : 0;
    note($sformatf("PASSES %0d apart by %0d cycles, period %0d", passes, spacing, PERIOD));
    if (passes < 1 || spacing < PERIOD + PASS - 100 || spacing > PERIOD + PASS + 160) begin
      fail($sformatf("scrub passes %0d cycles apart with a period of %0d", spacing, PERIOD));
    end
    mixed_traffic();
  endtask

  // Parked handles come back within two passes and two periods while header words arrive. A header word
  // keeps the scrub from a visit in one cycle, so a pass takes up to 4 cycles a handle.
  task automatic scenario_scrub_traffic();
    localparam int PARKED = 5;
    localparam int PERIOD = 4096;
    localparam int PASS = 2048;
    localparam int SPREAD = 4;

    // Two periods and two passes, and one register read
    localparam int LIMIT = 2 * (PERIOD + PASS) + 64;
    logic [31:0] reclaims_before;
    logic [31:0] value;
    longint parked_at;
    longint framed_before;
    longint enabled_at;
    longint asked;
    longint last_asked;
    longint reclaimed_at [SPREAD];
    int handles [$];
    int count;
    int pass;

    // The period must have been in force for a whole pass
    quiesce();
    if (aging_value != PERIOD) begin
      set_aging(32'(PERIOD));
    end
    while (cycle - aging_written < longint'(AGING_DEFAULT) + 2 * PASS) begin
      wait_cycles(500);
    end
    wait_reclaimed(2 * (PERIOD + PASS));
    reg_read(A_RECLAIMS, reclaims_before);

    // Five one-cell payloads whose headers never come
    egress_mode = 0;
    valid_percent = 100;
    long_percent = 0;
    length_min = 1;
    length_max = 64;
    rtt_min = 20;
    rtt_max = 60;
    withheld_q.delete();
    withhold_count = PARKED;
    send_count = PARKED;
    wait_sent();
    parked_at = cycle;

    // One header word every 4 cycles, one-beat payloads
    frame_gap = 4;
    valid_percent = 30;
    framed_before = frames_total;
    traffic_on = 1'b1;
    value = reclaims_before;
    while (value - reclaims_before < PARKED && cycle - parked_at <= LIMIT) begin
      reg_read(A_RECLAIMS, value);
    end
    note($sformatf("SCRUB %0d of %0d parked handles reclaimed after %0d cycles, a header word every %0.2f cycles",
                   value - reclaims_before, PARKED, cycle - parked_at,
                   real'(cycle - parked_at) / real'(frames_total - framed_before)));
    if (value - reclaims_before != PARKED) begin
      fail($sformatf("RECLAIMS went from %0d to %0d in %0d cycles after %0d handles were parked, limit %0d", reclaims_before,
                     value, cycle - parked_at, PARKED, LIMIT));
    end else begin
      reg_read(A_DROP_STATUS, value);
      if (!value[31] || value[10:9] != 2'd3 || !(int'(value[8:0]) inside {withheld_q})) begin
        fail($sformatf("DROP_STATUS reads %08x after the reclaim of parked handles", value));
      end
    end
    frame_gap = 2;

    // Pass length with 128-byte packets and a header word every 2 or 3 cycles. At one word every 2
    // cycles the credits returned in 128 cycles reach 64, which holds the scrub. The scrub is off while
    // handles a quarter of the table apart are parked, so that one pass marks them all and the next
    // reclaims them in handle order.
    quiesce();
    wait_reclaimed(2 * (PERIOD + PASS));
    reg_read(A_RECLAIMS, reclaims_before);
    reg_write_word(A_CONTROL, 32'h0);
    length_min = 72;
    length_max = 72;
    header_min = 0;
    header_max = 56;
    valid_percent = 100;
    gap_stretch = 2;
    withheld_q.delete();
    traffic_on = 1'b1;
    for (int i = 0; i < SPREAD; i++) begin
      withhold_count = 1;
      while (withheld_q.size() <= i) begin
        @(negedge core_clk);
      end
      while ((last_handle - withheld_q[i] + HANDLES) % HANDLES < HANDLES / SPREAD - 8) begin
        @(negedge core_clk);
      end
    end
    reg_write_word(A_CONTROL, 32'h1);
    enabled_at = cycle;
    framed_before = frames_total;
    handles = withheld_q;
    handles.sort();
    count = 0;
    asked = cycle;
    while (count < SPREAD && cycle - enabled_at <= LIMIT) begin
      last_asked = asked;
      asked = cycle;
      reg_read(A_RECLAIMS, value);
      while (count < int'(value - reclaims_before) && count < SPREAD) begin
        reclaimed_at[count] = (last_asked + cycle) / 2;
        count++;
      end
    end
    if (count < SPREAD) begin
      fail($sformatf("%0d of %0d parked handles reclaimed %0d cycles after the scrub was enabled", count, SPREAD,
                     cycle - enabled_at));
    end else begin
      pass = int'((reclaimed_at[SPREAD - 1] - reclaimed_at[0]) * HANDLES / (handles[SPREAD - 1] - handles[0]));
      note($sformatf("SCRUB pass of %0d cycles, handles %0d to %0d reclaimed %0d cycles apart, a header word every %0.2f cycles",
                     pass, handles[0], handles[SPREAD - 1], reclaimed_at[SPREAD - 1] - reclaimed_at[0],
                     real'(cycle - enabled_at) / real'(frames_total - framed_before)));
    end
    traffic_on = 1'b0;
    gap_stretch = 0;
    mixed_traffic();
  endtask

  // Parked handles come back within two periods and two passes while SOP beats wait at ingress. An SOP
  // beat that arrives inside a payload costs the writer a cycle to close the old payload, so the next SOP
  // beat is held behind it. Runs of payloads cut after their SOP beat keep that happening, with a header
  // word every 3 cycles to free their handles, which is too slow to hold the scrub.
  task automatic scenario_scrub_ingress();
    localparam int PARKED = 24;
    localparam int PERIOD = 4096;
    localparam int PASS = 2048;

    // Two periods and two passes, and one register read
    localparam int LIMIT = 2 * (PERIOD + PASS) + 64;
    logic [31:0] reclaims_before;
    logic [31:0] value;
    longint enabled_at;
    longint framed_before;
    int cuts_before;

    // The period must have been in force for a whole pass
    quiesce();
    if (aging_value != PERIOD) begin
      set_aging(32'(PERIOD));
    end
    while (cycle - aging_written < longint'(AGING_DEFAULT) + 2 * PASS) begin
      wait_cycles(500);
    end
    wait_reclaimed(2 * (PERIOD + PASS));
    reg_read(A_RECLAIMS, reclaims_before);

    // One-cell payloads whose headers never come, parked with the scrub off
    reg_write_word(A_CONTROL, 32'h0);
    egress_mode = 0;
    valid_percent = 100;
    long_percent = 0;
    length_min = 1;
    length_max = 64;
    rtt_min = 20;
    rtt_max = 60;
    withheld_q.delete();
    withhold_count = PARKED;
    send_count = PARKED;
    wait_sent();

    // Runs of SOP beats from the scrub's start
    frame_gap = 3;
    valid_percent = 15;
    cut_percent = 75;
    cuts_before = n_ingress_errors;
    traffic_on = 1'b1;
    reg_write_word(A_CONTROL, 32'h1);
    enabled_at = cycle;
    framed_before = frames_total;
    value = reclaims_before;
    while (value - reclaims_before < PARKED && cycle - enabled_at <= LIMIT) begin
      reg_read(A_RECLAIMS, value);
    end
    note($sformatf("SCRUB %0d of %0d parked handles reclaimed %0d cycles after the scrub was enabled, %0d cut payloads, a header word every %0.2f cycles",
                   value - reclaims_before, PARKED, cycle - enabled_at, n_ingress_errors - cuts_before,
                   real'(cycle - enabled_at) / real'(frames_total - framed_before)));
    if (value - reclaims_before != PARKED) begin
      fail($sformatf("RECLAIMS went from %0d to %0d in %0d cycles after the scrub was enabled with %0d handles parked, limit %0d",
                     reclaims_before, value, cycle - enabled_at, PARKED, LIMIT));
    end
    traffic_on = 1'b0;
    cut_percent = 0;
    frame_gap = 2;
    mixed_traffic();
  endtask

  // Every handle whose low three bits are 6 gets a duplicate header, and then all of them are parked at
  // once. These handles share one predecode line in the handle table.
  task automatic scenario_handle_group();
    localparam int GROUP = 6;
    localparam int MEMBERS = HANDLES / 8;
    localparam int PERIOD = 4096;
    localparam int PASS = 2048;
    localparam int LIMIT = 2 * (PERIOD + PASS) + 64;
    logic [31:0] bad_before;
    logic [31:0] reclaims_before;
    logic [31:0] value;
    bit seen [HANDLES];
    int covered;
    int waited;
    int bad_start;
    longint parked_at;

    quiesce();
    if (aging_value != PERIOD) begin
      set_aging(32'(PERIOD));
    end
    while (cycle - aging_written < longint'(AGING_DEFAULT) + 2 * PASS) begin
      wait_cycles(500);
    end
    wait_reclaimed(2 * (PERIOD + PASS));

    // A duplicate after every header for a lap of the handles. Egress is held until the partner has used
    // its credits, and then ready one cycle in five. A handle counts only once it is issued after that,
    // so its header waits behind a full buffer and is still there when its duplicate is checked. The
    // first words are read ahead and may free their handles before their duplicates arrive. A duplicate
    // right behind its original would be refused while the original's take is still on its way, so each
    // one follows 16 cycles later.
    reg_read(A_HDR_BAD, bad_before);
    bad_start = expect_bad;
    length_min = 1;
    length_max = 64;
    long_percent = 0;
    valid_percent = 100;
    rtt_min = 20;
    rtt_max = 60;
    egress_mode = 2;
    ready_percent = 20;
    duplicate_permille = 1000;
    duplicate_delay = 16;
    traffic_on = 1'b1;
    covered = 0;
    waited = 0;
    while (covered < MEMBERS) begin
      @(negedge core_clk);
      if (egress_mode == 2 && partner_credits == 0) begin
        egress_mode = 1;
      end
      if (egress_mode == 1 && hnd_valid && hnd_handle % 8 == GROUP && !seen[hnd_handle]) begin
        seen[hnd_handle] = 1'b1;
        covered++;
      end
      waited++;
      if (waited > 16 * HANDLES) begin
        fail_now($sformatf("%0d of %0d handles of the group issued in %0d cycles", covered, MEMBERS, waited));
      end
    end
    quiesce();
    duplicate_permille = 0;
    duplicate_delay = 0;
    reg_read(A_HDR_BAD, value);
    note($sformatf("DUPLICATES %0d refused after %0d cycles", value - bad_before, waited));
    if (value - bad_before != expect_bad - bad_start) begin
      fail($sformatf("HDR_BAD rose by %0d over %0d duplicate headers", value - bad_before, expect_bad - bad_start));
    end

    // Every handle of the group parked
    reg_read(A_RECLAIMS, reclaims_before);
    egress_mode = 0;
    withheld_q.delete();
    withhold_group = GROUP;
    traffic_on = 1'b1;
    waited = 0;
    while (withheld_q.size() < MEMBERS) begin
      @(negedge core_clk);
      waited++;
      if (waited > 16 * HANDLES) begin
        fail_now($sformatf("%0d of %0d handles of the group parked in %0d cycles", withheld_q.size(), MEMBERS, waited));
      end
    end
    withhold_group = -1;
    traffic_on = 1'b0;
    parked_at = cycle;
    if (withheld_q.unique().size() != MEMBERS) begin
      fail($sformatf("%0d handles of the group parked, %0d of them distinct", MEMBERS, withheld_q.unique().size()));
    end
    value = reclaims_before;
    while (value - reclaims_before < MEMBERS && cycle - parked_at <= LIMIT) begin
      reg_read(A_RECLAIMS, value);
    end
    note($sformatf("GROUP %0d of %0d parked handles reclaimed after %0d cycles", value - reclaims_before, MEMBERS,
                   cycle - parked_at));
    if (value - reclaims_before != MEMBERS) begin
      fail($sformatf("RECLAIMS went from %0d to %0d in %0d cycles after the %0d handles of the group were parked, limit %0d",
                     reclaims_before, value, cycle - parked_at, MEMBERS, LIMIT));
    end
    mixed_traffic();
  endtask

  // Next rising edges
  function automatic longint next_core_edge_ps();
    return START_PS + ((now_ps() - START_PS) / period_ps + 1) * period_ps;
  endfunction

  function automatic longint next_reg_edge_ps();
    return START_PS + reg_offset_ps + ((now_ps() - START_PS - reg_offset_ps) / REG_PERIOD_PS + 1) * REG_PERIOD_PS;
  endfunction

  // Core and register resets that fall just before an edge at which the port would move a transfer
  task automatic scenario_reset_outputs();
    localparam int TRIALS = 4;
    string names [4] = '{"ing_ready", "egr_valid", "hnd_valid", "hnd_credit"};
    logic outputs_before [4];
    logic outputs_after [4];
    logic outputs_edge [4];
    int high_before [4] = '{default: 0};
    int high_after [4] = '{default: 0};
    int moved;
    int waited;
    string faults;
    longint edge_ps;
    longint fall;
    longint requested;
    logic [31:0] data;
    logic ack_before;
    logic ack_after;
    logic ack_edge;
    int acks_after;

    // Core reset 120 ps before an edge with an ingress and an egress beat, a handle and a credit
    moved = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      wait_ready();
      length_min = 1;
      length_max = 128;
      long_percent = 0;
      valid_percent = 100;
      rtt_min = 20;
      rtt_max = 80;
      egress_mode = 0;
      traffic_on = 1'b1;

      // Judged 10 ps after the falling edge, once the bench has driven its inputs
      waited = 0;
      do begin
        @(negedge core_clk);
        #(0.01);
        waited++;
        if (waited > 5000) begin
          fail_now("no cycle with ingress and egress moving, hnd_valid and hnd_credit high");
        end
      end while (!(ing_valid && ing_ready && egr_valid && egr_ready && hnd_valid && hnd_credit));

      // Outputs just after the fall and at the edge
      outputs_before = '{ing_ready, egr_valid, hnd_valid, hnd_credit};
      edge_ps = next_core_edge_ps();
      wait_until_ps(edge_ps - 120);
      fall = now_ps();
      core_rst_n = 1'b0;
      #(0.02);
      outputs_after = '{ing_ready, egr_valid, hnd_valid, hnd_credit};
      wait_until_ps(edge_ps - 1);
      outputs_edge = '{ing_ready, egr_valid, hnd_valid, hnd_credit};
      faults = "";
      for (int i = 0; i < 4; i++) begin
        if (outputs_before[i] === 1'b1) begin
          high_before[i]++;
        end
        if (outputs_after[i] !== 1'b0 || outputs_edge[i] !== 1'b0) begin
          high_after[i]++;
          faults = {faults, $sformatf(" %s=%b,%b", names[i], outputs_after[i], outputs_edge[i])};
        end
      end
      if (ing_valid && ing_ready) begin
        moved++;
        faults = {faults, " ingress beat moved"};
      end
      if (egr_valid && egr_ready) begin
        moved++;
        faults = {faults, " egress beat moved"};
      end
      if (faults != "") begin
        fail({"core reset 120 ps before an edge, outputs just after the fall and at the edge:", faults});
      end

      // The rest of a 16-cycle reset
      repeat (16) @(posedge core_clk);
      wait_until_ps(fall + 16 * period_ps);
      #(0.05);
      core_rst_n = 1'b1;
    end
    note($sformatf("PORTS core resets %0d: high before the fall ing_ready %0d egr_valid %0d hnd_valid %0d hnd_credit %0d, after it %0d %0d %0d %0d, beats moved %0d",
                   TRIALS, high_before[0], high_before[1], high_before[2], high_before[3], high_after[0],
                   high_after[1], high_after[2], high_after[3], moved));

    // Register reset 200 ps before an edge while reg_ack is high and reg_req is held
    acks_after = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      while (reg_busy) begin
        @(negedge reg_clk);
      end
      reg_busy = 1'b1;
      @(negedge reg_clk);
      reg_write = trial % 2 == 1;
      reg_addr = reg_write ? A_CONTROL : A_ID;
      reg_wdata = reg_write ? 32'h1 : $urandom;
      reg_req = 1'b1;
      requested = cycle;
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge reg_clk);
        waited++;
        if (waited > 1000) begin
          fail_now("register access not acknowledged");
        end
      end
      data = reg_rdata;

      // Held for 0 to 3 more cycles
      repeat (trial) @(negedge reg_clk);
      edge_ps = next_reg_edge_ps();
      wait_until_ps(edge_ps - 200);
      ack_before = reg_ack;
      fall = now_ps();
      reg_rst_n = 1'b0;
      note("RESET reg 0");
      #(0.02);
      ack_after = reg_ack;
      wait_until_ps(edge_ps - 1);
      ack_edge = reg_ack;
      if (ack_before !== 1'b1) begin
        fail("reg_ack fell while reg_req was held");
      end
      if (ack_after !== 1'b0 || ack_edge !== 1'b0) begin
        acks_after++;
        fail($sformatf("reg_ack is %b 20 ps after reg_rst_n fell and %b at the next edge", ack_after, ack_edge));
      end

      // The host is reset too
      @(posedge reg_clk);
      #(0.1);
      reg_req = 1'b0;
      wait_until_ps(fall + 16 * REG_PERIOD_PS);
      #(0.05);
      reg_rst_n = 1'b1;
      note("RESET reg 1");
      if (reg_write) begin
        $display("@%0d REG W a=%04x d=%08x q=%0d", cycle, A_CONTROL, 32'h1, requested);
      end else begin
        $display("@%0d REG R a=%04x d=%08x q=%0d", cycle, A_ID, data, requested);
      end
      reg_busy = 1'b0;
    end
    note($sformatf("PORTS register resets %0d: reg_ack high after the fall %0d", TRIALS, acks_after));
    wait_ready();
    mixed_traffic();
  endtask

  // Acknowledges that rise in a core reset as the port sees it: at a reg_clk edge with core_rst_n low at the rising
  // edge two before, or in the first five edges after core_rst_n rises
  bit ack_watch = 1'b0;
  int acks_in_core_reset = 0;
  longint ack_rise_ps = 0;
  bit ack_rose = 1'b0;
  longint core_fall_ps = 0;
  longint core_rise_ps = 0;
  longint reg_edge_ps = 0;
  bit [2:0] core_low_edges = '0;
  int edges_after_core_reset = 1000;

  always @(negedge core_rst_n) core_fall_ps = now_ps();
  always @(posedge core_rst_n) core_rise_ps = now_ps();
  always @(posedge reg_clk) reg_edge_ps = now_ps();

  always @(posedge reg_ack) begin
    ack_rise_ps = now_ps();
    ack_rose = ack_watch;
  end

  // The level at each rising edge is read at the falling edge after it, once every change at the rising edge is in.
  // A fall exactly at the edge counts as after it, as the port takes it.
  always @(negedge reg_clk) begin
    bit low;
    low = core_rst_n !== 1'b1 ? core_fall_ps < reg_edge_ps : core_rise_ps > reg_edge_ps;
    core_low_edges = {core_low_edges[1:0], low};
    if (low) begin
      edges_after_core_reset = 0;
    end else if (edges_after_core_reset < 1000) begin
      edges_after_core_reset++;
    end
    if (ack_rose && (core_low_edges[2] || edges_after_core_reset inside {[1:5]})) begin
      acks_in_core_reset++;
    end
    ack_rose = 1'b0;
  end

  // Rising edges of reg_clk after from_ps, up to and including to_ps
  function automatic longint reg_edges(input longint from_ps, input longint to_ps);
    longint first;
    first = START_PS + reg_offset_ps;
    return (to_ps - first + REG_PERIOD_PS) / REG_PERIOD_PS - (from_ps - first + REG_PERIOD_PS) / REG_PERIOD_PS;
  endfunction

  task automatic start_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output longint requested);
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
    requested = cycle;
  endtask

  task automatic wait_ack(input logic level);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 1000) begin
        fail_now($sformatf("reg_ack stayed at %b", !level));
      end
    end
  endtask

  // Register accesses over a core reset. The port takes the reset two reg_clk edges after it falls, so an access
  // whose reset falls before the rising edge two before that of reg_ack is done after the reset. One acknowledged
  // by then is complete and is not done again.
  task automatic scenario_register_reset();
    localparam int FLIGHT_TRIALS = 60;
    localparam int HELD_TRIALS = 24;
    logic [31:0] saved_period;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [15:0] address;
    longint requested;
    longint request_ps;
    longint fall_ps;
    longint acked_ps;
    longint edges_to_ack;
    bit write;
    bit in_flight;
    bit control;
    int delay;
    int acks_before;
    int acks_in_reset;
    int acks_held;
    string access;
    string moment;
    string target;
    int in_flight_count;
    int late_falls [2];
    int after_ack;
    int wrong_flight;
    int wrong_held;
    int dropped;

    quiesce();
    saved_period = aging_value;
    ack_watch = 1'b1;

    // A core reset 0 to 29 cycles after the request, from before the request reaches the core to after reg_ack
    acks_in_reset = 0;
    in_flight_count = 0;
    late_falls = '{0, 0};
    after_ack = 0;
    wrong_flight = 0;
    for (int trial = 0; trial < FLIGHT_TRIALS; trial++) begin
      write = trial % 2 == 1;
      delay = trial / 2;
      old_value = 32'd5000 + 32'(trial);
      new_value = 32'd7000 + 32'(trial);
      acks_before = acks_in_core_reset;
      set_aging(old_value);
      fall_ps = longint'(1) << 62;
      start_access(write, A_AGING_PERIOD, new_value, requested);
      request_ps = now_ps();
      fork
        begin
          repeat (delay) @(posedge core_clk);
          #(0.1);
          fall_ps = now_ps();
          core_reset_pulse(16);
        end
        begin
          wait_ack(1'b1);
          rdata = reg_rdata;
          acked_ps = ack_rise_ps;
          reg_req = 1'b0;
          wait_ack(1'b0);
        end
      join
      reg_busy = 1'b0;
      if (write) begin
        $display("@%0d REG W a=%04x d=%08x q=%0d", cycle, A_AGING_PERIOD, new_value, requested);
      end else begin
        $display("@%0d REG R a=%04x d=%08x q=%0d", cycle, A_AGING_PERIOD, rdata, requested);
      end
      access = write ? $sformatf("write of %0d", new_value) : $sformatf("read returning %0d", rdata);

      // Done after the reset if still in flight, else done before it and cleared
      edges_to_ack = reg_edges(fall_ps, acked_ps);
      in_flight = edges_to_ack > 2;
      if (in_flight) begin
        in_flight_count++;
        moment = "in flight";
      end else if (edges_to_ack > 0) begin
        late_falls[edges_to_ack - 1]++;
        moment = $sformatf("acknowledged at the %0s reg_clk edge after the fall", edges_to_ack == 1 ? "first" : "second");
      end else begin
        after_ack++;
        moment = "acknowledged before the fall";
      end
      note($sformatf("SWEEP core reset %0d cycles after the request, after reg_clk edge %0d of the %0s, reg_ack at edge %0d: %0s",
                     delay, reg_edges(request_ps, fall_ps), write ? "write" : "read", reg_edges(request_ps, acked_ps),
                     moment));
      reg_read(A_AGING_PERIOD, value);
      aging_value = value;
      if (acks_in_core_reset != acks_before) begin
        acks_in_reset++;
        note($sformatf("ACCESS reg_ack rose in a core reset as the port sees it, %0d cycles after the request, %s",
                       delay, access));
      end
      expected = in_flight && write ? new_value : AGING_DEFAULT;
      if (value !== expected || (!write && rdata !== (in_flight ? AGING_DEFAULT : old_value))) begin
        wrong_flight++;
        note($sformatf("ACCESS %s %s, core reset %0d cycles after the request, then AGING_PERIOD reads %0d", access,
                       moment, delay, value));
      end
    end
    if (acks_in_reset > 0) begin
      fail($sformatf("reg_ack rose in a core reset as the port sees it in %0d of %0d accesses", acks_in_reset,
                     FLIGHT_TRIALS));
    end
    if (wrong_flight > 0) begin
      fail($sformatf("%0d of %0d accesses over a core reset done wrong, %0d of them in flight", wrong_flight,
                     FLIGHT_TRIALS, in_flight_count));
    end

    // A write acknowledged, with reg_req held for 40 cycles over a core reset of 16 to 20 cycles
    wrong_held = 0;
    dropped = 0;
    acks_before = acks_in_core_reset;
    for (int trial = 0; trial < HELD_TRIALS; trial++) begin
      control = trial % 2 == 1;
      address = control ? A_CONTROL : A_AGING_PERIOD;
      new_value = control ? 32'h0 : 32'd5000 + 32'(trial);
      start_access(1'b1, address, new_value, requested);
      wait_ack(1'b1);
      fork
        begin
          repeat (trial * 5) @(posedge core_clk);
          #(0.1);
          core_reset_pulse(16 + trial % 5);
        end
        begin
          repeat (40) begin
            @(negedge reg_clk);
            if (reg_ack !== 1'b1) begin
              dropped++;
            end
          end
        end
      join
      reg_req = 1'b0;
      wait_ack(1'b0);
      reg_busy = 1'b0;
      $display("@%0d REG W a=%04x d=%08x q=%0d", cycle, address, new_value, requested);
      reg_read(address, value);
      expected = control ? 32'h1 : AGING_DEFAULT;
      if (value !== expected) begin
        wrong_held++;
        target = control ? "CONTROL" : "AGING_PERIOD";
        note($sformatf("ACCESS %s reads %0d after a core reset %0d cycles into the hold of its acknowledged write of %0d",
                       target, value, trial * 5, new_value));
        if (control) begin
          reg_write_word(A_CONTROL, 32'h1);
        end
      end
      if (!control) begin
        aging_value = value;
      end
    end
    if (wrong_held > 0) begin
      fail($sformatf("%0d of %0d acknowledged writes done again after a core reset", wrong_held, HELD_TRIALS));
    end
    if (dropped > 0) begin
      fail($sformatf("reg_ack low at %0d edges while reg_req was held", dropped));
    end
    acks_held = acks_in_core_reset - acks_before;
    if (acks_held > 0) begin
      fail($sformatf("reg_ack rose in a core reset as the port sees it %0d times over the held writes", acks_held));
    end
    ack_watch = 1'b0;
    note($sformatf("ACCESSES over a core reset %0d, %0d in flight, %0d acknowledged at the first reg_clk edge after the fall, %0d at the second, %0d before the fall, %0d acknowledged in a core reset as the port sees it, %0d wrong, held over a core reset %0d, %0d wrong, %0d acknowledged in a core reset as the port sees it",
                   FLIGHT_TRIALS, in_flight_count, late_falls[0], late_falls[1], after_ack, acks_in_reset,
                   wrong_flight, HELD_TRIALS, wrong_held, acks_held));
    if (saved_period != AGING_DEFAULT) begin
      set_aging(saved_period);
    end
    wait_ready();
    mixed_traffic();
  endtask

  // Workload for throughput and power
  task automatic test_workload();
    longint beats;
    longint first;
    set_phases(3);
    partner_delay = 108;
    length_min = 128;
    length_max = 640;
    valid_percent = 100;
    rtt_min = 150;
    rtt_max = 400;
    egress_mode = 0;
    idle_random = 1'b0;
    garbage_fields = 1'b0;
    start_run();
    wait_ready();
    traffic_for(4000);
    beats = egress_beats;
    first = cycle;
    $display("FIGURE workload_start_ns %0d", now_ps() / 1000);
    wait_cycles(10000);
    $display("FIGURE workload_end_ns %0d", now_ps() / 1000);
    $display("FIGURE egress_beats_per_kcycle %0d", (egress_beats - beats) * 1000 / (cycle - first));
    scenario_early_headers();
    finish_run();
  endtask

  // Phase runs, cluster c at offset (k + 2c)/8
  task automatic test_phase();
    set_phases(phase_run);
    drift_on = 1'b1;
    drift_amplitude_ps = phase_run % 2 == 1 ? period_ps / 2 : period_ps / 8;
    jitter_ps = phase_run inside {1, 2, 5, 6} ? 20 : 0;
    $display("PHASE run=%0d period_ps=%0d offsets_ps=%0d,%0d,%0d,%0d drift_ps=%0d drift_cycles_per_ps=%0d jitter_ps=%0d",
             phase_run, period_ps, phase_offset_ps[0], phase_offset_ps[1], phase_offset_ps[2], phase_offset_ps[3],
             drift_amplitude_ps, drift_divider, jitter_ps);
    start_run();
    check_reset_values();
    wait_ready();
    mixed_traffic();
    traffic_for(2000);
    case (phase_run)
      0: scenario_registers();
      1: scenario_register_resets();
      2: scenario_header_errors(1'b0);
      3: scenario_early_headers();
      4: scenario_core_reset(1'b0);
      5: scenario_backpressure();
      6: scenario_late_headers();
      default: scenario_bursts();
    endcase
    traffic_for(2000);
    probe_latency(3);
    $display("FIGURE link_latency_cycles %0d", $ceil(latency_max));
    finish_run();
  endtask

  // Resets alone, together and over crossings
  task automatic test_resets();
    set_phases(5);
    drift_on = 1'b1;
    jitter_ps = 15;
    start_run();
    check_reset_values();
    wait_ready();
    mixed_traffic();
    traffic_for(1500);
    all_resets_together();
    traffic_for(1500);
    scenario_core_reset(1'b1);
    traffic_for(1500);
    all_resets_together();
    traffic_on = 1'b0;
    for (int step = 0; step < 12; step++) begin
      core_reset_over_crossing(step);
    end
    wait_ready();
    set_aging(32'd4096);
    mixed_traffic();
    traffic_for(1500);
    scenario_cluster_sweep();
    traffic_for(500);
    fork
      begin
        logic [31:0] value;
        bit done;
        reg_access(1'b0, A_ING_PACKETS, '0, value, done);
      end
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge reg_clk);
        reg_reset_pulse(16);
      end
    join
    reg_expect(A_ID, ID_VALUE, "ID in the first access after a register reset");
    traffic_for(1500);
    scenario_reset_outputs();
    scenario_register_reset();
    traffic_for(500);
    finish_run();
  endtask

  // Full cell memory and an early 144-beat packet
  task automatic scenario_full_memory();
    quiesce();
    egress_mode = 2;
    late_percent = 100;
    late_min = 2500;
    late_max = 2600;
    length_min = 640;
    length_max = 640;
    long_percent = 0;
    valid_percent = 100;
    send_count = 85;
    wait_cycles(1200);
    late_percent = 0;
    rtt_min = 20;
    rtt_max = 20;
    length_min = 9216;
    length_max = 9216;
    send_count = 1;
    wait_cycles(400);
    length_min = 640;
    rtt_min = 100;
    rtt_max = 200;
    traffic_for(3000);
    egress_mode = 1;
    mixed_traffic();
    traffic_for(2000);
  endtask

  // Header errors, lost headers and hold-offs
  task automatic test_errors();
    set_phases(2);
    drift_on = 1'b1;
    jitter_ps = 20;
    start_run();
    check_reset_values();
    set_aging(32'd4096);
    wait_ready();
    mixed_traffic();
    scenario_header_errors(1'b1);
    length_max = 300;
    withhold_count = 8;
    traffic_for(2000);
    mixed_traffic();
    scenario_stopped_clock();
    scenario_long_holdoff();
    scenario_overflow();
    scenario_full_memory();
    scenario_handle_group();
    finish_run();
  endtask

  // Bypass, allocation, restart and scrub corners
  task automatic test_corners();
    set_phases(1);
    start_run();
    check_reset_values();
    wait_ready();
    mixed_traffic();
    traffic_for(1000);
    scenario_one_bank();
    set_aging(32'd4096);
    scenario_restart_holdoff();
    scenario_lone_slices();
    scenario_handle_bursts();
    scenario_reclaim_time();
    scenario_scrub_traffic();
    scenario_pass_spacing();
    scenario_scrub_ingress();
    finish_run();
  endtask

  // Parked headers released during a hold-off: one two-beat packet fills the egress register and its
  // spare, four drops fill the merge's prefetch and the header buffer's output stage, so the last
  // packet's word waits in the buffer macros with its cells read ahead. It is read from the macros
  // once egress resumes, with nothing else left to send.
  task automatic send_parked(input int length, input int header_longest);
    length_min = length;
    length_max = length;
    header_min = 0;
    header_max = header_longest;
    send_count = 1;
    wait_sent();
  endtask

  task automatic test_latency();
    int waited;
    set_phases(0);
    start_run();
    wait_ready();
    mixed_traffic();
    traffic_for(1000);
    for (int trial = 0; trial < 8; trial++) begin
      quiesce();
      egress_mode = 0;
      valid_percent = 100;
      long_percent = 0;
      park_mode = PARK_ALL;
      send_parked($urandom_range(100, 65), 28);
      for (int i = 0; i < 8; i++) begin
        send_parked($urandom_range(64, 1), 56);
      end
      send_parked($urandom_range(640, 1), 56);
      park_mode = PARK_OFF;
      wait_cycles(50);
      egress_mode = 2;
      foreach (park_q[i]) begin
        park_q[i].drop = i inside {[1:8]};
        park_q[i].ready = cycle + 2 * i;
        insert_rtt(park_q[i]);
      end
      park_q.delete();
      waited = 0;
      while (rtt_q.size() > 0 || wait_q.size() > 0) begin
        @(negedge core_clk);
        waited++;
        if (waited > 1000) begin
          fail_now("parked headers were not framed");
        end
      end
      wait_cycles(60);
      egress_mode = 0;
      wait_cycles(100);
    end
    mixed_traffic();
    traffic_for(1000);
    finish_run();
  endtask

  // Aging scrub under header traffic
  task automatic test_scrub_traffic();
    set_phases(4);
    start_run();
    wait_ready();
    set_aging(32'd4096);
    mixed_traffic();
    scenario_scrub_traffic();
    finish_run();
  endtask

  // Aging scrub while SOP beats wait at ingress
  task automatic test_scrub_ingress();
    set_phases(1);
    start_run();
    wait_ready();
    set_aging(32'd4096);
    mixed_traffic();
    scenario_scrub_ingress();
    finish_run();
  endtask

  // Duplicate headers and parked payloads on one group of handles
  task automatic test_handle_group();
    set_phases(2);
    start_run();
    wait_ready();
    set_aging(32'd4096);
    mixed_traffic();
    scenario_handle_group();
    finish_run();
  endtask

  // Outputs at the first edge of a reset
  task automatic test_reset_outputs();
    set_phases(6);
    start_run();
    wait_ready();
    mixed_traffic();
    scenario_reset_outputs();
    traffic_for(500);
    finish_run();
  endtask

  // Register accesses over a core reset
  task automatic test_register_reset();
    set_phases(7);
    start_run();
    wait_ready();
    scenario_register_reset();
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "phase": test_phase();
      "resets": test_resets();
      "errors": test_errors();
      "corners": test_corners();
      "latency": test_latency();
      "scrub_traffic": test_scrub_traffic();
      "scrub_ingress": test_scrub_ingress();
      "handle_group": test_handle_group();
      "reset_outputs": test_reset_outputs();
      "register_reset": test_register_reset();
      "external": forever wait_cycles(1000);
      default: fail_now({"unknown test ", test_name});
    endcase
  endtask

  // Main
  initial begin
    longint limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("phase=%d", phase_run));
    void'($value$plusargs("drop_header=%d", drop_header));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    reg_offset_ps = $urandom_range(3999, 0);
    for (int i = 0; i < LINE; i++) begin
      restart_line[i] = 1'b1;
      credit_line[i] = 1'b0;
      slot_frame[i] = 1'b0;
      slot_cycle[i] = -1;
      slot_word[i] = '0;
      for (int c = 0; c < 4; c++) begin
        launch_ps[c][i] = 0;
      end
    end
    for (int h = 0; h < HANDLES; h++) begin
      handle_state[h] = HANDLE_FREE;
      handle_done[h] = 0;
      handle_owner[h] = 0;
      handle_framed[h] = -1;
      passed_free[h] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      frame_history[i] = -1000;
    end
    note($sformatf("TEST %s phase=%0d period_ps=%0d", test_name, phase_run, period_ps));
    // Watchdog at about twice the run's length
    case (test_name)
      "workload": limit_ns = 60000;
      "phase": limit_ns = 50000;
      "resets": limit_ns = 200000;
      "corners": limit_ns = 300000;
      default: limit_ns = 130000;
    endcase
    fork
      run_core_clock();
      run_reg_clock();
      run_cluster(0);
      run_cluster(1);
      run_cluster(2);
      run_cluster(3);
    join_none
    started = 1'b1;
    note("RESET reg 0");
    fork
      begin
        #(real'(limit_ns));
        fail_now("watchdog: run did not finish");
      end
    join_none
    run_test();
  end

endmodule
