// Link memory: one 256x32 macro per data bank, holding the next cell of every cell in a
// chain, or the next free cell for cells on the bank's free list. The walk read owns its
// bank in every cycle. Link writes from the ingress writer wait in four slots per bank
// and drain when the walk leaves the bank idle. A walk read whose cell is still in a slot
// returns a stale entry, so the slot's entry is handed to the walk in its place, a cycle
// later, and the slot is retired.
module pru_link_memory
  import pru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Chain writes from the ingress writer; room means two free slots
  input  logic                          write_valid,
  input  logic [CELL_ID_BITS-1:0]       write_cell,
  input  logic [CELL_ID_BITS-1:0]       write_next,
  output logic [BANKS-1:0]              write_room,

  // Walk: the entry of walk_cell comes out on walk_next in the next cycle, or on
  // walk_fixed with walk_stale when it was still in a slot
  input  logic                          walk_read,
  input  logic                          walk_keep,
  input  logic [CELL_ID_BITS-1:0]       walk_cell,
  output logic [CELL_ID_BITS-1:0]       walk_next,
  output logic                          walk_stale,
  output logic [CELL_ID_BITS-1:0]       walk_fixed,

  // Free-list pops and pushes from the cell allocator
  input  logic [BANKS-1:0]              list_request,
  input  logic [BANKS-1:0]              list_write,
  input  logic [BANKS-1:0][7:0]         list_index,
  input  logic [BANKS-1:0][8:0]         list_data,
  output logic [BANKS-1:0]              list_grant,
  output logic [BANKS-1:0][8:0]         list_read_data
);

  localparam int SLOTS = 4;

  logic [BANKS-1:0]                walk_here;
  logic [BANKS-1:0]                bank_stale;
  logic [BANKS*CELL_ID_BITS-1:0]   bank_fixed;
  logic [BANKS*32-1:0]             read_data;
  logic                            walk_last;
  logic [CELL_ID_BITS-1:0]         walk_cell_last;
  logic [1:0]                      walk_bank_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_last <= 1'b0;
    end else begin
      walk_last <= walk_read && walk_keep;
    end
  end

  always_ff @(posedge clk) begin
    walk_cell_last <= walk_cell;
  end

  assign walk_bank_last = walk_cell_last[CELL_ID_BITS-1 -: 2];

  // This is the walk loop: the entry read in the last cycle, through a 4:1 bank select,
  // becomes the walk address of this cycle.
  assign walk_next = read_data[32*walk_bank_last +: CELL_ID_BITS];

  // A cell read in the last cycle that was still in a slot. The slot cannot have drained
  // in the read cycle, since the walk held its bank then.
  assign walk_stale = |bank_stale;

  always_comb begin
    walk_fixed = '0;
    for (int b = 0; b < BANKS; b++) begin
      walk_fixed = walk_fixed | bank_fixed[CELL_ID_BITS*b +: CELL_ID_BITS];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SLOTS-1:0]        slot_valid;
    logic [7:0]              slot_index [SLOTS];
    logic [CELL_ID_BITS-1:0] slot_next [SLOTS];
    logic [SLOTS-1:0]        slot_hit;
    logic                    drain_valid;
    logic [2:0]              slots_used;
    logic [1:0]              drain_slot;
    logic [1:0]              free_slot;
    logic                    drain;
    logic                    fill;
    logic                    enable;
    logic                    write;
    logic [7:0]              address;
    logic [31:0]             data;
    logic [31:0]             macro_data;

    assign walk_here[b] = walk_read && walk_cell[CELL_ID_BITS-1 -: 2] == 2'(b);

    // Slot matches, from registers only, so they settle before the macro data arrives
    always_comb begin
      bank_stale[b] = 1'b0;
      bank_fixed[CELL_ID_BITS*b +: CELL_ID_BITS] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_hit[s] = walk_last && walk_bank_last == 2'(b) && slot_valid[s] && slot_index[s] == walk_cell_last[7:0];
        if (slot_hit[s]) begin
          bank_stale[b] = 1'b1;
          bank_fixed[CELL_ID_BITS*b +: CELL_ID_BITS] = slot_next[s];
        end
      end
    end

    // Lowest waiting slot drains, lowest empty slot fills
    always_comb begin
      drain_slot = '0;
      free_slot = '0;
      slots_used = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (slot_valid[s]) begin
          drain_slot = 2'(s);
          slots_used = slots_used + 3'd1;
        end else begin
          free_slot = 2'(s);
        end
      end
    end

    assign drain_valid = |slot_valid;
    assign drain = drain_valid && !walk_here[b];
    assign fill = write_valid && write_cell[CELL_ID_BITS-1 -: 2] == 2'(b);
    assign list_grant[b] = list_request[b] && !walk_here[b] && !drain_valid;

    // Room is registered and leaves out this cycle's drains and stale hits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_room[b] <= 1'b1;
      end else begin
        write_room[b] <= slots_used + 3'(fill) <= 3'(SLOTS - 2);
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!rst_n) begin
          slot_valid[s] <= 1'b0;
        end else if (slot_hit[s] || (drain && drain_slot == 2'(s))) begin
          slot_valid[s] <= 1'b0;
        end else if (fill && free_slot == 2'(s)) begin
          slot_valid[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        slot_index[free_slot] <= write_cell[7:0];
        slot_next[free_slot] <= write_next;
      end
    end

    // Port: walk read, then a slot drain, then a free-list access
    assign enable = walk_here[b] || drain_valid || list_request[b];
    assign write = !walk_here[b] && (drain_valid || list_write[b]);
    assign address = walk_here[b] ? walk_cell[7:0]
                   : drain_valid ? slot_index[drain_slot]
                   : list_index[b];
    assign data = drain_valid ? {22'd0, slot_next[drain_slot]} : {23'd0, list_data[b]};

    pru_sram_256x32 u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (data),
      .read_data  (macro_data)
    );

    assign read_data[32*b +: 32] = macro_data;
    assign list_read_data[b] = macro_data[8:0];

    fill_has_room: assert property (@(posedge clk) disable iff (!rst_n) !(fill && &slot_valid));
    fill_not_walked: assert property (@(posedge clk) disable iff (!rst_n)
                                      !(fill && walk_here[b] && walk_cell[7:0] == write_cell[7:0]));
    one_slot_per_cell: assert property (@(posedge clk) disable iff (!rst_n) (slot_hit & (slot_hit - 1'b1)) == '0);
  end

endmodule
