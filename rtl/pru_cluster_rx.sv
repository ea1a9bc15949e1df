// Cluster receiver: port capture and the crossing FIFO into the core domain
module pru_cluster_rx
  import pru_pkg::*;
#(
  parameter int DEPTH = CROSS_DEPTH
) (
  // Cluster domain
  input  logic                  rx_fclk,
  input  logic                  rx_rst_n,
  input  logic [SLICE_BITS-1:0] hdr_data,
  input  logic                  hdr_frame,

  // Core domain
  input  logic                  core_clk,
  input  logic                  pop,
  input  logic                  clear_request,
  input  logic                  clear_pointer,
  output logic                  nonempty,
  output logic [SLICE_BITS-1:0] head,
  output logic                  fault,
  output logic                  clear_ack,

  input  logic                  scan_en
);

  logic [DEPTH-1:0]                 write_pointer;
  logic [DEPTH-1:0]                 read_pointer;
  logic [DEPTH-1:0][SLICE_BITS-1:0] entries;
  logic                             write_fault;
  logic                             write_clear_ack;

  pru_cluster_write #(
    .DEPTH (DEPTH)
  ) u_write (
    .rx_fclk       (rx_fclk),
    .rx_rst_n      (rx_rst_n),
    .scan_en       (scan_en),
    .hdr_data      (hdr_data),
    .hdr_frame     (hdr_frame),
    .read_pointer  (read_pointer),
    .clear_request (clear_request),
    .write_pointer (write_pointer),
    .entries       (entries),
    .fault         (write_fault),
    .clear_ack     (write_clear_ack)
  );

  pru_cluster_read #(
    .DEPTH (DEPTH)
  ) u_read (
    .core_clk       (core_clk),
    .write_pointer  (write_pointer),
    .entries        (entries),
    .fault          (write_fault),
    .clear_ack      (write_clear_ack),
    .pop            (pop),
    .clear_pointer  (clear_pointer),
    .read_pointer   (read_pointer),
    .nonempty       (nonempty),
    .head           (head),
    .fault_sync     (fault),
    .clear_ack_sync (clear_ack)
  );

endmodule
