// Multiply-add pipe of the solve engine. An operation issued in cycle t has its
// operands, addend, shift and predicate selected and registered in t, goes
// through five stages (partial products and three compressor levels, the last
// two levels and the carry-propagate add, shift, rounding and sign, addend and
// saturation) and is on the bypass in cycle t+6. Each stage register loads only
// when the stage below holds an operation. In cycle t+4 the pipe also tells
// whether the quotient lies outside the slope limit, and in cycle t+5 whether
// the result saturates.
module rpu_solve_pipe (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  issue,
  input  logic [2:0]            a_sel,
  input  logic [2:0]            b_sel,
  input  logic [2:0]            c_sel,
  input  logic                  neg,
  input  logic [5:0]            shift,
  input  logic                  dyn,
  input  logic [1:0]            pred,
  input  logic [1:0]            slot,

  input  logic [3:0][23:0]      read_data,
  input  logic [3:0][23:0]      bypass,
  input  logic [3:0][4:0]       exponent,
  input  logic [3:0]            zero_flag,
  input  logic                  mark,

  output logic                  over_limit,
  output logic                  saturated,
  output logic [23:0]           result,
  output logic                  busy
);

  // Operand select
  function automatic logic [23:0] operand(logic [2:0] sel, logic [3:0][23:0] ports,
                                          logic [3:0][23:0] values);
    return sel[2] ? values[sel[1:0]] : ports[sel[1:0]];
  endfunction

  logic [23:0] addend;
  logic [6:0]  shift_diff;
  logic [5:0]  shift_eff;
  logic        execute;

  // Addend selects 1 to 3 are unused and give zero, as 0 does.
  assign addend = c_sel[2] ? bypass[c_sel[1:0]] : '0;

  assign shift_diff = {1'b0, shift} - {2'b00, dyn ? exponent[slot] : 5'd0};
  assign shift_eff = shift_diff[6] ? 6'd0 : shift_diff[5:0];
  assign execute = ~(pred[0] & (zero_flag[slot] | mark)) & ~(pred[1] & ~zero_flag[slot]);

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

  // Issue registers
  logic [23:0] a_q;
  logic [23:0] b_q;
  logic [23:0] c0_q;
  logic [5:0]  shift0_q;
  logic        neg0_q;
  logic        execute0_q;

  always_ff @(posedge stage_clk[0]) begin
    a_q <= operand(a_sel, read_data, bypass);
    b_q <= operand(b_sel, read_data, bypass);
    c0_q <= addend;
    shift0_q <= shift_eff;
    neg0_q <= neg;
    execute0_q <= execute;
  end

  // Partial products and the first three compressor levels
  logic [3:0][47:0] rows1_q;

  rpu_booth_mul #(.A_WIDTH(24), .B_WIDTH(24), .OUT_ROWS(4)) u_mul (
    .clk(stage_clk[1]),
    .a(a_q),
    .b(b_q),
    .addend('0),
    .rows(rows1_q)
  );

  logic [23:0]      c1_q;
  logic [5:0]       shift1_q;
  logic             neg1_q;
  logic             execute1_q;

  always_ff @(posedge stage_clk[1]) begin
    c1_q <= c0_q;
    shift1_q <= shift0_q;
    neg1_q <= neg0_q;
    execute1_q <= execute0_q;
  end

  // Last two levels and the carry-propagate add
  logic [47:0] sum_a;
  logic [47:0] carry_a;
  logic [47:0] sum_b;
  logic [47:0] carry_b;

  assign sum_a = rows1_q[0] ^ rows1_q[1] ^ rows1_q[2];
  assign carry_a = ((rows1_q[0] & rows1_q[1]) | (rows1_q[0] & rows1_q[2])
                 | (rows1_q[1] & rows1_q[2])) << 1;
  assign sum_b = sum_a ^ carry_a ^ rows1_q[3];
  assign carry_b = ((sum_a & carry_a) | (sum_a & rows1_q[3]) | (carry_a & rows1_q[3])) << 1;

  logic [47:0] product2_q;
  logic [23:0] c2_q;
  logic [5:0]  shift2_q;
  logic        neg2_q;
  logic        execute2_q;

  always_ff @(posedge stage_clk[2]) begin
    product2_q <= sum_b + carry_b;
    c2_q <= c1_q;
    shift2_q <= shift1_q;
    neg2_q <= neg1_q;
    execute2_q <= execute1_q;
  end

  // Shift with guard and sticky bits. A product is below 2^47 in magnitude,
  // so any shift from 48 up gives the same result as 48. A quotient outside
  // 26 bits saturates whatever the addend, so only its sign is kept.
  logic [5:0]  shift_clamped;
  logic [48:0] shifted_guard;
  logic [47:0] sticky_mask;
  logic [47:0] quotient;

  assign shift_clamped = (shift2_q > 6'd48) ? 6'd48 : shift2_q;
  assign shifted_guard = $signed({product2_q, 1'b0}) >>> shift_clamped;
  assign sticky_mask = ((48'd1 << shift_clamped) - 48'd1) >> 1;
  assign quotient = shifted_guard[48:1];

  logic [25:0] quotient3_q;
  logic        round_up3_q;
  logic        large3_q;
  logic        negative3_q;
  logic [23:0] c3_q;
  logic        neg3_q;
  logic        execute3_q;

  always_ff @(posedge stage_clk[3]) begin
    quotient3_q <= quotient[25:0];
    round_up3_q <= shifted_guard[0] & ((|(product2_q & sticky_mask)) | quotient[0]);
    large3_q <= !((&quotient[47:25]) || !(|quotient[47:25]));
    negative3_q <= quotient[47] ^ neg2_q;
    c3_q <= c2_q;
    neg3_q <= neg2_q;
    execute3_q <= execute2_q;
  end

  // Slope limit: the quotient before rounding against [-49152, 49152). The ones'
  // complement of a negative quotient is -q - 1, so one bound serves both signs.
  logic [25:0] quotient_ones;

  assign quotient_ones = quotient3_q[25] ? ~quotient3_q : quotient3_q;
  assign over_limit = large3_q | (|quotient_ones[24:16]) | (&quotient_ones[15:14]);

  // Round to nearest even and apply the sign: -(q + up) is ~q + !up.
  logic [26:0] term4_q;
  logic        large4_q;
  logic        negative4_q;
  logic [23:0] c4_q;
  logic        execute4_q;

  always_ff @(posedge stage_clk[4]) begin
    term4_q <= ({quotient3_q[25], quotient3_q} ^ {27{neg3_q}}) + 27'(neg3_q ^ round_up3_q);
    large4_q <= large3_q;
    negative4_q <= negative3_q;
    c4_q <= c3_q;
    execute4_q <= execute3_q;
  end

  // Addend and saturation
  logic [27:0] total;
  logic [23:0] clipped;

  assign total = {{4{c4_q[23]}}, c4_q} + {term4_q[26], term4_q};

  always_comb begin
    if (large4_q) begin
      clipped = negative4_q ? 24'h800000 : 24'h7fffff;
    end else if (total[27] && !(&total[26:23])) begin
      clipped = 24'h800000;
    end else if (!total[27] && (|total[26:23])) begin
      clipped = 24'h7fffff;
    end else begin
      clipped = total[23:0];
    end
  end

  assign saturated = execute4_q & (large4_q | (total[27] & ~(&total[26:23]))
                                 | (~total[27] & (|total[26:23])));

  logic [23:0] result_q;

  always_ff @(posedge stage_clk[5]) begin
    result_q <= execute4_q ? clipped : c4_q;
  end

  assign result = result_q;

endmodule
