// Read side of a cluster's crossing FIFO, in the core domain
module pru_cluster_read
  import pru_pkg::*;
#(
  parameter int DEPTH = CROSS_DEPTH
) (
  input  logic                             core_clk,

  // From the cluster domain
  input  logic [DEPTH-1:0]                 write_pointer,
  input  logic [DEPTH-1:0][SLICE_BITS-1:0] entries,
  input  logic                             fault,
  input  logic                             clear_ack,

  // Core side
  input  logic                             pop,
  input  logic                             clear_pointer,
  output logic [DEPTH-1:0]                 read_pointer,
  output logic                             nonempty,
  output logic [SLICE_BITS-1:0]            head,
  output logic                             fault_sync,
  output logic                             clear_ack_sync
);

  // Cluster signals
  logic [DEPTH-1:0] write_pointer_sync;

  pru_sync #(
    .WIDTH (DEPTH + 2)
  ) u_cluster_sync (
    .clk (core_clk),
    .d   ({fault, clear_ack, write_pointer}),
    .q   ({fault_sync, clear_ack_sync, write_pointer_sync})
  );

  assign nonempty = write_pointer_sync != read_pointer;

  // Head entry
  logic [DEPTH-1:0] entry_select;

  // A Johnson state has its single 0-to-1 boundary at the entry it points to
  assign entry_select = {read_pointer[DEPTH-1:1] ^ read_pointer[DEPTH-2:0], read_pointer[0] ~^ read_pointer[DEPTH-1]};

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entries[i] & {SLICE_BITS{entry_select[i]}});
    end
  end

  // Like the write pointer, the read pointer has no reset of its own. It is cleared only
  // while the cluster side holds its clear acknowledge and so ignores it.
  always_ff @(posedge core_clk) begin
    if (clear_pointer) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= {read_pointer[DEPTH-2:0], !read_pointer[DEPTH-1]};
    end
  end

endmodule
