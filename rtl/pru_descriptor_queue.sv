// Descriptor queue of 64 entries in flops. The head is copied into its own register so that
// desc_handle and desc_drop leave from a flop, and the entry after the head is read ahead
// through a second index so that no adder sits in front of the 64-way select.
module pru_descriptor_queue
  import pru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic [HANDLE_BITS-1:0] write_handle,
  input  logic                   write_drop,
  output logic                   full,
  output logic                   empty,

  output logic                   desc_valid,
  output logic [HANDLE_BITS-1:0] desc_handle,
  output logic                   desc_drop,
  input  logic                   desc_ready,
  output logic                   take
);

  localparam int ENTRIES = HEADER_WORDS;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int ENTRY_BITS = HANDLE_BITS + 1;

  logic [INDEX_BITS-1:0]               write_index;
  logic [INDEX_BITS-1:0]               next_read_index;
  logic [INDEX_BITS:0]                 count;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]  entries;
  logic [ENTRY_BITS-1:0]               incoming;
  logic [ENTRY_BITS-1:0]               next_entry;

  assign incoming = {write_drop, write_handle};
  assign next_entry = entries[next_read_index];
  assign take = desc_valid && desc_ready;
  assign full = count[INDEX_BITS];
  assign empty = !desc_valid;

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    pru_gated_register #(
      .WIDTH (ENTRY_BITS)
    ) u_entry (
      .clk     (clk),
      .enable  (write && write_index == INDEX_BITS'(i)),
      .scan_en (scan_en),
      .d       (incoming),
      .q       (entries[i])
    );
  end

  // Indices and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      next_read_index <= INDEX_BITS'(1);
      count <= '0;
      desc_valid <= 1'b0;
    end else begin
      if (write) begin
        write_index <= write_index + 1'b1;
      end
      if (take) begin
        next_read_index <= next_read_index + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(write) - (INDEX_BITS + 1)'(take);
      desc_valid <= (desc_valid && !take) || write || count > (INDEX_BITS + 1)'(1);
    end
  end

  // Head copy
  logic head_from_entry;
  logic head_from_write;

  assign head_from_entry = take && count > (INDEX_BITS + 1)'(1);
  assign head_from_write = write && (!desc_valid || (take && count == (INDEX_BITS + 1)'(1)));

  always_ff @(posedge clk) begin
    if (head_from_entry) begin
      {desc_drop, desc_handle} <= next_entry;
    end else if (head_from_write) begin
      {desc_drop, desc_handle} <= incoming;
    end
  end

  assert property (@(posedge clk) !rst_n || !(write && full));
  assert property (@(posedge clk) !rst_n || desc_valid == (count != '0));

endmodule
