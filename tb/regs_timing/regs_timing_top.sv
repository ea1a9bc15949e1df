// Register block with its three reset synchronizers, wired as in pru
module regs_timing_top
  import pru_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic [10:0] free_cells,
  input  logic [9:0]  free_handles,
  input  logic [6:0]  credits_owed,
  input  logic        restart,
  input  logic        quarantine,
  input  logic        ing_ready,
  output logic        aging_enable,
  output logic [31:0] aging_period
);

  // Reset synchronizers
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic core_rst_n_reg;

  pru_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  pru_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  pru_reset_sync u_core_reset_reg (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_reg)
  );

  // Port outputs gated by the register reset input
  logic        reg_ack_internal;
  logic [31:0] reg_rdata_internal;
  logic        reg_port_enable;

  assign reg_port_enable = reg_rst_n | test_mode;
  assign reg_ack = reg_ack_internal & reg_port_enable;
  assign reg_rdata = reg_rdata_internal & {32{reg_port_enable}};

  // Events tied off, since the test counts none
  pru_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n_sync),
    .core_rst_n_reg  (core_rst_n_reg),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack_internal),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata_internal),
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .ev_ing_packet   (1'b0),
    .ev_ing_error    (1'b0),
    .ev_egr_packet   (1'b0),
    .ev_hdr_word     (1'b0),
    .ev_hdr_bad      (1'b0),
    .ev_hdr_overflow (1'b0),
    .ev_hdr_lost     (1'b0),
    .ev_realign      (1'b0),
    .ev_drop         (1'b0),
    .drop_handle     (9'd0),
    .drop_reason     (2'd0),
    .free_cells      (free_cells),
    .free_handles    (free_handles),
    .credits_owed    (credits_owed),
    .restart         (restart),
    .quarantine      (quarantine),
    .ing_ready       (ing_ready),
    .aging_enable    (aging_enable),
    .aging_period    (aging_period)
  );

endmodule
