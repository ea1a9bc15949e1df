// Aligner: joins the four FIFO heads into one header word and checks it. A joined word stays
// in the word register for two cycles, the handle query and the decision, so words are popped
// at most every second cycle, which is the link's own minimum spacing. Accepted words go to
// the header buffer and their handle and drop flag to the descriptor queue.
module pru_aligner
  import pru_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // FIFO heads
  input  logic [CLUSTERS-1:0]                 nonempty,
  input  logic [CLUSTERS-1:0][SLICE_BITS-1:0] heads,
  output logic [CLUSTERS-1:0]                 pop,

  // Link control
  input  logic                                join_enable,
  input  logic                                drain_enable,
  input  logic                                restart,

  // Handle check
  output logic                                check_valid,
  output logic [HANDLE_BITS-1:0]              check_handle,
  input  logic                                check_ok,
  output logic                                take_valid,
  output logic [HANDLE_BITS-1:0]              take_handle,

  // Header buffer
  input  logic                                buffer_full,
  output logic                                accept,
  output logic [463:0]                        word,

  // Descriptors
  output logic                                desc_valid,
  output logic [HANDLE_BITS-1:0]              desc_handle,
  output logic                                desc_drop,
  input  logic                                desc_ready,
  output logic                                desc_take,
  output logic                                desc_empty,

  // Events
  output logic                                ev_hdr_word,
  output logic                                ev_hdr_bad,
  output logic                                ev_hdr_overflow,
  output logic                                ev_hdr_lost
);

  // Header word fields
  logic [5:0]             word_length;
  logic [HANDLE_BITS-1:0] word_handle;
  logic                   word_drop;

  assign word_length = word[453:448];
  assign word_handle = word[462:454];
  assign word_drop = word[463];

  // Join
  logic word_valid;
  logic deciding;
  logic pop_word;

  assign pop_word = join_enable && (&nonempty) && (!word_valid || deciding);
  assign pop = pop_word ? '1 : drain_enable ? nonempty : '0;

  // Bits [511:464] of the word are reserved and ignored, so cluster 3 is taken only up to bit 79.
  pru_gated_register #(
    .WIDTH (464)
  ) u_word (
    .clk     (clk),
    .enable  (pop_word),
    .scan_en (scan_en),
    .d       ({heads[3][79:0], heads[2], heads[1], heads[0]}),
    .q       (word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      deciding <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      word_valid <= pop_word || (word_valid && !deciding);
      deciding <= word_valid && !deciding;
      check_valid <= pop_word;
    end
  end

  assign check_handle = word_handle;
  assign take_handle = word_handle;

  // Checks in order: restart, length, handle, room
  logic decide;
  logic length_bad;
  logic queue_full;
  logic lost;
  logic bad;
  logic overflow;

  assign decide = word_valid && deciding;
  assign length_bad = word_length > 6'(HEADER_MAX_BYTES);
  assign lost = decide && restart;
  assign bad = decide && !restart && (length_bad || !check_ok);
  assign overflow = decide && !restart && !length_bad && check_ok && (buffer_full || queue_full);
  assign accept = decide && !restart && !length_bad && check_ok && !buffer_full && !queue_full;
  assign take_valid = accept;

  // Descriptor queue
  pru_descriptor_queue u_descriptor_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (accept),
    .write_handle (word_handle),
    .write_drop   (word_drop),
    .full         (queue_full),
    .empty        (desc_empty),
    .desc_valid   (desc_valid),
    .desc_handle  (desc_handle),
    .desc_drop    (desc_drop),
    .desc_ready   (desc_ready),
    .take         (desc_take)
  );

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_hdr_word <= 1'b0;
      ev_hdr_bad <= 1'b0;
      ev_hdr_overflow <= 1'b0;
      ev_hdr_lost <= 1'b0;
    end else begin
      ev_hdr_word <= accept;
      ev_hdr_bad <= bad;
      ev_hdr_overflow <= overflow;
      ev_hdr_lost <= lost || (drain_enable && nonempty[0]);
    end
  end

  assert property (@(posedge clk) !rst_n || !(join_enable && drain_enable));
  assert property (@(posedge clk) !rst_n || !(lost && drain_enable && nonempty[0]));

endmodule
