// Per-pixel reciprocal of W: table seed and one Newton step, five stages
//
// The seed comes from Tw[i] on the top bits of W, then dd = rne(2^54 - W y0, 30) and
// y1 = rne(y0 dd, 23). Each product is split on its 24-bit operand into two 12-bit
// halves, which are multiplied in one stage and added and rounded in the next.
module rpu_warp_recip (
  input  logic [5:1] stage_clk,
  input  logic [30:0] w,

  output logic [23:0] y1
);

  // seed
  logic [6:0] index;
  logic [23:0] seed;
  logic [30:0] w_1;
  logic [23:0] y0_1;

  // W lies within 2^30 +- 2^28, so (W - 3 * 2^28) >> 22 is W[28:22] plus 64.
  assign index = {~w[28], w[27:22]};

  rpu_warp_seed u_seed (
    .index(index),
    .seed(seed)
  );

  always_ff @(posedge stage_clk[1]) begin
    w_1 <= w;
    y0_1 <= seed;
  end

  // W y0 partial products
  logic [42:0] wy_high_2;
  logic [42:0] wy_low_2;
  logic [23:0] y0_2;

  always_ff @(posedge stage_clk[2]) begin
    wy_high_2 <= w_1 * y0_1[23:12];
    wy_low_2 <= w_1 * y0_1[11:0];
    y0_2 <= y0_1;
  end

  // Newton correction
  logic [54:0] wy;
  logic [54:0] correction;
  logic [23:0] correction_up;
  logic correction_tie;
  logic [23:0] dd_3;
  logic [23:0] y0_3;

  assign wy = {wy_high_2, 12'd0} + 55'(wy_low_2);
  assign correction = 55'(55'd1 << 54) - wy;
  assign correction_up = 24'((correction + 55'(1 << 29)) >> 30);
  assign correction_tie = correction[29:0] == 30'(1 << 29);

  always_ff @(posedge stage_clk[3]) begin
    dd_3 <= {correction_up[23:1], correction_up[0] & ~correction_tie};
    y0_3 <= y0_2;
  end

  // y0 dd partial products
  logic [35:0] yd_high_4;
  logic [35:0] yd_low_4;

  always_ff @(posedge stage_clk[4]) begin
    yd_high_4 <= y0_3 * dd_3[23:12];
    yd_low_4 <= y0_3 * dd_3[11:0];
  end

  // result
  logic [47:0] yd;
  logic [23:0] yd_up;
  logic yd_tie;

  assign yd = {yd_high_4, 12'd0} + 48'(yd_low_4);
  assign yd_up = 24'((yd + 48'(1 << 22)) >> 23);
  assign yd_tie = yd[22:0] == 23'(1 << 22);

  always_ff @(posedge stage_clk[5]) begin
    y1 <= {yd_up[23:1], yd_up[0] & ~yd_tie};
  end

endmodule
