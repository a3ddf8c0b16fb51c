// Per-pixel reciprocal of W: one Newton step from the mapper's table seed, four stages
//
// The mapper registers W and its seed y0 = Tw[i] from the top bits of W. We form
// dd = rne(2^54 - W y0, 30) and y1 = rne(y0 dd, 23), multiplying only the small parts,
// W - 2^30 and dd - 2^23, and adding the large parts back as whole numbers. The first
// product is split on y0 into two 12-bit halves, which are multiplied in one stage and
// added in the next. Each register keeps only the bits that reach y1, as the exhaustive
// bound check of the warp lane shows for every W.
module rpu_warp_recip (
  input  logic [4:1] stage_clk,
  input  logic signed [28:0] w_offset,
  input  logic [23:0] y0,

  output logic [23:0] y1
);

  // (W - 2^30) y0 partial products
  //
  // dd - 2^23 fits 16 bits, so only bits 45:0 of the product matter. The high half
  // keeps its bits 33:0, and the low half its bits 40:12 and whether bits 11:0 are zero,
  // which is all that the borrow and the tie of the rounding need.
  logic signed [40:0] wy_low;
  logic [33:0] wy_high_1;
  logic signed [28:0] wy_low_1;
  logic low_nonzero_1;
  logic [23:0] y0_1;

  assign wy_low = 41'(w_offset) * 41'(y0[11:0]);

  always_ff @(posedge stage_clk[1]) begin
    wy_high_1 <= 34'(w_offset * signed'({1'b0, y0[23:12]}));
    wy_low_1 <= wy_low[40:12];
    low_nonzero_1 <= wy_low[11:0] != 12'd0;
    y0_1 <= y0;
  end

  // Newton correction
  //
  // dd - 2^23 = rne(V, 30) with V = 2^30 (2^23 - y0) - (W - 2^30) y0, taken modulo 2^46.
  // v_high is V >> 12. Ties go to even through V[30], and the low bits of V are nonzero
  // exactly when those of the product are.
  logic [33:0] v_high;
  logic tie_up;
  logic signed [15:0] dd_delta_2;
  logic [23:0] y0_2;

  assign v_high = {16'(-y0_1), 18'd0} - (wy_high_1 + 34'(wy_low_1)) - 34'(low_nonzero_1);
  assign tie_up = low_nonzero_1 | v_high[18];

  always_ff @(posedge stage_clk[2]) begin
    dd_delta_2 <= 16'((v_high + 34'h1_ffff + 34'(tie_up)) >> 18);
    y0_2 <= y0_1;
  end

  // y0 (dd - 2^23) fits 39 bits. Its bits 21:0 only decide a tie, so they leave as one
  // sticky bit.
  logic signed [38:0] yd;
  logic signed [16:0] yd_high_3;
  logic yd_sticky_3;
  logic [23:0] y0_3;

  assign yd = 39'(signed'({1'b0, y0_2}) * dd_delta_2);

  always_ff @(posedge stage_clk[3]) begin
    yd_high_3 <= yd[38:22];
    yd_sticky_3 <= yd[21:0] != 22'd0;
    y0_3 <= y0_2;
  end

  // y1 = rne(y0 2^23 + y0 (dd - 2^23), 23), with the parity of the whole sum for ties
  logic yd_tie_up;
  logic signed [15:0] y1_offset;

  assign yd_tie_up = yd_sticky_3 | (yd_high_3[1] ^ y0_3[0]);
  assign y1_offset = 16'((yd_high_3 + 17'(yd_tie_up)) >>> 1);

  always_ff @(posedge stage_clk[4]) begin
    y1 <= y0_3 + 24'(y1_offset);
  end

endmodule
