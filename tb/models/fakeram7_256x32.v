// Behavioural model of the kit's fakeram7_256x32 macro: read data one cycle after the
// access, unknown after a write or an idle cycle, so that no design can lean on it.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0] addr_in,
  input            we_in,
  input      [31:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
