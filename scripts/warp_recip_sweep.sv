// W and its seed registered as the warp mapper holds them, ahead of rpu_warp_recip
module warp_recip_sweep (
  input  logic clk,
  input  logic signed [28:0] w_next,

  output logic [23:0] y1
);

  logic [23:0] seed;
  logic signed [28:0] w_offset_q;
  logic [23:0] y0_q;

  rpu_warp_seed u_seed (
    .index({~w_next[28], w_next[27:22]}),
    .seed(seed)
  );

  always_ff @(posedge clk) begin
    w_offset_q <= w_next;
    y0_q <= seed;
  end

  rpu_warp_recip u_recip (
    .stage_clk({4{clk}}),
    .w_offset(w_offset_q),
    .y0(y0_q),
    .y1(y1)
  );

endmodule
