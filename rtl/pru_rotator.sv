// Byte rotation of a beat toward higher lanes, three 2:1 levels of STEP, 2*STEP and 4*STEP bytes
module pru_rotator #(
  parameter int STEP = 1,
  parameter int COPIES = 8
) (
  input  logic [511:0]           data_in,
  input  logic [COPIES-1:0][2:0] amount,
  output logic [511:0]           data_out
);

  localparam int BYTES = 64;
  localparam int LANES_PER_COPY = BYTES / COPIES;

  logic [3:0][511:0] level;

  assign level[0] = data_in;

  // Each copy of the amount steers its own group of lanes
  for (genvar k = 0; k < 3; k++) begin : g_level
    for (genvar j = 0; j < BYTES; j++) begin : g_lane
      localparam int SOURCE = (j + BYTES - ((STEP << k) % BYTES)) % BYTES;
      assign level[k+1][8*j +: 8] = amount[j / LANES_PER_COPY][k] ? level[k][8*SOURCE +: 8] : level[k][8*j +: 8];
    end
  end

  assign data_out = level[3];

endmodule
