// Forward-difference mapper: X, Y and W of one homography over a tile's pixels
//
// A tile starts at pixel (0, 0) with its homography on h_first, and each step moves one
// pixel along the row or on to the next row. We keep X, Y and W as a row part, stepped
// by h1, h4 and h7 once a row, and a column part, stepped by h0, h3 and h6 once a pixel,
// and add the two on the way out, so a new tile loads its registers without an add.
// W is kept whole instead, as the sum itself, and its reciprocal's seed is looked up
// from the next W, so the reciprocal starts on registers. With SPLIT set, columns 4 to
// 7 use a second homography, so one mapper serves both seam bands.
module rpu_warp_mapper
  import rpu_pkg::*;
#(
  parameter bit SPLIT = 1'b0,
  // c' of column 0, and with SPLIT of column 4
  parameter int FIRST_COLUMN = 0,
  parameter int SECOND_COLUMN = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic step,
  input  logic start,
  input  logic [2:0] column,
  input  homography_t h_first,
  // Without SPLIT the mapper has one homography.
  /* verilator lint_off UNUSEDSIGNAL */
  input  homography_t h_second,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic signed [26:0] x_narrow,
  output logic signed [26:0] y_narrow,
  output logic signed [28:0] w_offset,
  output logic [23:0] y0
);

  // W is held as W - 2^30, which stays within +-2^28.
  typedef struct packed {
    logic signed [34:0] x;
    logic signed [34:0] y;
    logic signed [28:0] w;
  } point_t;

  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] w;
  } step_t;

  // c' times a column step, at most 15 * 2^23 in magnitude
  typedef struct packed {
    logic signed [27:0] x;
    logic signed [27:0] y;
  } offset_t;

  function automatic point_t row_origin(logic [23:0] h2, logic [23:0] h5);
    return '{x: 35'(signed'({h2, 10'd0})), y: 35'(signed'({h5, 10'd0})), w: '0};
  endfunction

  function automatic offset_t scale(logic signed [23:0] x, logic signed [23:0] y,
                                    logic signed [4:0] column_offset);
    return '{x: 28'(x) * 28'(column_offset), y: 28'(y) * 28'(column_offset)};
  endfunction

  function automatic logic signed [28:0] scale_w(logic signed [23:0] w, logic signed [4:0] column_offset);
    return 29'(w) * 29'(column_offset);
  endfunction

  function automatic point_t next_row(point_t p, step_t s);
    return '{x: p.x + 35'(s.x), y: p.y + 35'(s.y), w: p.w + 29'(s.w)};
  endfunction

  function automatic offset_t next_column(offset_t p, logic signed [23:0] x, logic signed [23:0] y);
    return '{x: p.x + 28'(x), y: p.y + 28'(y)};
  endfunction

  // clock gates
  logic clk_tile;
  logic clk_step;

  rpu_clock_gate u_cg_tile (
    .clk(clk),
    .enable(rst | (step & start)),
    .scan_en(scan_en),
    .gclk(clk_tile)
  );

  rpu_clock_gate u_cg_step (
    .clk(clk),
    .enable(rst | step),
    .scan_en(scan_en),
    .gclk(clk_step)
  );

  // steps of the tile
  step_t first_column_q;
  step_t first_row_q;

  always_ff @(posedge clk_tile) begin
    first_column_q <= '{x: h_first[0], y: h_first[3], w: h_first[6]};
    first_row_q <= '{x: h_first[1], y: h_first[4], w: h_first[7]};
  end

  // row and column parts
  point_t first_base_q;
  offset_t offset_q;
  logic signed [34:0] base_x;
  logic signed [34:0] base_y;
  logic signed [28:0] w_offset_q;
  logic signed [28:0] w_next;

  always_ff @(posedge clk_step) begin
    if (start) begin
      first_base_q <= row_origin(h_first[2], h_first[5]);
    end else if (column == 3'd0) begin
      first_base_q <= next_row(first_base_q, first_row_q);
    end
  end

  if (SPLIT) begin : g_split
    step_t second_column_q;
    step_t second_row_q;
    point_t second_base_q;
    logic second_q;

    always_ff @(posedge clk_tile) begin
      second_column_q <= '{x: h_second[0], y: h_second[3], w: h_second[6]};
      second_row_q <= '{x: h_second[1], y: h_second[4], w: h_second[7]};
    end

    always_ff @(posedge clk_step) begin
      if (start) begin
        second_base_q <= row_origin(h_second[2], h_second[5]);
      end else if (column == 3'd0) begin
        second_base_q <= next_row(second_base_q, second_row_q);
      end
      second_q <= column[2];

      if (start) begin
        offset_q <= scale(h_first[0], h_first[3], 5'(FIRST_COLUMN));
      end else if (column == 3'd0) begin
        offset_q <= scale(first_column_q.x, first_column_q.y, 5'(FIRST_COLUMN));
      end else if (column == 3'd4) begin
        offset_q <= scale(second_column_q.x, second_column_q.y, 5'(SECOND_COLUMN));
      end else if (column[2]) begin
        offset_q <= next_column(offset_q, second_column_q.x, second_column_q.y);
      end else begin
        offset_q <= next_column(offset_q, first_column_q.x, first_column_q.y);
      end
    end

    always_comb begin
      if (start) begin
        w_next = scale_w(h_first[6], 5'(FIRST_COLUMN));
      end else if (column == 3'd0) begin
        w_next = first_base_q.w + 29'(first_row_q.w) + scale_w(first_column_q.w, 5'(FIRST_COLUMN));
      end else if (column == 3'd4) begin
        w_next = second_base_q.w + scale_w(second_column_q.w, 5'(SECOND_COLUMN));
      end else begin
        w_next = w_offset_q + 29'(column[2] ? second_column_q.w : first_column_q.w);
      end
    end

    assign base_x = second_q ? second_base_q.x : first_base_q.x;
    assign base_y = second_q ? second_base_q.y : first_base_q.y;
  end else begin : g_single
    always_ff @(posedge clk_step) begin
      if (start) begin
        offset_q <= scale(h_first[0], h_first[3], 5'(FIRST_COLUMN));
      end else if (column == 3'd0) begin
        offset_q <= scale(first_column_q.x, first_column_q.y, 5'(FIRST_COLUMN));
      end else begin
        offset_q <= next_column(offset_q, first_column_q.x, first_column_q.y);
      end
    end

    always_comb begin
      if (start) begin
        w_next = scale_w(h_first[6], 5'(FIRST_COLUMN));
      end else if (column == 3'd0) begin
        w_next = first_base_q.w + 29'(first_row_q.w) + scale_w(first_column_q.w, 5'(FIRST_COLUMN));
      end else begin
        w_next = w_offset_q + 29'(first_column_q.w);
      end
    end

    assign base_x = first_base_q.x;
    assign base_y = first_base_q.y;
  end

  // sum and narrowing to X' and Y'
  function automatic logic signed [26:0] rne8(logic signed [34:0] value);
    logic signed [27:0] rounded;
    logic tie;
    rounded = 28'((value + 35'sd128) >>> 8);
    tie = value[7:0] == 8'h80;
    return 27'({rounded[27:1], rounded[0] & ~tie});
  endfunction

  assign x_narrow = rne8(base_x + 35'(offset_q.x));
  assign y_narrow = rne8(base_y + 35'(offset_q.y));

  // W and its seed
  //
  // W lies within 2^30 +- 2^28, so (W - 3 * 2^28) >> 22 is (W - 2^30)[28:22] plus 64.
  logic [23:0] seed;
  logic [23:0] y0_q;

  rpu_warp_seed u_seed (
    .index({~w_next[28], w_next[27:22]}),
    .seed(seed)
  );

  always_ff @(posedge clk_step) begin
    w_offset_q <= w_next;
    y0_q <= seed;
  end

  assign w_offset = w_offset_q;
  assign y0 = y0_q;

endmodule
