// Unit test of the moment accumulator behind its root gate, against moments summed directly
`timescale 1ns / 1ps

module rpu_moment_acc_tb;
  import rpu_pkg::*;

  localparam int FRAMES = 12;
  localparam int BEAT_WAIT_LIMIT = 1000;
  localparam int QUIET_AFTER = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        depth_tvalid = 1'b0;
  logic        depth_tready;
  logic [63:0] depth_tdata = '0;
  logic        depth_tlast = 1'b0;
  logic        depth_tuser = 1'b0;
  logic        frame_enable = 1'b1;
  logic        snap_busy;
  logic        snap_loading = 1'b0;
  logic [7:0]  tiles_x_m1 = 8'd2;
  logic [7:0]  tiles_y_m1 = 8'd1;
  logic [7:0]  next_x_m1 = 8'd2;
  logic [7:0]  next_y_m1 = 8'd1;
  logic        snap_req;
  logic        depth_wait;
  logic        mom_valid;
  logic        mom_ready = 1'b0;
  moments_t    mom;
  logic        busy;
  logic        active;
  logic        depth_wake;
  logic        unit_enable;
  logic        unit_clk;

  int errors = 0;
  int records = 0;
  int snap_requests = 0;
  int requests_before = 0;
  int frames_sent = 0;
  int cycle = 0;

  always #0.5 clk = !clk;

  // Only the first lines of a check that fails often are printed; the totals
  // come at the end.
  logic reporting = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20 || reporting) $display("FAIL %s (cycle %0d)", message, cycle);
  endfunction

  // root clock gate as at the top
  assign unit_enable = active || depth_wake || rst;

  rpu_clock_gate u_cg_root (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(1'b0),
    .gclk(unit_clk)
  );

  rpu_moment_acc dut (
    .clk(unit_clk),
    .clk_enable(unit_enable),
    .free_clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .depth_tvalid(depth_tvalid),
    .depth_tready(depth_tready),
    .depth_tdata(depth_tdata),
    .depth_tlast(depth_tlast),
    .depth_tuser(depth_tuser),
    .frame_enable(frame_enable),
    .snap_loading(snap_loading),
    .snap_busy(snap_busy),
    .tiles_x_m1(tiles_x_m1),
    .tiles_y_m1(tiles_y_m1),
    .snap_req(snap_req),
    .depth_wait(depth_wait),
    .mom_valid(mom_valid),
    .mom_ready(mom_ready),
    .mom(mom),
    .busy(busy),
    .active(active),
    .depth_wake(depth_wake)
  );

  // expected records, in order
  moments_t expected [$];

  // snapshot stand-in: the grid of a frame arrives some cycles after its
  // request, and the snapshot stays pending until a random take
  int load_delay = 0;
  int load_min = 12;
  int take_delay = 0;
  logic [7:0] load_x_m1, load_y_m1;
  logic allowed_q = 1'b1;
  logic first_beat_enabled = 1'b0;

  assign snap_busy = snap_loading || take_delay != 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    allowed_q <= (frame_enable || first_beat_enabled) && !snap_busy && !snap_req;
    if (depth_tvalid && depth_tready && depth_tuser) first_beat_enabled <= frame_enable;
    if (rst) begin
      snap_loading <= 1'b0;
      take_delay <= 0;
      tiles_x_m1 <= 8'd255;
      tiles_y_m1 <= 8'd255;
    end else if (snap_req) begin
      if (!allowed_q) fail("snap_req while a frame may not start");
      snap_requests++;
      snap_loading <= 1'b1;
      load_x_m1 <= next_x_m1;
      load_y_m1 <= next_y_m1;
      load_delay <= $urandom_range(load_min, 30);
      take_delay <= $urandom_range(40, 90);
    end else begin
      if (snap_loading) begin
        if (load_delay == 0) begin
          snap_loading <= 1'b0;
          tiles_x_m1 <= load_x_m1;
          tiles_y_m1 <= load_y_m1;
        end else begin
          load_delay <= load_delay - 1;
        end
      end
      if (take_delay != 0) take_delay <= take_delay - 1;
    end
  end

  // random consumer, which can be held off to fill the FIFO
  logic consumer_hold = 1'b0;

  always @(posedge clk) begin
    mom_ready <= !consumer_hold && $urandom_range(0, 3) != 0;
    if (!rst && mom_valid && mom_ready) begin
      records++;
      if (expected.size() == 0) begin
        fail("unexpected record");
      end else begin
        if (mom !== expected[0]) begin
          fail($sformatf("record %0d: got n=%0d su=%0d sv=%0d suu=%0d svv=%0d suv=%0d sd=%0d sud=%0d svd=%0d f=%b l=%b",
                         records, mom.n, mom.su, mom.sv, mom.suu, mom.svv, mom.suv, mom.sd, mom.sud, mom.svd,
                         mom.first_of_frame, mom.last_of_row));
          if (errors <= 20)
            $display("     expected n=%0d su=%0d sv=%0d suu=%0d svv=%0d suv=%0d sd=%0d sud=%0d svd=%0d f=%b l=%b",
                     expected[0].n, expected[0].su, expected[0].sv, expected[0].suu, expected[0].svv,
                     expected[0].suv, expected[0].sd, expected[0].sud, expected[0].svd,
                     expected[0].first_of_frame, expected[0].last_of_row);
        end
        void'(expected.pop_front());
      end
    end
  end

  // port checks
  logic rst_q = 1'b1;
  logic port_allowed_q = 1'b1;

  always @(posedge clk) port_allowed_q <= frame_enable && !snap_busy && !snap_req;

  always @(posedge clk) begin
    rst_q <= rst;
    if (rst && rst_q && depth_tready !== 1'b0 && cycle > 2) fail("depth_tready high in reset");
    if (!rst && depth_tvalid && depth_tready && depth_tuser && !port_allowed_q && !depth_wait)
      fail("first beat of a frame taken while the frame may not start");
  end

  // The beat on offer, set by the sender: its place in the tile, and whether
  // it opens or ends a frame.
  int   offer_index = 0;
  logic offer_first = 1'b0;
  logic offer_ends_frame = 1'b0;

  // Run lengths of the conditions under which the port must be open, counted
  // in edges up to and including the current one. A frame's grid still being
  // loaded counts as activity, because until it arrives the unit can't tell
  // that the frame's last beat has been taken and keeps its gate open.
  int reset_edges = 0;
  int enable_edges = 0;
  int snap_idle_edges = 0;
  int grid_edges = 0;
  int last_record = 0;
  int last_activity = 0;

  // A frame may start once ENABLE has been 1 for more than 3 cycles, the last
  // snapshot has been taken and every record has left.
  function automatic logic frame_may_start();
    return reset_edges >= 5 && enable_edges >= 5 && snap_idle_edges >= 5
           && expected.size() == 0 && cycle - last_record >= 2;
  endfunction

  // Whether the beat on offer must find the port open once the unit's clock
  // runs. While a frame's snapshot is on its way the port may close at a tile's
  // 16th beat and stay closed before the next tile's first, and at the end of a
  // frame it may close before the 16th beat, so those beats are held to the
  // rule only once the grid is known and the next frame could start too.
  function automatic logic port_due();
    if (reset_edges < 5) return 1'b0;
    if (offer_first) return frame_may_start();
    if (offer_index == 15) return grid_edges >= 3 && frame_may_start();
    if (offer_index == 0) return grid_edges >= 3;
    return 1'b1;
  endfunction

  // gate and port rules, at every core clock edge
  int beats = 0;
  int closed_accepts = 0;
  int first_closed_accept = -1;
  int idle_starts = 0;
  int idle_starts_due = 0;
  int missed_wakes = 0;
  int first_missed_wake = -1;
  int late_starts = 0;
  int first_late_start = -1;
  int enable_returns = 0;
  int late_returns = 0;
  int first_late_return = -1;
  int return_edge = -1;
  int quiet_edges = 0;
  int quiet_open_edges = 0;
  int first_quiet_open = -1;
  int quiet_run = 0;
  int frame_edges = 0;
  int frame_closed_edges = 0;
  int first_frame_closed = -1;
  int loading_gap_closed_edges = 0;

  logic offered_q = 1'b0;
  logic frame_open_q = 1'b0;
  logic loading_gap_q = 1'b0;
  logic idle_offer_q = 1'b0;
  logic idle_due_q = 1'b0;

  always @(posedge clk) begin
    automatic logic accept = depth_tvalid && depth_tready;
    automatic logic idle_offer = 1'b0;
    automatic logic quiet;

    reset_edges = rst ? 0 : reset_edges + 1;
    enable_edges = frame_enable ? enable_edges + 1 : 0;
    snap_idle_edges = (snap_busy || snap_req) ? 0 : snap_idle_edges + 1;
    if ((accept && depth_tuser) || snap_req || snap_loading) grid_edges = 0;
    else grid_edges++;
    if (mom_valid) last_record = cycle;
    if (rst || depth_tvalid || mom_valid || snap_req || snap_loading) last_activity = cycle;

    if (!rst) begin
      if (accept) beats++;

      // the enable latched for this edge decides whether the edge clocks the unit
      if (accept && !unit_enable) begin
        closed_accepts++;
        if (first_closed_accept < 0) first_closed_accept = cycle;
      end

      // a beat offered to the idle unit opens its gate and is taken one cycle later
      if (idle_offer_q) begin
        if (!unit_enable) begin
          missed_wakes++;
          if (first_missed_wake < 0) first_missed_wake = cycle;
        end else if (idle_due_q && !accept) begin
          late_starts++;
          if (first_late_start < 0) first_late_start = cycle;
        end
      end
      idle_offer = depth_tvalid && !offered_q && !unit_enable;
      if (idle_offer) begin
        idle_starts++;
        if (port_due()) idle_starts_due++;
      end

      // A first beat waiting for ENABLE is taken within 4 edges of its return,
      // if the last snapshot has been taken and every record has left.
      if (!frame_enable) return_edge = -1;
      if (enable_edges == 1 && depth_tvalid && depth_tuser && !accept && snap_idle_edges >= 5
          && expected.size() == 0 && reset_edges >= 5) begin
        return_edge = cycle;
        enable_returns++;
      end
      if (return_edge >= 0 && return_edge != cycle && (accept || cycle - return_edge >= 4)) begin
        if (!accept) begin
          late_returns++;
          if (first_late_return < 0) first_late_return = cycle;
        end
        return_edge = -1;
      end

      // The gate stays open from a frame's first beat until its last, also
      // between tiles whose boundary came before the frame's grid.
      if (frame_open_q) begin
        frame_edges++;
        if (!unit_enable) begin
          frame_closed_edges++;
          if (loading_gap_q) loading_gap_closed_edges++;
          if (first_frame_closed < 0) first_frame_closed = cycle;
        end
      end

      // quiet streams and an idle unit keep the gate closed
      quiet = reset_edges > QUIET_AFTER && cycle - last_activity > QUIET_AFTER && expected.size() == 0
              && !frame_open_q;
      if (quiet) begin
        quiet_edges++;
        if (unit_enable) begin
          quiet_open_edges++;
          if (first_quiet_open < 0) first_quiet_open = cycle;
        end
      end
      quiet_run = quiet ? quiet_run + 1 : 0;
    end
    idle_due_q = idle_offer && port_due();
    idle_offer_q = idle_offer;
    offered_q = depth_tvalid && !rst;
    if (rst) begin
      frame_open_q = 1'b0;
      loading_gap_q = 1'b0;
    end else if (accept) begin
      frame_open_q = (frame_open_q || depth_tuser) && !offer_ends_frame;
      loading_gap_q = frame_open_q && offer_index == 15 && grid_edges < 3;
    end
  end

  // ENABLE cleared with the unit idle and its clock stopped: ready must fall
  // with no edge of the unit's clock, so the edge that the next beat wakes
  // finds the port closed.
  logic stopped_clear = 1'b0;
  logic stopped_offer_q = 1'b0;
  int   stopped_clears = 0;
  int   stopped_closes = 0;
  int   stopped_opens = 0;
  int   first_stopped_open = -1;

  always @(posedge clk) begin
    if (stopped_offer_q) begin
      stopped_offer_q = 1'b0;
      if (depth_tready) begin
        stopped_opens++;
        if (first_stopped_open < 0) first_stopped_open = cycle;
      end else if (unit_enable) begin
        stopped_closes++;
      end
    end
    if (stopped_clear && depth_tvalid && !rst) begin
      stopped_clear = 1'b0;
      stopped_offer_q = !unit_enable && !frame_enable;
    end
  end

  // tile contents
  logic [15:0] tile [8][8];
  int tile_kind;

  task automatic make_tile();
    tile_kind = $urandom_range(0, 10);
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++) begin
        case (tile_kind)
          0: tile[r][c] = 16'd0;
          1: tile[r][c] = (r == 3 && c == 5) ? 16'($urandom) : 16'd0;
          2: tile[r][c] = (r == 6) ? 16'hffff : 16'd0;
          3: tile[r][c] = (c == 0) ? 16'($urandom_range(1, 65535)) : 16'd0;
          4: tile[r][c] = 16'hffff;
          5: tile[r][c] = ((r + c) % 2 == 0) ? 16'($urandom_range(1, 65535)) : 16'd0;
          6: tile[r][c] = (c < 4) ? 16'hffff : 16'd0;
          7: tile[r][c] = (r < 4) ? 16'hffff : 16'd0;
          default: tile[r][c] = ($urandom_range(0, 3) == 0) ? 16'd0 : 16'($urandom);
        endcase
      end
  endtask

  function automatic moments_t tile_moments(logic first, logic last);
    moments_t m;
    int n, su, sv, suu, svv, suv;
    longint sd, sud, svd;
    int u, v;
    n = 0; su = 0; sv = 0; suu = 0; svv = 0; suv = 0; sd = 0; sud = 0; svd = 0;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        if (tile[r][c] != 0) begin
          u = 2 * c - 7;
          v = 2 * r - 7;
          n += 1; su += u; sv += v; suu += u * u; svv += v * v; suv += u * v;
          sd += tile[r][c]; sud += u * tile[r][c]; svd += v * tile[r][c];
        end
    m.n = 7'(n); m.su = 10'(su); m.sv = 10'(sv); m.suu = 12'(suu); m.svv = 12'(svv);
    m.suv = 13'(suv); m.sd = 24'(sd); m.sud = 24'(sud); m.svd = 24'(svd);
    m.first_of_frame = first;
    m.last_of_row = last;
    return m;
  endfunction

  // one beat, with a random gap before it
  logic dropping = 1'b1;
  logic clear_enable_on_first = 1'b0;
  logic next_without_gap = 1'b0;
  logic gaps = 1'b1;
  int   sent_beats = 0;

  // Driven and sampled on the falling edge, where ready is stable. Now and
  // then a gap is long enough for the unit's clock to stop outside a frame.
  task automatic send_beat(input logic [63:0] data, input logic last, input logic user, input int index,
                          input logic ends_frame);
    logic done;
    int waited;
    if (next_without_gap || !gaps) begin
      next_without_gap = 1'b0;
    end else begin
      if ($urandom_range(0, 23) == 0) begin
        depth_tvalid = 1'b0;
        repeat ($urandom_range(6, 20)) @(negedge clk);
      end
      while ($urandom_range(0, 4) == 0) begin
        depth_tvalid = 1'b0;
        @(negedge clk);
      end
    end
    depth_tvalid = 1'b1;
    depth_tdata = data;
    depth_tlast = last;
    depth_tuser = user;
    offer_index = index;
    offer_first = user;
    offer_ends_frame = ends_frame;
    done = 1'b0;
    waited = 0;
    while (!done) begin
      done = depth_tready;
      @(negedge clk);
      waited++;
      if (waited > BEAT_WAIT_LIMIT) begin
        fail($sformatf("beat %0d waited more than %0d cycles, so the run stops", sent_beats, BEAT_WAIT_LIMIT));
        report();
      end
    end
    sent_beats++;
    if (user) dropping = 1'b0;
    if (user && clear_enable_on_first) begin
      frame_enable = 1'b0;
      clear_enable_on_first = 1'b0;
    end
    depth_tvalid = 1'b0;
  endtask

  task automatic send_tile(input logic first, input logic last, input logic ends_frame = 1'b0);
    logic [63:0] data;
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < 4; k++) data[16*k +: 16] = tile[j >> 1][4 * (j & 1) + k];
      send_beat(data, last && j == 15, first && j == 0, j, ends_frame && j == 15);
    end
    if (!dropping) expected.push_back(tile_moments(first, last));
  endtask

  // A frame of tiles_x by tiles_y, or only its first tiles. The grid is
  // handed to the snapshot stand-in with the frame.
  task automatic send_frame(input int tiles_x, input int tiles_y, input int tiles = 0,
                            input int tile_gap = 0);
    int count;
    count = tiles == 0 ? tiles_x * tiles_y : tiles;
    next_x_m1 = 8'(tiles_x - 1);
    next_y_m1 = 8'(tiles_y - 1);
    frames_sent++;
    for (int t = 0; t < count; t++) begin
      make_tile();
      if (t != 0) repeat (tile_gap) @(negedge clk);
      send_tile(t == 0, t % tiles_x == tiles_x - 1, t == tiles_x * tiles_y - 1);
    end
  endtask

  // a frame sent while ENABLE is 0, which is set again after some cycles
  int enable_countdown = 0;

  always @(negedge clk) begin
    if (enable_countdown == 1) frame_enable = 1'b1;
    if (enable_countdown != 0) enable_countdown--;
  end

  task automatic send_frame_enable_later(input int tiles_x, input int tiles_y, input int delay);
    enable_countdown = delay;
    send_frame(tiles_x, tiles_y);
  endtask

  // Waits until the unit is idle with its port open: streams quiet, ENABLE set
  // and the last snapshot taken.
  task automatic wait_idle_open(input int edges);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > BEAT_WAIT_LIMIT) begin
        fail($sformatf("the unit was not idle with its port open within %0d cycles, so the run stops", BEAT_WAIT_LIMIT));
        report();
      end
    end while (quiet_run < edges || !frame_may_start());
  endtask

  // A frame long enough for its snapshot to be taken before its last beat, so
  // the port stays open after it. ENABLE is then cleared with the unit idle,
  // and the next frame's first beat comes some cycles later.
  task automatic clear_enable_while_stopped(input int stopped_cycles, input int enable_delay,
                                            input int tiles_x, input int tiles_y);
    send_frame(3, 2);
    wait_idle_open(10);
    frame_enable = 1'b0;
    stopped_clear = 1'b1;
    stopped_clears++;
    repeat (stopped_cycles) @(negedge clk);
    next_without_gap = 1'b1;
    send_frame_enable_later(tiles_x, tiles_y, enable_delay);
  endtask

  // enable held low for a while; the next frame's first beat must wait
  initial begin
    wait (!rst);
    repeat (500) @(negedge clk);
    frame_enable = 1'b0;
    repeat (300) @(negedge clk);
    frame_enable = 1'b1;
  end

  task automatic report();
    reporting = 1'b1;
    if (closed_accepts != 0)
      fail($sformatf("%0d beats accepted at edges where the gate was closed, the first at cycle %0d",
                     closed_accepts, first_closed_accept));
    if (missed_wakes != 0)
      fail($sformatf("%0d beats offered to the idle unit did not open its gate one cycle later, the first at cycle %0d",
                     missed_wakes, first_missed_wake));
    if (late_starts != 0)
      fail($sformatf("%0d beats offered to the idle unit with its port open were not taken one cycle later, the first at cycle %0d",
                     late_starts, first_late_start));
    if (late_returns != 0)
      fail($sformatf("%0d of %0d first beats waiting for ENABLE were not taken within 4 cycles of its return, the first at cycle %0d",
                     late_returns, enable_returns, first_late_return));
    if (stopped_opens != 0)
      fail($sformatf("depth_tready high at %0d of %0d edges that woke the unit after ENABLE was cleared with its clock stopped, the first at cycle %0d",
                     stopped_opens, stopped_clears, first_stopped_open));
    if (frame_closed_edges != 0)
      fail($sformatf("the gate was closed at %0d of %0d edges inside a frame, the first at cycle %0d",
                     frame_closed_edges, frame_edges, first_frame_closed));
    if (quiet_open_edges != 0)
      fail($sformatf("the gate was open at %0d of %0d edges with the streams quiet and the unit idle, the first at cycle %0d",
                     quiet_open_edges, quiet_edges, first_quiet_open));
    if (beats == 0 || records == 0) fail("no beat or no record");
    if (idle_starts_due == 0) fail("no beat was offered to the idle unit with its port open");
    if (enable_returns == 0) fail("no first beat waited for ENABLE to return");
    if (stopped_closes != stopped_clears || stopped_clears == 0)
      fail($sformatf("%0d of %0d ENABLE clears with the clock stopped closed the port before the next beat",
                     stopped_closes, stopped_clears));
    if (quiet_edges == 0 || frame_edges == 0) fail("no quiet edge or no edge inside a frame");
    $display("%0d beats, %0d records, %0d snapshot requests, %0d errors", beats, records, snap_requests, errors);
    if (errors != 0) begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "FAIL");
    end
    $display("PASS %0d beats, %0d records, %0d idle-start beats (%0d with the port open), %0d closes while stopped, %0d first beats released by ENABLE, %0d quiet edges, %0d edges with the gate closed between tiles before the grid",
             beats, records, idle_starts, idle_starts_due, stopped_closes, enable_returns, quiet_edges,
             loading_gap_closed_edges);
    $finish;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!depth_wait) fail("depth_wait low after reset");

    // beats before the first frame start are dropped
    make_tile();
    send_tile(1'b0, 1'b1);
    if (!depth_wait) fail("depth_wait fell without depth_tuser");

    for (int f = 0; f < FRAMES; f++) begin
      case (f % 6)
        0: send_frame(3, 2);
        1: send_frame(1, 1);
        2: send_frame(1, 3);
        3: send_frame(3, 1);
        4: send_frame(1, 1);
        default: send_frame(2, 2);
      endcase
    end

    // frames that each start on an idle unit with its port open
    for (int f = 0; f < 6; f++) begin
      wait_idle_open($urandom_range(1, 20));
      send_frame(f % 3 + 1, 1);
    end

    // a gap after a frame's first tile while its grid is still on its way
    wait_idle_open(5);
    load_min = 30;
    gaps = 1'b0;
    send_frame(1, 2, 0, 12);
    gaps = 1'b1;
    load_min = 12;

    // enable cleared while the unit is idle: the next first beat must wait
    repeat (200) @(negedge clk);
    if (active) fail("active while idle");
    frame_enable = 1'b0;
    stopped_clear = 1'b1;
    stopped_clears++;
    repeat (20) @(negedge clk);
    send_frame_enable_later(2, 1, 100);

    // ENABLE falls just after a first beat was taken: that frame still starts
    repeat (200) @(negedge clk);
    requests_before = snap_requests;
    clear_enable_on_first = 1'b1;
    send_frame(3, 1);
    if (snap_requests != requests_before + 1 || frame_enable)
      fail("a first beat taken before ENABLE fell did not start its frame");
    send_frame_enable_later(1, 1, 150);

    // ENABLE cleared with the clock stopped, the next beat soon or late after it
    clear_enable_while_stopped(1, 12, 1, 1);
    clear_enable_while_stopped(2, 30, 2, 1);
    clear_enable_while_stopped(4, 8, 3, 1);
    clear_enable_while_stopped(40, 60, 1, 2);

    // The consumer stops in mid-frame: the FIFO fills, the port closes, and
    // every record still arrives once the consumer goes on.
    repeat (200) @(negedge clk);
    fork
      send_frame(3, 3);
      begin
        repeat (40) @(negedge clk);
        consumer_hold = 1'b1;
        repeat (300) @(negedge clk);
        if (depth_tready || !mom_valid) fail("port open or no record waiting after 300 cycles without a consumer");
        consumer_hold = 1'b0;
      end
    join

    // reset in mid-frame, then the rest of that frame is dropped
    send_frame(3, 2, 4);
    rst = 1'b1;
    dropping = 1'b1;
    repeat (8) @(negedge clk);
    expected.delete();
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (int t = 0; t < 2; t++) begin
      make_tile();
      send_tile(1'b0, t == 1);
    end
    send_frame(3, 2);
    send_frame(1, 1);

    repeat (400) @(negedge clk);
    if (expected.size() != 0) fail($sformatf("%0d records missing", expected.size()));
    if (busy || active) fail("busy or active while idle");
    if (snap_requests != frames_sent)
      fail($sformatf("%0d snapshot requests, expected %0d", snap_requests, frames_sent));
    report();
  end

  initial begin
    #200000;
    fail("watchdog");
    report();
  end

endmodule
