// Booth multiplier: small widths exhaustively, the engine's three shapes at random

module rpu_booth_mul_check #(
  parameter int A = 4,
  parameter int B = 5,
  parameter int OUT = 2,
  parameter bit ADDEND = 1'b0,
  parameter int KEEP = A + B,
  parameter int RANDOM = 0
) (
  input  logic clk,
  output int   errors,
  output int   checked
);

  logic [A-1:0]              a;
  logic [B-1:0]              b;
  logic [A+B-1:0]            addend;
  logic [OUT-1:0][A+B-1:0]   rows;

  rpu_booth_mul #(
    .A_WIDTH(A),
    .B_WIDTH(B),
    .OUT_ROWS(OUT),
    .ADDEND(ADDEND),
    .KEEP_BITS(KEEP)
  ) u_mul (
    .clk(clk),
    .a(a),
    .b(b),
    .addend(addend),
    .rows(rows)
  );

  task automatic check();
    logic [A+B-1:0] sum;
    logic [A+B-1:0] want;
    @(negedge clk);
    sum = '0;
    for (int k = 0; k < OUT; k++) begin
      sum = sum + rows[k];
    end
    want = (A + B)'(longint'(signed'(a)) * longint'(signed'(b)) + (ADDEND ? longint'(addend) : 0));
    checked++;
    if (((sum ^ want) & (A + B)'((128'd1 << KEEP) - 1)) != '0) begin
      errors++;
      if (errors <= 3) begin
        $display("%0d x %0d bits: %h * %h + %h gives %h, expected %h", A, B, a, b, addend, sum, want);
      end
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    if (RANDOM == 0) begin
      for (int x = 0; x < (1 << A); x++) begin
        for (int y = 0; y < (1 << B); y++) begin
          for (int z = 0; z < (ADDEND ? 3 : 1); z++) begin
            a = A'(x);
            b = B'(y);
            addend = (A + B)'(z * 37) | ((A + B)'(z) << (A + B - 2));
            check();
          end
        end
      end
    end else begin
      for (int i = 0; i < RANDOM; i++) begin
        a = A'({$urandom, $urandom});
        b = B'({$urandom, $urandom});
        addend = (A + B)'({$urandom, $urandom});
        case (i % 5)
          0: a = {1'b1, (A - 1)'(0)};
          1: b = {1'b1, (B - 1)'(0)};
          2: begin
            a = '1;
            b = '1;
          end
          default: ;
        endcase
        check();
      end
    end
  end

endmodule

module rpu_booth_mul_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  localparam int CHECKS = 11;

  int errors [CHECKS];
  int checked [CHECKS];

  // small shapes, with and without a row of their own for the last digit
  rpu_booth_mul_check #(4, 5, 2, 1'b0) u_c0 (clk, errors[0], checked[0]);
  rpu_booth_mul_check #(5, 4, 2, 1'b0) u_c1 (clk, errors[1], checked[1]);
  rpu_booth_mul_check #(3, 7, 2, 1'b1) u_c2 (clk, errors[2], checked[2]);
  rpu_booth_mul_check #(6, 6, 3, 1'b0) u_c3 (clk, errors[3], checked[3]);
  rpu_booth_mul_check #(4, 9, 2, 1'b1) u_c4 (clk, errors[4], checked[4]);
  rpu_booth_mul_check #(2, 8, 3, 1'b0) u_c5 (clk, errors[5], checked[5]);
  rpu_booth_mul_check #(7, 3, 2, 1'b1) u_c6 (clk, errors[6], checked[6]);
  rpu_booth_mul_check #(5, 5, 4, 1'b1, 7) u_c7 (clk, errors[7], checked[7]);

  // the pipe's and the reciprocal's shapes
  rpu_booth_mul_check #(24, 24, 4, 1'b0, 48, 100000) u_pipe (clk, errors[8], checked[8]);
  rpu_booth_mul_check #(25, 24, 4, 1'b0, 41, 100000) u_first (clk, errors[9], checked[9]);
  rpu_booth_mul_check #(30, 18, 2, 1'b1, 46, 100000) u_second (clk, errors[10], checked[10]);

  initial begin
    int total;
    int wrong;
    repeat ((1 << 13) * 3 + 100010) @(posedge clk);
    total = 0;
    wrong = 0;
    for (int i = 0; i < CHECKS; i++) begin
      total += checked[i];
      wrong += errors[i];
      if (checked[i] == 0) begin
        wrong++;
        $display("check %0d ran no product", i);
      end
    end
    if (wrong == 0) begin
      $display("PASS: %0d products", total);
    end else begin
      $error("FAIL: %0d wrong of %0d products", wrong, total);
    end
    $finish;
  end

endmodule
