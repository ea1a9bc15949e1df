// Cell queue of the merge, shown first-word-fall-through. The oldest entry waits in its own
// register and the others in a small circular store with one clock gate per entry. While the queue
// is empty the arriving entry is shown at the head at once and can be taken in the same cycle, so an
// idle merge loses no cycle here. The cell core sends no more entries than it holds credits for.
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
  output logic [511:0] head_data
);

  localparam int STORE_DEPTH = MERGE_CELL_DEPTH - 1;
  localparam int ENTRY_BITS = 522;
  localparam int COPIES = 8;

  // Entry layout: skip, sop, eop, bytes, data
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] held_entry;
  logic [ENTRY_BITS-1:0] store_head;
  logic [ENTRY_BITS-1:0] store_selected [STORE_DEPTH];

  logic                   held_valid;
  logic                   held_valid_next;
  logic [COPIES-1:0]      held_copy;
  logic [STORE_DEPTH-1:0] write_slot;
  logic [STORE_DEPTH-1:0] read_slot;
  logic [2:0]             stored;
  logic                   store_empty;
  logic                   held_fill;
  logic                   from_store;
  logic                   store_write;

  assign push_entry = {push_skip, push_sop, push_eop, push_bytes, push_data};

  // Head as shown
  assign head_valid = held_valid || push;
  assign head_skip = held_valid ? held_entry[521] : push_skip;
  assign head_sop = held_valid ? held_entry[520] : push_sop;
  assign head_eop = held_valid ? held_entry[519] : push_eop;
  assign head_bytes = held_valid ? held_entry[518:512] : push_bytes;

  for (genvar g = 0; g < COPIES; g++) begin : g_head_data
    assign head_data[64*g +: 64] = held_copy[g] ? held_entry[64*g +: 64] : push_data[64*g +: 64];
  end

  // Moves between input, store and held entry
  assign store_empty = stored == 3'd0;
  assign from_store = held_valid && pop && !store_empty;
  assign store_write = push && held_valid && !(pop && store_empty);
  assign held_fill = held_valid ? pop && (!store_empty || push) : push && !pop;
  assign held_valid_next = held_valid ? !pop || !store_empty || push : push && !pop;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_head = store_head | store_selected[i];
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      stored <= 3'd0;
      write_slot <= STORE_DEPTH'(1);
      read_slot <= STORE_DEPTH'(1);
    end else begin
      held_valid <= held_valid_next;
      stored <= stored + 3'(store_write) - 3'(from_store);
      if (store_write) begin
        write_slot <= {write_slot[STORE_DEPTH-2:0], write_slot[STORE_DEPTH-1]};
      end
      if (from_store) begin
        read_slot <= {read_slot[STORE_DEPTH-2:0], read_slot[STORE_DEPTH-1]};
      end
    end
  end

  // Copies of held_valid steer the head data, 64 bits each, and synthesis must not merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_copy <= '0;
    end else begin
      held_copy <= {COPIES{held_valid_next}};
    end
  end

  // Held entry
  logic held_clk;

  pru_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_fill),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry <= store_empty ? push_entry : store_head;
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

  // Checks
  assert property (@(posedge clk) !rst_n || !(pop && !head_valid));
  assert property (@(posedge clk) !rst_n || held_copy == {COPIES{held_valid}});
  assert property (@(posedge clk) !rst_n || !(store_write && !from_store && stored == 3'(STORE_DEPTH)));

endmodule
