// Bilinear filter of R, G and B with the 10-bit expansion rne(1027 v, 18)
module rpu_bilinear
  import rpu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  texel_quad_t taps,
  input  logic [4:0] fraction_x,
  input  logic [4:0] fraction_y,
  input  logic [2:0] in_flags,

  output logic out_valid,
  output logic [29:0] pixel,
  output logic [2:0] out_flags
);

  // taps t00, t10, t01, t11 with their R, G, B bytes
  typedef logic [2:0][7:0] rgb_t;

  logic [3:1] valid_q;
  logic [3:1] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:1], in_valid};
    end
  end

  for (genvar s = 1; s <= 3; s++) begin : g_gate
    rpu_clock_gate u_cg (
      .clk(clk),
      .enable(rst | (s == 1 ? in_valid : valid_q[s-1])),
      .scan_en(scan_en),
      .gclk(stage_clk[s])
    );
  end

  // capture
  rgb_t [3:0] texel_1;
  logic [4:0] fraction_x_1;
  logic [4:0] fraction_y_1;
  logic [2:0] flags_1;

  always_ff @(posedge stage_clk[1]) begin
    for (int t = 0; t < 4; t++) begin
      texel_1[t] <= taps[t][23:0];
    end
    fraction_x_1 <= fraction_x;
    fraction_y_1 <= fraction_y;
    flags_1 <= in_flags;
  end

  // horizontal
  function automatic logic [12:0] lerp8(logic [7:0] a, logic [7:0] b, logic [4:0] f);
    return 13'(a) * (13'd32 - 13'(f)) + 13'(b) * 13'(f);
  endfunction

  logic [2:0][12:0] top_2;
  logic [2:0][12:0] bottom_2;
  logic [4:0] fraction_y_2;
  logic [2:0] flags_2;

  always_ff @(posedge stage_clk[2]) begin
    for (int c = 0; c < 3; c++) begin
      top_2[c] <= lerp8(texel_1[0][c], texel_1[1][c], fraction_x_1);
      bottom_2[c] <= lerp8(texel_1[2][c], texel_1[3][c], fraction_x_1);
    end
    fraction_y_2 <= fraction_y_1;
    flags_2 <= flags_1;
  end

  // vertical
  logic [2:0][17:0] sum_3;
  logic [2:0] flags_3;

  always_ff @(posedge stage_clk[3]) begin
    for (int c = 0; c < 3; c++) begin
      sum_3[c] <= 18'(top_2[c]) * (18'd32 - 18'(fraction_y_2)) + 18'(bottom_2[c]) * 18'(fraction_y_2);
    end
    flags_3 <= flags_2;
  end

  // 10-bit expansion, R in the upper bits
  function automatic logic [9:0] expand(logic [17:0] v);
    logic [27:0] scaled;
    logic [9:0] rounded;
    logic tie;
    scaled = 28'(v) * 28'd1027;
    rounded = 10'((scaled + 28'(1 << 17)) >> 18);
    tie = scaled[17:0] == 18'(1 << 17);
    return {rounded[9:1], rounded[0] & ~tie};
  endfunction

  assign out_valid = valid_q[3];
  assign pixel = {expand(sum_3[0]), expand(sum_3[1]), expand(sum_3[2])};
  assign out_flags = flags_3;

endmodule
