// Unit bench of the warp lane against the reference vectors
//
// The bench feeds the tile descriptors, answers each texel request with the taps that
// the vectors list for it, in order and after a random latency, and compares every
// request and pixel. Plusargs: +vectors=DIR, +seed=N, +stall=PERCENT (random gaps on
// td_valid, tex_req_ready and pix_tready), +latency=N (cycles from a request to its
// taps), +min_rate=N (pixels per 1,000 cycles that a run without stalls must reach),
// +reset_at=N (a reset in mid-run, after which every tile is sent again).
module rpu_warp_tb;
  import rpu_pkg::*;

  localparam int MAX_TILES = 2048;
  localparam int MAX_PIXELS = 64 * MAX_TILES;
  localparam int TILE_BITS = $bits(tile_desc_t);
  localparam int WATCHDOG = 20000;

  // a pixel line holds {texel_req_t, taps 11 01 10 00, tuser, tlast, tdata}
  typedef struct packed {
    logic pad;
    texel_req_t request;
    texel_quad_t taps;
    logic tuser;
    logic tlast;
    logic [31:0] data;
  } expected_t;

  logic [TILE_BITS-1:0] tile_mem [MAX_TILES];
  expected_t pixel_mem [MAX_PIXELS];
  logic [31:0] count_mem [2];

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic td_valid;
  logic td_ready;
  tile_desc_t td;
  logic tile_done;
  logic tex_req_valid;
  logic tex_req_ready;
  texel_req_t tex_req;
  logic tex_rsp_valid;
  texel_quad_t tex_rsp;
  logic pix_tvalid;
  logic pix_tready;
  logic [31:0] pix_tdata;
  logic pix_tlast;
  logic pix_tuser;
  logic frame_done;
  logic active;

  rpu_warp dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td(td),
    .tile_done(tile_done),
    .tex_req_valid(tex_req_valid),
    .tex_req_ready(tex_req_ready),
    .tex_req(tex_req),
    .tex_rsp_valid(tex_rsp_valid),
    .tex_rsp(tex_rsp),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .frame_done(frame_done),
    .active(active)
  );

  string vectors;
  int seed = 1;
  int stall = 0;
  int latency = 4;
  int min_rate = 0;
  int reset_at = 0;
  int tiles;
  int frames;
  int pixels;
  int errors;
  int cycle;
  int last_progress;
  int frame_end [$];

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= 10) begin
      $fatal(1, "BENCH FAIL: too many errors");
    end
  endtask

  // vectors and resets
  initial begin
    errors = 0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "BENCH FAIL: no +vectors=DIR");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("min_rate=%d", min_rate));
    void'($value$plusargs("reset_at=%d", reset_at));

    count_mem[0] = 'x;
    count_mem[1] = 'x;
    $readmemh({vectors, "/counts.hex"}, count_mem);
    if ($isunknown(count_mem[0]) || $isunknown(count_mem[1])) begin
      $fatal(1, "BENCH FAIL: cannot read %s/counts.hex", vectors);
    end
    tiles = count_mem[0];
    frames = count_mem[1];
    pixels = 64 * tiles;
    if (tiles == 0 || tiles > MAX_TILES) begin
      $fatal(1, "BENCH FAIL: %0d tiles", tiles);
    end
    $readmemh({vectors, "/tiles.hex"}, tile_mem, 0, tiles - 1);
    $readmemh({vectors, "/pixels.hex"}, pixel_mem, 0, pixels - 1);
    for (int t = 0; t < tiles; t++) begin
      if ($isunknown(tile_mem[t])) begin
        $fatal(1, "BENCH FAIL: tile %0d of %s unreadable", t, vectors);
      end
    end
    for (int p = 0; p < pixels; p++) begin
      if ($isunknown(pixel_mem[p])) begin
        $fatal(1, "BENCH FAIL: pixel %0d of %s unreadable", p, vectors);
      end
    end
    for (int p = 1; p < pixels; p++) begin
      if (pixel_mem[p].tuser) begin
        frame_end.push_back(p);
      end
    end
    frame_end.push_back(pixels);

    void'($urandom(seed));
    $display("warp unit: %0d tiles, %0d frames, stall %0d%%, latency %0d, reset at %0d",
             tiles, frames, stall, latency, reset_at);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      rst <= 1'b1;
      repeat (3) @(posedge clk);
      rst <= 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
  end

  // descriptors
  int next_tile;

  always @(posedge clk) begin
    if (rst) begin
      next_tile <= 0;
      td_valid <= 1'b0;
      td <= 'x;
    end else if (!td_valid || td_ready) begin
      if (td_valid) begin
        next_tile <= next_tile + 1;
      end
      if (next_tile + int'(td_valid) < tiles && !chance(stall)) begin
        td_valid <= 1'b1;
        td <= tile_mem[next_tile + int'(td_valid)];
      end else begin
        td_valid <= 1'b0;
        td <= 'x;
      end
    end
  end

  // texel cache: requests in order, each answered after its latency
  int requested;
  int answered;
  int due [$];
  int last_due;
  int answer_at;

  always @(posedge clk) begin
    if (rst) begin
      requested <= 0;
      answered <= 0;
      last_due <= 0;
      due.delete();
      tex_req_ready <= 1'b0;
      tex_rsp_valid <= 1'b0;
      tex_rsp <= 'x;
    end else begin
      if (tex_req_valid && tex_req_ready) begin
        if (requested >= pixels) begin
          fail("texel request beyond the last pixel");
        end else if (tex_req !== pixel_mem[requested].request) begin
          fail($sformatf("request %0d: got x %0d %0d y %0d %0d parity %0d, expected x %0d %0d y %0d %0d parity %0d",
                         requested, tex_req.x0, tex_req.x1, tex_req.y0, tex_req.y1, tex_req.frame_parity,
                         pixel_mem[requested].request.x0, pixel_mem[requested].request.x1,
                         pixel_mem[requested].request.y0, pixel_mem[requested].request.y1,
                         pixel_mem[requested].request.frame_parity));
        end
        answer_at = cycle + latency + (stall > 0 ? int'($urandom_range(3)) : 0);
        if (answer_at <= last_due) begin
          answer_at = last_due + 1;
        end
        due.push_back(answer_at);
        last_due <= answer_at;
        requested <= requested + 1;
      end
      tex_req_ready <= !chance(stall);
      if (due.size() != 0 && due[0] <= cycle + 1) begin
        void'(due.pop_front());
        tex_rsp_valid <= 1'b1;
        tex_rsp <= pixel_mem[answered].taps;
        answered <= answered + 1;
      end else begin
        tex_rsp_valid <= 1'b0;
        tex_rsp <= 'x;
      end
    end
  end

  // pixels, tile and frame ends
  int received;
  int tiles_done;
  int frames_done;
  int first_pixel_cycle;

  always @(posedge clk) begin
    if (rst) begin
      received <= 0;
      tiles_done <= 0;
      frames_done <= 0;
      first_pixel_cycle <= 0;
      last_progress <= 0;
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= !chance(stall);
      if (pix_tvalid && pix_tready) begin
        if (received >= pixels) begin
          fail("pixel beyond the last");
        end else if ({pix_tuser, pix_tlast, pix_tdata} !==
                     {pixel_mem[received].tuser, pixel_mem[received].tlast, pixel_mem[received].data}) begin
          fail($sformatf("pixel %0d (tile %0d, column %0d, row %0d): got user %0d last %0d %08h, expected user %0d last %0d %08h",
                         received, received / 64, received % 8, received % 64 / 8, pix_tuser, pix_tlast,
                         pix_tdata, pixel_mem[received].tuser, pixel_mem[received].tlast,
                         pixel_mem[received].data));
        end
        if (received == 0) begin
          first_pixel_cycle <= cycle;
        end
        received <= received + 1;
        last_progress <= cycle;
      end
      if (tile_done) begin
        if (requested != 64 * (tiles_done + 1)) begin
          fail($sformatf("tile_done after %0d requests, expected %0d", requested, 64 * (tiles_done + 1)));
        end
        tiles_done <= tiles_done + 1;
      end
      if (frame_done) begin
        if (frames_done >= frame_end.size() || received != frame_end[frames_done]) begin
          fail($sformatf("frame_done after %0d pixels", received));
        end
        frames_done <= frames_done + 1;
      end
    end
  end

  // Control outputs must be known from the first edge after reset.
  always @(posedge clk) begin
    if (!rst && cycle > 0) begin
      if ($isunknown({td_ready, tile_done, tex_req_valid, pix_tvalid, frame_done, active})) begin
        fail("control output unknown");
      end
      if (tex_req_valid && $isunknown(tex_req)) begin
        fail("texel request unknown");
      end
      if (pix_tvalid && $isunknown({pix_tdata, pix_tlast, pix_tuser})) begin
        fail("pixel unknown");
      end
    end
  end

  // end of run
  int rate;

  always @(posedge clk) begin
    if (!rst && received == pixels && tiles_done == tiles && frames_done == frames && !active) begin
      rate = 1000 * (pixels - 1) / (last_progress - first_pixel_cycle);
      $display("warp unit: %0d pixels, %0d per 1000 cycles", pixels, rate);
      if (stall == 0 && rate < min_rate) begin
        fail($sformatf("rate %0d below %0d", rate, min_rate));
      end
      if (errors != 0) begin
        $fatal(1, "BENCH FAIL: %0d errors", errors);
      end
      $display("BENCH PASS");
      $finish;
    end
    if (!rst && cycle - last_progress > WATCHDOG) begin
      $fatal(1, "BENCH FAIL: no progress at cycle %0d (%0d of %0d pixels, %0d tiles done, %0d frames done)",
             cycle, received, pixels, tiles_done, frames_done);
    end
  end

endmodule
