// Two-entry skid buffer that drives the egress port. The merge pipeline advances on beat_ready,
// which is a flop, so that the late egr_ready reaches only the output register and never the
// pipeline. The spare entry takes the one beat pushed in the cycle when the MAC stops.
module pru_egress_skid #(
  parameter int COPIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [5:0]   beat_empty,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [511:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [5:0]   egr_empty
);

  logic         push;
  logic         output_free;
  logic         output_load;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [511:0] spare_data;
  logic         spare_sop;
  logic         spare_eop;
  logic [5:0]   spare_empty;
  logic [COPIES-1:0] spare_copy;

  assign push = beat_valid && beat_ready;
  assign output_free = !egr_valid || egr_ready;
  assign output_load = output_free && (spare_valid || push);
  assign spare_valid_next = !output_free && (spare_valid || push);

  // Control and output flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
      egr_empty <= 6'd0;
      spare_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      if (output_free) begin
        egr_valid <= spare_valid || push;
      end
      if (output_load) begin
        egr_sop <= spare_valid ? spare_sop : beat_sop;
        egr_eop <= spare_valid ? spare_eop : beat_eop;
        egr_empty <= spare_valid ? spare_empty : beat_empty;
      end
      spare_valid <= spare_valid_next;
      beat_ready <= !spare_valid_next;
    end
  end

  // Copies of spare_valid steer the output data, and synthesis must not merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_copy <= '0;
    end else begin
      spare_copy <= {COPIES{spare_valid_next}};
    end
  end

  // Data
  logic output_clk;
  logic spare_clk;

  pru_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // The spare entry takes every pushed beat, which is harmless when the output register takes it too.
  pru_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  for (genvar g = 0; g < COPIES; g++) begin : g_output
    always_ff @(posedge output_clk) begin
      egr_data[64*g +: 64] <= spare_copy[g] ? spare_data[64*g +: 64] : beat_data[64*g +: 64];
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= beat_data;
    spare_sop <= beat_sop;
    spare_eop <= beat_eop;
    spare_empty <= beat_empty;
  end

  // Checks
  assert property (@(posedge clk) !rst_n || spare_copy == {COPIES{spare_valid}});

endmodule
