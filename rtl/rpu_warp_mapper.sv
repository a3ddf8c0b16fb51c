// Forward-difference mapper: X, Y and W of one homography over a tile's pixels
//
// A tile starts at pixel (0, 0) with the homography on h_first, and every later step
// moves one pixel along the row or wraps to the next row. We keep a row base per
// homography and a pixel accumulator, so each step is one add of an increment held
// since the tile started. With SPLIT set, columns 4 to 7 restart from a second row
// base on h_second, which lets one mapper serve the left band and the right band.
module rpu_warp_mapper
  import rpu_pkg::*;
#(
  parameter bit SPLIT = 1'b0,
  parameter int FIRST_COLUMN = 0,
  parameter int SECOND_COLUMN = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic step,
  input  logic start,
  input  logic [2:0] column,
  input  logic [2:0] row,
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

  function automatic point_t origin(homography_t h, int column_offset);
    point_t p;
    p.x = 35'(signed'({h[2], 10'd0})) + 35'(signed'(h[0])) * 35'(column_offset);
    p.y = 35'(signed'({h[5], 10'd0})) + 35'(signed'(h[3])) * 35'(column_offset);
    p.w = 31'(32'd1 << 30) + 31'(signed'(h[6]) * 32'(column_offset));
    return p;
  endfunction

  function automatic point_t advance(point_t p, step_t s);
    point_t q;
    q.x = p.x + 35'(s.x);
    q.y = p.y + 35'(s.y);
    q.w = p.w + 31'(s.w);
    return q;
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

  // first homography
  step_t first_column_q;
  step_t first_row_q;
  point_t first_base_q;
  point_t first_next;
  point_t pixel_q;
  point_t pixel_next;

  always_ff @(posedge clk_tile) begin
    first_column_q <= '{x: h_first[0], y: h_first[3], w: h_first[6]};
    first_row_q <= '{x: h_first[1], y: h_first[4], w: h_first[7]};
  end

  assign first_next = advance(first_base_q, first_row_q);

  always_ff @(posedge clk_step) begin
    if (start) begin
      first_base_q <= origin(h_first, FIRST_COLUMN);
    end else if (column == 3'd0) begin
      first_base_q <= first_next;
    end
  end

  // second homography and pixel accumulator
  if (SPLIT) begin : g_split
    step_t second_column_q;
    step_t second_row_q;
    point_t second_base_q;
    point_t second_next;

    always_ff @(posedge clk_tile) begin
      second_column_q <= '{x: h_second[0], y: h_second[3], w: h_second[6]};
      second_row_q <= '{x: h_second[1], y: h_second[4], w: h_second[7]};
    end

    // Row 0 starts from the base itself, so the row step is added from row 1 on.
    assign second_next = advance(second_base_q, row == 3'd0 ? step_t'('0) : second_row_q);

    always_ff @(posedge clk_step) begin
      if (start) begin
        second_base_q <= origin(h_second, SECOND_COLUMN);
      end else if (column == 3'd4) begin
        second_base_q <= second_next;
      end
    end

    always_comb begin
      if (start) begin
        pixel_next = origin(h_first, FIRST_COLUMN);
      end else if (column == 3'd0) begin
        pixel_next = first_next;
      end else if (column == 3'd4) begin
        pixel_next = second_next;
      end else if (column[2]) begin
        pixel_next = advance(pixel_q, second_column_q);
      end else begin
        pixel_next = advance(pixel_q, first_column_q);
      end
    end
  end else begin : g_single
    always_comb begin
      if (start) begin
        pixel_next = origin(h_first, FIRST_COLUMN);
      end else if (column == 3'd0) begin
        pixel_next = first_next;
      end else begin
        pixel_next = advance(pixel_q, first_column_q);
      end
    end
  end

  always_ff @(posedge clk_step) begin
    pixel_q <= pixel_next;
  end

  // narrowing to X' and Y'
  assign x_narrow = rne8(pixel_q.x);
  assign y_narrow = rne8(pixel_q.y);
  assign w = pixel_q.w;

  function automatic logic signed [26:0] rne8(logic signed [34:0] value);
    logic signed [27:0] rounded;
    logic tie;
    rounded = 28'((value + 35'sd128) >>> 8);
    tie = value[7:0] == 8'h80;
    return 27'({rounded[27:1], rounded[0] & ~tie});
  endfunction

endmodule
