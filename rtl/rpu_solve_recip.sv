// Reciprocal unit of the solve engine. The operand is normalised, a seed comes
// from a 128-entry table and one Newton step refines it. The result is on the
// bypass six cycles after issue, like a pipe's, and its exponent and zero flag
// then go to the slot that the operation names.
module rpu_solve_recip (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  issue,
  input  logic [2:0]            src,
  input  logic [1:0]            slot,
  input  logic [1:0]            stage,
  input  logic                  setup,
  input  logic [3:0][23:0]      read_data,
  input  logic [3:0][23:0]      bypass,
  input  logic [3:0]            stage_valid,

  output logic [23:0]           result,
  output logic [3:0][4:0]       exponent,
  output logic [3:0]            zero_flag,
  output logic                  busy
);

  // Valid chain
  logic [5:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], issue};
    end
  end

  assign busy = issue | (|valid_q);

  // Stage clocks
  logic [5:0] stage_clk;

  for (genvar s = 0; s < 6; s++) begin : g_gate
    rpu_clock_gate u_gate (
      .clk(clk),
      .enable((s == 0 ? issue : valid_q[s > 0 ? s - 1 : 0]) | rst),
      .scan_en(scan_en),
      .gclk(stage_clk[s])
    );
  end

  // Slot and stage travel with the operation
  logic [5:0][1:0] slot_q;
  logic [5:0][1:0] stage_q;
  logic [5:0]      setup_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
      stage_q <= '0;
      setup_q <= '0;
    end else begin
      slot_q <= {slot_q[4:0], slot};
      stage_q <= {stage_q[4:0], stage};
      setup_q <= {setup_q[4:0], setup};
    end
  end

  // Operand
  logic [23:0] x_q;

  always_ff @(posedge stage_clk[0]) begin
    x_q <= src[2] ? bypass[src[1:0]] : read_data[src[1:0]];
  end

  // Normalise
  logic [23:0] magnitude;
  logic [4:0]  lead;
  logic [23:0] normal;

  assign magnitude = x_q[23] ? -x_q : x_q;

  always_comb begin
    lead = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (magnitude[i]) begin
        lead = 5'(23 - i);
      end
    end
  end

  assign normal = magnitude << lead;

  logic [23:0] normal1_q;
  logic [4:0]  lead1_q;
  logic        sign1_q;
  logic        zero1_q;

  always_ff @(posedge stage_clk[1]) begin
    normal1_q <= normal;
    lead1_q <= lead;
    sign1_q <= x_q[23];
    zero1_q <= (x_q == '0);
  end

  // Seed and first product, three compressor levels deep. Only the low 41
  // bits of the product reach the error term.
  logic [23:0]      seed;
  logic [3:0][48:0] rows2_q;

  rpu_recip_seed u_seed (
    .index(normal1_q[22:16]),
    .seed(seed)
  );

  rpu_booth_mul #(.A_WIDTH(25), .B_WIDTH(24), .OUT_ROWS(4), .KEEP_BITS(41)) u_first (
    .clk(stage_clk[2]),
    .a({1'b0, normal1_q}),
    .b({1'b0, seed[22:0]}),
    .addend('0),
    .rows(rows2_q)
  );

  logic [22:0]      seed2_q;
  logic [4:0]       lead2_q;
  logic             sign2_q;
  logic             zero2_q;

  always_ff @(posedge stage_clk[2]) begin
    seed2_q <= seed[22:0];
    lead2_q <= lead1_q;
    sign2_q <= sign1_q;
    zero2_q <= zero1_q;
  end

  // Error term. We keep dd - 2^23 = rne(2^46 - qn y0, 23), which is exact
  // because 2^46 is an even multiple of 2^23, and fits 18 bits because the
  // product is within 0.4% of 2^46. Its rounding increment goes to the next stage.
  function automatic logic [1:0][47:0] compress(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  logic [1:0][47:0] level1;
  logic [1:0][47:0] level2;
  logic [1:0][47:0] level3;
  logic [47:0]      error;

  assign level1 = compress(~rows2_q[0][47:0], ~rows2_q[1][47:0], ~rows2_q[2][47:0]);
  assign level2 = compress(level1[0], level1[1], ~rows2_q[3][47:0]);
  assign level3 = compress(level2[0], level2[1], 48'h4000_0000_0004);
  assign error = level3[0] + level3[1];

  logic [17:0] error3_q;
  logic        error_up3_q;
  logic [22:0] seed3_q;
  logic [4:0]  lead3_q;
  logic        sign3_q;
  logic        zero3_q;

  always_ff @(posedge stage_clk[3]) begin
    error3_q <= error[40:23];
    error_up3_q <= error[22] & ((|error[21:0]) | error[23]);
    seed3_q <= seed2_q;
    lead3_q <= lead2_q;
    sign3_q <= sign2_q;
    zero3_q <= zero2_q;
  end

  // Newton step y0 dd = y0 2^23 + y0 (dd - 2^23). The tree takes y0 2^23 and
  // the rounding increment's y0 as one more row, since they share no bits.
  logic [1:0][47:0] rows4_q;

  rpu_booth_mul #(.A_WIDTH(30), .B_WIDTH(18), .ADDEND(1'b1), .KEEP_BITS(46)) u_second (
    .clk(stage_clk[4]),
    .a({7'd0, seed3_q}),
    .b(error3_q),
    .addend({2'b00, seed3_q, seed3_q & {23{error_up3_q}}}),
    .rows(rows4_q)
  );

  logic [4:0]  lead4_q;
  logic        sign4_q;
  logic        zero4_q;

  always_ff @(posedge stage_clk[4]) begin
    lead4_q <= lead3_q;
    sign4_q <= sign3_q;
    zero4_q <= zero3_q;
  end

  // Round and apply the sign, with one incrementer: -(y + up) is ~y + !up.
  // Over all 2^23 normalised operands y1 stays below 2^23, so the clamp of
  // the definition never acts and is not built.
  logic [47:0] refined;
  logic        refined_up;
  logic [23:0] rounded;

  assign refined = rows4_q[0] + rows4_q[1];
  assign refined_up = refined[22] & ((|refined[21:0]) | refined[23]);
  assign rounded = ({1'b0, refined[45:23]} ^ {24{sign4_q}}) + 24'(sign4_q ^ refined_up);

  logic [23:0] result_q;
  logic [4:0]  lead5_q;
  logic        zero5_q;

  always_ff @(posedge stage_clk[5]) begin
    result_q <= zero4_q ? 24'd0 : rounded;
    lead5_q <= zero4_q ? 5'd0 : lead4_q;
    zero5_q <= zero4_q;
  end

  assign result = result_q;

  // Exponent and zero flag slots, with the value being written forwarded to
  // operations issued in the same cycle
  logic            slot_write;
  logic [3:0][4:0] exponent_q;
  logic [3:0]      zero_flag_q;

  assign slot_write = valid_q[5] & (setup_q[5] | stage_valid[stage_q[5]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_q <= '0;
      zero_flag_q <= '0;
    end else if (slot_write) begin
      exponent_q[slot_q[5]] <= lead5_q;
      zero_flag_q[slot_q[5]] <= zero5_q;
    end
  end

  always_comb begin
    exponent = exponent_q;
    zero_flag = zero_flag_q;
    if (slot_write) begin
      exponent[slot_q[5]] = lead5_q;
      zero_flag[slot_q[5]] = zero5_q;
    end
  end

endmodule
