// Two prefetched header words in front of the merge, oldest first
module pru_header_prefetch
  import pru_pkg::*;
#(
  parameter int COPIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hdr_valid,
  input  logic [463:0] hdr_word,
  output logic         hdr_ready,

  input  logic         pop,
  output logic         head_valid,
  output logic [447:0] head_bytes,
  output logic [5:0]   head_length,
  output logic         head_drop,
  output logic [5:0]   next_length
);

  localparam int WORD_BITS = HEADER_MAX_BYTES * 8 + 7;

  // Word layout: drop, length, bytes
  logic [WORD_BITS-1:0] word_in;
  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;
  logic                 second_valid;
  logic                 push;
  logic                 keep_first;
  logic                 first_load;
  logic                 second_load;
  logic                 second_valid_next;
  logic [8:0]           unused_handle;
  logic [COPIES-1:0]    second_copy;

  assign word_in = {hdr_word[463], hdr_word[453:0]};
  assign unused_handle = hdr_word[462:454];

  assign head_drop = first_word[WORD_BITS-1];
  assign head_length = first_word[WORD_BITS-2 -: 6];
  assign head_bytes = first_word[447:0];

  // The second word is only ever filled behind a first one that stays.
  assign push = hdr_valid && hdr_ready;
  assign keep_first = head_valid && !pop;
  assign first_load = !keep_first && (second_valid || push);
  assign second_load = push && keep_first;
  assign second_valid_next = keep_first && (second_valid || push);

  assign next_length = !first_load ? head_length : second_valid ? second_word[WORD_BITS-2 -: 6] : word_in[WORD_BITS-2 -: 6];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      head_valid <= keep_first || second_valid || push;
      second_valid <= second_valid_next;
      hdr_ready <= !second_valid_next;
    end
  end

  // Copies of second_valid steer the first word, 64 bits each, and synthesis must not merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_copy <= '0;
    end else begin
      second_copy <= {COPIES{second_valid_next}};
    end
  end

  // Words
  logic first_clk;
  logic second_clk;

  pru_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  pru_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  for (genvar g = 0; g < COPIES; g++) begin : g_first
    localparam int LOW = 64 * g;
    localparam int WIDTH = LOW + 64 > WORD_BITS ? WORD_BITS - LOW : 64;

    always_ff @(posedge first_clk) begin
      first_word[LOW +: WIDTH] <= second_copy[g] ? second_word[LOW +: WIDTH] : word_in[LOW +: WIDTH];
    end
  end

  always_ff @(posedge second_clk) begin
    second_word <= word_in;
  end

  // Checks
  assert property (@(posedge clk) !rst_n || !(pop && !head_valid));
  assert property (@(posedge clk) !rst_n || second_copy == {COPIES{second_valid}});
  assert property (@(posedge clk) !rst_n || !(push && hdr_word[453:448] > 6'(HEADER_MAX_BYTES)));

endmodule
