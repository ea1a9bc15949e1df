// Core reset swept across a register access of the gate-level register block
`timescale 1ps/1fs

module regs_timing_tb;
  import pru_pkg::AGING_DEFAULT;

  localparam real REG_PERIOD = 4000.0;
  localparam real CORE_PERIOD = 941.0;
  localparam real CORE_PHASE = 250.0;
  // 941 reg_clk cycles and 4000 core_clk cycles, so each trial that starts on
  // a multiple of it sees the same phase of the two clocks at every edge
  localparam real TRIAL_PERIOD = 3764000.0;
  localparam real RELEASE = 42000.0;
  localparam int SETTLE_CYCLES = 12;
  localparam real HOST_DELAY = 1000.0;
  localparam real CORE_RESET_LOW = 16 * CORE_PERIOD;
  localparam int ACK_LIMIT = 300;
  localparam logic [15:0] AGING_PERIOD_ADDR = 16'h0008;
  localparam logic [31:0] PERIOD_WRITTEN = 32'd5000;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  wire         reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         aging_enable;
  wire  [31:0] aging_period;

  regs_timing_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .free_cells   (11'd0),
    .free_handles (10'd0),
    .credits_owed (7'd0),
    .restart      (1'b0),
    .quarantine   (1'b0),
    .ing_ready    (1'b0),
    .aging_enable (aging_enable),
    .aging_period (aging_period)
  );

  // Clocks, reg_clk rising on multiples of its period
  initial begin
    forever begin
      #(REG_PERIOD / 2) reg_clk = 1'b0;
      #(REG_PERIOD / 2) reg_clk = 1'b1;
    end
  end

  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  // reg_ack during the access under test
  real last_edge = 0.0;
  real ack_edge = 0.0;
  real ack_rise = 0.0;
  bit  released = 1'b0;
  bit  watching = 1'b0;
  bit  ack_unknown = 1'b0;
  real request_time = 0.0;
  int  ack_rises = 0;
  int  ack_early_falls = 0;

  always @(posedge reg_clk) last_edge = $realtime;

  always @(reg_ack) begin
    if (released && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
      ack_unknown = 1'b1;
    end
    if (watching && reg_ack === 1'b1) begin
      ack_rises++;
      if (ack_rises == 1) begin
        ack_edge = last_edge;
        ack_rise = $realtime;
      end
    end
    if (watching && reg_ack === 1'b0 && reg_req) begin
      ack_early_falls++;
    end
  end

  // Host on reg_clk: outputs change HOST_DELAY after a rising edge, reg_ack
  // is sampled at the edge
  task automatic host_access(input logic write, input logic [31:0] data, output bit acked,
                             output logic [31:0] read_data, output int cycles, output bit dropped);
    int drop_cycles;

    @(posedge reg_clk);
    #(HOST_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = AGING_PERIOD_ADDR;
    reg_wdata = data;
    if (watching) begin
      request_time = $realtime;
    end
    acked = 1'b0;
    dropped = 1'b0;
    read_data = 'x;
    cycles = 0;
    while (!acked && cycles < ACK_LIMIT) begin
      @(posedge reg_clk);
      cycles++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = reg_rdata;
      end
    end
    if (!acked) begin
      return;
    end

    #(HOST_DELAY);
    reg_req = 1'b0;
    drop_cycles = 0;
    while (!dropped && drop_cycles < ACK_LIMIT) begin
      @(posedge reg_clk);
      drop_cycles++;
      dropped = reg_ack === 1'b0;
    end
  endtask

  // Core reset pulse, OFFSET before the edge E of the acknowledge
  bit pulse_done = 1'b1;

  task automatic core_reset_pulse(input real fall);
    pulse_done = 1'b0;
    #(fall - $realtime);
    core_rst_n = 1'b0;
    #(CORE_RESET_LOW);
    core_rst_n = 1'b1;
    pulse_done = 1'b1;
  endtask

  // One trial from both resets asserted to both resets asserted again
  string test_case;
  int    trial_index = 0;
  real   edge_after_start = 0.0;

  task automatic run_trial(input bit with_reset, input int offset);
    real start;
    real edge_time;
    bit acked;
    bit dropped;
    bit later_acked;
    bit later_dropped;
    int cycles;
    int later_cycles;
    logic [31:0] data;
    logic [31:0] later_data;
    logic [31:0] setup_data;

    start = trial_index * TRIAL_PERIOD;
    trial_index++;
    edge_time = start + edge_after_start;
    #(start + RELEASE - $realtime);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    released = 1'b1;
    ack_unknown = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);

    if (with_reset) begin
      if (edge_time - offset <= $realtime) begin
        $display("TRIAL ERROR %s %0d reset falls before the trial", test_case, offset);
        $finish;
      end
      fork
        core_reset_pulse(edge_time - offset);
      join_none
    end

    // The read case reads back a write made before the access under test
    if (test_case == "read") begin
      host_access(1'b1, PERIOD_WRITTEN, acked, setup_data, cycles, dropped);
      if (!acked || !dropped) begin
        $display("TRIAL ERROR %s %0d write before the read not acknowledged", test_case, offset);
        $finish;
      end
    end

    ack_rises = 0;
    ack_early_falls = 0;
    watching = 1'b1;
    host_access(test_case == "write", PERIOD_WRITTEN, acked, data, cycles, dropped);
    watching = 1'b0;

    later_acked = 1'b0;
    later_cycles = 0;
    later_data = 'x;
    if (acked && dropped) begin
      host_access(1'b0, 32'd0, later_acked, later_data, later_cycles, later_dropped);
    end

    wait (pulse_done);
    if (!with_reset) begin
      edge_after_start = ack_edge - start;
      $display("BASELINE %s edge=%0.3f request=%0.3f ack_delay=%0.3f rises=%0d data=%0d later=%0d",
               test_case, ack_edge - start, request_time - start, ack_rise - ack_edge, ack_rises, data,
               later_data);
    end else begin
      $display("TRIAL %s %0d acked=%0d cycles=%0d rises=%0d early_falls=%0d unknown=%0d edge=%0d dropped=%0d data=%0d later_acked=%0d later_cycles=%0d later=%0d",
               test_case, offset, acked, cycles, ack_rises, ack_early_falls, ack_unknown,
               $rtoi((ack_edge - edge_time) / REG_PERIOD + (ack_edge >= edge_time ? 0.5 : -0.5)),
               dropped, data, later_acked, later_cycles, later_data);
    end
    if ($realtime > start + TRIAL_PERIOD - RELEASE) begin
      $display("TRIAL ERROR %s %0d overran its slot", test_case, offset);
      $finish;
    end

    released = 1'b0;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    core_rst_n = 1'b0;
  endtask

  // Baseline without a reset, then one trial per offset from the list
  initial begin
    string offsets_file;
    string sdf_file;
    int    handle;
    int    offset;
    int    trials;

    if (!$value$plusargs("case=%s", test_case) || !(test_case == "write" || test_case == "read")) begin
      $display("TRIAL ERROR no case");
      $finish;
    end
    if (!$value$plusargs("offsets=%s", offsets_file)) begin
      $display("TRIAL ERROR no offsets");
      $finish;
    end
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("TRIAL ERROR no SDF");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);

    run_trial(1'b0, 0);

    handle = $fopen(offsets_file, "r");
    if (handle == 0) begin
      $display("TRIAL ERROR cannot open %s", offsets_file);
      $finish;
    end
    trials = 0;
    while ($fscanf(handle, "%d\n", offset) == 1) begin
      run_trial(1'b1, offset);
      trials++;
    end
    $fclose(handle);
    $display("DONE %s trials=%0d", test_case, trials);
    $finish;
  end

endmodule
