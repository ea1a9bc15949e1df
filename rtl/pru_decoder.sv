// One-hot decoder of a 9-bit index, predecoded in three groups of three bits
module pru_decoder (
  input  logic         valid,
  input  logic [8:0]   index,
  output logic [511:0] lines
);

  logic [2:0][7:0] group_lines;

  for (genvar g = 0; g < 3; g++) begin : g_group
    for (genvar v = 0; v < 8; v++) begin : g_value
      if (g == 0) begin : g_first
        assign group_lines[g][v] = valid && index[3*g +: 3] == 3'(v);
      end else begin : g_other
        assign group_lines[g][v] = index[3*g +: 3] == 3'(v);
      end
    end
  end

  for (genvar n = 0; n < 512; n++) begin : g_line
    assign lines[n] = group_lines[0][n % 8] && group_lines[1][(n / 8) % 8] && group_lines[2][n / 64];
  end

endmodule
