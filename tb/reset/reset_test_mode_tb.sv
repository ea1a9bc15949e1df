// Every reset input asserted in test_mode, judged at each reset synchronizer and at the ports
`timescale 1ns/1ps

module reset_test_mode_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real REG_HALF = 2.0;
  localparam int RESET_CYCLES = 16;
  localparam int QUARANTINE_LIMIT = 6000;
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h000c;
  localparam logic [15:0] A_ING_PACKETS = 16'h0040;
  localparam logic [15:0] A_REALIGNS = 16'h0064;
  localparam logic [31:0] ID_VALUE = 32'h70727531;
  localparam logic [31:0] STATUS_READY = 32'h4;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         ing_valid = 1'b0;
  wire          ing_ready;
  logic [511:0] ing_data = '0;
  logic         ing_sop = 1'b0;
  logic         ing_eop = 1'b0;
  logic [5:0]   ing_empty = '0;
  wire          hnd_valid;
  wire  [8:0]   hnd_handle;
  wire          hnd_credit;
  wire          hnd_restart;
  logic [3:0]   rx_fclk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic [3:0]   hdr_frame = '0;
  logic [127:0] hdr_data [4];
  wire          egr_valid;
  logic         egr_ready = 1'b1;
  wire  [511:0] egr_data;
  wire          egr_sop;
  wire          egr_eop;
  wire  [5:0]   egr_empty;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  wire          reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  initial begin
    for (int n = 0; n < 4; n++) begin
      hdr_data[n] = '0;
    end
  end

  pru dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (16'b0),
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

  // Clocks
  always #(CORE_HALF) core_clk = !core_clk;
  always #(REG_HALF) reg_clk = !reg_clk;

  for (genvar n = 0; n < 4; n++) begin : g_forwarded
    initial begin
      #(0.13 + 0.21 * n);
      forever begin
        #(CORE_HALF) rx_fclk[n] = !rx_fclk[n];
      end
    end
  end

  // Synchronizers, index 0 core, 1 to 4 clusters 0 to 3, 5 register, 6 the core reset on reg_clk
  wire [6:0] sync_clock = {dut.u_core_reset_reg.clk, dut.u_reg_reset.clk, dut.u_rx_reset3.clk, dut.u_rx_reset2.clk,
                           dut.u_rx_reset1.clk, dut.u_rx_reset0.clk, dut.u_core_reset.clk};
  wire [6:0] sync_in = {dut.u_core_reset_reg.rst_n_in, dut.u_reg_reset.rst_n_in, dut.u_rx_reset3.rst_n_in,
                        dut.u_rx_reset2.rst_n_in, dut.u_rx_reset1.rst_n_in, dut.u_rx_reset0.rst_n_in,
                        dut.u_core_reset.rst_n_in};
  wire [6:0] sync_out = {dut.u_core_reset_reg.rst_n_out, dut.u_reg_reset.rst_n_out, dut.u_rx_reset3.rst_n_out,
                         dut.u_rx_reset2.rst_n_out, dut.u_rx_reset1.rst_n_out, dut.u_rx_reset0.rst_n_out,
                         dut.u_core_reset.rst_n_out};
  wire [20:0] sync_stages = {dut.u_core_reset_reg.stages, dut.u_reg_reset.stages, dut.u_rx_reset3.stages,
                             dut.u_rx_reset2.stages, dut.u_rx_reset1.stages, dut.u_rx_reset0.stages,
                             dut.u_core_reset.stages};

  string sync_name [7] = '{"core_rst_n_sync", "rx_rst_n_sync0", "rx_rst_n_sync1", "rx_rst_n_sync2",
                           "rx_rst_n_sync3", "reg_rst_n_sync", "core_rst_n_reg"};

  // Reset input of each synchronizer, numbered as the synchronizers of their own clock
  int sync_input [7] = '{0, 1, 2, 3, 4, 5, 0};

  // Checks 0 to 6 are the held checks of the seven synchronizers
  localparam int SYNCS = 7;
  localparam int REACHED = 7;
  localparam int REFERENCE = 8;
  localparam int CORE_PORTS = 9;
  localparam int CLUSTER_PORTS = 10;
  localparam int REGISTER_PORTS = 11;
  localparam int STATUS = 12;
  localparam int LEAVE = 13;
  localparam int CHECKS = 14;

  string check_name [CHECKS];
  int check_trials [CHECKS];
  int check_misses [CHECKS];
  string check_note [CHECKS];

  initial begin
    for (int n = 0; n < SYNCS; n++) begin
      check_name[n] = {"held.", sync_name[n]};
    end
    check_name[REACHED] = "reached";
    check_name[REFERENCE] = "reference";
    check_name[CORE_PORTS] = "core_ports";
    check_name[CLUSTER_PORTS] = "cluster_ports";
    check_name[REGISTER_PORTS] = "register_ports";
    check_name[STATUS] = "status";
    check_name[LEAVE] = "leave";
    for (int k = 0; k < CHECKS; k++) begin
      check_trials[k] = 0;
      check_misses[k] = 0;
      check_note[k] = "";
    end
  end

  function automatic void miss(input int k, input string note);
    check_misses[k]++;
    if (check_misses[k] <= 4) begin
      $display("%t: MISS %0s %0s", $realtime, check_name[k], note);
    end
    if (check_note[k] == "") begin
      check_note[k] = note;
    end
  endfunction

  function automatic void tally(input int k, input bit pass, input string note);
    check_trials[k]++;
    if (!pass) begin
      miss(k, note);
    end
  endfunction

  // Held: judged at every rising edge of the synchronizer's clock with its input low in test_mode, and
  // at any change of its output in test_mode, so that a fall between edges is not missed
  for (genvar n = 0; n < SYNCS; n++) begin : g_held
    always @(posedge sync_clock[n]) begin
      if (test_mode === 1'b1 && sync_in[n] === 1'b0) begin
        tally(n, sync_out[n] === 1'b1, $sformatf("%0s is %b at an edge with its reset input low", sync_name[n],
                                                 sync_out[n]));
      end
    end

    always @(sync_out[n] or test_mode) begin
      if (test_mode === 1'b1) begin
        tally(n, sync_out[n] === 1'b1, $sformatf("%0s went to %b in test_mode", sync_name[n], sync_out[n]));
      end
    end
  end

  // Port activity
  int beats_in_reset = 0;
  int handles_in_reset = 0;
  int acks_in_reset = 0;
  int acks_in_core_reset = 0;
  int restart_cycles = 0;
  int packets_sent = 0;
  bit leaving = 1'b0;

  always @(posedge core_clk) begin
    if (test_mode === 1'b1 && core_rst_n === 1'b0) begin
      if (ing_valid && ing_ready === 1'b1) beats_in_reset++;
      if (hnd_valid === 1'b1) handles_in_reset++;
    end
    if (test_mode === 1'b1 && hnd_restart !== 1'b0) restart_cycles++;
  end

  always @(posedge reg_clk) begin
    if (test_mode === 1'b1 && reg_rst_n === 1'b0 && reg_ack === 1'b1) acks_in_reset++;
    if (test_mode === 1'b1 && core_rst_n === 1'b0 && reg_ack === 1'b1) acks_in_core_reset++;
  end

  always @(sync_out) begin
    if (leaving && sync_out !== 7'h7f) begin
      miss(LEAVE, $sformatf("synchronized resets %b after test_mode fell", sync_out));
    end
  end

  // Reset inputs, each pulse released at a falling edge of its own clock
  task automatic wait_fall(input int n);
    case (n)
      0: @(negedge core_clk);
      1: @(negedge rx_fclk[0]);
      2: @(negedge rx_fclk[1]);
      3: @(negedge rx_fclk[2]);
      4: @(negedge rx_fclk[3]);
      default: @(negedge reg_clk);
    endcase
  endtask

  task automatic set_input(input int n, input logic value);
    case (n)
      0: core_rst_n = value;
      5: reg_rst_n = value;
      default: rx_rst_n[n - 1] = value;
    endcase
  endtask

  // With test_mode low only the synchronizers of the pulsed input assert, with test_mode high none
  // does, and their three stages must still be cleared by the input
  task automatic pulse(input int n);
    logic [6:0] expected;
    expected = 7'h7f;
    for (int s = 0; s < SYNCS; s++) begin
      if (sync_input[s] == n) expected[s] = 1'b0;
    end
    wait_fall(n);
    set_input(n, 1'b0);
    #(0.01);
    if (!test_mode) begin
      for (int s = 0; s < SYNCS; s++) begin
        if (sync_input[s] == n) begin
          tally(REFERENCE, sync_out[s] === 1'b0, $sformatf("%0s is %b just after its reset input fell",
                                                           sync_name[s], sync_out[s]));
        end
      end
    end
    repeat (RESET_CYCLES) wait_fall(n);
    if (test_mode) begin
      for (int s = 0; s < SYNCS; s++) begin
        if (sync_input[s] == n) begin
          tally(REACHED, sync_stages[3 * s +: 3] === 3'b000, $sformatf("%0s stages %b at the end of a pulse",
                                                                      sync_name[s], sync_stages[3 * s +: 3]));
        end
      end
    end else begin
      tally(REFERENCE, sync_out === expected, $sformatf("synchronized resets %b at the end of a pulse of %0s",
                                                        sync_out, sync_name[n]));
    end
    set_input(n, 1'b1);
  endtask

  task automatic cluster_release(input int n);
    repeat (RESET_CYCLES + 1 + n) wait_fall(n + 1);
    rx_rst_n[n] = 1'b1;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    value = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // One single-beat payload, offered at a falling edge with ing_ready high
  task automatic offer_beat();
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (ing_ready !== 1'b1 && waited < 8);
    ing_valid = 1'b1;
    ing_sop = 1'b1;
    ing_eop = 1'b1;
    ing_empty = 6'd32;
    ing_data = {16{32'h5a5a_0f0f + packets_sent}};
    @(negedge core_clk);
    ing_valid = 1'b0;
    ing_sop = 1'b0;
    ing_eop = 1'b0;
    packets_sent++;
  endtask

  // A handshake that never completes
  initial begin
    #100us;
    $display("timed out at %t", $realtime);
    $display("RESET TEST MODE FAIL");
    $fatal(1);
  end

  logic [31:0] value;
  logic [31:0] realigns;
  int beats_before;
  int handles_before;
  int acks_before;

  // Port checks after a pulse in test_mode
  task automatic after_pulse(input string what);
    register_read(A_STATUS, value);
    tally(STATUS, value === STATUS_READY, $sformatf("STATUS reads %08x after %0s", value, what));
    register_read(A_ING_PACKETS, value);
    tally(CORE_PORTS, value === packets_sent, $sformatf("ING_PACKETS reads %0d after %0s, %0d sent", value, what,
                                                        packets_sent));
    register_read(A_REALIGNS, value);
    tally(CLUSTER_PORTS, value === realigns, $sformatf("REALIGNS reads %0d after %0s, %0d before", value, what,
                                                       realigns));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Power-up with test_mode low
    fork
      begin
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      cluster_release(0);
      cluster_release(1);
      cluster_release(2);
      cluster_release(3);
      begin
        repeat (RESET_CYCLES + 4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (30) @(negedge core_clk);

    // Reference pulses with test_mode low, the core last so that one quarantine covers them
    for (int k = 1; k <= 6; k++) begin
      pulse(k % 6);
      repeat (30) @(negedge core_clk);
    end
    fork
      begin : quarantine
        wait (ing_ready === 1'b1);
      end
      begin
        repeat (QUARANTINE_LIMIT) @(posedge core_clk);
        miss(STATUS, $sformatf("ing_ready did not rise within %0d cycles of the core reset", QUARANTINE_LIMIT));
        $display("RESET TEST MODE FAIL");
        $fatal(1);
      end
    join_any
    disable fork;
    register_read(A_STATUS, value);
    tally(STATUS, value === STATUS_READY, $sformatf("STATUS reads %08x after the quarantine", value));
    register_read(A_REALIGNS, realigns);

    // Each reset alone in test_mode
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (10) @(negedge core_clk);

    // The core reset starts once the core has answered a register read, so that the port's
    // acknowledge falls inside the pulse
    beats_before = beats_in_reset;
    handles_before = handles_in_reset;
    acks_before = acks_in_core_reset;
    fork
      register_read(A_ID, value);
      begin
        wait (dut.u_regs.ack_level === 1'b1);
        fork
          pulse(0);
          begin
            repeat (3) @(negedge core_clk);
            offer_beat();
          end
        join
      end
    join
    tally(CORE_PORTS, beats_in_reset == beats_before + 1 && handles_in_reset == handles_before + 1,
          $sformatf("%0d beats taken and %0d handles returned in a core reset in test_mode",
                    beats_in_reset - beats_before, handles_in_reset - handles_before));
    tally(REGISTER_PORTS, acks_in_core_reset > acks_before && value === ID_VALUE,
          $sformatf("an access in a core reset in test_mode reads %08x, %0d edges with reg_ack high in reset",
                    value, acks_in_core_reset - acks_before));
    after_pulse("a core reset");

    for (int c = 0; c < 4; c++) begin
      pulse(c + 1);
      repeat (40) @(negedge core_clk);
      after_pulse($sformatf("a reset of cluster %0d", c));
    end

    acks_before = acks_in_reset;
    fork
      pulse(5);
      begin
        repeat (2) @(negedge reg_clk);
        register_read(A_ID, value);
      end
    join
    tally(REGISTER_PORTS, acks_in_reset > acks_before && value === ID_VALUE,
          $sformatf("an access in a register reset in test_mode reads %08x, %0d edges with reg_ack high in reset",
                    value, acks_in_reset - acks_before));
    after_pulse("a register reset");

    // Every reset input together in test_mode
    beats_before = beats_in_reset;
    handles_before = handles_in_reset;
    acks_before = acks_in_reset;
    fork
      pulse(0);
      pulse(1);
      pulse(2);
      pulse(3);
      pulse(4);
      pulse(5);
      begin
        repeat (3) @(negedge core_clk);
        offer_beat();
      end
      begin
        repeat (2) @(negedge reg_clk);
        register_read(A_ID, value);
      end
    join
    tally(CORE_PORTS, beats_in_reset == beats_before + 1 && handles_in_reset == handles_before + 1,
          $sformatf("%0d beats taken and %0d handles returned in resets together in test_mode",
                    beats_in_reset - beats_before, handles_in_reset - handles_before));
    tally(REGISTER_PORTS, acks_in_reset > acks_before && value === ID_VALUE,
          $sformatf("an access in resets together in test_mode reads %08x", value));
    repeat (40) @(negedge core_clk);
    after_pulse("every reset together");
    tally(CLUSTER_PORTS, restart_cycles == 0, $sformatf("hnd_restart high for %0d cycles in test_mode",
                                                        restart_cycles));

    // Leaving test_mode once every stage has refilled must assert no reset
    repeat (10) @(negedge reg_clk);
    leaving = 1'b1;
    test_mode = 1'b0;
    repeat (100) @(negedge core_clk);
    tally(LEAVE, sync_out === 7'h7f, $sformatf("synchronized resets %b after test_mode fell", sync_out));
    register_read(A_STATUS, value);
    tally(LEAVE, value === STATUS_READY, $sformatf("STATUS reads %08x after test_mode fell", value));
    register_read(A_ING_PACKETS, value);
    tally(LEAVE, value === packets_sent, $sformatf("ING_PACKETS reads %0d after test_mode fell", value));
    leaving = 1'b0;

    // Report
    begin : report
      int failed;
      string verdict;
      string first;
      failed = 0;
      for (int k = 0; k < CHECKS; k++) begin
        verdict = "PASS";
        if (check_trials[k] == 0 || check_misses[k] > 0) begin
          verdict = "FAIL";
          failed++;
        end
        first = "";
        if (check_note[k] != "") first = {" first: ", check_note[k]};
        $display("RESET TEST MODE CHECK %0s %0s trials=%0d misses=%0d%0s", check_name[k], verdict, check_trials[k],
                 check_misses[k], first);
      end
      if (failed == 0) begin
        $display("RESET TEST MODE PASS");
        $finish;
      end
      $display("RESET TEST MODE FAIL");
      $fatal(1);
    end
  end

endmodule
