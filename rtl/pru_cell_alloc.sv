// Cell allocator. Each bank keeps one ready cell, refilled from its recycle queue of
// freed cells, then from a first-use counter after reset, then from the free list
// threaded through the bank's link memory. A recycle queue more than half full spills onto
// the free list, early enough that freeing keeps one cell a cycle while ingress stalls.
// Free-list pops and pushes wait for a cycle in which the link bank is idle.
// The bank for the next ingress cell is chosen a cycle ahead, against the bank that the
// scheduler will read then.
module pru_cell_alloc
  import pru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Data bank that the scheduler reads in the next cycle
  input  logic                          read_next_valid,
  input  logic [1:0]                    read_next_bank,

  // Cell for the ingress writer, from a bank other than the read bank
  output logic                          cell_valid,
  output logic [1:0]                    cell_bank,
  output logic [7:0]                    cell_index,
  input  logic                          cell_take,
  output logic [10:0]                   free_cells,

  // Cells freed by the scheduler
  input  logic                          free_valid,
  input  logic [CELL_ID_BITS-1:0]       free_cell,
  output logic [BANKS-1:0]              free_room,

  // Free-list access to the link memory: a push writes {more, next} at the pushed cell
  output logic [BANKS-1:0]              list_request,
  output logic [BANKS-1:0]              list_write,
  output logic [BANKS-1:0][7:0]         list_index,
  output logic [BANKS-1:0][8:0]         list_data,
  input  logic [BANKS-1:0]              list_grant,
  input  logic [BANKS-1:0][8:0]         list_read_data
);

  localparam int RECYCLE_POINTER_BITS = 3;
  localparam int RECYCLE_DEPTH = 1 << RECYCLE_POINTER_BITS;

  logic [BANKS-1:0]      ready_valid;
  logic [BANKS-1:0]      ready_valid_next;
  logic [BANKS-1:0][7:0] ready_index;
  logic [BANKS-1:0]      eligible_next;
  logic [1:0]            last_bank;
  logic [1:0]            last_bank_next;
  logic [1:0]            pick;
  logic [1:0]            pick_next;
  logic                  take_last;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]                  recycle_head;
    logic [RECYCLE_POINTER_BITS:0] recycle_count;
    logic                        recycle_push;
    logic                        recycle_pop;
    logic [8:0]                  first_count;
    logic [7:0]                  list_head;
    logic                        list_more;
    logic                        pop_pending;
    logic                        push_pending;
    logic                        from_recycle;
    logic                        from_counter;
    logic                        want_pop;
    logic                        want_push;
    logic                        consumed;

    // Refill an empty ready register: recycle queue, first-use counter, free list. A
    // popped cell arrives in the cycle after the grant and takes that cycle's refill.
    assign from_recycle = !ready_valid[b] && !pop_pending && !push_pending && recycle_count != '0;
    assign from_counter = !ready_valid[b] && !pop_pending && recycle_count == '0 && !first_count[8];
    assign want_pop = !ready_valid[b] && !pop_pending && !push_pending && recycle_count == '0 && first_count[8]
                   && list_more;

    // A push takes effect in the cycle after its grant, with the recycle head held
    assign want_push = ready_valid[b] && recycle_count >= (RECYCLE_POINTER_BITS + 1)'(RECYCLE_DEPTH / 2)
                    && !pop_pending && !push_pending;
    assign consumed = cell_take && cell_bank == 2'(b);
    assign ready_valid_next[b] = !consumed && (ready_valid[b] || from_recycle || from_counter || pop_pending);

    assign list_request[b] = want_pop || want_push;
    assign list_write[b] = want_push;
    assign list_index[b] = want_push ? recycle_head : list_head;
    assign list_data[b] = {list_more, list_head};

    assign recycle_push = free_valid && free_cell[CELL_ID_BITS-1 -: 2] == 2'(b);
    assign recycle_pop = from_recycle || push_pending;
    assign free_room[b] = recycle_count < (RECYCLE_POINTER_BITS + 1)'(RECYCLE_DEPTH - 1);

    pru_queue #(
      .WIDTH        (8),
      .POINTER_BITS (RECYCLE_POINTER_BITS)
    ) u_recycle (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (recycle_push),
      .push_data (free_cell[7:0]),
      .pop       (recycle_pop),
      .head      (recycle_head),
      .count     (recycle_count)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_valid[b] <= 1'b0;
        first_count <= '0;
        list_more <= 1'b0;
        pop_pending <= 1'b0;
        push_pending <= 1'b0;
      end else begin
        ready_valid[b] <= ready_valid_next[b];
        if (from_counter) begin
          first_count <= first_count + 1'b1;
        end
        pop_pending <= want_pop && list_grant[b];
        push_pending <= want_push && list_grant[b];
        if (pop_pending) begin
          list_more <= list_read_data[b][8];
        end else if (push_pending) begin
          list_more <= 1'b1;
        end
      end
    end

    // The popped cell is the old head, still in list_head while its entry comes back
    always_ff @(posedge clk) begin
      if (from_recycle) begin
        ready_index[b] <= recycle_head;
      end else if (from_counter) begin
        ready_index[b] <= first_count[7:0];
      end else if (pop_pending) begin
        ready_index[b] <= list_head;
      end
      if (pop_pending) begin
        list_head <= list_read_data[b][7:0];
      end else if (push_pending) begin
        list_head <= recycle_head;
      end
    end

  end

  // Bank for the next cycle, round-robin after the last bank written
  for (genvar b = 0; b < BANKS; b++) begin : g_eligible
    assign eligible_next[b] = ready_valid_next[b] && !(read_next_valid && read_next_bank == 2'(b));
  end

  assign last_bank_next = cell_take ? pick : last_bank;

  always_comb begin
    pick_next = last_bank_next + 2'd1;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (eligible_next[2'(last_bank_next + 2'd1 + 2'(offset))]) begin
        pick_next = 2'(last_bank_next + 2'd1 + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= '1;
      pick <= '0;
      cell_valid <= 1'b0;
    end else begin
      last_bank <= last_bank_next;
      pick <= pick_next;
      cell_valid <= |eligible_next;
    end
  end

  assign cell_bank = pick;
  assign cell_index = ready_index[pick];

  // Free count for the status register, updated a cycle late from registered takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_last <= 1'b0;
      free_cells <= 11'(BANKS * BANK_CELLS);
    end else begin
      take_last <= cell_take;
      free_cells <= free_cells - {10'd0, take_last} + {10'd0, free_valid};
    end
  end

endmodule
