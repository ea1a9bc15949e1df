// Data array: 16 single-port 256x128 macros, four banks of four slices, one 64-byte
// cell per bank address. Each slice channel selects the bank read in the last cycle and
// registers it, and that register drives the cell bus to the merge.
module pru_data_array
  import pru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 write_valid,
  input  logic [1:0]           write_bank,
  input  logic [7:0]           write_index,
  input  logic [BEAT_BITS-1:0] write_data,

  input  logic                 read_valid,
  input  logic [1:0]           read_bank,
  input  logic [7:0]           read_index,
  output logic [BEAT_BITS-1:0] read_data
);

  localparam int SLICES = BEAT_BITS / SLICE_BITS;

  logic [BANKS-1:0]                         read_select;
  logic [BANKS*BEAT_BITS-1:0]               macro_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = write_valid && write_bank == 2'(b);
    assign read_here = read_valid && read_bank == 2'(b);
    assign address = write_here ? write_index : read_index;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      pru_sram_256x128 u_ram (
        .clk        (clk),
        .enable     (write_here || read_here),
        .write      (write_here),
        .address    (address),
        .write_data (write_data[s*SLICE_BITS +: SLICE_BITS]),
        .read_data  (macro_data[BEAT_BITS*b + SLICE_BITS*s +: SLICE_BITS])
      );
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        read_select[b] <= 1'b0;
      end else begin
        read_select[b] <= read_valid && read_bank == 2'(b);
      end
    end
  end

  // 4:1 select and cell register per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_out
    logic                  out_clk;
    logic [SLICE_BITS-1:0] selected;

    pru_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (|read_select),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | (macro_data[BEAT_BITS*b + SLICE_BITS*s +: SLICE_BITS] & {SLICE_BITS{read_select[b]}});
      end
    end

    logic [SLICE_BITS-1:0] registered;

    always_ff @(posedge out_clk) begin
      registered <= selected;
    end

    assign read_data[s*SLICE_BITS +: SLICE_BITS] = registered;
  end

  one_bank_access: assert property (@(posedge clk) disable iff (!rst_n)
                                    !(write_valid && read_valid && write_bank == read_bank));

endmodule
