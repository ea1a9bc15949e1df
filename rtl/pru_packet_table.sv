// Packet table: two 256x32 macros split by handle bit 8. The writer's entry wins the
// macro, and a lookup of the other half goes ahead in the same cycle.
module pru_packet_table
  import pru_pkg::*;
#(
  // Head cell, cell count, bytes in the last cell and error flag
  parameter int ENTRY_BITS = CELL_ID_BITS + 8 + 7 + 1
) (
  input  logic                   clk,

  input  logic                   write_valid,
  input  logic [HANDLE_BITS-1:0] write_handle,
  input  logic [ENTRY_BITS-1:0]  write_data,

  input  logic                   read_request,
  input  logic [HANDLE_BITS-1:0] read_handle,
  output logic                   read_grant,
  output logic [ENTRY_BITS-1:0]  read_data
);

  logic [1:0][31:0] half_data;
  logic             read_half_last;

  assign read_grant = read_request && !(write_valid && write_handle[HANDLE_BITS-1] == read_handle[HANDLE_BITS-1]);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_handle[HANDLE_BITS-1] == 1'(h);
    assign read_here = read_grant && read_handle[HANDLE_BITS-1] == 1'(h);

    pru_sram_256x32 u_ram (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (write_here ? write_handle[7:0] : read_handle[7:0]),
      .write_data (32'(write_data)),
      .read_data  (half_data[h])
    );
  end

  always_ff @(posedge clk) begin
    read_half_last <= read_handle[HANDLE_BITS-1];
  end

  assign read_data = read_half_last ? half_data[1][ENTRY_BITS-1:0] : half_data[0][ENTRY_BITS-1:0];

endmodule
