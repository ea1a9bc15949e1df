// Reset synchronizer: asserts at once, releases on the third clock edge
module pru_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [2:0] stages;

  // These three flops are the only ones with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // Scan holds every synchronized reset inactive
  assign rst_n_out = stages[2] | test_mode;

endmodule
