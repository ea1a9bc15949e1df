// Merge: joins each header word to its payload and drives egress. Every SOP cell or skip entry
// from the cell queue takes the next prefetched header word, and a skip discards it. A cell is
// rotated up by the header length, 8 bytes at a time and then byte by byte, and the lanes below the
// header length are filled from the header on the first beat and from the previous cell after that.
// A packet whose header and last cell hold more than 64 bytes gets an extra beat, in whose cycle no
// cell is taken.
module pru_merge
  import pru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Header words from the link
  input  logic         hdr_valid,
  input  logic [463:0] hdr_word,
  output logic         hdr_ready,

  // Cells from the cell core
  input  logic         cell_valid,
  input  logic         cell_skip,
  input  logic [511:0] cell_data,
  input  logic         cell_sop,
  input  logic         cell_eop,
  input  logic [6:0]   cell_bytes,
  output logic         cell_credit,

  // Egress to the MAC
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [511:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [5:0]   egr_empty,

  output logic         ev_egr_packet
);

  // Each copy of a rotation amount steers 4 of the 64 byte lanes, and each copy of the carry
  // select 8 of the 56 carried lanes.
  localparam int SELECT_COPIES = 16;
  localparam int CARRY_COPIES = 7;

  // Cell queue
  logic         head_valid;
  logic         head_skip;
  logic         head_sop;
  logic         head_eop;
  logic [6:0]   head_bytes;
  logic [511:0] head_data;
  logic         take_cell;

  pru_cell_queue u_cell_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (cell_valid),
    .push_skip  (cell_skip),
    .push_sop   (cell_sop),
    .push_eop   (cell_eop),
    .push_bytes (cell_bytes),
    .push_data  (cell_data),
    .pop        (take_cell),
    .head_valid (head_valid),
    .head_skip  (head_skip),
    .head_sop   (head_sop),
    .head_eop   (head_eop),
    .head_bytes (head_bytes),
    .head_data  (head_data)
  );

  // Header prefetch
  logic         header_valid;
  logic [447:0] header_bytes;
  logic [5:0]   header_length;
  logic         header_drop;
  logic [5:0]   header_next_length;
  logic         header_pop;

  pru_header_prefetch u_header_prefetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_word    (hdr_word),
    .hdr_ready   (hdr_ready),
    .pop         (header_pop),
    .head_valid  (header_valid),
    .head_bytes  (header_bytes),
    .head_length (header_length),
    .head_drop   (header_drop),
    .next_length (header_next_length)
  );

  // Slot selection
  logic                          advance;
  logic                          need_header;
  logic                          issue_cell;
  logic                          issue_first;
  logic                          issue_extra;
  logic                          extra_pending;
  logic                          in_packet;
  logic                          in_packet_next;
  logic [6:0]                    fill;
  logic                          needs_extra;
  logic [5:0]                    rotate_amount;
  logic [5:0]                    rotate_amount_next;
  logic [SELECT_COPIES-1:0][2:0] coarse_select;

  assign need_header = head_sop || head_skip;
  assign take_cell = advance && !extra_pending && head_valid && (!need_header || header_valid);
  assign issue_cell = take_cell && !head_skip;
  assign issue_first = issue_cell && head_sop;
  assign issue_extra = advance && extra_pending;
  assign header_pop = take_cell && need_header;

  assign fill = 7'(rotate_amount) + head_bytes;
  assign needs_extra = head_eop && fill > 7'd64;

  // The next cell continues the packet or starts one with the next header word. Its rotation amount
  // is therefore known a cycle early, so that the coarse rotator's selects come straight from flops.
  assign in_packet_next = issue_cell ? !head_eop : in_packet;
  assign rotate_amount_next = in_packet_next ? rotate_amount : header_next_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_pending <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      if (advance) begin
        extra_pending <= issue_cell && needs_extra;
      end
      in_packet <= in_packet_next;
    end
  end

  always_ff @(posedge clk) begin
    rotate_amount <= rotate_amount_next;
  end

  // Keep the copies through synthesis, which would otherwise merge them into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    coarse_select <= {SELECT_COPIES{rotate_amount_next[5:3]}};
  end

  // Coarse rotation
  logic                          stage1_valid;
  logic                          stage1_extra;
  logic                          stage1_first;
  logic                          stage1_last;
  logic                          stage1_partial;
  logic [5:0]                    stage1_length;
  logic [5:0]                    stage1_fill;
  logic [SELECT_COPIES-1:0][2:0] fine_select;
  logic [CARRY_COPIES-1:0]       first_copy;
  logic [511:0]                  coarse_data;
  logic [511:0]                  stage1_data;
  logic [447:0]                  stage1_header;

  pru_rotator #(
    .STEP   (8),
    .COPIES (SELECT_COPIES)
  ) u_coarse_rotator (
    .data_in  (head_data),
    .amount   (coarse_select),
    .data_out (coarse_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issue_cell || issue_extra;
    end
  end

  // An extra beat keeps the length and fill of its packet's last cell. A partial beat is a last
  // cell beat that ends below lane 64.
  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_extra <= issue_extra;
      stage1_first <= issue_first;
      stage1_last <= issue_extra || (issue_cell && head_eop && !needs_extra);
      stage1_partial <= issue_cell && head_eop && !needs_extra && fill[5:0] != 6'd0;
    end
    if (issue_cell) begin
      stage1_length <= rotate_amount;
      stage1_fill <= fill[5:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (issue_cell) begin
      fine_select <= {SELECT_COPIES{rotate_amount[2:0]}};
    end
    if (advance) begin
      first_copy <= {CARRY_COPIES{issue_first}};
    end
  end

  logic stage1_data_clk;
  logic stage1_header_clk;

  pru_clock_gate u_stage1_data_gate (
    .clk       (clk),
    .enable    (issue_cell),
    .scan_en   (scan_en),
    .gated_clk (stage1_data_clk)
  );

  pru_clock_gate u_stage1_header_gate (
    .clk       (clk),
    .enable    (issue_first),
    .scan_en   (scan_en),
    .gated_clk (stage1_header_clk)
  );

  always_ff @(posedge stage1_data_clk) begin
    stage1_data <= coarse_data;
  end

  always_ff @(posedge stage1_header_clk) begin
    stage1_header <= header_bytes;
  end

  // Fine rotation and lane masks
  logic         stage2_valid;
  logic         stage2_extra;
  logic         stage2_first;
  logic         stage2_last;
  logic [5:0]   stage2_empty;
  logic [511:0] fine_data;
  logic [511:0] stage2_data;
  logic [447:0] carry_data;
  logic [55:0]  carry_lanes;
  logic [63:0]  cell_lanes;
  logic [63:0]  length_lanes;
  logic [63:0]  fill_lanes;
  logic [5:0]   empty_next;
  logic [55:0]  carry_lanes_next;
  logic [63:0]  cell_lanes_next;
  logic         carry_load;

  pru_rotator #(
    .STEP   (1),
    .COPIES (SELECT_COPIES)
  ) u_fine_rotator (
    .data_in  (stage1_data),
    .amount   (fine_select),
    .data_out (fine_data)
  );

  // Lanes in use on this beat
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      length_lanes[j] = 6'(j) < stage1_length;
      fill_lanes[j] = 6'(j) < stage1_fill;
    end
  end

  for (genvar j = 0; j < 64; j++) begin : g_lane
    if (j < 56) begin : g_carry
      assign carry_lanes_next[j] = stage1_extra ? fill_lanes[j] : length_lanes[j];
    end
    assign cell_lanes_next[j] = !stage1_extra && !length_lanes[j] && (!stage1_partial || fill_lanes[j]);
  end

  assign empty_next = 6'd0 - stage1_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_extra <= stage1_extra;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_empty <= stage1_last ? empty_next : 6'd0;
      carry_lanes <= carry_lanes_next;
      cell_lanes <= cell_lanes_next;
    end
  end

  // The carried lanes take the header when its first cell moves up, else the rotated cell that leaves.
  assign carry_load = advance && (stage1_first || (stage2_valid && !stage2_extra));

  logic stage2_data_clk;
  logic carry_clk;

  pru_clock_gate u_stage2_data_gate (
    .clk       (clk),
    .enable    (advance && stage1_valid && !stage1_extra),
    .scan_en   (scan_en),
    .gated_clk (stage2_data_clk)
  );

  pru_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (carry_load),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge stage2_data_clk) begin
    stage2_data <= fine_data;
  end

  for (genvar g = 0; g < CARRY_COPIES; g++) begin : g_carry
    always_ff @(posedge carry_clk) begin
      carry_data[64*g +: 64] <= first_copy[g] ? stage1_header[64*g +: 64] : stage2_data[64*g +: 64];
    end
  end

  // Join and egress
  logic [511:0] cell_part;
  logic [447:0] carry_part;
  logic [511:0] beat_data;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      cell_part[8*j +: 8] = stage2_data[8*j +: 8] & {8{cell_lanes[j]}};
    end
    for (int j = 0; j < 56; j++) begin
      carry_part[8*j +: 8] = carry_data[8*j +: 8] & {8{carry_lanes[j]}};
    end
  end

  assign beat_data = cell_part | {64'd0, carry_part};

  pru_egress_skid u_egress_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (stage2_valid),
    .beat_ready (advance),
    .beat_data  (beat_data),
    .beat_sop   (stage2_first),
    .beat_eop   (stage2_last),
    .beat_empty (stage2_empty),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .egr_sop    (egr_sop),
    .egr_eop    (egr_eop),
    .egr_empty  (egr_empty)
  );

  // Credits and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_credit <= 1'b0;
      ev_egr_packet <= 1'b0;
    end else begin
      cell_credit <= take_cell;
      ev_egr_packet <= egr_valid && egr_ready && egr_eop;
    end
  end

  // Checks
  assert property (@(posedge clk) !rst_n || !(cell_valid && !cell_skip && !cell_eop && cell_bytes != 7'd64));
  assert property (@(posedge clk) !rst_n || !(cell_valid && !cell_skip && (cell_bytes == 7'd0 || cell_bytes > 7'd64)));
  assert property (@(posedge clk) !rst_n || !(take_cell && in_packet == need_header));
  assert property (@(posedge clk) !rst_n || !(issue_first && header_drop));
  assert property (@(posedge clk) !rst_n || !(issue_first && rotate_amount != header_length));
  assert property (@(posedge clk) !rst_n || first_copy == {CARRY_COPIES{stage1_first}});

endmodule
