// Unit testbench of the homography buffer, footprint stage and texel cache
`timescale 1ns / 1ps

module cache_tb;
  import rpu_pkg::*;

  localparam int LATENCY = 64;
  localparam int MAX_BURSTS = 20;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // test selection
  string test_name;
  int    seed;
  bit    random_stalls;
  bit    error_rows;
  int    failures = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("%0t ERROR %s", $time, message);
    if (failures >= 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  //--------------------------------------------------------------------------
  // units under test
  //--------------------------------------------------------------------------

  logic        th_valid, th_ready;
  tile_h_t     th;
  logic        rd_req, rd_row, rd_valid;
  logic [7:0]  rd_tx;
  homography_t rd_h;
  logic [1:0]  row_valid, row_first, row_parity, row_release;
  logic [1:0][7:0] row_last_tx, row_ty;
  warp_cfg_t [1:0] row_wcfg;
  logic        td_valid, td_ready, tile_done;
  tile_desc_t  td;
  logic        pf_valid, pf_ready, pf_parity, unpin_valid;
  logic [7:0]  pf_bx, pf_by;
  logic [2:0]  pf_slot, unpin_slot;
  logic        src_valid, src_parity;
  logic [26:0] src_base;
  logic [10:0] src_stride;
  logic [1:0]  parity_busy;
  logic        tex_req_valid, tex_req_ready, tex_rsp_valid;
  texel_req_t  tex_req;
  texel_quad_t tex_rsp;
  logic        tex_arvalid, tex_arready, tex_rvalid, tex_rready, tex_rlast;
  logic [31:0] tex_araddr;
  logic [7:0]  tex_arlen;
  logic [2:0]  tex_arsize;
  logic [1:0]  tex_arburst, tex_rresp;
  logic [127:0] tex_rdata;
  logic        axi_err, reads_outstanding;
  logic        hbuf_active, foot_active, cache_active;
  logic        fetch_clk;

  // the three units share one root clock gate, opened as at the top level
  rpu_clock_gate u_cg_fetch (
    .clk(clk),
    .enable(hbuf_active | foot_active | cache_active | th_valid | tex_req_valid | tile_done |
            rst),
    .scan_en(scan_en),
    .gclk(fetch_clk)
  );

  rpu_hbuf u_hbuf (
    .clk(fetch_clk), .rst(rst), .scan_en(scan_en),
    .th_valid(th_valid), .th_ready(th_ready), .th(th),
    .rd_req(rd_req), .rd_row(rd_row), .rd_tx(rd_tx), .rd_valid(rd_valid), .rd_h(rd_h),
    .row_valid(row_valid), .row_last_tx(row_last_tx), .row_ty(row_ty),
    .row_first(row_first), .row_parity(row_parity), .row_wcfg(row_wcfg),
    .row_release(row_release), .active(hbuf_active)
  );

  rpu_footprint u_foot (
    .clk(fetch_clk), .rst(rst), .scan_en(scan_en),
    .rd_req(rd_req), .rd_row(rd_row), .rd_tx(rd_tx), .rd_valid(rd_valid), .rd_h(rd_h),
    .row_valid(row_valid), .row_last_tx(row_last_tx), .row_ty(row_ty),
    .row_first(row_first), .row_parity(row_parity), .row_wcfg(row_wcfg),
    .row_release(row_release),
    .td_valid(td_valid), .td_ready(td_ready), .td(td), .tile_done(tile_done),
    .pf_valid(pf_valid), .pf_ready(pf_ready), .pf_bx(pf_bx), .pf_by(pf_by),
    .pf_parity(pf_parity), .pf_slot(pf_slot),
    .unpin_valid(unpin_valid), .unpin_slot(unpin_slot),
    .src_valid(src_valid), .src_parity(src_parity), .src_base(src_base),
    .src_stride(src_stride), .parity_busy(parity_busy), .active(foot_active)
  );

  rpu_texel_cache u_cache (
    .clk(fetch_clk), .rst(rst), .scan_en(scan_en),
    .tex_req_valid(tex_req_valid), .tex_req_ready(tex_req_ready), .tex_req(tex_req),
    .tex_rsp_valid(tex_rsp_valid), .tex_rsp(tex_rsp),
    .pf_valid(pf_valid), .pf_ready(pf_ready), .pf_bx(pf_bx), .pf_by(pf_by),
    .pf_parity(pf_parity), .pf_slot(pf_slot),
    .unpin_valid(unpin_valid), .unpin_slot(unpin_slot),
    .src_valid(src_valid), .src_parity(src_parity), .src_base(src_base),
    .src_stride(src_stride), .parity_busy(parity_busy),
    .tex_arvalid(tex_arvalid), .tex_arready(tex_arready), .tex_araddr(tex_araddr),
    .tex_arlen(tex_arlen), .tex_arsize(tex_arsize), .tex_arburst(tex_arburst),
    .tex_rvalid(tex_rvalid), .tex_rready(tex_rready), .tex_rdata(tex_rdata),
    .tex_rresp(tex_rresp), .tex_rlast(tex_rlast),
    .axi_err(axi_err), .reads_outstanding(reads_outstanding), .active(cache_active)
  );

  //--------------------------------------------------------------------------
  // texel memory
  //--------------------------------------------------------------------------

  function automatic logic [31:0] texel_at(input logic [31:0] byte_addr);
    logic [31:0] h;
    h = (byte_addr >> 2) * 32'h9e3779b1;
    return h ^ (h >> 15) ^ 32'h5a5a0000;
  endfunction

  // block rows that answer with SLVERR in the error test
  function automatic bit row_errs(input logic [31:0] byte_addr);
    return error_rows && ((((byte_addr >> 5) * 32'h2545f491) >> 27) == 5'd3);
  endfunction

  typedef struct {
    logic [31:0] addr;
    longint      due;
  } burst_t;

  burst_t bursts[$];
  int     beat_index = 0;
  int     error_beats = 0;
  int     error_events = 0;
  int     outstanding = 0;

  always @(posedge clk) begin
    if (rst) begin
      tex_arready <= 1'b0;
      tex_rvalid  <= 1'b0;
      bursts.delete();
      beat_index = 0;
      outstanding = 0;
    end else begin
      // address channel
      if (tex_arvalid && tex_arready) begin
        if (tex_arlen != 8'd1 || tex_arsize != 3'd4 || tex_arburst != 2'b01 ||
            tex_araddr[4:0] != 5'd0) begin
          fail($sformatf("bad burst %h len %0d size %0d burst %0d", tex_araddr, tex_arlen,
                         tex_arsize, tex_arburst));
        end
        bursts.push_back('{addr: tex_araddr, due: cycle + LATENCY});
        outstanding++;
        if (outstanding > MAX_BURSTS) begin
          fail($sformatf("%0d bursts outstanding", outstanding));
        end
      end
      tex_arready <= random_stalls ? ($urandom_range(3) != 0) : 1'b1;

      // data channel, in order
      if (tex_rvalid && tex_rready) begin
        if (tex_rresp != 2'b00) begin
          error_beats++;
        end
        if (beat_index == 1) begin
          void'(bursts.pop_front());
          outstanding--;
          beat_index = 0;
        end else begin
          beat_index = 1;
        end
      end
      if (!(tex_rvalid && !tex_rready)) begin
        if (bursts.size() != 0 && bursts[0].due <= cycle &&
            (!random_stalls || $urandom_range(4) != 0)) begin
          logic [31:0] beat_addr;
          beat_addr = bursts[0].addr + 32'(beat_index * 16);
          tex_rvalid <= 1'b1;
          tex_rlast  <= beat_index == 1;
          tex_rresp  <= row_errs(bursts[0].addr) ? 2'b10 : 2'b00;
          for (int t = 0; t < 4; t++) begin
            tex_rdata[32*t +: 32] <= texel_at(beat_addr + 32'(4 * t));
          end
        end else begin
          tex_rvalid <= 1'b0;
          tex_rdata  <= 'x;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && axi_err) begin
      error_events++;
    end
  end

  // control outputs are known after reset, and the texel port is quiet in it
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (!rst) begin
      if ($isunknown({th_ready, rd_req, row_valid, td_valid, pf_valid, unpin_valid, src_valid,
                      tex_req_ready, tex_rsp_valid, tex_arvalid, tex_rready, axi_err,
                      reads_outstanding, hbuf_active, foot_active, cache_active})) begin
        fail("a control output is unknown after reset");
      end
    end else if (rst_seen) begin
      if (tex_arvalid !== 1'b0 || tex_rready !== 1'b0 || td_valid !== 1'b0 ||
          tex_rsp_valid !== 1'b0) begin
        fail("texel port or descriptor active during reset");
      end
    end
  end

  //--------------------------------------------------------------------------
  // frames of tiles and their homographies
  //--------------------------------------------------------------------------

  typedef struct {
    int          tiles_x;
    int          tiles_y;
    int          seam;
    logic [26:0] base;
    logic [10:0] stride;
    real         shift_x;
    real         shift_y;
    real         jitter;
    real         scale_x;
    real         scale_y;
    real         perspective;
    int          conflict_tx;
  } frame_t;

  frame_t  frames[$];
  tile_h_t tiles[$];

  function automatic logic [23:0] fixed(input real value, input int bits);
    return 24'($rtoi(value * (2.0 ** bits)));
  endfunction

  function automatic void add_frame(input frame_t f);
    warp_cfg_t cfg;
    cfg.tiles_x_m1 = 8'(f.tiles_x - 1);
    cfg.tiles_y_m1 = 8'(f.tiles_y - 1);
    cfg.seam       = 3'(f.seam);
    cfg.src_base   = f.base;
    cfg.src_stride = f.stride;
    frames.push_back(f);
    for (int ty = 0; ty < f.tiles_y; ty++) begin
      for (int tx = 0; tx < f.tiles_x; tx++) begin
        tile_h_t t;
        real sx, sy, ox, oy, shear;
        sx = f.scale_x;
        sy = f.scale_y;
        shear = 0.0;
        ox = f.shift_x + f.jitter * ($itor($urandom_range(2000)) / 1000.0 - 1.0);
        oy = f.shift_y + f.jitter * ($itor($urandom_range(2000)) / 1000.0 - 1.0);
        if (f.jitter > 0.0) begin
          shear = 0.02 * ($itor($urandom_range(2000)) / 1000.0 - 1.0);
        end
        if (tx == f.conflict_tx) begin
          // this tile's own footprint is wider and taller than the window
          sx = 12.0;
          sy = 6.0;
        end
        t.h = '0;
        t.h[0] = fixed(sx, 20);
        t.h[1] = fixed(shear, 20);
        t.h[2] = fixed(8.0 * tx + ox, 10);
        t.h[3] = fixed(-shear, 20);
        t.h[4] = fixed(sy, 20);
        t.h[5] = fixed(8.0 * ty + oy, 10);
        t.h[6] = fixed(f.perspective * ($itor($urandom_range(2000)) / 1000.0 - 1.0), 30);
        t.h[7] = fixed(f.perspective * ($itor($urandom_range(2000)) / 1000.0 - 1.0), 30);
        t.tx = 8'(tx);
        t.ty = 8'(ty);
        t.first_of_frame = (tx == 0) && (ty == 0);
        t.last_of_row = tx == f.tiles_x - 1;
        t.wcfg = cfg;
        tiles.push_back(t);
      end
    end
  endfunction

  // Solve engine side. With random stalls, each frame after the first waits
  // until the units have gone idle and their clock has stopped.
  int tiles_sent = 0;
  int restart_tile = 0;
  int idle_cycles = 0;
  int gated_cycles = 0;
  bit all_idle;

  assign all_idle = !hbuf_active && !foot_active && !cache_active;

  always @(posedge clk) begin
    idle_cycles <= all_idle ? idle_cycles + 1 : 0;
    if (!rst && !(u_cg_fetch.enable)) begin
      gated_cycles <= gated_cycles + 1;
    end
  end

  // With +solve_ii=N a tile leaves the solve engine at most every N cycles,
  // and a row's first tile 2N cycles after the row before. The smooth run
  // takes 60, the engine's rate.
  int solve_ii = 0;
  int solve_wait = 0;

  always @(posedge clk) begin
    if (rst) begin
      th_valid <= 1'b0;
      solve_wait = 0;
    end else begin
      if (solve_wait > 0) begin
        solve_wait--;
      end
      if (th_valid && th_ready) begin
        tiles_sent++;
        solve_wait = th.last_of_row ? 2 * solve_ii : solve_ii;
      end
      if (!th_valid || th_ready) begin
        if (tiles_sent < tiles.size() && solve_wait == 0 &&
            (!random_stalls || $urandom_range(2) != 0) &&
            !(random_stalls && tiles[tiles_sent].first_of_frame && tiles_sent != restart_tile &&
              idle_cycles < 20)) begin
          th_valid <= 1'b1;
          th       <= tiles[tiles_sent];
        end else begin
          th_valid <= 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // warp side, one bilinear footprint a cycle, checked in order
  //--------------------------------------------------------------------------

  tile_desc_t descs[$];
  int         pixel = 0;
  int         tiles_taken = 0;
  int         tiles_done = 0;
  int         requests = 0;
  int         responses = 0;
  longint     first_request = -1;
  longint     last_request = 0;
  texel_quad_t expected[$];

  // source texel, floored, with the perspective divide that the footprint
  // stage leaves out
  function automatic longint map_coord(input homography_t h, input int column, input int row,
                                       input bit y_axis);
    longint value, w;
    if (!y_axis) begin
      value = (longint'($signed(h[2])) <<< 10) + longint'($signed(h[0])) * column +
              longint'($signed(h[1])) * row;
    end else begin
      value = (longint'($signed(h[5])) <<< 10) + longint'($signed(h[3])) * column +
              longint'($signed(h[4])) * row;
    end
    w = (longint'(1) <<< 30) + longint'($signed(h[6])) * column + longint'($signed(h[7])) * row;
    value = value <<< 10;
    if (value < 0) begin
      return -((-value + w - 1) / w);
    end
    return value / w;
  endfunction

  function automatic int clamp(input longint value, input int limit);
    if (value < 0) return 0;
    if (value > limit) return limit;
    return int'(value);
  endfunction

  function automatic texel_req_t pixel_request(input tile_desc_t d, input int index);
    texel_req_t request;
    int c, r, seam;
    longint x, y;
    c = index % 8;
    r = index / 8;
    seam = int'(d.wcfg.seam);
    x = map_coord(d.h_self, c, r, 1'b0);
    y = map_coord(d.h_self, c, r, 1'b1);
    if (c < seam && d.left_valid) begin
      x = (x + map_coord(d.h_left, c + 8, r, 1'b0)) >>> 1;
      y = (y + map_coord(d.h_left, c + 8, r, 1'b1)) >>> 1;
    end else if (7 - c < seam && d.right_valid) begin
      x = (x + map_coord(d.h_right, c - 8, r, 1'b0)) >>> 1;
      y = (y + map_coord(d.h_right, c - 8, r, 1'b1)) >>> 1;
    end
    request.x0 = 11'(clamp(x, 8 * (int'(d.wcfg.tiles_x_m1) + 1) - 1));
    request.x1 = 11'(clamp(x + 1, 8 * (int'(d.wcfg.tiles_x_m1) + 1) - 1));
    request.y0 = 11'(clamp(y, 8 * (int'(d.wcfg.tiles_y_m1) + 1) - 1));
    request.y1 = 11'(clamp(y + 1, 8 * (int'(d.wcfg.tiles_y_m1) + 1) - 1));
    request.frame_parity = d.frame_parity;
    return request;
  endfunction

  function automatic logic [31:0] expected_texel(input warp_cfg_t cfg, input int x, input int y);
    logic [31:0] row_addr;
    row_addr = {cfg.src_base, 5'b0} + 32'(y) * {21'b0, cfg.src_stride, 5'b0} +
               32'((x >> 3) * 32);
    if (row_errs(row_addr)) begin
      return '0;
    end
    return texel_at(row_addr + 32'((x & 7) * 4));
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      td_ready      <= 1'b0;
      tex_req_valid <= 1'b0;
      tile_done     <= 1'b0;
      descs.delete();
      expected.delete();
      pixel = 0;
    end else begin
      tile_done <= 1'b0;
      if (td_valid && td_ready) begin
        descs.push_back(td);
        tiles_taken++;
      end
      td_ready <= descs.size() < 2 && (!random_stalls || $urandom_range(7) != 0);

      if (tex_req_valid && tex_req_ready) begin
        texel_quad_t quad;
        quad[0] = expected_texel(descs[0].wcfg, int'(tex_req.x0), int'(tex_req.y0));
        quad[1] = expected_texel(descs[0].wcfg, int'(tex_req.x1), int'(tex_req.y0));
        quad[2] = expected_texel(descs[0].wcfg, int'(tex_req.x0), int'(tex_req.y1));
        quad[3] = expected_texel(descs[0].wcfg, int'(tex_req.x1), int'(tex_req.y1));
        expected.push_back(quad);
        requests++;
        last_request = cycle;
        if (first_request < 0) begin
          first_request = cycle;
        end
        pixel++;
        if (pixel == 64) begin
          pixel = 0;
          tile_done <= 1'b1;
          tiles_done++;
          void'(descs.pop_front());
        end
      end

      if (!tex_req_valid || tex_req_ready) begin
        if (descs.size() > 0 && (!random_stalls || $urandom_range(9) != 0)) begin
          tex_req_valid <= 1'b1;
          tex_req       <= pixel_request(descs[0], pixel);
        end else begin
          tex_req_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && tex_rsp_valid) begin
      if (expected.size() == 0) begin
        fail("texel response with no request");
      end else begin
        texel_quad_t want;
        want = expected.pop_front();
        if (tex_rsp !== want) begin
          fail($sformatf("response %0d is %h, expected %h", responses, tex_rsp, want));
        end
        responses++;
      end
    end
  end

  // descriptor order and fields
  int desc_index = 0;

  always @(posedge clk) begin
    if (!rst && td_valid && td_ready) begin
      tile_h_t t;
      t = tiles[desc_index];
      if (td.h_self !== t.h || td.tx !== t.tx || td.ty !== t.ty ||
          td.last_of_row !== t.last_of_row || td.first_of_frame !== t.first_of_frame ||
          td.wcfg !== t.wcfg) begin
        fail($sformatf("descriptor %0d does not match tile (%0d, %0d)", desc_index, t.tx, t.ty));
      end
      if (td.left_valid && td.h_left !== tiles[desc_index - 1].h) begin
        fail($sformatf("descriptor %0d has the wrong left homography", desc_index));
      end
      if (td.right_valid && td.h_right !== tiles[desc_index + 1].h) begin
        fail($sformatf("descriptor %0d has the wrong right homography", desc_index));
      end
      if (td.left_valid !== (t.tx != 0) || td.right_valid !== !t.last_of_row) begin
        fail($sformatf("descriptor %0d has wrong neighbour flags", desc_index));
      end
      desc_index++;
    end
  end

  //--------------------------------------------------------------------------
  // tests
  //--------------------------------------------------------------------------

  function automatic frame_t plain_frame(input int tiles_x, input int tiles_y, input int seam,
                                         input logic [26:0] base);
    frame_t f;
    f.tiles_x = tiles_x;
    f.tiles_y = tiles_y;
    f.seam = seam;
    f.base = base;
    f.stride = 11'(tiles_x);
    f.shift_x = 3.4;
    f.shift_y = 2.7;
    f.jitter = 0.0;
    f.scale_x = 1.0;
    f.scale_y = 1.0;
    f.perspective = 0.0;
    f.conflict_tx = -1;
    return f;
  endfunction

  initial begin
    frame_t f;
    real rate;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smooth";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("solve_ii=%d", solve_ii)) begin
      solve_ii = (test_name == "smooth") ? 60 : 0;
    end
    void'($urandom(seed));
    random_stalls = 1'b0;
    error_rows = 1'b0;

    case (test_name)
      "smooth": begin
        add_frame(plain_frame(32, 4, 2, 27'h10000));
        add_frame(plain_frame(32, 4, 2, 27'h20000));
        add_frame(plain_frame(32, 4, 2, 27'h30000));
      end
      "random": begin
        random_stalls = 1'b1;
        for (int i = 0; i < 8; i++) begin
          f = plain_frame($urandom_range(1, 9), $urandom_range(1, 4), $urandom_range(4),
                          27'($urandom_range(1, 8) * 27'h8000));
          f.stride = 11'(f.tiles_x + $urandom_range(3));
          f.shift_x = $itor($urandom_range(60)) / 10.0 - 3.0;
          f.shift_y = $itor($urandom_range(60)) / 10.0 - 3.0;
          f.jitter = $itor($urandom_range(30)) / 10.0;
          f.scale_x = 0.8 + $itor($urandom_range(40)) / 100.0;
          f.scale_y = 0.8 + $itor($urandom_range(40)) / 100.0;
          add_frame(f);
        end
      end
      "conflict": begin
        f = plain_frame(16, 6, 3, 27'h4000);
        f.conflict_tx = 3;
        add_frame(f);
        f = plain_frame(20, 6, 1, 27'h8000);
        f.conflict_tx = 11;
        f.jitter = 2.0;
        add_frame(f);
        random_stalls = 1'b1;
        add_frame(f);
        f.conflict_tx = 0;
        add_frame(f);
      end
      "perspective": begin
        random_stalls = 1'b1;
        for (int i = 0; i < 4; i++) begin
          f = plain_frame(24, 3, 2, 27'(27'h10000 * (i + 1)));
          f.perspective = 0.002 * (i + 1);
          f.jitter = 1.0;
          f.shift_x = 40.0 * (i % 2);
          add_frame(f);
        end
      end
      "wide": begin
        f = plain_frame(256, 2, 4, 27'h10000);
        f.jitter = 1.5;
        add_frame(f);
        add_frame(plain_frame(1, 1, 2, 27'h4000));
        add_frame(plain_frame(3, 1, 2, 27'h4000));
        add_frame(plain_frame(1, 3, 2, 27'h8000));
      end
      "reset": begin
        random_stalls = 1'b1;
        add_frame(plain_frame(16, 3, 2, 27'h4000));
        add_frame(plain_frame(16, 3, 2, 27'h8000));
        restart_tile = tiles.size();
        add_frame(plain_frame(12, 2, 3, 27'hc000));
        add_frame(plain_frame(12, 2, 1, 27'h4000));
      end
      "axi_err": begin
        error_rows = 1'b1;
        add_frame(plain_frame(16, 3, 2, 27'h2000));
        random_stalls = 1'b1;
        add_frame(plain_frame(5, 2, 4, 27'h6000));
      end
      default: $fatal(1, "unknown test %s", test_name);
    endcase

    repeat (8) @(posedge clk);
    rst <= 1'b0;

    // A core reset in mid-traffic abandons the first frames, and the memory
    // drops its reads with it. The frames after it must come out whole.
    if (test_name == "reset") begin
      repeat ($urandom_range(1500, 4000)) @(posedge clk);
      rst <= 1'b1;
      repeat (32) @(posedge clk);
      tiles_sent = restart_tile;
      desc_index = restart_tile;
      tiles_done = 0;
      requests = 0;
      responses = 0;
      first_request = -1;
      error_beats = 0;
      error_events = 0;
      rst <= 1'b0;
    end

    fork
      begin
        wait (tiles_done == tiles.size() - restart_tile && responses == requests);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        fail($sformatf("timeout: %0d of %0d tiles done, %0d requests, %0d responses",
                       tiles_done, tiles.size(), requests, responses));
      end
    join_any

    if (requests != 64 * (tiles.size() - restart_tile)) begin
      fail($sformatf("%0d requests for %0d tiles", requests, tiles.size() - restart_tile));
    end
    if (desc_index != tiles.size()) begin
      fail($sformatf("%0d descriptors for %0d tiles", desc_index, tiles.size()));
    end
    if (reads_outstanding || outstanding != 0) begin
      fail("texel reads still outstanding at the end");
    end
    if (!all_idle) begin
      fail("a unit is still active at the end");
    end
    if (random_stalls && gated_cycles == 0) begin
      fail("the units' clock was never stopped");
    end
    if (error_events != error_beats) begin
      fail($sformatf("%0d error events for %0d error beats", error_events, error_beats));
    end
    if (error_rows && error_beats == 0) begin
      fail("no error beat was returned");
    end

    rate = 1000.0 * requests / (last_request - first_request + 1);
    $display("%s: %0d tiles, %0d footprints in %0d cycles, %0.1f per 1000 cycles, %0d error beats, clock stopped for %0d cycles",
             test_name, tiles.size() - restart_tile, requests, last_request - first_request + 1, rate,
             error_beats, gated_cycles);
    if (test_name == "smooth" && rate < 940.0) begin
      fail($sformatf("rate %0.1f is below 940 footprints per 1000 cycles", rate));
    end

    if (failures == 0) begin
      $display("cache_tb %s: 1 passed, 0 failed", test_name);
      $finish;
    end else begin
      $display("cache_tb %s: 0 passed, 1 failed", test_name);
      $fatal(1, "%0d errors", failures);
    end
  end

endmodule
