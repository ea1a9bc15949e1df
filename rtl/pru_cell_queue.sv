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
  localparam int COPIES = 16;
  localparam int GROUP_BITS = 512 / COPIES;

  // Flags are skip, sop, eop and bytes.
  logic [9:0]   push_flags;
  logic [9:0]   held_flags;
  logic [511:0] held_data;
  logic [9:0]   store_flags;
  logic [511:0] store_data;
  logic [9:0]   selected_flags [STORE_DEPTH];
  logic [511:0] selected_data [STORE_DEPTH];

  logic                   held_valid;
  logic                   held_valid_next;
  logic [STORE_DEPTH-1:0] write_slot;
  logic [STORE_DEPTH-1:0] read_slot;
  logic [STORE_DEPTH-1:0] read_slot_next;
  logic [2:0]             stored;
  logic [2:0]             stored_next;
  logic                   store_empty;
  logic                   held_fill;
  logic                   from_store;
  logic                   store_write;

  // Copies of the wide selects, one for each group of data bits
  logic [COPIES-1:0]                  held_copy;
  logic [COPIES-1:0]                  empty_copy;
  logic [COPIES-1:0][STORE_DEPTH-1:0] read_copy;

  assign push_flags = {push_skip, push_sop, push_eop, push_bytes};

  // Head as shown
  assign head_valid = held_valid || push;
  assign head_skip = held_valid ? held_flags[9] : push_skip;
  assign head_sop = held_valid ? held_flags[8] : push_sop;
  assign head_eop = held_valid ? held_flags[7] : push_eop;
  assign head_bytes = held_valid ? held_flags[6:0] : push_bytes;

  for (genvar g = 0; g < COPIES; g++) begin : g_head
    assign head_data[GROUP_BITS*g +: GROUP_BITS] = held_copy[g] ? held_data[GROUP_BITS*g +: GROUP_BITS] : push_data[GROUP_BITS*g +: GROUP_BITS];
  end

  // Moves between input, store and held entry
  assign store_empty = stored == 3'd0;
  assign from_store = held_valid && pop && !store_empty;
  assign store_write = push && held_valid && !(pop && store_empty);
  assign held_fill = held_valid ? pop && (!store_empty || push) : push && !pop;
  assign held_valid_next = held_valid ? !pop || !store_empty || push : push && !pop;
  assign stored_next = stored + 3'(store_write) - 3'(from_store);
  assign read_slot_next = from_store ? {read_slot[STORE_DEPTH-2:0], read_slot[STORE_DEPTH-1]} : read_slot;

  always_comb begin
    store_flags = '0;
    store_data = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_flags = store_flags | selected_flags[i];
      store_data = store_data | selected_data[i];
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
      stored <= stored_next;
      read_slot <= read_slot_next;
      if (store_write) begin
        write_slot <= {write_slot[STORE_DEPTH-2:0], write_slot[STORE_DEPTH-1]};
      end
    end
  end

  // Keep the copies through synthesis, which would otherwise merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_copy <= '0;
      empty_copy <= '1;
      read_copy <= {COPIES{STORE_DEPTH'(1)}};
    end else begin
      held_copy <= {COPIES{held_valid_next}};
      empty_copy <= {COPIES{stored_next == 3'd0}};
      read_copy <= {COPIES{read_slot_next}};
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
    held_flags <= store_empty ? push_flags : store_flags;
  end

  for (genvar g = 0; g < COPIES; g++) begin : g_held
    always_ff @(posedge held_clk) begin
      held_data[GROUP_BITS*g +: GROUP_BITS] <= empty_copy[g] ? push_data[GROUP_BITS*g +: GROUP_BITS] : store_data[GROUP_BITS*g +: GROUP_BITS];
    end
  end

  // Stored entries
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [9:0]   entry_flags;
    logic [511:0] entry_data;

    pru_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write && write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flags <= push_flags;
      entry_data <= push_data;
    end

    assign selected_flags[i] = entry_flags & {10{read_slot[i]}};

    for (genvar g = 0; g < COPIES; g++) begin : g_group
      assign selected_data[i][GROUP_BITS*g +: GROUP_BITS] = entry_data[GROUP_BITS*g +: GROUP_BITS] & {GROUP_BITS{read_copy[g][i]}};
    end
  end

  // Checks
  assert property (@(posedge clk) !rst_n || !(pop && !head_valid));
  assert property (@(posedge clk) !rst_n || !(store_write && !from_store && stored == 3'(STORE_DEPTH)));
  assert property (@(posedge clk) !rst_n || held_copy == {COPIES{held_valid}});
  assert property (@(posedge clk) !rst_n || empty_copy == {COPIES{store_empty}});
  assert property (@(posedge clk) !rst_n || read_copy == {COPIES{read_slot}});

endmodule
