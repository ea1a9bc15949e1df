// Packet rebuild unit: parks payload cells while their headers cross the die
// link, then joins each returned header to its payload and sends it to the MAC.
module pru
  import pru_pkg::*;
(
  // Clocks, resets and test
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Ingress from the splitter
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [511:0]           ing_data,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic [5:0]             ing_empty,

  // Handle return, header credits and link restart
  output logic                   hnd_valid,
  output logic [8:0]             hnd_handle,
  output logic                   hnd_credit,
  output logic                   hnd_restart,

  // Header link clusters
  input  logic                   rx_fclk0,
  input  logic                   rx_rst_n0,
  input  logic [127:0]           hdr0_data,
  input  logic                   hdr0_frame,
  input  logic                   rx_fclk1,
  input  logic                   rx_rst_n1,
  input  logic [127:0]           hdr1_data,
  input  logic                   hdr1_frame,
  input  logic                   rx_fclk2,
  input  logic                   rx_rst_n2,
  input  logic [127:0]           hdr2_data,
  input  logic                   hdr2_frame,
  input  logic                   rx_fclk3,
  input  logic                   rx_rst_n3,
  input  logic [127:0]           hdr3_data,
  input  logic                   hdr3_frame,

  // Egress to the MAC
  output logic                   egr_valid,
  input  logic                   egr_ready,
  output logic [511:0]           egr_data,
  output logic                   egr_sop,
  output logic                   egr_eop,
  output logic [5:0]             egr_empty,

  // Register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata
);

  // Reset synchronizers
  logic core_rst_n_sync;
  logic rx_rst_n_sync0;
  logic rx_rst_n_sync1;
  logic rx_rst_n_sync2;
  logic rx_rst_n_sync3;
  logic reg_rst_n_sync;

  pru_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  pru_reset_sync u_rx_reset0 (
    .clk       (rx_fclk0),
    .rst_n_in  (rx_rst_n0),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_sync0)
  );

  pru_reset_sync u_rx_reset1 (
    .clk       (rx_fclk1),
    .rst_n_in  (rx_rst_n1),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_sync1)
  );

  pru_reset_sync u_rx_reset2 (
    .clk       (rx_fclk2),
    .rst_n_in  (rx_rst_n2),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_sync2)
  );

  pru_reset_sync u_rx_reset3 (
    .clk       (rx_fclk3),
    .rst_n_in  (rx_rst_n3),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n_sync3)
  );

  pru_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // Core reset as the register port sees it
  logic core_rst_n_reg;

  pru_reset_sync u_core_reset_reg (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_reg)
  );

  // Ready and valid outputs, and the read data that is zero without reg_ack.
  // The synchronized resets clear their flops only at the next clock edge, so
  // each output is also gated by its reset input and falls as soon as that
  // reset is asserted.
  logic ing_ready_internal;
  logic hnd_valid_internal;
  logic hnd_credit_internal;
  logic egr_valid_internal;
  logic reg_ack_internal;
  logic [31:0] reg_rdata_internal;
  logic core_ports_enable;
  logic reg_port_enable;

  assign core_ports_enable = core_rst_n | test_mode;
  assign reg_port_enable = reg_rst_n | test_mode;
  assign ing_ready = ing_ready_internal & core_ports_enable;
  assign hnd_valid = hnd_valid_internal & core_ports_enable;
  assign hnd_credit = hnd_credit_internal & core_ports_enable;
  assign egr_valid = egr_valid_internal & core_ports_enable;
  assign reg_ack = reg_ack_internal & reg_port_enable;
  assign reg_rdata = reg_rdata_internal & {32{reg_port_enable}};

  // Link to cell core
  logic                   desc_valid;
  logic [HANDLE_BITS-1:0] desc_handle;
  logic                   desc_drop;
  logic                   desc_ready;
  logic                   check_valid;
  logic [HANDLE_BITS-1:0] check_handle;
  logic                   check_ok;
  logic                   take_valid;
  logic [HANDLE_BITS-1:0] take_handle;
  logic                   quarantine;
  logic                   aging_hold;

  // Link to merge
  logic                   hdr_valid;
  logic [463:0]           hdr_word;
  logic                   hdr_ready;

  // Cell core to merge
  logic                   cell_valid;
  logic                   cell_skip;
  logic [BEAT_BITS-1:0]   cell_data;
  logic                   cell_sop;
  logic                   cell_eop;
  logic [6:0]             cell_bytes;
  logic                   cell_credit;

  // Events, status and configuration
  logic                   ev_ing_packet;
  logic                   ev_ing_error;
  logic                   ev_egr_packet;
  logic                   ev_hdr_word;
  logic                   ev_hdr_bad;
  logic                   ev_hdr_overflow;
  logic                   ev_hdr_lost;
  logic                   ev_realign;
  logic                   ev_drop;
  logic [HANDLE_BITS-1:0] drop_handle;
  logic [1:0]             drop_reason;
  logic [10:0]            free_cells;
  logic [9:0]             free_handles;
  logic [6:0]             credits_owed;
  logic                   restart;
  logic                   aging_enable;
  logic [31:0]            aging_period;

  pru_cell_core u_cell_core (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready_internal),
    .ing_data      (ing_data),
    .ing_sop       (ing_sop),
    .ing_eop       (ing_eop),
    .ing_empty     (ing_empty),
    .hnd_valid     (hnd_valid_internal),
    .hnd_handle    (hnd_handle),
    .quarantine    (quarantine),
    .aging_hold    (aging_hold),
    .aging_enable  (aging_enable),
    .aging_period  (aging_period),
    .desc_valid    (desc_valid),
    .desc_handle   (desc_handle),
    .desc_drop     (desc_drop),
    .desc_ready    (desc_ready),
    .check_valid   (check_valid),
    .check_handle  (check_handle),
    .check_ok      (check_ok),
    .take_valid    (take_valid),
    .take_handle   (take_handle),
    .cell_valid    (cell_valid),
    .cell_skip     (cell_skip),
    .cell_data     (cell_data),
    .cell_sop      (cell_sop),
    .cell_eop      (cell_eop),
    .cell_bytes    (cell_bytes),
    .cell_credit   (cell_credit),
    .ev_ing_packet (ev_ing_packet),
    .ev_ing_error  (ev_ing_error),
    .ev_drop       (ev_drop),
    .drop_handle   (drop_handle),
    .drop_reason   (drop_reason),
    .free_cells    (free_cells),
    .free_handles  (free_handles)
  );

  pru_link u_link (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .rx_fclk0        (rx_fclk0),
    .rx_fclk1        (rx_fclk1),
    .rx_fclk2        (rx_fclk2),
    .rx_fclk3        (rx_fclk3),
    .rx_rst_n0       (rx_rst_n_sync0),
    .rx_rst_n1       (rx_rst_n_sync1),
    .rx_rst_n2       (rx_rst_n_sync2),
    .rx_rst_n3       (rx_rst_n_sync3),
    .scan_en         (scan_en),
    .hdr0_data       (hdr0_data),
    .hdr0_frame      (hdr0_frame),
    .hdr1_data       (hdr1_data),
    .hdr1_frame      (hdr1_frame),
    .hdr2_data       (hdr2_data),
    .hdr2_frame      (hdr2_frame),
    .hdr3_data       (hdr3_data),
    .hdr3_frame      (hdr3_frame),
    .hnd_credit      (hnd_credit_internal),
    .hnd_restart     (hnd_restart),
    .quarantine      (quarantine),
    .aging_hold      (aging_hold),
    .desc_valid      (desc_valid),
    .desc_handle     (desc_handle),
    .desc_drop       (desc_drop),
    .desc_ready      (desc_ready),
    .check_valid     (check_valid),
    .check_handle    (check_handle),
    .check_ok        (check_ok),
    .take_valid      (take_valid),
    .take_handle     (take_handle),
    .hdr_valid       (hdr_valid),
    .hdr_word        (hdr_word),
    .hdr_ready       (hdr_ready),
    .ev_hdr_word     (ev_hdr_word),
    .ev_hdr_bad      (ev_hdr_bad),
    .ev_hdr_overflow (ev_hdr_overflow),
    .ev_hdr_lost     (ev_hdr_lost),
    .ev_realign      (ev_realign),
    .credits_owed    (credits_owed),
    .restart         (restart)
  );

  pru_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_word      (hdr_word),
    .hdr_ready     (hdr_ready),
    .cell_valid    (cell_valid),
    .cell_skip     (cell_skip),
    .cell_data     (cell_data),
    .cell_sop      (cell_sop),
    .cell_eop      (cell_eop),
    .cell_bytes    (cell_bytes),
    .cell_credit   (cell_credit),
    .egr_valid     (egr_valid_internal),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_sop       (egr_sop),
    .egr_eop       (egr_eop),
    .egr_empty     (egr_empty),
    .ev_egr_packet (ev_egr_packet)
  );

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
    .ev_ing_packet   (ev_ing_packet),
    .ev_ing_error    (ev_ing_error),
    .ev_egr_packet   (ev_egr_packet),
    .ev_hdr_word     (ev_hdr_word),
    .ev_hdr_bad      (ev_hdr_bad),
    .ev_hdr_overflow (ev_hdr_overflow),
    .ev_hdr_lost     (ev_hdr_lost),
    .ev_realign      (ev_realign),
    .ev_drop         (ev_drop),
    .drop_handle     (drop_handle),
    .drop_reason     (drop_reason),
    .free_cells      (free_cells),
    .free_handles    (free_handles),
    .credits_owed    (credits_owed),
    .restart         (restart),
    .quarantine      (quarantine),
    .ing_ready       (ing_ready_internal),
    .aging_enable    (aging_enable),
    .aging_period    (aging_period)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
