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

  // Seed and first product
  logic [23:0] seed;
  logic [49:0] first_sum;
  logic [49:0] first_carry;

  rpu_recip_seed u_seed (
    .index(normal1_q[22:16]),
    .seed(seed)
  );

  rpu_booth_mul #(.WIDTH(25)) u_first (
    .a({1'b0, seed}),
    .b({1'b0, normal1_q}),
    .sum(first_sum),
    .carry(first_carry)
  );

  logic [47:0] sum2_q;
  logic [47:0] carry2_q;
  logic [23:0] seed2_q;
  logic [4:0]  lead2_q;
  logic        sign2_q;
  logic        zero2_q;

  always_ff @(posedge stage_clk[2]) begin
    sum2_q <= first_sum[47:0];
    carry2_q <= first_carry[47:0];
    seed2_q <= seed;
    lead2_q <= lead1_q;
    sign2_q <= sign1_q;
    zero2_q <= zero1_q;
  end

  // Error term dd = rne(2^47 - qn y0, 23). The product is within 1% of 2^46,
  // so 48 bits hold it and the difference is positive.
  logic [47:0] error;
  logic        error_up;
  logic [24:0] error_rounded;

  assign error = 48'h8000_0000_0000 - (sum2_q + carry2_q);
  assign error_up = error[22] & ((|error[21:0]) | error[23]);
  assign error_rounded = error[47:23] + 25'(error_up);

  logic [24:0] error3_q;
  logic [23:0] seed3_q;
  logic [4:0]  lead3_q;
  logic        sign3_q;
  logic        zero3_q;

  always_ff @(posedge stage_clk[3]) begin
    error3_q <= error_rounded;
    seed3_q <= seed2_q;
    lead3_q <= lead2_q;
    sign3_q <= sign2_q;
    zero3_q <= zero2_q;
  end

  // Newton step product
  logic [49:0] second_sum;
  logic [49:0] second_carry;

  rpu_booth_mul #(.WIDTH(25)) u_second (
    .a({1'b0, seed3_q}),
    .b(error3_q),
    .sum(second_sum),
    .carry(second_carry)
  );

  logic [47:0] sum4_q;
  logic [47:0] carry4_q;
  logic [4:0]  lead4_q;
  logic        sign4_q;
  logic        zero4_q;

  always_ff @(posedge stage_clk[4]) begin
    sum4_q <= second_sum[47:0];
    carry4_q <= second_carry[47:0];
    lead4_q <= lead3_q;
    sign4_q <= sign3_q;
    zero4_q <= zero3_q;
  end

  // Round, clamp below 2^23 and apply the sign
  logic [47:0] refined;
  logic        refined_up;
  logic [24:0] refined_rounded;
  logic [22:0] clamped;

  assign refined = sum4_q + carry4_q;
  assign refined_up = refined[22] & ((|refined[21:0]) | refined[23]);
  assign refined_rounded = refined[47:23] + 25'(refined_up);
  assign clamped = (|refined_rounded[24:23]) ? 23'h7fffff : refined_rounded[22:0];

  logic [23:0] result_q;
  logic [4:0]  lead5_q;
  logic        zero5_q;

  always_ff @(posedge stage_clk[5]) begin
    result_q <= zero4_q ? 24'd0 : (sign4_q ? -{1'b0, clamped} : {1'b0, clamped});
    lead5_q <= zero4_q ? 5'd0 : lead4_q;
    zero5_q <= zero4_q;
  end

  assign result = result_q;

  // Exponent and zero flag slots
  logic slot_write;

  assign slot_write = valid_q[5] & (setup_q[5] | stage_valid[stage_q[5]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent <= '0;
      zero_flag <= '0;
    end else if (slot_write) begin
      exponent[slot_q[5]] <= lead5_q;
      zero_flag[slot_q[5]] <= zero5_q;
    end
  end

endmodule
