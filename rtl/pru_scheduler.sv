// Handle lookup and read scheduler. Descriptors are taken in order and reclaims from
// the scrub fill the gaps. Each lookup reads the packet table into a two-entry chain
// queue, the walk follows the chain through the link memory one cell per cycle into a
// four-entry address queue, and the issue stage reads each cell from its data bank, frees
// it and sends it to the merge. Drops and reclaims walk the same way without data reads.
module pru_scheduler
  import pru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Descriptors from the aligner
  input  logic                    desc_valid,
  input  logic [HANDLE_BITS-1:0]  desc_handle,
  input  logic                    desc_drop,
  output logic                    desc_ready,

  // Reclaims from the aging scrub
  input  logic                    reclaim_valid,
  input  logic [HANDLE_BITS-1:0]  reclaim_handle,
  output logic                    reclaim_ready,

  // Handles whose payload is still being written
  input  logic                    open_valid,
  input  logic [HANDLE_BITS-1:0]  open_handle,
  input  logic                    close_valid,
  input  logic [HANDLE_BITS-1:0]  close_handle,
  input  logic                    head_sop,
  input  logic [HANDLE_BITS-1:0]  head_handle,
  input  logic                    second_sop,
  input  logic [HANDLE_BITS-1:0]  second_handle,

  // Packet table lookup
  output logic                    table_read_request,
  output logic [HANDLE_BITS-1:0]  table_read_handle,
  input  logic                    table_read_grant,
  input  logic [25:0]             table_read_data,

  // Walk through the link memory
  output logic                    walk_read,
  output logic                    walk_keep,
  output logic [CELL_ID_BITS-1:0] walk_cell,
  input  logic [CELL_ID_BITS-1:0] walk_next,
  input  logic                    walk_stale,
  input  logic [CELL_ID_BITS-1:0] walk_fixed,

  // Data read, registered for the macros; the allocator gets the bank a cycle early
  output logic                    read_valid,
  output logic [1:0]              read_bank,
  output logic [7:0]              read_index,
  output logic                    read_next_valid,
  output logic [1:0]              read_next_bank,

  // Freed cells and handles
  output logic                    free_valid,
  output logic [CELL_ID_BITS-1:0] free_cell,
  input  logic [BANKS-1:0]        free_room,
  output logic                    release_valid,
  output logic [HANDLE_BITS-1:0]  release_handle,

  // Cell entries to the merge
  output logic                    cell_valid,
  output logic                    cell_skip,
  output logic                    cell_sop,
  output logic                    cell_eop,
  output logic [6:0]              cell_bytes,
  input  logic                    cell_credit,

  // Drop and reclaim events
  output logic                    ev_drop,
  output logic [HANDLE_BITS-1:0]  drop_handle,
  output logic [1:0]              drop_reason
);

  localparam logic [1:0] REASON_FLAG = 2'd1;
  localparam logic [1:0] REASON_ERRORED = 2'd2;
  localparam logic [1:0] REASON_RECLAIM = 2'd3;
  localparam int CHAIN_BITS = 3 + HANDLE_BITS + CELL_ID_BITS + 8 + 7;
  localparam int ADDRESS_BITS = 5 + 7 + 1 + HANDLE_BITS + CELL_ID_BITS;

  // A chain to walk: data chains are read and sent, skip chains send one skip entry,
  // and reclaim chains are only freed
  typedef struct packed {
    logic                    data;
    logic                    skip;
    logic [HANDLE_BITS-1:0]  handle;
    logic [CELL_ID_BITS-1:0] head;
    logic [7:0]              cells;
    logic                    single;
    logic [6:0]              last_bytes;
  } chain_t;

  typedef struct packed {
    logic                    stale;
    logic                    read;
    logic                    skip;
    logic                    sop;
    logic                    eop;
    logic [6:0]              bytes;
    logic                    last;
    logic [HANDLE_BITS-1:0]  handle;
    logic [CELL_ID_BITS-1:0] cell_id;
  } address_t;

  typedef struct packed {
    logic       valid;
    logic       skip;
    logic       sop;
    logic       eop;
    logic [6:0] bytes;
  } output_t;

  logic [HANDLE_BITS:0]    desc_head;
  logic [1:0]              desc_count;
  logic                    desc_move;
  logic                    desc_buffered;
  logic                    desc_push;
  logic                    desc_pop;
  logic                    candidate_valid;
  logic [HANDLE_BITS-1:0]  candidate_handle;
  logic                    candidate_drop;
  logic                    blocked;
  logic                    desc_want;
  logic                    choose_reclaim;
  logic                    prefer_reclaim;
  logic                    lookup_room;
  logic                    lookup;

  logic                    lookup_valid;
  logic [HANDLE_BITS-1:0]  lookup_handle;
  logic                    lookup_reclaim;
  logic                    lookup_drop;
  logic                    entry_error;
  chain_t                  found_chain;

  chain_t                  chain;
  logic [1:0]              chain_count;
  logic                    chain_pop;

  logic                    walk_active;
  logic                    walk_from_link;
  logic [CELL_ID_BITS-1:0] walk_held;
  logic [7:0]              walk_remaining;
  logic                    walk_at_last;
  logic                    walk_data;
  logic [HANDLE_BITS-1:0]  walk_handle;
  logic [6:0]              walk_last_bytes;
  logic                    current_valid;
  logic                    current_last;
  logic                    current_data;
  logic [HANDLE_BITS-1:0]  current_handle;
  logic [6:0]              current_last_bytes;
  logic                    step;
  logic                    emit;
  address_t                emitted;

  address_t                queued;
  logic [CELL_ID_BITS-1:0] queued_cell;
  logic [1:0]              queued_bank;
  logic [2:0]              queue_count;
  logic                    queue_room;
  logic                    need_credit;
  logic                    queue_pop;
  logic                    issue;
  logic [3:0]              credits;
  output_t                 stage_read;
  output_t                 stage_data;

  // Descriptor buffer behind a registered ready, which leaves this cycle's lookup out
  // of its count. A descriptor that finds the buffer empty may be looked up in the cycle
  // it arrives.
  assign desc_move = desc_valid && desc_ready;
  assign desc_buffered = desc_count != 2'd0;
  assign candidate_valid = desc_buffered || desc_move;
  assign candidate_handle = desc_buffered ? desc_head[HANDLE_BITS:1] : desc_handle;
  assign candidate_drop = desc_buffered ? desc_head[0] : desc_drop;

  // A packet still being written waits at the head of the line
  function automatic logic writing(input logic [HANDLE_BITS-1:0] handle);
    return (open_valid && open_handle == handle)
        || (close_valid && close_handle == handle)
        || (head_sop && head_handle == handle)
        || (second_sop && second_handle == handle);
  endfunction

  assign blocked = desc_buffered ? writing(desc_head[HANDLE_BITS:1]) : writing(desc_handle);
  assign desc_want = candidate_valid && !blocked;

  // Lookup: descriptors and reclaims take turns when both wait
  assign lookup_room = ({1'b0, chain_count} + {2'd0, lookup_valid}) <= {2'd0, chain_pop} + 3'd1;
  assign choose_reclaim = reclaim_valid && (!desc_want || prefer_reclaim);
  assign table_read_request = lookup_room && (desc_want || reclaim_valid);
  assign table_read_handle = choose_reclaim ? reclaim_handle : candidate_handle;
  assign lookup = table_read_request && table_read_grant;
  assign reclaim_ready = lookup && choose_reclaim;

  assign desc_pop = lookup && !choose_reclaim && desc_buffered;
  assign desc_push = desc_move && !(lookup && !choose_reclaim && !desc_buffered);

  pru_queue #(
    .WIDTH        (HANDLE_BITS + 1),
    .POINTER_BITS (1)
  ) u_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (desc_push),
    .push_data ({desc_handle, desc_drop}),
    .pop       (desc_pop),
    .head      (desc_head),
    .count     (desc_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      prefer_reclaim <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      desc_ready <= desc_count + {1'b0, desc_push} <= 2'd1;
      lookup_valid <= lookup;
      if (lookup) begin
        prefer_reclaim <= !choose_reclaim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      lookup_handle <= table_read_handle;
      lookup_reclaim <= choose_reclaim;
      lookup_drop <= candidate_drop;
    end
  end

  // Table entry: head cell [9:0], cells [17:10], bytes in the last cell [24:18], error [25]
  assign entry_error = table_read_data[25];
  assign found_chain.data = !lookup_reclaim && !lookup_drop && !entry_error;
  assign found_chain.skip = !lookup_reclaim && (lookup_drop || entry_error);
  assign found_chain.handle = lookup_handle;
  assign found_chain.head = table_read_data[CELL_ID_BITS-1:0];
  assign found_chain.cells = table_read_data[17:10];
  assign found_chain.single = table_read_data[17:10] == 8'd1;
  assign found_chain.last_bytes = table_read_data[24:18];

  pru_queue #(
    .WIDTH        (CHAIN_BITS),
    .POINTER_BITS (1)
  ) u_chains (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lookup_valid),
    .push_data (found_chain),
    .pop       (chain_pop),
    .head      (chain),
    .count     (chain_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop <= 1'b0;
      drop_handle <= '0;
      drop_reason <= '0;
    end else begin
      ev_drop <= lookup_valid && !found_chain.data;
      if (lookup_valid) begin
        drop_handle <= lookup_handle;
        drop_reason <= lookup_reclaim ? REASON_RECLAIM : lookup_drop ? REASON_FLAG : REASON_ERRORED;
      end
    end
  end

  // Walk. The head cell of a chain comes from the chain queue, every later cell from the
  // link entry read in the last cycle, or from walk_held after a stall. A stale entry
  // costs one cycle: the walk holds and takes the entry from the link write slot.
  assign current_valid = walk_active || chain_count != 2'd0;
  assign current_last = walk_active ? walk_at_last : chain.single;
  assign current_data = walk_active ? walk_data : chain.data;
  assign current_handle = walk_active ? walk_handle : chain.handle;
  assign current_last_bytes = walk_active ? walk_last_bytes : chain.last_bytes;
  assign walk_cell = !walk_active ? chain.head : walk_from_link ? walk_next : walk_held;

  // A stale entry still starts its link read and takes an address queue entry, marked
  // stale, which keeps walk_stale off the macro pins and the queue pointers. The link
  // memory discards the read through walk_keep and the issue stage drops the entry.
  assign step = current_valid && queue_room;
  assign emit = step && !(walk_active && walk_from_link && walk_stale);
  assign walk_read = step && !current_last;
  assign walk_keep = emit;
  assign chain_pop = chain_count != 2'd0 && queue_room && !walk_active;

  assign emitted.stale = walk_active && walk_from_link && walk_stale;
  assign emitted.read = current_data;
  assign emitted.skip = !walk_active && chain.skip;
  assign emitted.sop = !walk_active && chain.data;
  assign emitted.eop = current_data && current_last;
  assign emitted.bytes = current_last ? current_last_bytes : 7'(BEAT_BYTES);
  assign emitted.last = current_last;
  assign emitted.handle = current_handle;
  assign emitted.cell_id = walk_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_from_link <= 1'b0;
    end else if (emit) begin
      walk_active <= !current_last;
      walk_from_link <= 1'b1;
    end else if (walk_active) begin
      walk_from_link <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      walk_remaining <= (walk_active ? walk_remaining : chain.cells - 8'd1) - 8'd1;
      walk_at_last <= walk_active ? walk_remaining == 8'd1 : chain.cells == 8'd2;
      if (!walk_active) begin
        walk_data <= chain.data;
        walk_handle <= chain.handle;
        walk_last_bytes <= chain.last_bytes;
      end
    end else if (walk_active && walk_from_link) begin
      walk_held <= walk_stale ? walk_fixed : walk_next;
    end
  end

  // Address queue
  assign queue_room = queue_count != 3'd4;

  pru_queue #(
    .WIDTH        (ADDRESS_BITS),
    .POINTER_BITS (2)
  ) u_addresses (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (step),
    .push_data (emitted),
    .pop       (queue_pop),
    .head      (queued),
    .count     (queue_count)
  );

  // Issue: a data read or a skip needs a merge credit, and every entry frees its cell.
  // The recycle queue of the cell's bank keeps room for the free still on its way.
  assign queued_cell = queued.cell_id;
  assign queued_bank = queued_cell[CELL_ID_BITS-1 -: 2];
  assign need_credit = queued.read || queued.skip;
  assign queue_pop = queue_count != 3'd0 && (queued.stale || (free_room[queued_bank] && (!need_credit || credits != 4'd0)));
  assign issue = queue_pop && !queued.stale;

  // The allocator keeps the writer off the head's bank whether or not it issues, which
  // keeps the credit and room checks out of its bank choice
  assign read_next_valid = queue_count != 3'd0 && queued.read && !queued.stale;
  assign read_next_bank = queued_bank;

  // The cell is freed and the handle released from registers, a cycle after the read
  // was issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      free_valid <= issue;
      release_valid <= issue && queued.last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      free_cell <= queued_cell;
      release_handle <= queued.handle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      credits <= 4'(MERGE_CELL_DEPTH);
      stage_read <= '0;
      stage_data <= '0;
      cell_valid <= 1'b0;
      cell_skip <= 1'b0;
      cell_sop <= 1'b0;
      cell_eop <= 1'b0;
      cell_bytes <= '0;
    end else begin
      read_valid <= issue && queued.read;
      credits <= credits - {3'd0, issue && need_credit} + {3'd0, cell_credit};
      stage_read.valid <= issue && need_credit;
      stage_read.skip <= issue && queued.skip;
      stage_read.sop <= issue && queued.sop;
      stage_read.eop <= issue && queued.eop;
      stage_read.bytes <= (issue && queued.read) ? queued.bytes : 7'd0;
      stage_data <= stage_read;
      cell_valid <= stage_data.valid;
      cell_skip <= stage_data.skip;
      cell_sop <= stage_data.sop;
      cell_eop <= stage_data.eop;
      cell_bytes <= stage_data.bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= queued_bank;
      read_index <= queued_cell[7:0];
    end
  end

  credit_in_range: assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'(MERGE_CELL_DEPTH));

endmodule
