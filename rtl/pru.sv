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

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
