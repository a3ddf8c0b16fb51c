// Projection of X' and Y' by the reciprocal into source coordinates, in 1/32 texel
//
// X' and Y' wait four stages for y1, then xs = rne(X' y1, 30) and ys likewise, with
// the product split on y1 as in the reciprocal. |X'| stays below 2^25.1 and y1 below
// 2^23.5 for every homography, so xs and ys fit 20 bits and need no saturation, and
// the sum of the halves is formed modulo 2^50.
module rpu_warp_project (
  input  logic [6:1] stage_clk,
  input  logic signed [26:0] x_narrow,
  input  logic signed [26:0] y_narrow,
  input  logic [23:0] y1,

  output logic signed [19:0] xs,
  output logic signed [19:0] ys
);

  // wait for the reciprocal
  logic signed [26:0] x_delay [5];
  logic signed [26:0] y_delay [5];

  assign x_delay[0] = x_narrow;
  assign y_delay[0] = y_narrow;

  for (genvar s = 1; s <= 4; s++) begin : g_delay
    logic signed [26:0] x_q;
    logic signed [26:0] y_q;

    always_ff @(posedge stage_clk[s]) begin
      x_q <= x_delay[s-1];
      y_q <= y_delay[s-1];
    end

    assign x_delay[s] = x_q;
    assign y_delay[s] = y_q;
  end

  // partial products
  //
  // The high half keeps its bits 37:0. Bits 11:0 of the low half only decide a tie,
  // so they are kept as one bit that tells whether they are zero.
  logic signed [12:0] y1_high;
  logic signed [12:0] y1_low;
  logic signed [38:0] x_low;
  logic signed [38:0] y_low;
  logic [37:0] x_high_5;
  logic [37:0] y_high_5;
  logic signed [26:0] x_low_5;
  logic signed [26:0] y_low_5;
  logic x_low_zero_5;
  logic y_low_zero_5;

  assign y1_high = signed'({1'b0, y1[23:12]});
  assign y1_low = signed'({1'b0, y1[11:0]});
  assign x_low = x_delay[4] * y1_low;
  assign y_low = y_delay[4] * y1_low;

  always_ff @(posedge stage_clk[5]) begin
    x_high_5 <= 38'(x_delay[4] * y1_high);
    y_high_5 <= 38'(y_delay[4] * y1_high);
    x_low_5 <= x_low[38:12];
    y_low_5 <= y_low[38:12];
    x_low_zero_5 <= x_low[11:0] == 12'd0;
    y_low_zero_5 <= y_low[11:0] == 12'd0;
  end

  // sum and round: high is the product's bits 49:12
  function automatic logic signed [19:0] rne30(logic [37:0] high, logic signed [26:0] low,
                                               logic low_zero);
    logic [37:0] sum;
    logic [19:0] rounded;
    logic tie;
    sum = high + 38'(low);
    rounded = 20'((sum + 38'h2_0000) >> 18);
    tie = low_zero && sum[17:0] == 18'h2_0000;
    return {rounded[19:1], rounded[0] & ~tie};
  endfunction

  always_ff @(posedge stage_clk[6]) begin
    xs <= rne30(x_high_5, x_low_5, x_low_zero_5);
    ys <= rne30(y_high_5, y_low_5, y_low_zero_5);
  end

endmodule
