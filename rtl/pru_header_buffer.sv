// Header buffer: two 64x256 macros used as one 64-word FIFO between the aligner and the merge.
// Accepted words wait in a two-entry write queue for the single port, reads go first unless
// the queue is full, and words read from the macros land in a two-entry output stage that
// feeds the merge. A word goes straight to the output stage when nothing is stored ahead of it.
module pru_header_buffer
  import pru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // From the aligner
  input  logic         write,
  input  logic [463:0] write_word,
  output logic         full,
  output logic         empty,
  output logic         word_left,

  // To the merge
  output logic         hdr_valid,
  output logic [463:0] hdr_word,
  input  logic         hdr_ready
);

  localparam int ADDRESS_BITS = $clog2(HEADER_WORDS);
  localparam int COUNT_BITS = ADDRESS_BITS + 1;

  // State
  logic [1:0]              queue_count;
  logic [COUNT_BITS-1:0]   macro_count;
  logic [COUNT_BITS-1:0]   stored_count;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_pending;
  logic                    second_valid;
  logic [463:0]            queue_head;
  logic [463:0]            queue_second;
  logic [463:0]            second_word;

  assign full = stored_count[COUNT_BITS-1];
  assign empty = stored_count == '0;

  // Routing of a new word
  logic bypass;
  logic enqueue;

  assign bypass = write && empty && !read_pending && !second_valid;
  assign enqueue = write && !bypass;

  // Port arbitration
  logic queue_full;
  logic read_want;
  logic write_now;
  logic read_now;

  assign queue_full = queue_count[1];
  assign read_want = macro_count != '0 && !second_valid && !(hdr_valid && read_pending);
  assign write_now = queue_full || (queue_count != 2'd0 && !read_want);
  assign read_now = read_want && !queue_full;
  assign word_left = read_now || bypass;

  // Macros
  logic [ADDRESS_BITS-1:0] address;
  logic [1:0][255:0]       write_data;
  logic [1:0][255:0]       read_data;
  // The top 48 bits of the second macro only hold the zeros written for the reserved field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0]            read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign address = write_now ? write_address : read_address;
  assign write_data = {48'd0, queue_head};
  assign read_word = read_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    pru_sram_64x256 u_ram (
      .clk        (clk),
      .enable     (write_now || read_now),
      .write      (write_now),
      .address    (address),
      .write_data (write_data[h]),
      .read_data  (read_data[h])
    );
  end

  // Write queue
  logic queue_head_load;
  logic queue_second_load;

  assign queue_head_load = (enqueue && (queue_count == 2'd0 || (queue_count == 2'd1 && write_now))) || (write_now && queue_full);
  assign queue_second_load = enqueue && ((queue_count == 2'd1 && !write_now) || queue_full);

  pru_gated_register #(
    .WIDTH (464)
  ) u_queue_head (
    .clk     (clk),
    .enable  (queue_head_load),
    .scan_en (scan_en),
    .d       (queue_full ? queue_second : write_word),
    .q       (queue_head)
  );

  pru_gated_register #(
    .WIDTH (464)
  ) u_queue_second (
    .clk     (clk),
    .enable  (queue_second_load),
    .scan_en (scan_en),
    .d       (write_word),
    .q       (queue_second)
  );

  // Output stage
  logic         out_load;
  logic         out_pop;
  logic [463:0] out_word;
  logic         head_load;
  logic         second_load;

  assign out_load = read_pending || bypass;
  assign out_pop = hdr_valid && hdr_ready;
  assign out_word = read_pending ? read_word[463:0] : write_word;
  assign head_load = (out_load && (!hdr_valid || (out_pop && !second_valid))) || (out_pop && second_valid);
  assign second_load = out_load && ((second_valid && out_pop) || (hdr_valid && !second_valid && !out_pop));

  pru_gated_register #(
    .WIDTH (464)
  ) u_out_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .d       (out_pop && second_valid ? second_word : out_word),
    .q       (hdr_word)
  );

  pru_gated_register #(
    .WIDTH (464)
  ) u_out_second (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .d       (out_word),
    .q       (second_word)
  );

  // Counts and addresses
  logic [1:0] out_count;
  logic [1:0] out_count_next;

  assign out_count = {1'b0, hdr_valid} + {1'b0, second_valid};
  assign out_count_next = out_count + {1'b0, out_load} - {1'b0, out_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      macro_count <= '0;
      stored_count <= '0;
      write_address <= '0;
      read_address <= '0;
      read_pending <= 1'b0;
      hdr_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, enqueue} - {1'b0, write_now};
      macro_count <= macro_count + COUNT_BITS'(write_now) - COUNT_BITS'(read_now);
      stored_count <= stored_count + COUNT_BITS'(enqueue) - COUNT_BITS'(read_now);
      if (write_now) begin
        write_address <= write_address + 1'b1;
      end
      if (read_now) begin
        read_address <= read_address + 1'b1;
      end
      read_pending <= read_now;
      hdr_valid <= out_count_next != 2'd0;
      second_valid <= out_count_next == 2'd2;
    end
  end

  assert property (@(posedge clk) !rst_n || !(enqueue && full));
  assert property (@(posedge clk) !rst_n || !(enqueue && queue_full && !write_now));
  assert property (@(posedge clk) !rst_n || !(out_load && second_valid && !out_pop));
  assert property (@(posedge clk) !rst_n || !(bypass && read_pending));

endmodule
