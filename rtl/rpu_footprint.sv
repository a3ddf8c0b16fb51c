// Footprint stage: two walkers over the rows of the homography buffer. The
// prefetch walker reads each homography once, maps the tile's corners and
// the neighbours' seam-band corners through it without the perspective
// divide, and asks the texel cache for every block of each finished box
// under the tile's pin slot. The descriptor walker keeps a window of left,
// self and right homographies and hands tile descriptors to the warp, never
// ahead of the prefetch walker. Slots are released as the warp reports each
// tile done.
module rpu_footprint
  import rpu_pkg::*;
#(
  parameter int SLOTS = 6,
  parameter int PF_MARGIN = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  output logic                     rd_req,
  output logic                     rd_row,
  output logic [7:0]               rd_tx,
  input  logic                     rd_valid,
  input  homography_t              rd_h,
  input  logic [1:0]               row_valid,
  input  logic [1:0][7:0]          row_last_tx,
  input  logic [1:0][7:0]          row_ty,
  input  logic [1:0]               row_first,
  input  logic [1:0]               row_parity,
  input  warp_cfg_t [1:0]          row_wcfg,
  output logic [1:0]               row_release,

  output logic                     td_valid,
  input  logic                     td_ready,
  output tile_desc_t               td,
  input  logic                     tile_done,

  output logic                     pf_valid,
  input  logic                     pf_ready,
  output logic [7:0]               pf_bx,
  output logic [7:0]               pf_by,
  output logic                     pf_parity,
  output logic [$clog2(SLOTS)-1:0] pf_slot,
  output logic                     unpin_valid,
  output logic [$clog2(SLOTS)-1:0] unpin_slot,

  output logic                     src_valid,
  output logic                     src_parity,
  output logic [26:0]              src_base,
  output logic [10:0]              src_stride,
  input  logic [1:0]               parity_busy,

  output logic                     active
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  typedef enum logic [2:0] {
    P_IDLE, P_FRAME, P_READ, P_WAIT, P_POINTS, P_SETUP, P_ISSUE, P_SHIFT
  } prefetch_state_t;

  // box of one tile in 1/256 texel, inclusive
  typedef struct packed {
    logic signed [22:0] x_min;
    logic signed [22:0] x_max;
    logic signed [22:0] y_min;
    logic signed [22:0] y_max;
  } box_t;

  localparam box_t BOX_EMPTY = '{
    x_min: 23'sh3fffff, x_max: -23'sh400000, y_min: 23'sh3fffff, y_max: -23'sh400000
  };

  //--------------------------------------------------------------------------
  // slots and order between the walkers
  //--------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] in_flight_q;
  logic [COUNT_BITS-1:0] ahead_q;
  logic [SLOT_BITS-1:0]  issue_slot_q;
  logic [SLOT_BITS-1:0]  done_slot_q;
  logic [SLOTS-1:0]      slot_busy_q;
  logic [SLOTS-1:0]      slot_parity_q;
  logic                  slot_take;
  logic                  tile_prefetched;
  logic                  td_load;
  logic                  unpin_valid_q;
  logic [SLOT_BITS-1:0]  unpin_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight_q   <= '0;
      ahead_q       <= '0;
      issue_slot_q  <= '0;
      done_slot_q   <= '0;
      slot_busy_q   <= '0;
      unpin_valid_q <= 1'b0;
    end else begin
      in_flight_q <= in_flight_q + COUNT_BITS'(slot_take) - COUNT_BITS'(tile_done);
      ahead_q     <= ahead_q + COUNT_BITS'(tile_prefetched) - COUNT_BITS'(td_load);

      unpin_valid_q <= tile_done;
      if (tile_done) begin
        done_slot_q              <= next_slot(done_slot_q);
        slot_busy_q[done_slot_q] <= 1'b0;
      end
      if (tile_prefetched) begin
        issue_slot_q <= next_slot(issue_slot_q);
      end
      if (slot_take) begin
        slot_busy_q[issue_slot_q] <= 1'b1;
      end
    end
    if (tile_done) begin
      unpin_slot_q <= done_slot_q;
    end
  end

  assign unpin_valid = unpin_valid_q;
  assign unpin_slot  = unpin_slot_q;

  //--------------------------------------------------------------------------
  // homography buffer reads, one at a time
  //--------------------------------------------------------------------------

  logic       d_read_want;
  logic [7:0] d_read_tx;
  logic       d_read_self;
  logic       p_read_want;
  logic [7:0] p_read_tx;
  logic       read_free;
  logic       d_read;
  logic       p_read;
  logic [1:0] read_busy_q;
  logic [1:0] read_owner_q;
  logic [1:0] read_self_q;
  logic       d_return;
  logic       p_return;
  logic       d_buf_q;
  logic       p_buf_q;
  prefetch_state_t p_state_q;

  // The buffer's output register holds the prefetch walker's homography
  // while its points are mapped, so no other read may start until then.
  assign read_free = (read_busy_q == 2'b00) & (p_state_q != P_WAIT) & (p_state_q != P_POINTS);
  assign d_read    = read_free & d_read_want;
  assign p_read    = read_free & ~d_read_want & p_read_want;

  assign rd_req = d_read | p_read;
  assign rd_row = d_read ? d_buf_q : p_buf_q;
  assign rd_tx  = d_read ? d_read_tx : p_read_tx;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy_q <= '0;
    end else begin
      read_busy_q <= {read_busy_q[0], rd_req};
    end
    read_owner_q <= {read_owner_q[0], d_read};
    read_self_q  <= {read_self_q[0], d_read_self};
  end

  assign d_return = rd_valid & read_owner_q[1];
  assign p_return = rd_valid & ~read_owner_q[1];

  //--------------------------------------------------------------------------
  // prefetch walker
  //--------------------------------------------------------------------------

  logic [1:0] p_done_q;
  logic [7:0] p_last_tx_q;
  logic [7:0] p_index_q;
  logic       p_parity_q;
  logic [2:0] p_seam_q;
  logic [7:0] p_tiles_x_m1_q;
  logic [7:0] p_tiles_y_m1_q;
  logic [3:0] p_point_q;
  logic       p_final_q;
  box_t [2:0] box_q;
  logic       frame_clear;
  logic       row_start;
  logic       p_issue_fire;
  logic       p_issue_end;

  logic [7:0] bx_lo_q, bx_hi_q, by_hi_q;
  logic [7:0] bx_q, by_q;

  assign row_start   = (p_state_q == P_IDLE) & row_valid[p_buf_q] & ~p_done_q[p_buf_q];
  assign frame_clear = ~|(slot_busy_q & (p_parity_q ? slot_parity_q : ~slot_parity_q)) &
                       ~parity_busy[p_parity_q];
  assign p_read_want = p_state_q == P_READ;
  assign p_read_tx   = p_index_q;

  assign slot_take       = (p_state_q == P_SETUP) & (in_flight_q < COUNT_BITS'(SLOTS));
  assign p_issue_fire    = (p_state_q == P_ISSUE) & pf_ready;
  assign p_issue_end     = p_issue_fire & (bx_q == bx_hi_q) & (by_q == by_hi_q);
  assign tile_prefetched = p_issue_end;

  // a new frame of this parity replaces the old frame's blocks and source
  assign src_valid  = (p_state_q == P_FRAME) & frame_clear;
  assign src_parity = p_parity_q;

  logic [26:0] p_base_q;
  logic [10:0] p_stride_q;
  assign src_base   = p_base_q;
  assign src_stride = p_stride_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_state_q <= P_IDLE;
      p_buf_q   <= 1'b0;
      p_done_q  <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (row_release[b]) begin
          p_done_q[b] <= 1'b0;
        end
      end

      unique case (p_state_q)
        P_IDLE: begin
          if (row_start) begin
            p_state_q <= row_first[p_buf_q] ? P_FRAME : P_READ;
          end
        end
        P_FRAME: begin
          if (frame_clear) begin
            p_state_q <= P_READ;
          end
        end
        P_READ: begin
          if (p_read) begin
            p_state_q <= P_WAIT;
          end
        end
        P_WAIT: begin
          if (p_return) begin
            p_state_q <= P_POINTS;
          end
        end
        P_POINTS: begin
          if (p_point_q == 4'd13) begin
            p_state_q <= (p_index_q != 8'd0) ? P_SETUP : P_SHIFT;
          end
        end
        P_SETUP: begin
          if (slot_take) begin
            p_state_q <= P_ISSUE;
          end
        end
        P_ISSUE: begin
          if (p_issue_end) begin
            if (p_final_q) begin
              p_state_q         <= P_IDLE;
              p_done_q[p_buf_q] <= 1'b1;
              p_buf_q           <= ~p_buf_q;
            end else begin
              p_state_q <= P_SHIFT;
            end
          end
        end
        P_SHIFT: begin
          p_state_q <= (p_index_q == p_last_tx_q) ? P_SETUP : P_READ;
        end
        default: p_state_q <= P_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      p_last_tx_q <= row_last_tx[p_buf_q];
      p_parity_q  <= row_parity[p_buf_q];
      p_base_q    <= row_wcfg[p_buf_q].src_base;
      p_stride_q  <= row_wcfg[p_buf_q].src_stride;
      p_seam_q    <= (row_wcfg[p_buf_q].seam > 3'd4) ? 3'd4 : row_wcfg[p_buf_q].seam;
      p_tiles_x_m1_q <= row_wcfg[p_buf_q].tiles_x_m1;
      p_tiles_y_m1_q <= row_wcfg[p_buf_q].tiles_y_m1;
      p_index_q   <= '0;
      p_final_q   <= 1'b0;
    end else if (p_state_q == P_SHIFT) begin
      if (p_index_q == p_last_tx_q) begin
        p_final_q <= 1'b1;
      end else begin
        p_index_q <= p_index_q + 1'b1;
      end
    end

    if (p_return) begin
      p_point_q <= '0;
    end else if (p_state_q == P_POINTS) begin
      p_point_q <= p_point_q + 1'b1;
    end

    if (slot_take) begin
      slot_parity_q[issue_slot_q] <= p_parity_q;
    end
  end

  // Corner k of the homography just read: columns -S and -1 feed the left
  // tile's right band, 0 and 7 the tile itself, 8 and 7 + S the right
  // tile's left band, each at rows 0 and 7.
  //
  // The box is only an estimate, so we map at 1/256 texel from terms cut
  // down before the products. The cut loses less than 19/256 texel, and the
  // finished box is widened by that much, so it never shrinks.
  localparam int CUT_MARGIN = 19;

  logic signed [4:0]  point_column;
  logic [1:0]         point_box;
  logic               point_enable;
  logic               product_valid_q;
  logic [1:0]         product_box_q;
  logic signed [21:0] base_x_q;
  logic signed [21:0] base_y_q;
  logic signed [16:0] column_x_q;
  logic signed [16:0] column_y_q;
  logic signed [11:0] cut_h1_q;
  logic signed [11:0] cut_h4_q;
  logic signed [14:0] row_x_q;
  logic signed [14:0] row_y_q;
  logic               row_select_q;
  logic               point_valid_q;
  logic [1:0]         point_box_q;
  logic signed [22:0] point_x_q;
  logic signed [22:0] point_y_q;

  always_comb begin
    unique case (p_point_q[3:1])
      3'd0:    point_column = -$signed({2'b00, p_seam_q});
      3'd1:    point_column = -5'sd1;
      3'd2:    point_column = 5'sd0;
      3'd3:    point_column = 5'sd7;
      3'd4:    point_column = 5'sd8;
      default: point_column = 5'sd7 + $signed({2'b00, p_seam_q});
    endcase
    point_box = (p_point_q[3:1] < 3'd2) ? 2'd0 : (p_point_q[3:1] < 3'd4) ? 2'd1 : 2'd2;
    unique case (point_box)
      2'd0:    point_enable = (p_seam_q != 3'd0) & (p_index_q != 8'd0);
      2'd2:    point_enable = (p_seam_q != 3'd0) & (p_index_q != p_last_tx_q);
      default: point_enable = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
      point_valid_q   <= 1'b0;
    end else begin
      product_valid_q <= (p_state_q == P_POINTS) & (p_point_q < 4'd12) & point_enable;
      point_valid_q   <= product_valid_q;
    end

    product_box_q <= point_box;
    base_x_q      <= $signed(rd_h[2][23:2]);
    base_y_q      <= $signed(rd_h[5][23:2]);
    column_x_q    <= 17'($signed(rd_h[0][23:12])) * 17'(point_column);
    column_y_q    <= 17'($signed(rd_h[3][23:12])) * 17'(point_column);
    row_select_q  <= p_point_q[0];

    // Row 7's term is the same for all twelve points, so it is formed once
    // from registered values and is ready by the first point on row 7.
    cut_h1_q <= $signed(rd_h[1][23:12]);
    cut_h4_q <= $signed(rd_h[4][23:12]);
    row_x_q  <= 15'(cut_h1_q) * 15'sd7;
    row_y_q  <= 15'(cut_h4_q) * 15'sd7;

    point_box_q <= product_box_q;
    point_x_q   <= 23'(base_x_q) + 23'(column_x_q) + (row_select_q ? 23'(row_x_q) : 23'sd0);
    point_y_q   <= 23'(base_y_q) + 23'(column_y_q) + (row_select_q ? 23'(row_y_q) : 23'sd0);
  end

  logic unused_fraction;
  assign unused_fraction = ^{rd_h[0][11:0], rd_h[1][11:0], rd_h[2][1:0],
                             rd_h[3][11:0], rd_h[4][11:0], rd_h[5][1:0]};

  always_ff @(posedge clk) begin
    if (row_start) begin
      box_q <= {BOX_EMPTY, BOX_EMPTY, BOX_EMPTY};
    end else if (p_state_q == P_SHIFT) begin
      box_q <= {BOX_EMPTY, box_q[2], box_q[1]};
    end else if (point_valid_q) begin
      if (point_x_q < box_q[point_box_q].x_min) box_q[point_box_q].x_min <= point_x_q;
      if (point_x_q > box_q[point_box_q].x_max) box_q[point_box_q].x_max <= point_x_q;
      if (point_y_q < box_q[point_box_q].y_min) box_q[point_box_q].y_min <= point_y_q;
      if (point_y_q > box_q[point_box_q].y_max) box_q[point_box_q].y_max <= point_y_q;
    end
  end

  // Blocks of the finished box, with the cut, the second tap and the margin,
  // clamped to the source image and cut to the conflict-free window of
  // 8 x 4 blocks.
  localparam int LOW_WIDEN = CUT_MARGIN + 256 * PF_MARGIN;
  localparam int HIGH_WIDEN = CUT_MARGIN + 256 * (PF_MARGIN + 1);

  function automatic logic [7:0] block_clamp(input logic signed [23:0] fine,
                                             input logic [7:0] last_block);
    logic signed [12:0] block;
    block = 13'(fine >>> 11);
    if (block < 0) begin
      return 8'd0;
    end else if (block > $signed({5'b0, last_block})) begin
      return last_block;
    end
    return block[7:0];
  endfunction

  logic [7:0] box_bx_lo, box_bx_hi, box_by_lo, box_by_hi;

  always_comb begin
    box_bx_lo = block_clamp(24'(box_q[0].x_min) - 24'(LOW_WIDEN), p_tiles_x_m1_q);
    box_bx_hi = block_clamp(24'(box_q[0].x_max) + 24'(HIGH_WIDEN), p_tiles_x_m1_q);
    box_by_lo = block_clamp(24'(box_q[0].y_min) - 24'(LOW_WIDEN), p_tiles_y_m1_q);
    box_by_hi = block_clamp(24'(box_q[0].y_max) + 24'(HIGH_WIDEN), p_tiles_y_m1_q);
    if (box_bx_hi - box_bx_lo > 8'd7) box_bx_hi = box_bx_lo + 8'd7;
    if (box_by_hi - box_by_lo > 8'd3) box_by_hi = box_by_lo + 8'd3;
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      bx_lo_q <= box_bx_lo;
      bx_hi_q <= box_bx_hi;
      by_hi_q <= box_by_hi;
      bx_q    <= box_bx_lo;
      by_q    <= box_by_lo;
    end else if (p_issue_fire) begin
      if (bx_q == bx_hi_q) begin
        bx_q <= bx_lo_q;
        by_q <= by_q + 1'b1;
      end else begin
        bx_q <= bx_q + 1'b1;
      end
    end
  end

  assign pf_valid  = p_state_q == P_ISSUE;
  assign pf_bx     = bx_q;
  assign pf_by     = by_q;
  assign pf_parity = p_parity_q;
  assign pf_slot   = issue_slot_q;

  //--------------------------------------------------------------------------
  // descriptor walker
  //--------------------------------------------------------------------------

  logic        d_active_q;
  logic        d_released_q;
  logic [7:0]  d_last_tx_q;
  logic [7:0]  d_ty_q;
  logic        d_first_q;
  logic        d_parity_q;
  warp_cfg_t   d_wcfg_q;
  logic [8:0]  d_read_index_q;
  logic [7:0]  win_tx_q;
  logic        win_ready;
  logic [8:0]  read_limit;
  logic        d_start;
  logic        d_release;
  logic        d_row_end;
  logic        td_valid_q;
  homography_t win_left_q;
  homography_t win_self_q;
  homography_t win_right_q;

  assign d_start    = ~d_active_q & row_valid[d_buf_q];
  assign read_limit = ({1'b0, win_tx_q} + 9'd1 < {1'b0, d_last_tx_q}) ?
                      {1'b0, win_tx_q} + 9'd1 : {1'b0, d_last_tx_q};
  assign d_read_want = d_active_q & (d_read_index_q <= read_limit);
  assign d_read_tx   = d_read_index_q[7:0];
  assign d_read_self = d_read_index_q == {1'b0, win_tx_q};
  assign win_ready   = d_active_q & ~d_read_want & (read_busy_q == 2'b00);

  assign td_load   = td_valid_q & td_ready;
  assign d_row_end = td_load & (win_tx_q == d_last_tx_q);
  assign d_release = d_active_q & ~d_released_q & (d_read_index_q > {1'b0, d_last_tx_q}) &
                     (read_busy_q == 2'b00) & p_done_q[d_buf_q];

  always_comb begin
    row_release = 2'b00;
    row_release[d_buf_q] = d_release;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_active_q   <= 1'b0;
      d_released_q <= 1'b0;
      d_buf_q      <= 1'b0;
      td_valid_q   <= 1'b0;
    end else begin
      if (d_start) begin
        d_active_q   <= 1'b1;
        d_released_q <= 1'b0;
      end else if (d_row_end) begin
        d_active_q <= 1'b0;
        d_buf_q    <= ~d_buf_q;
      end
      if (d_release) begin
        d_released_q <= 1'b1;
      end

      td_valid_q <= win_ready & (ahead_q != '0) & ~td_load;
    end
  end

  always_ff @(posedge clk) begin
    if (d_start) begin
      d_last_tx_q    <= row_last_tx[d_buf_q];
      d_ty_q         <= row_ty[d_buf_q];
      d_first_q      <= row_first[d_buf_q];
      d_parity_q     <= row_parity[d_buf_q];
      d_wcfg_q       <= row_wcfg[d_buf_q];
      d_read_index_q <= '0;
      win_tx_q       <= '0;
    end else begin
      if (d_read) begin
        d_read_index_q <= d_read_index_q + 1'b1;
      end
      if (td_load) begin
        win_tx_q <= win_tx_q + 1'b1;
      end
    end
  end

  // The warp copies the descriptor when it takes it, so the window itself
  // is the descriptor and moves on by one tile at each take.
  logic win_left_gclk, win_self_gclk, win_right_gclk;
  logic d_return_self, d_return_right;

  assign d_return_self  = d_return & read_self_q[1];
  assign d_return_right = d_return & ~read_self_q[1];

  rpu_clock_gate u_cg_left (
    .clk(clk), .enable(td_load | rst), .scan_en(scan_en), .gclk(win_left_gclk)
  );
  rpu_clock_gate u_cg_self (
    .clk(clk), .enable(td_load | d_return_self | rst), .scan_en(scan_en), .gclk(win_self_gclk)
  );
  rpu_clock_gate u_cg_right (
    .clk(clk), .enable(d_return_right | rst), .scan_en(scan_en), .gclk(win_right_gclk)
  );

  always_ff @(posedge win_left_gclk) begin
    win_left_q <= win_self_q;
  end

  always_ff @(posedge win_self_gclk) begin
    win_self_q <= d_return_self ? rd_h : win_right_q;
  end

  always_ff @(posedge win_right_gclk) begin
    win_right_q <= rd_h;
  end

  always_comb begin
    td.h_self         = win_self_q;
    td.h_left         = win_left_q;
    td.h_right        = win_right_q;
    td.left_valid     = win_tx_q != 8'd0;
    td.right_valid    = win_tx_q != d_last_tx_q;
    td.tx             = win_tx_q;
    td.ty             = d_ty_q;
    td.first_of_frame = d_first_q & (win_tx_q == 8'd0);
    td.last_of_row    = win_tx_q == d_last_tx_q;
    td.frame_parity   = d_parity_q;
    td.wcfg           = d_wcfg_q;
  end

  assign td_valid = td_valid_q;

  //--------------------------------------------------------------------------
  // activity
  //--------------------------------------------------------------------------

  logic active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b1;
    end else begin
      active_q <= (p_state_q != P_IDLE) | row_start | d_active_q | d_start | td_valid_q |
                  (in_flight_q != '0) | tile_done | unpin_valid_q | (read_busy_q != '0) |
                  point_valid_q;
    end
  end

  assign active = active_q;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tile_done && in_flight_q == '0))
        else $error("tile done with no tile in flight");
    end
  end
`endif

endmodule
