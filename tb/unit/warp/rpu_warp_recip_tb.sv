// Unit bench of the per-pixel reciprocal over the whole range of W
//
// recip.hex holds a count, then {W, y1} a line. One W enters each cycle with its seed
// from the table, registered as the mapper does, and every y1 is compared with its line
// five edges later. Plusargs: +vectors=DIR.
module rpu_warp_recip_tb;

  localparam int MAX_LINES = 1 << 17;
  localparam int LATENCY = 5;

  logic [55:0] line_mem [MAX_LINES];
  logic clk = 1'b0;
  logic signed [28:0] w_next;
  logic signed [28:0] w_offset;
  logic [23:0] seed;
  logic [23:0] y0;
  logic [23:0] y1;

  always #5 clk = !clk;

  // The index is the mapper's, on W - 2^30.
  rpu_warp_seed u_seed (
    .index({~w_next[28], w_next[27:22]}),
    .seed(seed)
  );

  rpu_warp_recip dut (
    .stage_clk({4{clk}}),
    .w_offset(w_offset),
    .y0(y0),
    .y1(y1)
  );

  string vectors;
  int lines;
  int errors;
  int edge_count;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "BENCH FAIL: no +vectors=DIR");
    end
    for (int k = 0; k < MAX_LINES; k++) begin
      line_mem[k] = 'x;
    end
    $readmemh({vectors, "/recip.hex"}, line_mem);
    if ($isunknown(line_mem[0]) || line_mem[0] == 0 || line_mem[0] >= MAX_LINES) begin
      $fatal(1, "BENCH FAIL: no count in %s/recip.hex", vectors);
    end
    lines = int'(line_mem[0]);
    for (int k = 1; k <= lines; k++) begin
      if ($isunknown(line_mem[k])) begin
        $fatal(1, "BENCH FAIL: line %0d of %s/recip.hex unreadable", k + 1, vectors);
      end
    end
    errors = 0;
    edge_count = 0;
  end

  // W - 2^30 is the low 29 bits of W, since W lies within 2^30 +- 2^28.
  assign w_next = edge_count < lines ? line_mem[edge_count + 1][52:24] : '0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    w_offset <= w_next;
    y0 <= seed;
    if (edge_count >= LATENCY && edge_count < lines + LATENCY) begin
      if (y1 !== line_mem[edge_count - LATENCY + 1][23:0]) begin
        errors++;
        $error("W %0d: y1 %0d, expected %0d", line_mem[edge_count - LATENCY + 1][54:24], y1,
               line_mem[edge_count - LATENCY + 1][23:0]);
        if (errors >= 10) begin
          $fatal(1, "BENCH FAIL: too many errors");
        end
      end
    end
    if (edge_count == lines + LATENCY) begin
      if (errors != 0) begin
        $fatal(1, "BENCH FAIL: %0d errors", errors);
      end
      $display("warp reciprocal: %0d values", lines);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
