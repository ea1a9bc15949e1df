// Small first-in first-out queue in flops
module pru_queue #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,
  output logic [WIDTH-1:0]        head,
  output logic [POINTER_BITS:0]   count
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries are qualified by the count and need no reset
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head = entries[read_pointer];

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
