// Seam band weights, blend of the two mappings, and the texel footprint request
//
// The band decode runs where the pixel is mapped, so that the secondary lane can be
// gated on it. The blend forms xs + rne(a (xs_n - xs), 5) as 32 xs + a (xs_n - xs) over
// 32, and the next stage splits the result into texel and fraction and clamps
// the first tap to the source image. The second tap is given as a step from the first.
module rpu_seam_blend (
  // band decode
  input  logic [2:0] column,
  input  logic [2:0] seam,
  input  logic left_valid,
  input  logic right_valid,
  output logic in_band,
  output logic [4:0] weight,

  // blend
  input  logic blend_clk,
  input  logic band,
  input  logic [4:0] band_weight,
  input  logic signed [19:0] xs,
  input  logic signed [19:0] ys,
  input  logic signed [19:0] xs_neighbour,
  input  logic signed [19:0] ys_neighbour,

  // footprint of the blended pixel: the first tap and whether the second is one further
  input  logic [7:0] tiles_x_m1,
  input  logic [7:0] tiles_y_m1,
  output logic [10:0] tap_x,
  output logic [10:0] tap_y,
  output logic step_x,
  output logic step_y,
  output logic [4:0] fraction_x,
  output logic [4:0] fraction_y
);

  // band decode
  logic left_band;
  logic right_band;
  logic [1:0] distance;

  assign left_band = left_valid && {1'b0, column} < {1'b0, seam};
  assign right_band = right_valid && {1'b0, ~column} < {1'b0, seam};
  assign in_band = left_band | right_band;
  assign distance = left_band ? column[1:0] : ~column[1:0];

  always_comb begin
    weight = 5'd0;
    if (in_band) begin
      case ({seam, distance})
        {3'd1, 2'd0}, {3'd2, 2'd0}, {3'd3, 2'd0}, {3'd4, 2'd0}: weight = 5'd16;
        {3'd2, 2'd1}, {3'd4, 2'd2}: weight = 5'd8;
        {3'd3, 2'd1}: weight = 5'd11;
        {3'd3, 2'd2}: weight = 5'd5;
        {3'd4, 2'd1}: weight = 5'd12;
        {3'd4, 2'd3}: weight = 5'd4;
        default: weight = 5'd0;
      endcase
    end
  end

  // blend
  //
  // We add 32 xs before the shift, so a tie must round by the parity of a (xs_n - xs)
  // alone, which the low six bits of the product give.
  function automatic logic signed [19:0] blend(logic signed [19:0] own, logic signed [19:0] other,
                                               logic [4:0] a);
    logic tie_up;
    logic signed [26:0] sum;
    tie_up = 1'(6'(a * (other[5:0] - own[5:0])) >> 5);
    sum = 27'(own) * 27'sd32 + (27'(other) - 27'(own)) * 27'({1'b0, a}) + 27'(15) + 27'(tie_up);
    return 20'(sum >>> 5);
  endfunction

  // The weight is 0 outside a band, where the neighbour's coordinates are unknown and
  // are masked so that an unknown never reaches the request.
  logic signed [19:0] xb;
  logic signed [19:0] yb;

  always_ff @(posedge blend_clk) begin
    xb <= blend(xs, band ? xs_neighbour : 20'sd0, band_weight);
    yb <= blend(ys, band ? ys_neighbour : 20'sd0, band_weight);
  end

  // taps and fractions
  function automatic logic [10:0] clamp(logic signed [17:0] position, logic [10:0] limit);
    if (position < 0) begin
      return 11'd0;
    end else if (position > 18'(limit)) begin
      return limit;
    end
    return position[10:0];
  endfunction

  logic signed [17:0] texel_x;
  logic signed [17:0] texel_y;
  logic [10:0] limit_x;
  logic [10:0] limit_y;

  assign texel_x = 18'(xb >>> 5);
  assign texel_y = 18'(yb >>> 5);
  assign limit_x = {tiles_x_m1, 3'b111};
  assign limit_y = {tiles_y_m1, 3'b111};

  // The second tap clamps to the first one below 0 and at the limit, and lies one
  // further everywhere else.
  assign tap_x = clamp(texel_x, limit_x);
  assign tap_y = clamp(texel_y, limit_y);
  assign step_x = texel_x >= 0 && texel_x < 18'(limit_x);
  assign step_y = texel_y >= 0 && texel_y < 18'(limit_y);
  assign fraction_x = xb[4:0];
  assign fraction_y = yb[4:0];

endmodule
