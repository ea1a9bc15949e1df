// Cell queue of the merge. The head entry sits in its own register so that the rotator starts
// from a flop, and the other entries wait in a small circular store with one clock gate each.
// An entry that arrives at an empty queue goes straight to the head. The cell core sends no
// more entries than it holds credits for, so the queue cannot overflow.
module pru_cell_queue
  import pru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic         push_skip,
  input  logic         push_sop,
  input  logic         push_eop,
  input  logic [6:0]   push_bytes,
  input  logic [511:0] push_data,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_skip,
  output logic         head_sop,
  output logic         head_eop,
  output logic [6:0]   head_bytes,
  output logic [511:0] head_data,
  output logic         next_sop
);

  localparam int STORE_DEPTH = MERGE_CELL_DEPTH - 1;
  localparam int ENTRY_BITS = 522;

  // Entry layout: skip, sop, eop, bytes, data
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] store_head;
  logic [ENTRY_BITS-1:0] store_selected [STORE_DEPTH];

  logic [STORE_DEPTH-1:0] write_slot;
  logic [STORE_DEPTH-1:0] read_slot;
  logic [2:0]             stored;
  logic                   store_empty;
  logic                   head_load;
  logic                   head_fill;
  logic                   from_store;
  logic                   store_write;

  assign push_entry = {push_skip, push_sop, push_eop, push_bytes, push_data};

  assign head_skip = head_entry[521];
  assign head_sop = head_entry[520];
  assign head_eop = head_entry[519];
  assign head_bytes = head_entry[518:512];
  assign head_data = head_entry[511:0];

  // Moves between input, store and head
  assign store_empty = stored == 3'd0;
  assign head_load = !head_valid || pop;
  assign from_store = head_load && !store_empty;
  assign head_fill = head_load && (!store_empty || push);
  assign store_write = push && !(head_load && store_empty);

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_head = store_head | store_selected[i];
    end
  end

  assign next_sop = head_load ? (store_empty ? push_sop : store_head[520]) : head_sop;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      stored <= 3'd0;
      write_slot <= STORE_DEPTH'(1);
      read_slot <= STORE_DEPTH'(1);
    end else begin
      if (head_load) begin
        head_valid <= !store_empty || push;
      end
      stored <= stored + 3'(store_write) - 3'(from_store);
      if (store_write) begin
        write_slot <= {write_slot[STORE_DEPTH-2:0], write_slot[STORE_DEPTH-1]};
      end
      if (from_store) begin
        read_slot <= {read_slot[STORE_DEPTH-2:0], read_slot[STORE_DEPTH-1]};
      end
    end
  end

  // Head register
  logic head_clk;

  pru_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_fill),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= store_empty ? push_entry : store_head;
  end

  // Stored entries
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    pru_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write && write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign store_selected[i] = entry & {ENTRY_BITS{read_slot[i]}};
  end

  // A write into a full store would overwrite the oldest entry.
  assert property (@(posedge clk) !rst_n || !(store_write && !from_store && stored == 3'(STORE_DEPTH)));

endmodule
