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

  output logic out_valid,
  output logic [29:0] pixel
);

  // taps t00, t10, t01, t11 with their R, G, B bytes
  typedef logic [2:0][7:0] rgb_t;

  logic [2:1] valid_q;
  logic [2:1] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1], in_valid};
    end
  end

  rpu_clock_gate u_cg_horizontal (
    .clk(clk),
    .enable(rst | in_valid),
    .scan_en(scan_en),
    .gclk(stage_clk[1])
  );

  rpu_clock_gate u_cg_vertical (
    .clk(clk),
    .enable(rst | valid_q[1]),
    .scan_en(scan_en),
    .gclk(stage_clk[2])
  );

  function automatic logic [17:0] lerp(logic [12:0] a, logic [12:0] b, logic [4:0] f);
    return 18'(a) * (18'd32 - 18'(f)) + 18'(b) * 18'(f);
  endfunction

  // horizontal, straight from the cache's response register
  rgb_t [3:0] texel;
  logic [2:0][12:0] top_1;
  logic [2:0][12:0] bottom_1;
  logic [4:0] fraction_y_1;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      texel[t] = taps[t][23:0];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int c = 0; c < 3; c++) begin
      top_1[c] <= 13'(lerp(13'(texel[0][c]), 13'(texel[1][c]), fraction_x));
      bottom_1[c] <= 13'(lerp(13'(texel[2][c]), 13'(texel[3][c]), fraction_x));
    end
    fraction_y_1 <= fraction_y;
  end

  // vertical
  logic [2:0][17:0] sum_2;

  always_ff @(posedge stage_clk[2]) begin
    for (int c = 0; c < 3; c++) begin
      sum_2[c] <= lerp(top_1[c], bottom_1[c], fraction_y_1);
    end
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

  assign out_valid = valid_q[2];
  assign pixel = {expand(sum_2[0]), expand(sum_2[1]), expand(sum_2[2])};

endmodule
