// Warp lane: one output pixel a cycle through its tile's homography
//
// A tile descriptor is taken when the previous tile's last pixel is mapped, and its 64
// pixels are mapped row by row. The primary lane maps every pixel through the tile's
// own homography, the secondary lane maps seam band pixels through the neighbour's,
// and the two meet in the blend, which issues one 2 x 2 texel request per pixel. The
// lane from the mappers to the request queue advances as one, on a registered enable
// that drops when the request queue is about to fill, so tex_req_ready never reaches
// the pipeline registers in the cycle it changes.
module rpu_warp
  import rpu_pkg::*;
#(
  parameter int CREDITS = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // tile descriptors
  input  logic td_valid,
  output logic td_ready,
  // The lane has no use for the tile's column.
  /* verilator lint_off UNUSEDSIGNAL */
  input  tile_desc_t td,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic tile_done,

  // texel cache
  output logic tex_req_valid,
  input  logic tex_req_ready,
  output texel_req_t tex_req,
  input  logic tex_rsp_valid,
  input  texel_quad_t tex_rsp,

  // pixel stream
  output logic pix_tvalid,
  input  logic pix_tready,
  output logic [31:0] pix_tdata,
  output logic pix_tlast,
  output logic pix_tuser,
  output logic frame_done,

  output logic active
);

  localparam int BLEND_STAGE = 7;

  typedef struct packed {
    logic [2:0] seam;
    logic left_valid;
    logic right_valid;
    logic first_of_frame;
    logic last_of_row;
    logic last_of_frame;
  } tile_t;

  typedef struct packed {
    logic [7:0] tiles_x_m1;
    logic [7:0] tiles_y_m1;
    logic frame_parity;
  } bounds_t;

  typedef struct packed {
    logic last_of_tile;
    logic last_of_frame;
    logic last_of_row;
    logic first_of_frame;
  } pixel_flags_t;

  typedef struct packed {
    logic band;
    logic [4:0] weight;
    logic slot;
    pixel_flags_t flags;
  } pixel_ctl_t;

  // The second taps are held as steps from the first and added back at the output.
  typedef struct packed {
    logic [10:0] tap_x;
    logic [10:0] tap_y;
    logic step_x;
    logic step_y;
    logic frame_parity;
    logic [4:0] fraction_x;
    logic [4:0] fraction_y;
    pixel_flags_t flags;
  } request_t;

  logic advance;

  // tile sequencing
  logic tile_busy;
  logic [5:0] next_pixel;
  logic [5:0] pixel;
  logic start;
  logic emit;
  tile_t tile_q;
  tile_t tile_now;
  logic slot_q;
  logic slot_now;
  bounds_t bounds_q [2];

  assign td_ready = advance && !tile_busy;
  assign start = td_ready && td_valid;
  assign emit = start || (advance && tile_busy);
  assign pixel = tile_busy ? next_pixel : 6'd0;
  assign slot_now = start ? !slot_q : slot_q;

  always_comb begin
    tile_now = tile_q;
    if (start) begin
      tile_now.seam = td.wcfg.seam;
      tile_now.left_valid = td.left_valid;
      tile_now.right_valid = td.right_valid;
      tile_now.first_of_frame = td.first_of_frame;
      tile_now.last_of_row = td.last_of_row;
      tile_now.last_of_frame = td.last_of_row && td.ty == td.wcfg.tiles_y_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_busy <= 1'b0;
      next_pixel <= '0;
      slot_q <= 1'b0;
      tile_q <= '0;
    end else if (emit) begin
      tile_busy <= pixel != 6'd63;
      next_pixel <= pixel + 6'd1;
      slot_q <= slot_now;
      tile_q <= tile_now;
    end
  end

  // The clamp bounds of a tile sit in one of two slots, named by each pixel, so the
  // next tile can start while the last pixels of this one are still in the lane.
  always_ff @(posedge clk) begin
    if (start) begin
      bounds_q[slot_now] <= '{
        tiles_x_m1: td.wcfg.tiles_x_m1,
        tiles_y_m1: td.wcfg.tiles_y_m1,
        frame_parity: td.frame_parity
      };
    end
  end

  // pixel control
  logic band_now;
  logic [4:0] weight_now;
  pixel_ctl_t ctl_now;
  logic secondary_tile;

  assign ctl_now.band = band_now;
  assign ctl_now.weight = weight_now;
  assign ctl_now.slot = slot_now;
  assign ctl_now.flags.first_of_frame = tile_now.first_of_frame && pixel == 6'd0;
  assign ctl_now.flags.last_of_row = tile_now.last_of_row && pixel == 6'd63;
  assign ctl_now.flags.last_of_frame = tile_now.last_of_frame && pixel == 6'd63;
  assign ctl_now.flags.last_of_tile = pixel == 6'd63;

  assign secondary_tile = tile_now.seam != 3'd0 && (tile_now.left_valid || tile_now.right_valid);

  // stage valids and clocks
  logic [BLEND_STAGE:0] valid_q;
  pixel_ctl_t ctl_q [BLEND_STAGE+1];
  logic [BLEND_STAGE:0] stage_clk;
  logic [BLEND_STAGE-1:1] secondary_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[BLEND_STAGE-1:0], emit};
    end
  end

  rpu_clock_gate u_cg_stage0 (
    .clk(clk),
    .enable(rst | emit),
    .scan_en(scan_en),
    .gclk(stage_clk[0])
  );

  for (genvar s = 1; s <= BLEND_STAGE; s++) begin : g_stage
    rpu_clock_gate u_cg (
      .clk(clk),
      .enable(rst | (advance & valid_q[s-1])),
      .scan_en(scan_en),
      .gclk(stage_clk[s])
    );

    pixel_ctl_t ctl_stage_q;

    always_ff @(posedge stage_clk[s]) begin
      ctl_stage_q <= ctl_q[s-1];
    end

    assign ctl_q[s] = ctl_stage_q;
  end

  for (genvar s = 1; s < BLEND_STAGE; s++) begin : g_secondary_stage
    rpu_clock_gate u_cg (
      .clk(clk),
      .enable(rst | (advance & valid_q[s-1] & ctl_q[s-1].band)),
      .scan_en(scan_en),
      .gclk(secondary_clk[s])
    );
  end

  pixel_ctl_t ctl_first_q;

  always_ff @(posedge stage_clk[0]) begin
    ctl_first_q <= ctl_now;
  end

  assign ctl_q[0] = ctl_first_q;

  // primary lane
  logic signed [26:0] primary_x;
  logic signed [26:0] primary_y;
  logic signed [28:0] primary_w;
  logic [23:0] primary_y0;
  logic [23:0] primary_y1;
  logic signed [19:0] primary_xs;
  logic signed [19:0] primary_ys;

  rpu_warp_mapper #(
    .SPLIT(1'b0),
    .FIRST_COLUMN(0)
  ) u_primary_mapper (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step(emit),
    .start(start),
    .column(pixel[2:0]),
    .h_first(td.h_self),
    .h_second(td.h_self),
    .x_narrow(primary_x),
    .y_narrow(primary_y),
    .w_offset(primary_w),
    .y0(primary_y0)
  );

  rpu_warp_recip u_primary_recip (
    .stage_clk(stage_clk[4:1]),
    .w_offset(primary_w),
    .y0(primary_y0),
    .y1(primary_y1)
  );

  rpu_warp_project u_primary_project (
    .stage_clk(stage_clk[6:1]),
    .x_narrow(primary_x),
    .y_narrow(primary_y),
    .y1(primary_y1),
    .xs(primary_xs),
    .ys(primary_ys)
  );

  // secondary lane, left band on columns 0 to 3 and right band on 4 to 7
  logic signed [26:0] secondary_x;
  logic signed [26:0] secondary_y;
  logic signed [28:0] secondary_w;
  logic [23:0] secondary_y0;
  logic [23:0] secondary_y1;
  logic signed [19:0] secondary_xs;
  logic signed [19:0] secondary_ys;

  rpu_warp_mapper #(
    .SPLIT(1'b1),
    .FIRST_COLUMN(8),
    .SECOND_COLUMN(-4)
  ) u_secondary_mapper (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step(emit & secondary_tile),
    .start(start),
    .column(pixel[2:0]),
    .h_first(td.h_left),
    .h_second(td.h_right),
    .x_narrow(secondary_x),
    .y_narrow(secondary_y),
    .w_offset(secondary_w),
    .y0(secondary_y0)
  );

  rpu_warp_recip u_secondary_recip (
    .stage_clk(secondary_clk[4:1]),
    .w_offset(secondary_w),
    .y0(secondary_y0),
    .y1(secondary_y1)
  );

  rpu_warp_project u_secondary_project (
    .stage_clk(secondary_clk[6:1]),
    .x_narrow(secondary_x),
    .y_narrow(secondary_y),
    .y1(secondary_y1),
    .xs(secondary_xs),
    .ys(secondary_ys)
  );

  // seam blend and footprint
  bounds_t bounds;
  request_t request_in;

  assign bounds = bounds_q[ctl_q[BLEND_STAGE].slot];

  rpu_seam_blend u_blend (
    .column(pixel[2:0]),
    .seam(tile_now.seam),
    .left_valid(tile_now.left_valid),
    .right_valid(tile_now.right_valid),
    .in_band(band_now),
    .weight(weight_now),
    .blend_clk(stage_clk[BLEND_STAGE]),
    .band(ctl_q[BLEND_STAGE-1].band),
    .band_weight(ctl_q[BLEND_STAGE-1].weight),
    .xs(primary_xs),
    .ys(primary_ys),
    .xs_neighbour(secondary_xs),
    .ys_neighbour(secondary_ys),
    .tiles_x_m1(bounds.tiles_x_m1),
    .tiles_y_m1(bounds.tiles_y_m1),
    .tap_x(request_in.tap_x),
    .tap_y(request_in.tap_y),
    .step_x(request_in.step_x),
    .step_y(request_in.step_y),
    .fraction_x(request_in.fraction_x),
    .fraction_y(request_in.fraction_y)
  );

  assign request_in.frame_parity = bounds.frame_parity;
  assign request_in.flags = ctl_q[BLEND_STAGE].flags;

  // request queue
  //
  // Two entries let advance be a register: it drops once the queue holds one request
  // that was not taken, and the stage behind it still has room for one more.
  request_t request_q [2];
  request_t request_out;
  logic request_head;
  logic request_tail;
  logic [1:0] requests;
  logic [1:0] requests_next;
  logic push;
  logic issue;
  logic credit;

  assign push = advance && valid_q[BLEND_STAGE];
  assign tex_req_valid = requests != 2'd0 && credit;
  assign issue = tex_req_valid && tex_req_ready;
  assign request_out = request_q[request_head];
  assign tex_req = '{
    x0: request_out.tap_x,
    x1: request_out.tap_x + 11'(request_out.step_x),
    y0: request_out.tap_y,
    y1: request_out.tap_y + 11'(request_out.step_y),
    frame_parity: request_out.frame_parity
  };
  assign requests_next = requests + 2'(push) - 2'(issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_head <= 1'b0;
      request_tail <= 1'b0;
      requests <= '0;
      advance <= 1'b0;
      request_q[0] <= '0;
      request_q[1] <= '0;
    end else begin
      if (push) begin
        request_q[request_tail] <= request_in;
        request_tail <= !request_tail;
      end
      if (issue) begin
        request_head <= !request_head;
      end
      requests <= requests_next;
      advance <= requests_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= issue && request_out.flags.last_of_tile;
    end
  end

  // filter and pixel port
  //
  // The port's queue also holds the fractions and flags of the requests waiting for
  // their texels.
  logic filtered_valid;
  logic [29:0] filtered_pixel;
  logic [9:0] head_fractions;
  logic port_busy;

  rpu_bilinear u_bilinear (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(tex_rsp_valid),
    .taps(tex_rsp),
    .fraction_x(head_fractions[9:5]),
    .fraction_y(head_fractions[4:0]),
    .out_valid(filtered_valid),
    .pixel(filtered_pixel)
  );

  rpu_pixel_port #(
    .DEPTH(CREDITS)
  ) u_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue(issue),
    .issue_fractions({request_out.fraction_x, request_out.fraction_y}),
    .issue_flags(request_out.flags[2:0]),
    .credit(credit),
    .taps_valid(tex_rsp_valid),
    .head_fractions(head_fractions),
    .in_valid(filtered_valid),
    .in_pixel(filtered_pixel),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .frame_done(frame_done),
    .busy(port_busy)
  );

  // The take of a descriptor counts as work. td_valid drops at that edge, and an idle
  // lane would otherwise close its root gate with the tile started.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= start || tile_busy || valid_q != '0 || requests != 2'd0 || tile_done || port_busy;
    end
  end

endmodule
