// Forward-difference mapper: X, Y and W of one homography over a tile's pixels
//
// A tile starts at pixel (0, 0) with its homography on h_first, and each step moves one
// pixel along the row or on to the next row. We keep X, Y and W as a row part, stepped
// by h1, h4 and h7 once a row, and a column part, stepped by h0, h3 and h6 once a pixel,
// and add the two on the way out, so a new tile loads its registers without an add.
// With SPLIT set, columns 4 to 7 use a second homography, so one mapper serves both
// seam bands.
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
  input  homography_t h_second,

  output logic signed [26:0] x_narrow,
  output logic signed [26:0] y_narrow,
  output logic [30:0] w
);

  typedef struct packed {
    logic signed [34:0] x;
    logic signed [34:0] y;
    logic [30:0] w;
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
    logic signed [27:0] w;
  } offset_t;

  function automatic point_t row_origin(homography_t h);
    return '{x: 35'(signed'({h[2], 10'd0})), y: 35'(signed'({h[5], 10'd0})), w: 31'(1 << 30)};
  endfunction

  function automatic step_t column_step(homography_t h);
    return '{x: h[0], y: h[3], w: h[6]};
  endfunction

  function automatic step_t row_step(homography_t h);
    return '{x: h[1], y: h[4], w: h[7]};
  endfunction

  function automatic offset_t scale(step_t s, logic signed [4:0] column_offset);
    return '{x: 28'(s.x) * 28'(column_offset), y: 28'(s.y) * 28'(column_offset),
             w: 28'(s.w) * 28'(column_offset)};
  endfunction

  function automatic point_t next_row(point_t p, step_t s);
    return '{x: p.x + 35'(s.x), y: p.y + 35'(s.y), w: p.w + 31'(s.w)};
  endfunction

  function automatic offset_t next_column(offset_t p, step_t s);
    return '{x: p.x + 28'(s.x), y: p.y + 28'(s.y), w: p.w + 28'(s.w)};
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
    first_column_q <= column_step(h_first);
    first_row_q <= row_step(h_first);
  end

  // row and column parts
  point_t first_base_q;
  offset_t offset_q;
  point_t base;

  always_ff @(posedge clk_step) begin
    if (start) begin
      first_base_q <= row_origin(h_first);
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
      second_column_q <= column_step(h_second);
      second_row_q <= row_step(h_second);
    end

    always_ff @(posedge clk_step) begin
      if (start) begin
        second_base_q <= row_origin(h_second);
      end else if (column == 3'd0) begin
        second_base_q <= next_row(second_base_q, second_row_q);
      end
      second_q <= column[2];

      if (start) begin
        offset_q <= scale(column_step(h_first), 5'(FIRST_COLUMN));
      end else if (column == 3'd0) begin
        offset_q <= scale(first_column_q, 5'(FIRST_COLUMN));
      end else if (column == 3'd4) begin
        offset_q <= scale(second_column_q, 5'(SECOND_COLUMN));
      end else begin
        offset_q <= next_column(offset_q, column[2] ? second_column_q : first_column_q);
      end
    end

    assign base = second_q ? second_base_q : first_base_q;
  end else begin : g_single
    always_ff @(posedge clk_step) begin
      if (start) begin
        offset_q <= scale(column_step(h_first), 5'(FIRST_COLUMN));
      end else if (column == 3'd0) begin
        offset_q <= scale(first_column_q, 5'(FIRST_COLUMN));
      end else begin
        offset_q <= next_column(offset_q, first_column_q);
      end
    end

    assign base = first_base_q;
  end

  // sum and narrowing to X' and Y'
  function automatic logic signed [26:0] rne8(logic signed [34:0] value);
    logic signed [27:0] rounded;
    logic tie;
    rounded = 28'((value + 35'sd128) >>> 8);
    tie = value[7:0] == 8'h80;
    return 27'({rounded[27:1], rounded[0] & ~tie});
  endfunction

  assign x_narrow = rne8(base.x + 35'(offset_q.x));
  assign y_narrow = rne8(base.y + 35'(offset_q.y));
  assign w = base.w + 31'(offset_q.w);

endmodule
