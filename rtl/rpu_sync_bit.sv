// Two-stage synchronizer for one level signal
module rpu_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], d};
  end

  assign q = stage_q[1];

endmodule
