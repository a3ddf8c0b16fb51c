// Projection of X' and Y' by the reciprocal into source coordinates, in 1/32 texel
//
// X' and Y' wait five stages for y1, then xs = rne(X' y1, 30) and ys likewise, with
// the product split on y1 as in the reciprocal. X' is below 2^26 and y1 below 2^23.5,
// so xs and ys stay far inside 22 bits and need no saturation.
module rpu_warp_project (
  input  logic [7:1] stage_clk,
  input  logic signed [26:0] x_narrow,
  input  logic signed [26:0] y_narrow,
  input  logic [23:0] y1,

  output logic signed [21:0] xs,
  output logic signed [21:0] ys
);

  // wait for the reciprocal
  logic signed [26:0] x_delay [6];
  logic signed [26:0] y_delay [6];

  assign x_delay[0] = x_narrow;
  assign y_delay[0] = y_narrow;

  for (genvar s = 1; s <= 5; s++) begin : g_delay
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
  logic signed [39:0] x_high_6;
  logic signed [39:0] x_low_6;
  logic signed [39:0] y_high_6;
  logic signed [39:0] y_low_6;
  logic signed [12:0] y1_high;
  logic signed [12:0] y1_low;

  assign y1_high = signed'({1'b0, y1[23:12]});
  assign y1_low = signed'({1'b0, y1[11:0]});

  always_ff @(posedge stage_clk[6]) begin
    x_high_6 <= x_delay[5] * y1_high;
    x_low_6 <= x_delay[5] * y1_low;
    y_high_6 <= y_delay[5] * y1_high;
    y_low_6 <= y_delay[5] * y1_low;
  end

  // sum and round
  function automatic logic signed [21:0] rne30(logic signed [39:0] high, logic signed [39:0] low);
    logic signed [51:0] sum;
    logic signed [22:0] rounded;
    logic tie;
    sum = {high, 12'd0} + 52'(low);
    rounded = 23'((sum + 52'sd536870912) >>> 30);
    tie = sum[29:0] == 30'(1 << 29);
    return 22'({rounded[22:1], rounded[0] & ~tie});
  endfunction

  always_ff @(posedge stage_clk[7]) begin
    xs <= rne30(x_high_6, x_low_6);
    ys <= rne30(y_high_6, y_low_6);
  end

endmodule
