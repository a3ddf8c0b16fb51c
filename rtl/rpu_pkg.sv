// Shared types and sizes of the reprojection unit
package rpu_pkg;

  // solve engine
  localparam int WORD_BITS = 24;
  localparam int REG_COUNT = 32;
  localparam int READ_PORTS = 4;
  localparam int WRITE_PORTS = 2;
  localparam int MAC_LATENCY = 6;

  // moment FIFO between accumulator and solve engine
  localparam int MOMENT_FIFO_DEPTH = 2;

  typedef struct packed {
    logic [6:0] n;
    logic signed [9:0] su;
    logic signed [9:0] sv;
    logic [11:0] suu;
    logic [11:0] svv;
    logic signed [12:0] suv;
    logic signed [23:0] sd;
    logic signed [23:0] sud;
    logic signed [23:0] svd;
    logic first_of_frame;
    logic last_of_row;
  } moments_t;

  // per-frame configuration used by the warp side
  typedef struct packed {
    logic [7:0] tiles_x_m1;
    logic [7:0] tiles_y_m1;
    logic [2:0] seam;
    logic [26:0] src_base;
    logic [10:0] src_stride;
  } warp_cfg_t;

  // configuration snapshot taken at a frame's first depth beat
  typedef struct packed {
    logic [23:0] fx;
    logic [23:0] fy;
    logic [23:0] cx;
    logic [23:0] cy;
    warp_cfg_t warp;
  } frame_cfg_t;

  // h[0..7] = h00 h01 h02 h10 h11 h12 h20 h21, h22 = 1
  typedef logic [7:0][23:0] homography_t;

  // solve engine to homography buffer, one record a tile
  typedef struct packed {
    homography_t h;
    logic [7:0] tx;
    logic [7:0] ty;
    logic first_of_frame;
    logic last_of_row;
    warp_cfg_t wcfg;
  } tile_h_t;

  // footprint stage to warp lane, one record a tile
  typedef struct packed {
    homography_t h_self;
    homography_t h_left;
    homography_t h_right;
    logic left_valid;
    logic right_valid;
    logic [7:0] tx;
    logic [7:0] ty;
    logic first_of_frame;
    logic last_of_row;
    logic frame_parity;
    warp_cfg_t wcfg;
  } tile_desc_t;

  // texel coordinates of one bilinear footprint, already clamped
  typedef struct packed {
    logic [10:0] x0;
    logic [10:0] x1;
    logic [10:0] y0;
    logic [10:0] y1;
    logic frame_parity;
  } texel_req_t;

  typedef logic [3:0][31:0] texel_quad_t;

endpackage
