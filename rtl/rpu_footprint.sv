// The footprint stage runs two walkers over the rows of the homography
// buffer. The prefetch walker reads each homography once, maps the tile's corners and
// the neighbours' seam-band corners through it without the perspective
// divide, and asks the texel cache for every block of each finished box
// under the tile's pin slot. The descriptor walker keeps a window of left,
// self and right homographies and hands tile descriptors to the warp, never
// ahead of the prefetch walker. Slots are released as the warp reports each
// tile done.
module rpu_footprint
  import rpu_pkg::*;
#(
  // Six slots keep the pinned tiles of a one-to-one scene inside seven block
  // columns, one short of the cache's window, so a block that a box missed
  // still finds its entry free. The box margin is in texels, because a block
  // on every side would double the blocks that each tile fetches.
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
    IDLE, FRAME, READ, WAIT, POINTS, SETUP, ISSUE, SHIFT
  } walker_state_t;

  // box of one tile in blocks, inclusive, clamped to the source image
  typedef struct packed {
    logic [7:0] bx_lo;
    logic [7:0] bx_hi;
    logic [7:0] by_lo;
    logic [7:0] by_hi;
  } box_t;

  localparam box_t BOX_EMPTY = '{bx_lo: 8'hff, bx_hi: 8'h00, by_lo: 8'hff, by_hi: 8'h00};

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

  logic       window_read_want;
  logic [7:0] window_read_tx;
  logic       window_read_self;
  logic       prefetch_read_want;
  logic [7:0] prefetch_read_tx;
  logic       read_free;
  logic       window_read;
  logic       prefetch_read;
  logic [1:0] read_busy_q;
  logic [1:0] read_owner_q;
  logic [1:0] read_self_q;
  logic       window_return;
  logic       prefetch_return;
  logic       window_row_q;
  logic       prefetch_row_q;
  walker_state_t prefetch_state_q;

  // The buffer's output register holds the prefetch walker's homography
  // while its points are mapped, so no other read may start until then.
  assign read_free = (read_busy_q == 2'b00) & (prefetch_state_q != WAIT) & (prefetch_state_q != POINTS);
  assign window_read    = read_free & window_read_want;
  assign prefetch_read    = read_free & ~window_read_want & prefetch_read_want;

  assign rd_req = window_read | prefetch_read;
  assign rd_row = window_read ? window_row_q : prefetch_row_q;
  assign rd_tx  = window_read ? window_read_tx : prefetch_read_tx;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy_q  <= '0;
      read_owner_q <= '0;
      read_self_q  <= '0;
    end else begin
      read_busy_q  <= {read_busy_q[0], rd_req};
      read_owner_q <= {read_owner_q[0], window_read};
      read_self_q  <= {read_self_q[0], window_read_self};
    end
  end

  assign window_return = rd_valid & read_owner_q[1];
  assign prefetch_return = rd_valid & ~read_owner_q[1];

  //--------------------------------------------------------------------------
  // prefetch walker
  //--------------------------------------------------------------------------

  logic [1:0] prefetch_done_q;
  logic [7:0] prefetch_last_tx_q;
  logic [7:0] prefetch_index_q;
  logic       prefetch_parity_q;
  logic [2:0] prefetch_seam_q;
  logic [7:0] prefetch_tiles_x_m1_q;
  logic [7:0] prefetch_tiles_y_m1_q;
  logic [3:0] prefetch_point_q;
  logic       prefetch_final_q;
  box_t [2:0] box_q;
  logic       frame_clear;
  logic       row_start;
  logic       issue_fire;
  logic       issue_end;

  logic [7:0] bx_lo_q, bx_hi_q, by_hi_q;
  logic [7:0] bx_q, by_q;

  assign row_start   = (prefetch_state_q == IDLE) & row_valid[prefetch_row_q] & ~prefetch_done_q[prefetch_row_q];
  assign frame_clear = ~|(slot_busy_q & (prefetch_parity_q ? slot_parity_q : ~slot_parity_q)) &
                       ~parity_busy[prefetch_parity_q];
  assign prefetch_read_want = prefetch_state_q == READ;
  assign prefetch_read_tx   = prefetch_index_q;

  assign slot_take       = (prefetch_state_q == SETUP) & (in_flight_q < COUNT_BITS'(SLOTS));
  assign issue_fire    = (prefetch_state_q == ISSUE) & pf_ready;
  assign issue_end     = issue_fire & (bx_q == bx_hi_q) & (by_q == by_hi_q);
  assign tile_prefetched = issue_end;

  // a new frame of this parity replaces the old frame's blocks and source
  assign src_valid  = (prefetch_state_q == FRAME) & frame_clear;
  assign src_parity = prefetch_parity_q;

  logic [26:0] prefetch_base_q;
  logic [10:0] prefetch_stride_q;
  assign src_base   = prefetch_base_q;
  assign src_stride = prefetch_stride_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_state_q <= IDLE;
      prefetch_row_q   <= 1'b0;
      prefetch_done_q  <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (row_release[b]) begin
          prefetch_done_q[b] <= 1'b0;
        end
      end

      unique case (prefetch_state_q)
        IDLE: begin
          if (row_start) begin
            prefetch_state_q <= row_first[prefetch_row_q] ? FRAME : READ;
          end
        end
        FRAME: begin
          if (frame_clear) begin
            prefetch_state_q <= READ;
          end
        end
        READ: begin
          if (prefetch_read) begin
            prefetch_state_q <= WAIT;
          end
        end
        WAIT: begin
          if (prefetch_return) begin
            prefetch_state_q <= POINTS;
          end
        end
        POINTS: begin
          if (prefetch_point_q == 4'd13) begin
            prefetch_state_q <= (prefetch_index_q != 8'd0) ? SETUP : SHIFT;
          end
        end
        SETUP: begin
          if (slot_take) begin
            prefetch_state_q <= ISSUE;
          end
        end
        ISSUE: begin
          if (issue_end) begin
            if (prefetch_final_q) begin
              prefetch_state_q         <= IDLE;
              prefetch_done_q[prefetch_row_q] <= 1'b1;
              prefetch_row_q           <= ~prefetch_row_q;
            end else begin
              prefetch_state_q <= SHIFT;
            end
          end
        end
        SHIFT: begin
          prefetch_state_q <= (prefetch_index_q == prefetch_last_tx_q) ? SETUP : READ;
        end
        default: prefetch_state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      prefetch_last_tx_q <= row_last_tx[prefetch_row_q];
      prefetch_parity_q  <= row_parity[prefetch_row_q];
      prefetch_base_q    <= row_wcfg[prefetch_row_q].src_base;
      prefetch_stride_q  <= row_wcfg[prefetch_row_q].src_stride;
      prefetch_seam_q    <= row_wcfg[prefetch_row_q].seam;
      prefetch_tiles_x_m1_q <= row_wcfg[prefetch_row_q].tiles_x_m1;
      prefetch_tiles_y_m1_q <= row_wcfg[prefetch_row_q].tiles_y_m1;
      prefetch_index_q   <= '0;
      prefetch_final_q   <= 1'b0;
    end else if (prefetch_state_q == SHIFT) begin
      if (prefetch_index_q == prefetch_last_tx_q) begin
        prefetch_final_q <= 1'b1;
      end else begin
        prefetch_index_q <= prefetch_index_q + 1'b1;
      end
    end

    if (prefetch_return) begin
      prefetch_point_q <= '0;
    end else if (prefetch_state_q == POINTS) begin
      prefetch_point_q <= prefetch_point_q + 1'b1;
    end

    if (slot_take) begin
      slot_parity_q[issue_slot_q] <= prefetch_parity_q;
    end
  end

  // Corner k of the homography just read. Columns -S and -1 feed the left
  // tile's right band, 0 and 7 the tile itself, and 8 and 7 + S the right
  // tile's left band, each at rows 0 and 7.
  //
  // The box is only an estimate, so we map at 1/256 texel from terms cut
  // down before the products. The cut loses less than 19/256 texel, and
  // every point is widened by that much, so the box never shrinks.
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
    unique case (prefetch_point_q[3:1])
      3'd0:    point_column = -$signed({2'b00, prefetch_seam_q});
      3'd1:    point_column = -5'sd1;
      3'd2:    point_column = 5'sd0;
      3'd3:    point_column = 5'sd7;
      3'd4:    point_column = 5'sd8;
      default: point_column = 5'sd7 + $signed({2'b00, prefetch_seam_q});
    endcase
    point_box = (prefetch_point_q[3:1] < 3'd2) ? 2'd0 : (prefetch_point_q[3:1] < 3'd4) ? 2'd1 : 2'd2;
    unique case (point_box)
      2'd0:    point_enable = (prefetch_seam_q != 3'd0) & (prefetch_index_q != 8'd0);
      2'd2:    point_enable = (prefetch_seam_q != 3'd0) & (prefetch_index_q != prefetch_last_tx_q);
      default: point_enable = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
      point_valid_q   <= 1'b0;
    end else begin
      product_valid_q <= (prefetch_state_q == POINTS) & (prefetch_point_q < 4'd12) & point_enable;
      point_valid_q   <= product_valid_q;
    end

    product_box_q <= point_box;
    base_x_q      <= $signed(rd_h[2][23:2]);
    base_y_q      <= $signed(rd_h[5][23:2]);
    column_x_q    <= 17'($signed(rd_h[0][23:12])) * 17'(point_column);
    column_y_q    <= 17'($signed(rd_h[3][23:12])) * 17'(point_column);
    row_select_q  <= prefetch_point_q[0];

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

  // Each point is widened by the cut, the second tap and the margin, and
  // clamped to the source image, before it joins its box. Widening and
  // clamping never decrease, so the box of clamped blocks is the clamped
  // box of the points, and the box needs only block bits.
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

  logic [7:0] point_bx_lo, point_bx_hi, point_by_lo, point_by_hi;

  always_comb begin
    point_bx_lo = block_clamp(24'(point_x_q) - 24'(LOW_WIDEN), prefetch_tiles_x_m1_q);
    point_bx_hi = block_clamp(24'(point_x_q) + 24'(HIGH_WIDEN), prefetch_tiles_x_m1_q);
    point_by_lo = block_clamp(24'(point_y_q) - 24'(LOW_WIDEN), prefetch_tiles_y_m1_q);
    point_by_hi = block_clamp(24'(point_y_q) + 24'(HIGH_WIDEN), prefetch_tiles_y_m1_q);
  end

  always_ff @(posedge clk) begin
    if (prefetch_state_q == IDLE) begin
      box_q <= {BOX_EMPTY, BOX_EMPTY, BOX_EMPTY};
    end else if (prefetch_state_q == SHIFT) begin
      box_q <= {BOX_EMPTY, box_q[2], box_q[1]};
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (point_valid_q && point_box_q == 2'(b)) begin
          if (point_bx_lo < box_q[b].bx_lo) box_q[b].bx_lo <= point_bx_lo;
          if (point_bx_hi > box_q[b].bx_hi) box_q[b].bx_hi <= point_bx_hi;
          if (point_by_lo < box_q[b].by_lo) box_q[b].by_lo <= point_by_lo;
          if (point_by_hi > box_q[b].by_hi) box_q[b].by_hi <= point_by_hi;
        end
      end
    end
  end

  // blocks of the finished box, cut to the conflict-free window of 8 x 4 blocks
  logic [7:0] box_bx_lo, box_bx_hi, box_by_lo, box_by_hi;

  always_comb begin
    box_bx_lo = box_q[0].bx_lo;
    box_bx_hi = box_q[0].bx_hi;
    box_by_lo = box_q[0].by_lo;
    box_by_hi = box_q[0].by_hi;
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
    end else if (issue_fire) begin
      if (bx_q == bx_hi_q) begin
        bx_q <= bx_lo_q;
        by_q <= by_q + 1'b1;
      end else begin
        bx_q <= bx_q + 1'b1;
      end
    end
  end

  assign pf_valid  = prefetch_state_q == ISSUE;
  assign pf_bx     = bx_q;
  assign pf_by     = by_q;
  assign pf_parity = prefetch_parity_q;
  assign pf_slot   = issue_slot_q;

  //--------------------------------------------------------------------------
  // descriptor walker
  //--------------------------------------------------------------------------

  logic        window_active_q;
  logic        window_released_q;
  logic [7:0]  window_last_tx_q;
  logic [7:0]  window_ty_q;
  logic        window_first_q;
  logic        window_parity_q;
  warp_cfg_t   window_wcfg_q;
  logic [8:0]  window_read_index_q;
  logic [7:0]  window_tx_q;
  logic        window_ready;
  logic [8:0]  read_limit;
  logic        window_start;
  logic        window_release;
  logic        window_row_end;
  logic        td_valid_q;
  homography_t window_left_q;
  homography_t window_self_q;
  homography_t window_right_q;

  assign window_start    = ~window_active_q & row_valid[window_row_q];
  assign read_limit = ({1'b0, window_tx_q} + 9'd1 < {1'b0, window_last_tx_q}) ?
                      {1'b0, window_tx_q} + 9'd1 : {1'b0, window_last_tx_q};
  assign window_read_want = window_active_q & (window_read_index_q <= read_limit);
  assign window_read_tx   = window_read_index_q[7:0];
  assign window_read_self = window_read_index_q == {1'b0, window_tx_q};
  assign window_ready   = window_active_q & ~window_read_want & (read_busy_q == 2'b00);

  assign td_load   = td_valid_q & td_ready;
  assign window_row_end = td_load & (window_tx_q == window_last_tx_q);
  assign window_release = window_active_q & ~window_released_q & (window_read_index_q > {1'b0, window_last_tx_q}) &
                     (read_busy_q == 2'b00) & prefetch_done_q[window_row_q];

  always_comb begin
    row_release = 2'b00;
    row_release[window_row_q] = window_release;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_active_q   <= 1'b0;
      window_released_q <= 1'b0;
      window_row_q      <= 1'b0;
      td_valid_q   <= 1'b0;
    end else begin
      if (window_start) begin
        window_active_q   <= 1'b1;
        window_released_q <= 1'b0;
      end else if (window_row_end) begin
        window_active_q <= 1'b0;
        window_row_q    <= ~window_row_q;
      end
      if (window_release) begin
        window_released_q <= 1'b1;
      end

      td_valid_q <= window_ready & (ahead_q != '0) & ~td_load;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      window_last_tx_q    <= row_last_tx[window_row_q];
      window_ty_q         <= row_ty[window_row_q];
      window_first_q      <= row_first[window_row_q];
      window_parity_q     <= row_parity[window_row_q];
      window_wcfg_q       <= row_wcfg[window_row_q];
      window_read_index_q <= '0;
      window_tx_q       <= '0;
    end else begin
      if (window_read) begin
        window_read_index_q <= window_read_index_q + 1'b1;
      end
      if (td_load) begin
        window_tx_q <= window_tx_q + 1'b1;
      end
    end
  end

  // The warp copies the descriptor when it takes it, so the window itself
  // is the descriptor and moves on by one tile at each take.
  logic left_gclk, self_gclk, right_gclk;
  logic window_return_self, window_return_right;

  assign window_return_self  = window_return & read_self_q[1];
  assign window_return_right = window_return & ~read_self_q[1];

  rpu_clock_gate u_cg_left (
    .clk(clk), .enable(td_load | rst), .scan_en(scan_en), .gclk(left_gclk)
  );
  rpu_clock_gate u_cg_self (
    .clk(clk), .enable(td_load | window_return_self | rst), .scan_en(scan_en), .gclk(self_gclk)
  );
  rpu_clock_gate u_cg_right (
    .clk(clk), .enable(window_return_right | rst), .scan_en(scan_en), .gclk(right_gclk)
  );

  always_ff @(posedge left_gclk) begin
    window_left_q <= window_self_q;
  end

  always_ff @(posedge self_gclk) begin
    window_self_q <= window_return_self ? rd_h : window_right_q;
  end

  always_ff @(posedge right_gclk) begin
    window_right_q <= rd_h;
  end

  always_comb begin
    td.h_self         = window_self_q;
    td.h_left         = window_left_q;
    td.h_right        = window_right_q;
    td.left_valid     = window_tx_q != 8'd0;
    td.right_valid    = window_tx_q != window_last_tx_q;
    td.tx             = window_tx_q;
    td.ty             = window_ty_q;
    td.first_of_frame = window_first_q & (window_tx_q == 8'd0);
    td.last_of_row    = window_tx_q == window_last_tx_q;
    td.frame_parity   = window_parity_q;
    td.wcfg           = window_wcfg_q;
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
      active_q <= (prefetch_state_q != IDLE) | row_start | window_active_q | window_start | td_valid_q |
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
