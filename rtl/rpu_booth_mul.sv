// Signed multiplier: radix-4 Booth partial products and a 3:2 compressor tree,
// stopped at OUT_ROWS rows, which are registered on clk. The rows add up to
// a * b, plus addend if ADDEND is set, modulo 2^(A_WIDTH + B_WIDTH), in their
// low KEEP_BITS bits. Bits that the tree fixes to a constant get no register.
module rpu_booth_mul #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter int OUT_ROWS = 2,
  parameter bit ADDEND = 1'b0,
  parameter int KEEP_BITS = A_WIDTH + B_WIDTH
) (
  input  logic                                         clk,
  input  logic [A_WIDTH-1:0]                           a,
  input  logic [B_WIDTH-1:0]                           b,
  input  logic [A_WIDTH+B_WIDTH-1:0]                   addend,
  output logic [OUT_ROWS-1:0][A_WIDTH+B_WIDTH-1:0]     rows
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int PW = A_WIDTH + B_WIDTH;
  // The last digit's +1 shares the offset row unless the offset has a bit
  // there, which happens when B is much wider than A.
  localparam bit NEG_ROW = 2 * DIGITS - 2 >= A_WIDTH;
  localparam int NEG_INDEX = DIGITS + int'(NEG_ROW);
  localparam int ROWS = DIGITS + 1 + int'(NEG_ROW) + int'(ADDEND);

  // Every partial product is stored as its value plus 2^A_WIDTH, which only
  // flips its sign bit and removes the sign extension. This row takes the sum
  // of those offsets back out.
  function automatic logic [PW-1:0] offset_row();
    logic [PW-1:0] offsets;
    offsets = '0;
    for (int i = 0; i < DIGITS; i++) begin
      offsets = offsets + (PW'(1) << (A_WIDTH + 2 * i));
    end
    return -offsets;
  endfunction

  function automatic int level_rows(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Booth digits
  logic [2*DIGITS:0] b_ext;
  logic [DIGITS-1:0] neg;
  logic [DIGITS-1:0][A_WIDTH:0] partial;

  assign b_ext = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] bits;
      logic one;
      logic two;
      logic [A_WIDTH:0] magnitude;
      bits = b_ext[2*i +: 3];
      one = bits[0] ^ bits[1];
      two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      neg[i] = bits[2];
      magnitude = ({(A_WIDTH + 1){one}} & {a[A_WIDTH-1], a})
                | ({(A_WIDTH + 1){two}} & {a, 1'b0});
      partial[i] = magnitude ^ {(A_WIDTH + 1){neg[i]}};
    end
  end

  // Rows, then the compressor levels
  logic [LEVELS:0][ROWS-1:0][PW-1:0] tree;

  always_comb begin
    tree = '0;

    for (int i = 0; i < DIGITS; i++) begin
      logic [PW-1:0] row;
      row = PW'({~partial[i][A_WIDTH], partial[i][A_WIDTH-1:0]}) << (2 * i);
      // The +1 of a negated digit sits in the two free bits below the next row.
      if (i > 0) begin
        row = row | (PW'(neg[i-1]) << (2 * i - 2));
      end
      tree[0][i] = row;
    end
    tree[0][DIGITS] = offset_row();
    tree[0][NEG_INDEX] = tree[0][NEG_INDEX] | (PW'(neg[DIGITS-1]) << (2 * DIGITS - 2));
    if (ADDEND) begin
      tree[0][ROWS-1] = addend;
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < level_rows(level) / 3; g++) begin
        logic [PW-1:0] x;
        logic [PW-1:0] y;
        logic [PW-1:0] z;
        x = tree[level][3*g];
        y = tree[level][3*g+1];
        z = tree[level][3*g+2];
        tree[level+1][2*g] = x ^ y ^ z;
        tree[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int r = 0; r < level_rows(level) % 3; r++) begin
        tree[level+1][2*(level_rows(level)/3)+r] = tree[level][3*(level_rows(level)/3)+r];
      end
    end
  end

  // Bits of the output rows that are known whatever the operands, found by
  // running the tree on known and unknown bits: [1] known, [0] value.
  function automatic logic [1:0][OUT_ROWS-1:0][PW-1:0] constant_bits();
    logic [ROWS-1:0][PW-1:0] known;
    logic [ROWS-1:0][PW-1:0] value;
    logic [ROWS-1:0][PW-1:0] next_known;
    logic [ROWS-1:0][PW-1:0] next_value;
    logic [1:0][OUT_ROWS-1:0][PW-1:0] found;
    int count;
    known = '1;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      for (int k = 2 * i; k <= 2 * i + A_WIDTH && k < PW; k++) begin
        known[i][k] = 1'b0;
      end
      if (i > 0) begin
        known[i][2*i-2] = 1'b0;
      end
    end
    value[DIGITS] = offset_row();
    known[NEG_INDEX][2*DIGITS-2] = 1'b0;
    if (ADDEND) begin
      known[ROWS-1] = '0;
    end
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      next_known = '1;
      next_value = '0;
      for (int g = 0; g < count / 3; g++) begin
        logic [PW-1:0] zeros;
        logic [PW-1:0] ones;
        zeros = ((known[3*g] & ~value[3*g]) & (known[3*g+1] & ~value[3*g+1]))
              | ((known[3*g] & ~value[3*g]) & (known[3*g+2] & ~value[3*g+2]))
              | ((known[3*g+1] & ~value[3*g+1]) & (known[3*g+2] & ~value[3*g+2]));
        ones = ((known[3*g] & value[3*g]) & (known[3*g+1] & value[3*g+1]))
             | ((known[3*g] & value[3*g]) & (known[3*g+2] & value[3*g+2]))
             | ((known[3*g+1] & value[3*g+1]) & (known[3*g+2] & value[3*g+2]));
        next_known[2*g] = known[3*g] & known[3*g+1] & known[3*g+2];
        next_value[2*g] = value[3*g] ^ value[3*g+1] ^ value[3*g+2];
        next_known[2*g+1] = ((zeros | ones) << 1) | PW'(1);
        next_value[2*g+1] = ones << 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        next_known[2*(count/3)+r] = known[3*(count/3)+r];
        next_value[2*(count/3)+r] = value[3*(count/3)+r];
      end
      count = 2 * (count / 3) + count % 3;
      known = next_known;
      value = next_value;
    end
    for (int r = 0; r < OUT_ROWS; r++) begin
      found[1][r] = (r < ROWS) ? known[r] : '1;
      found[0][r] = (r < ROWS) ? value[r] & known[r] : '0;
    end
    return found;
  endfunction

  localparam logic [1:0][OUT_ROWS-1:0][PW-1:0] CONSTANT = constant_bits();

  // Output registers
  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
    for (genvar k = 0; k < PW; k++) begin : g_bit
      if (k >= KEEP_BITS) begin : g_unused
        assign rows[r][k] = 1'b0;
      end else if (CONSTANT[1][r][k]) begin : g_constant
        assign rows[r][k] = CONSTANT[0][r][k];
      end else begin : g_register
        logic bit_q;

        always_ff @(posedge clk) begin
          bit_q <= tree[LEVELS][r][k];
        end

        assign rows[r][k] = bit_q;
      end
    end
  end

endmodule
