// Write side of a cluster's crossing FIFO, in the cluster's own forwarded-clock domain.
// Slices are captured on the falling edge and framed ones are written on the next rising edge
// into one of DEPTH entries, each behind its own clock gate. The write pointer is a Johnson
// code, which changes one bit per step at any depth, and a write that finds the FIFO full is
// dropped and raises the fault level that makes the core realign the clusters.
module pru_cluster_write
  import pru_pkg::*;
#(
  parameter int DEPTH = CROSS_DEPTH
) (
  input  logic                             rx_fclk,
  input  logic                             rx_rst_n,
  input  logic                             scan_en,
  input  logic [SLICE_BITS-1:0]            hdr_data,
  input  logic                             hdr_frame,

  // From the core
  input  logic [DEPTH-1:0]                 read_pointer,
  input  logic                             clear_request,

  // To the core
  output logic [DEPTH-1:0]                 write_pointer,
  output logic [DEPTH-1:0][SLICE_BITS-1:0] entries,
  output logic                             fault,
  output logic                             clear_ack
);

  // Port capture
  logic [SLICE_BITS-1:0] capture_data;
  logic                  capture_frame;

  always_ff @(negedge rx_fclk) begin
    capture_data <= hdr_data;
    capture_frame <= hdr_frame;
  end

  // Core signals
  logic [DEPTH-1:0] read_pointer_sync;
  logic             clearing;

  pru_sync #(
    .WIDTH (DEPTH)
  ) u_read_pointer_sync (
    .clk (rx_fclk),
    .d   (read_pointer),
    .q   (read_pointer_sync)
  );

  pru_sync #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk (rx_fclk),
    .d   (clear_request),
    .q   (clearing)
  );

  // Write decision
  logic             full;
  logic             write;
  logic [DEPTH-1:0] entry_select;

  assign full = write_pointer == ~read_pointer_sync;
  assign write = capture_frame && !fault && !clearing && !full;

  // A Johnson state has its single 0-to-1 boundary at the entry it points to
  assign entry_select = {write_pointer[DEPTH-1:1] ^ write_pointer[DEPTH-2:0], write_pointer[0] ~^ write_pointer[DEPTH-1]};

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pru_gated_register #(
      .WIDTH (SLICE_BITS)
    ) u_entry (
      .clk     (rx_fclk),
      .enable  (write && entry_select[i]),
      .scan_en (scan_en),
      .d       (capture_data),
      .q       (entries[i])
    );
  end

  // The write pointer ignores the cluster reset: the core may be reading it through its
  // synchronizer, and a jump that is not one Johnson step could be seen as stored slices.
  // Only the clear request from the core, which holds the reader off, moves it back to zero.
  always_ff @(posedge rx_fclk) begin
    if (clearing) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= {write_pointer[DEPTH-2:0], !write_pointer[DEPTH-1]};
    end
  end

  // Fault and clear handshake
  always_ff @(posedge rx_fclk) begin
    if (!rx_rst_n) begin
      fault <= 1'b1;
      clear_ack <= 1'b0;
    end else begin
      fault <= !clearing && (fault || (capture_frame && full));
      clear_ack <= clearing;
    end
  end

endmodule
