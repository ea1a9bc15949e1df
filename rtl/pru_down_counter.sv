// 32-bit down counter in byte segments. Each segment keeps a registered zero flag, so
// the borrow into a segment is an AND of flops and never a carry chain.
module pru_down_counter #(
  parameter logic [31:0] RESET_VALUE = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] load_value,
  input  logic        decrement,
  output logic        zero
);

  logic [31:0]     segment;
  logic [3:0]      segment_zero;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        segment[8*k +: 8] <= RESET_VALUE[8*k +: 8];
        segment_zero[k] <= RESET_VALUE[8*k +: 8] == 8'd0;
      end else if (load) begin
        segment[8*k +: 8] <= load_value[8*k +: 8];
        segment_zero[k] <= load_value[8*k +: 8] == 8'd0;
      end else if (decrement && !zero && (segment_zero & 4'((1 << k) - 1)) == 4'((1 << k) - 1)) begin
        segment[8*k +: 8] <= segment[8*k +: 8] - 1'b1;
        segment_zero[k] <= segment[8*k +: 8] == 8'd1;
      end
    end
  end

  assign zero = &segment_zero;

endmodule
