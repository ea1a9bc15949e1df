// Cell core: the ingress writer, the cell and handle stores and the read scheduler.
// Payloads are parked here as chains of 64-byte cells until the scheduler walks them
// out to the merge, or frees them on a drop or a reclaim.
module pru_cell_core
  import pru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Ingress and handle return
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [BEAT_BITS-1:0]   ing_data,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic [5:0]             ing_empty,
  output logic                   hnd_valid,
  output logic [HANDLE_BITS-1:0] hnd_handle,

  // Link control and configuration
  input  logic                   quarantine,
  input  logic                   aging_hold,
  input  logic                   aging_enable,
  input  logic [31:0]            aging_period,

  // Descriptors
  input  logic                   desc_valid,
  input  logic [HANDLE_BITS-1:0] desc_handle,
  input  logic                   desc_drop,
  output logic                   desc_ready,

  // Handle check and take
  input  logic                   check_valid,
  input  logic [HANDLE_BITS-1:0] check_handle,
  output logic                   check_ok,
  input  logic                   take_valid,
  input  logic [HANDLE_BITS-1:0] take_handle,

  // Cells to the merge
  output logic                   cell_valid,
  output logic                   cell_skip,
  output logic [BEAT_BITS-1:0]   cell_data,
  output logic                   cell_sop,
  output logic                   cell_eop,
  output logic [6:0]             cell_bytes,
  input  logic                   cell_credit,

  // Events and status
  output logic                   ev_ing_packet,
  output logic                   ev_ing_error,
  output logic                   ev_drop,
  output logic [HANDLE_BITS-1:0] drop_handle,
  output logic [1:0]             drop_reason,
  output logic [10:0]            free_cells,
  output logic [9:0]             free_handles
);

  // Handle allocation and states
  logic [HANDLE_BITS-1:0]  alloc_handle;
  logic                    alloc_take;
  logic                    alloc_ready_next;
  logic                    handles_spare_next;
  logic                    release_valid;
  logic [HANDLE_BITS-1:0]  release_handle;
  logic                    reclaim_valid;
  logic [HANDLE_BITS-1:0]  reclaim_handle;
  logic                    reclaim_ready;

  // Cells
  logic                    cell_available;
  logic [1:0]              cell_bank;
  logic [7:0]              cell_index;
  logic                    cell_take;
  logic                    free_valid;
  logic [CELL_ID_BITS-1:0] free_cell;
  logic [BANKS-1:0]        free_room;

  // Data array
  logic                    write_valid;
  logic [1:0]              write_bank;
  logic [7:0]              write_index;
  logic [BEAT_BITS-1:0]    write_data;
  logic                    read_valid;
  logic [1:0]              read_bank;
  logic [7:0]              read_index;
  logic                    read_next_valid;
  logic [1:0]              read_next_bank;

  // Link memory
  logic                    link_write_valid;
  logic [CELL_ID_BITS-1:0] link_write_cell;
  logic [CELL_ID_BITS-1:0] link_write_next;
  logic [BANKS-1:0]        link_write_room;
  logic                    walk_read;
  logic                    walk_keep;
  logic [CELL_ID_BITS-1:0] walk_cell;
  logic [CELL_ID_BITS-1:0] walk_next;
  logic                    walk_stale;
  logic [CELL_ID_BITS-1:0] walk_fixed;
  logic [BANKS-1:0]        list_request;
  logic [BANKS-1:0]        list_write;
  logic [BANKS-1:0][7:0]   list_index;
  logic [BANKS-1:0][8:0]   list_data;
  logic [BANKS-1:0]        list_grant;
  logic [BANKS-1:0][8:0]   list_read_data;

  // Packet table
  logic                    table_write_valid;
  logic [HANDLE_BITS-1:0]  table_write_handle;
  logic [25:0]             table_write_data;
  logic                    table_read_request;
  logic [HANDLE_BITS-1:0]  table_read_handle;
  logic                    table_read_grant;
  logic [25:0]             table_read_data;

  // Payloads not closed yet
  logic                    open_valid;
  logic [HANDLE_BITS-1:0]  open_handle;
  logic                    close_valid;
  logic [HANDLE_BITS-1:0]  close_handle;
  logic                    head_sop;
  logic [HANDLE_BITS-1:0]  head_handle;
  logic                    second_sop;
  logic [HANDLE_BITS-1:0]  second_handle;

  pru_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ing_valid          (ing_valid),
    .ing_ready          (ing_ready),
    .ing_data           (ing_data),
    .ing_sop            (ing_sop),
    .ing_eop            (ing_eop),
    .ing_empty          (ing_empty),
    .hnd_valid          (hnd_valid),
    .hnd_handle         (hnd_handle),
    .quarantine         (quarantine),
    .alloc_handle       (alloc_handle),
    .alloc_take         (alloc_take),
    .alloc_ready_next   (alloc_ready_next),
    .handles_spare_next (handles_spare_next),
    .cell_valid         (cell_available),
    .cell_bank          (cell_bank),
    .cell_index         (cell_index),
    .cell_take          (cell_take),
    .cell_freed         (free_valid),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_index        (write_index),
    .write_data         (write_data),
    .link_write_valid   (link_write_valid),
    .link_write_cell    (link_write_cell),
    .link_write_next    (link_write_next),
    .link_write_room    (link_write_room),
    .table_write_valid  (table_write_valid),
    .table_write_handle (table_write_handle),
    .table_write_data   (table_write_data),
    .open_valid         (open_valid),
    .open_handle        (open_handle),
    .close_valid        (close_valid),
    .close_handle       (close_handle),
    .head_sop           (head_sop),
    .head_handle        (head_handle),
    .second_sop         (second_sop),
    .second_handle      (second_handle),
    .ev_ing_packet      (ev_ing_packet),
    .ev_ing_error       (ev_ing_error)
  );

  pru_handle_table u_handle_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .alloc_handle       (alloc_handle),
    .alloc_take         (alloc_take),
    .alloc_ready_next   (alloc_ready_next),
    .handles_spare_next (handles_spare_next),
    .bind_valid         (hnd_valid),
    .bind_handle        (hnd_handle),
    .free_handles       (free_handles),
    .open_valid         (open_valid),
    .open_handle        (open_handle),
    .close_valid        (close_valid),
    .close_handle       (close_handle),
    .head_sop           (head_sop),
    .head_handle        (head_handle),
    .second_sop         (second_sop),
    .second_handle      (second_handle),
    .check_valid        (check_valid),
    .check_handle       (check_handle),
    .check_ok           (check_ok),
    .take_valid         (take_valid),
    .take_handle        (take_handle),
    .release_valid      (release_valid),
    .release_handle     (release_handle),
    .aging_enable       (aging_enable),
    .aging_hold         (aging_hold),
    .aging_period       (aging_period),
    .reclaim_valid      (reclaim_valid),
    .reclaim_handle     (reclaim_handle),
    .reclaim_ready      (reclaim_ready)
  );

  pru_cell_alloc u_cell_alloc (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_next_valid  (read_next_valid),
    .read_next_bank   (read_next_bank),
    .cell_valid       (cell_available),
    .cell_bank        (cell_bank),
    .cell_index       (cell_index),
    .cell_take        (cell_take),
    .free_cells       (free_cells),
    .free_valid       (free_valid),
    .free_cell        (free_cell),
    .free_room        (free_room),
    .list_request     (list_request),
    .list_write       (list_write),
    .list_index       (list_index),
    .list_data        (list_data),
    .list_grant       (list_grant),
    .list_read_data   (list_read_data)
  );

  pru_link_memory u_link_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (link_write_valid),
    .write_cell     (link_write_cell),
    .write_next     (link_write_next),
    .write_room     (link_write_room),
    .walk_read      (walk_read),
    .walk_keep      (walk_keep),
    .walk_cell      (walk_cell),
    .walk_next      (walk_next),
    .walk_stale     (walk_stale),
    .walk_fixed     (walk_fixed),
    .list_request   (list_request),
    .list_write     (list_write),
    .list_index     (list_index),
    .list_data      (list_data),
    .list_grant     (list_grant),
    .list_read_data (list_read_data)
  );

  pru_packet_table u_packet_table (
    .clk          (clk),
    .write_valid  (table_write_valid),
    .write_handle (table_write_handle),
    .write_data   (table_write_data),
    .read_request (table_read_request),
    .read_handle  (table_read_handle),
    .read_grant   (table_read_grant),
    .read_data    (table_read_data)
  );

  pru_data_array u_data_array (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_index (write_index),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_index  (read_index),
    .read_data   (cell_data)
  );

  pru_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (rst_n),
    .desc_valid         (desc_valid),
    .desc_handle        (desc_handle),
    .desc_drop          (desc_drop),
    .desc_ready         (desc_ready),
    .reclaim_valid      (reclaim_valid),
    .reclaim_handle     (reclaim_handle),
    .reclaim_ready      (reclaim_ready),
    .open_valid         (open_valid),
    .open_handle        (open_handle),
    .close_valid        (close_valid),
    .close_handle       (close_handle),
    .head_sop           (head_sop),
    .head_handle        (head_handle),
    .second_sop         (second_sop),
    .second_handle      (second_handle),
    .table_read_request (table_read_request),
    .table_read_handle  (table_read_handle),
    .table_read_grant   (table_read_grant),
    .table_read_data    (table_read_data),
    .walk_read          (walk_read),
    .walk_keep          (walk_keep),
    .walk_cell          (walk_cell),
    .walk_next          (walk_next),
    .walk_stale         (walk_stale),
    .walk_fixed         (walk_fixed),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_index         (read_index),
    .read_next_valid    (read_next_valid),
    .read_next_bank     (read_next_bank),
    .free_valid         (free_valid),
    .free_cell          (free_cell),
    .free_room          (free_room),
    .release_valid      (release_valid),
    .release_handle     (release_handle),
    .cell_valid         (cell_valid),
    .cell_skip          (cell_skip),
    .cell_sop           (cell_sop),
    .cell_eop           (cell_eop),
    .cell_bytes         (cell_bytes),
    .cell_credit        (cell_credit),
    .ev_drop            (ev_drop),
    .drop_handle        (drop_handle),
    .drop_reason        (drop_reason)
  );

endmodule
