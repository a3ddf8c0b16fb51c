// Per-pixel reciprocal of W: table seed and one Newton step, five stages
//
// The seed comes from Tw[i] on the top bits of W, then dd = rne(2^54 - W y0, 30) and
// y1 = rne(y0 dd, 23). We multiply only the small parts, W - 2^30 and dd - 2^23, and
// add the large parts back as whole numbers. The first product is split on y0 into
// two 12-bit halves, which are multiplied in one stage and added in the next.
module rpu_warp_recip (
  input  logic [5:1] stage_clk,
  input  logic signed [28:0] w_offset,

  output logic [23:0] y1
);

  // seed
  logic [6:0] index;
  logic [23:0] seed;
  logic signed [28:0] offset_1;
  logic [23:0] y0_1;

  // W lies within 2^30 +- 2^28, so (W - 3 * 2^28) >> 22 is (W - 2^30)[28:22] plus 64.
  assign index = {~w_offset[28], w_offset[27:22]};

  rpu_warp_seed u_seed (
    .index(index),
    .seed(seed)
  );

  always_ff @(posedge stage_clk[1]) begin
    offset_1 <= w_offset;
    y0_1 <= seed;
  end

  // (W - 2^30) y0 partial products
  logic signed [41:0] wy_high_2;
  logic signed [41:0] wy_low_2;
  logic [23:0] y0_2;

  always_ff @(posedge stage_clk[2]) begin
    wy_high_2 <= 42'(offset_1) * 42'(y0_1[23:12]);
    wy_low_2 <= 42'(offset_1) * 42'(y0_1[11:0]);
    y0_2 <= y0_1;
  end

  // Newton correction
  //
  // dd = rne(2^54 - W y0, 30) = 2^24 - y0 + rne'(-(W - 2^30) y0), where rne' rounds a
  // tie by the parity of the whole sum, that is with y0[0] folded into the tie bit.
  // The seed is within 2^-8.5 of 1 / W, so dd - 2^23 fits 16 signed bits.
  logic signed [52:0] minus_wy;
  logic signed [23:0] dd_offset;
  logic signed [15:0] dd_delta_3;
  logic [23:0] y0_3;

  assign minus_wy = 53'(-({wy_high_2, 12'd0} + 54'(wy_low_2)));
  assign dd_offset = 24'((minus_wy + 53'sh1fff_ffff + signed'({52'd0, minus_wy[30] ^ y0_2[0]})) >>> 30);

  always_ff @(posedge stage_clk[3]) begin
    dd_delta_3 <= 16'(24'h80_0000 - y0_2 + 24'(dd_offset));
    y0_3 <= y0_2;
  end

  // y0 (dd - 2^23)
  logic signed [39:0] yd_4;
  logic [23:0] y0_4;

  always_ff @(posedge stage_clk[4]) begin
    yd_4 <= signed'({1'b0, y0_3}) * dd_delta_3;
    y0_4 <= y0_3;
  end

  // y1 = rne(y0 dd, 23) = y0 + rne'(y0 (dd - 2^23)), with the same tie rule
  logic signed [16:0] y1_offset;

  assign y1_offset = 17'((yd_4 + 40'sh3f_ffff + signed'({39'd0, yd_4[23] ^ y0_4[0]})) >>> 23);

  always_ff @(posedge stage_clk[5]) begin
    y1 <= y0_4 + 24'(y1_offset);
  end

endmodule
