// Ingress writer. Accepted beats are sorted at the port and wait in a two-entry skid
// buffer. An SOP takes the next handle there, returned in the following cycle, and a
// promise of MAX_PACKET_CELLS cells, so every accepted payload can finish even while its
// header waits at the head of the line. The writer takes the head beat into a ready cell
// of a bank that the scheduler does not read in that cycle. The link from the previous
// cell and, when the payload closes, its packet table entry are written a cycle later.
module pru_ingress
  import pru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Ingress port and handle return
  input  logic                    ing_valid,
  output logic                    ing_ready,
  input  logic [BEAT_BITS-1:0]    ing_data,
  input  logic                    ing_sop,
  input  logic                    ing_eop,
  input  logic [5:0]              ing_empty,
  output logic                    hnd_valid,
  output logic [HANDLE_BITS-1:0]  hnd_handle,
  input  logic                    quarantine,

  // Handle table
  input  logic [HANDLE_BITS-1:0]  alloc_handle,
  output logic                    alloc_take,
  input  logic                    alloc_ready_next,
  input  logic                    handles_spare_next,

  // Cell allocator
  input  logic                    cell_valid,
  input  logic [1:0]              cell_bank,
  input  logic [7:0]              cell_index,
  output logic                    cell_take,
  input  logic                    cell_freed,

  // Data array write
  output logic                    write_valid,
  output logic [1:0]              write_bank,
  output logic [7:0]              write_index,
  output logic [BEAT_BITS-1:0]    write_data,

  // Link memory write: the previous cell of the payload points to the new one. Room
  // is two free slots, since one write may still be on its way.
  output logic                    link_write_valid,
  output logic [CELL_ID_BITS-1:0] link_write_cell,
  output logic [CELL_ID_BITS-1:0] link_write_next,
  input  logic [BANKS-1:0]        link_write_room,

  // Packet table write when a payload closes
  output logic                    table_write_valid,
  output logic [HANDLE_BITS-1:0]  table_write_handle,
  output logic [25:0]             table_write_data,

  // Handles whose payload is not closed yet
  output logic                    open_valid,
  output logic [HANDLE_BITS-1:0]  open_handle,
  output logic                    close_valid,
  output logic [HANDLE_BITS-1:0]  close_handle,
  output logic                    head_sop,
  output logic [HANDLE_BITS-1:0]  head_handle,
  output logic                    second_sop,
  output logic [HANDLE_BITS-1:0]  second_handle,

  // Events
  output logic                    ev_ing_packet,
  output logic                    ev_ing_error
);

  localparam int SLICES = BEAT_BITS / SLICE_BITS;

  // Beat tags kept beside the data
  typedef struct packed {
    logic                   sop;
    logic                   close;
    logic                   close_error;
    logic                   prior_error;
    logic [6:0]             bytes;
    logic [HANDLE_BITS-1:0] handle;
  } beat_tag_t;

  logic                    accept;
  logic                    keep;
  logic                    stray;
  logic                    overflow;
  logic                    front_open;
  logic                    front_discard;
  logic [7:0]              front_count;
  logic                    front_open_next;
  logic                    inside_sop;
  logic                    unpromised;
  logic [10:0]             spare_cells;
  logic [10:0]             spare_now;
  logic [10:0]             spare_returned;
  logic [10:0]             spare_taken;
  logic [10:0]             spare_return;
  logic [10:0]             spare_take;
  logic                    cells_ok_next;
  beat_tag_t               port_tag;

  logic                    head_valid;
  logic                    second_valid;
  beat_tag_t               head_tag;
  beat_tag_t               second_tag;
  logic [BEAT_BITS-1:0]    head_data;
  logic                    push;
  logic                    head_free;
  logic                    head_load;
  logic                    second_load;
  logic                    second_valid_next;

  logic                    writer_open;
  logic [CELL_ID_BITS-1:0] open_head;
  logic [7:0]              open_cells;
  logic [CELL_ID_BITS-1:0] previous_cell;
  logic                    close_old;
  logic                    close_now;
  logic                    take;
  logic [CELL_ID_BITS-1:0] new_cell;
  logic [7:0]              cells_after;
  logic [CELL_ID_BITS-1:0] head_after;
  logic [HANDLE_BITS-1:0]  handle_after;

  // Port beat sorting. An SOP inside a payload closes the open payload as errored. If the
  // cells that payload leaves unused do not make up a new promise, the new payload keeps
  // only its SOP beat and is closed as errored too, because it must not wait for cells.
  assign accept = ing_valid && ing_ready;
  assign stray = !ing_sop && !front_open && !front_discard;
  assign keep = ing_sop || front_open;
  assign overflow = !ing_sop && front_open && !ing_eop && front_count == 8'(MAX_PACKET_CELLS - 1);
  assign inside_sop = ing_sop && front_open;
  assign unpromised = inside_sop && spare_now < {3'd0, front_count};
  assign alloc_take = accept && ing_sop;

  assign port_tag.sop = ing_sop;
  assign port_tag.close = ing_eop || overflow || unpromised;
  assign port_tag.close_error = overflow || (unpromised && !ing_eop);
  assign port_tag.prior_error = inside_sop;
  assign port_tag.bytes = ing_eop ? 7'(BEAT_BYTES) - {1'b0, ing_empty} : 7'(BEAT_BYTES);
  assign port_tag.handle = alloc_handle;

  always_comb begin
    front_open_next = front_open;
    if (accept) begin
      if (ing_sop) begin
        front_open_next = !ing_eop && !unpromised;
      end else if (ing_eop || overflow) begin
        front_open_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_open <= 1'b0;
      front_discard <= 1'b0;
      front_count <= '0;
    end else begin
      front_open <= front_open_next;
      if (accept) begin
        if (ing_sop) begin
          front_discard <= unpromised && !ing_eop;
          front_count <= 8'd1;
        end else if (front_open) begin
          front_count <= front_count + 1'b1;
          front_discard <= overflow;
        end else if (ing_eop) begin
          front_discard <= 1'b0;
        end
      end
    end
  end

  // Cells neither allocated nor promised. A payload that closes after k beats gives back
  // MAX_PACKET_CELLS - k of its promise. The port's changes are registered and added a
  // cycle later, which keeps the adder off the port path.
  assign spare_return = accept && front_open && (ing_sop || ing_eop) ? 11'(MAX_PACKET_CELLS) - {3'd0, front_count}
                                                                      - {10'd0, !ing_sop} : '0;
  assign spare_take = !alloc_take ? '0
                    : unpromised ? 11'd1
                    : ing_eop ? 11'd1
                    : 11'(MAX_PACKET_CELLS);
  assign spare_now = spare_cells + spare_returned - spare_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_cells <= 11'(BANKS * BANK_CELLS);
      spare_returned <= '0;
      spare_taken <= '0;
    end else begin
      spare_cells <= spare_now + {10'd0, cell_freed};
      spare_returned <= spare_return;
      spare_taken <= spare_take;
    end
  end

  // A payload may start only with a full promise available. Once no payload is open the
  // count can only have risen, except by the one cell of a single-beat payload, so the
  // count before this cycle's beat decides.
  assign cells_ok_next = (alloc_take && ing_eop && !front_open) ? spare_now >= 11'(MAX_PACKET_CELLS + 1)
                                                                : spare_now >= 11'(MAX_PACKET_CELLS);

  // Handle return and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hnd_valid <= 1'b0;
      hnd_handle <= '0;
      ev_ing_packet <= 1'b0;
      ev_ing_error <= 1'b0;
    end else begin
      hnd_valid <= alloc_take;
      ev_ing_packet <= alloc_take;
      ev_ing_error <= accept && (stray || port_tag.prior_error || overflow);
      if (alloc_take) begin
        hnd_handle <= alloc_handle;
      end
    end
  end

  // Skid buffer: the head entry feeds the data macros, the second catches the beat
  // that arrives while the head waits. Ready is registered, so it is computed for the
  // state after this cycle. While no payload is open the next beat may be an SOP, which
  // must find a promise of cells and a handle, and leave one handle spare.
  assign push = accept && keep;
  assign head_free = !head_valid || take;
  assign head_load = head_free && (second_valid || push);
  assign second_load = push && (second_valid || !head_free);
  assign second_valid_next = second_load || (second_valid && !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      ing_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= second_valid || push;
      end
      second_valid <= second_valid_next;
      ing_ready <= !quarantine && !second_valid_next && alloc_ready_next
                && (front_open_next || (handles_spare_next && cells_ok_next));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tag <= second_valid ? second_tag : port_tag;
    end else if (close_old) begin
      head_tag.prior_error <= 1'b0;
    end
    if (second_load) begin
      second_tag <= port_tag;
    end
  end

  // Beat data per slice behind clock gates
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic head_clk;
    logic second_clk;

    pru_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    pru_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_load),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    logic [SLICE_BITS-1:0] head_slice;
    logic [SLICE_BITS-1:0] second_slice;

    always_ff @(posedge head_clk) begin
      head_slice <= second_valid ? second_slice : ing_data[s*SLICE_BITS +: SLICE_BITS];
    end

    always_ff @(posedge second_clk) begin
      second_slice <= ing_data[s*SLICE_BITS +: SLICE_BITS];
    end

    assign head_data[s*SLICE_BITS +: SLICE_BITS] = head_slice;
  end

  // Writer. An SOP that closes an errored payload first spends one cycle writing the
  // old payload's table entry.
  assign close_old = head_valid && head_tag.prior_error;
  assign take = head_valid && !head_tag.prior_error && cell_valid
             && (head_tag.sop || link_write_room[previous_cell[CELL_ID_BITS-1 -: 2]]);

  assign new_cell = {cell_bank, cell_index};
  assign cells_after = head_tag.sop ? 8'd1 : open_cells + 1'b1;
  assign head_after = head_tag.sop ? new_cell : open_head;
  assign handle_after = head_tag.sop ? head_tag.handle : open_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_open <= 1'b0;
    end else if (take) begin
      writer_open <= !head_tag.close;
    end else if (close_old) begin
      writer_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      previous_cell <= new_cell;
      open_cells <= cells_after;
      open_head <= head_after;
      open_handle <= handle_after;
    end
  end

  assign cell_take = take;
  assign write_valid = take;
  assign write_bank = cell_bank;
  assign write_index = cell_index;
  assign write_data = head_data;

  // Link and table writes, one cycle later. Table entry: head cell, cell count, bytes in
  // the last cell, error.
  assign close_now = close_old || (take && head_tag.close);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write_valid <= 1'b0;
      table_write_valid <= 1'b0;
    end else begin
      link_write_valid <= take && !head_tag.sop;
      table_write_valid <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      link_write_cell <= previous_cell;
      link_write_next <= new_cell;
    end
    if (close_now) begin
      table_write_handle <= close_old ? open_handle : handle_after;
      table_write_data <= close_old
                        ? {1'b1, 7'(BEAT_BYTES), open_cells, open_head}
                        : {head_tag.close_error, head_tag.bytes, cells_after, head_after};
    end
  end

  // Handles still being written, for the scheduler's head-of-line check
  assign open_valid = writer_open;
  assign close_valid = table_write_valid;
  assign close_handle = table_write_handle;
  assign head_sop = head_valid && head_tag.sop;
  assign head_handle = head_tag.handle;
  assign second_sop = second_valid && second_tag.sop;
  assign second_handle = second_tag.handle;

  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !(push && second_valid && !head_free));
  error_close_has_open_payload: assert property (@(posedge clk) disable iff (!rst_n) !(close_old && !writer_open));

endmodule
