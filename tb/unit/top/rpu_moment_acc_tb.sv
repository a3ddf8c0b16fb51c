// Unit test of the moment accumulator against moments summed directly
`timescale 1ns / 1ps

module rpu_moment_acc_tb;
  import rpu_pkg::*;

  localparam int FRAMES = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        depth_tvalid = 1'b0;
  logic        depth_tready;
  logic [63:0] depth_tdata = '0;
  logic        depth_tlast = 1'b0;
  logic        depth_tuser = 1'b0;
  logic        frame_enable = 1'b1;
  logic        snap_busy = 1'b0;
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
  logic        ready_wake;
  logic        unit_clk;

  int errors = 0;
  int records = 0;
  int snap_requests = 0;
  int requests_before = 0;
  int cycle = 0;

  always #0.5 clk = !clk;

  // root clock gate as at the top
  rpu_clock_gate u_cg_root (
    .clk(clk),
    .enable(active || ready_wake || depth_tvalid || rst),
    .scan_en(1'b0),
    .gclk(unit_clk)
  );

  rpu_moment_acc dut (
    .clk(unit_clk),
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
    .ready_wake(ready_wake)
  );

  // expected records, in order
  moments_t expected [$];

  // snapshot stand-in: the grid of a frame arrives some cycles after its
  // request, and the snapshot stays pending until a random take
  int load_delay = 0;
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
      if (!allowed_q) begin
        $error("snap_req while a frame may not start");
        errors++;
      end
      snap_requests++;
      snap_loading <= 1'b1;
      load_x_m1 <= next_x_m1;
      load_y_m1 <= next_y_m1;
      load_delay <= $urandom_range(12, 30);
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
        $error("unexpected record");
        errors++;
      end else begin
        if (mom !== expected[0]) begin
          $error("record %0d: got n=%0d su=%0d sv=%0d suu=%0d svv=%0d suv=%0d sd=%0d sud=%0d svd=%0d f=%b l=%b",
                 records, mom.n, mom.su, mom.sv, mom.suu, mom.svv, mom.suv, mom.sd, mom.sud, mom.svd,
                 mom.first_of_frame, mom.last_of_row);
          $display("      expected n=%0d su=%0d sv=%0d suu=%0d svv=%0d suv=%0d sd=%0d sud=%0d svd=%0d f=%b l=%b",
                   expected[0].n, expected[0].su, expected[0].sv, expected[0].suu, expected[0].svv,
                   expected[0].suv, expected[0].sd, expected[0].sud, expected[0].svd,
                   expected[0].first_of_frame, expected[0].last_of_row);
          errors++;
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
    if (rst && rst_q && depth_tready !== 1'b0 && cycle > 2) begin
      $error("depth_tready high in reset");
      errors++;
    end
    if (!rst && depth_tvalid && depth_tready && depth_tuser && !port_allowed_q && !depth_wait) begin
      $error("first beat of a frame taken while the frame may not start");
      errors++;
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

  // Driven and sampled on the falling edge, where ready is stable.
  logic clear_enable_on_first = 1'b0;

  task automatic send_beat(input logic [63:0] data, input logic last, input logic user);
    logic done;
    while ($urandom_range(0, 4) == 0) begin
      depth_tvalid = 1'b0;
      @(negedge clk);
    end
    depth_tvalid = 1'b1;
    depth_tdata = data;
    depth_tlast = last;
    depth_tuser = user;
    done = 1'b0;
    while (!done) begin
      done = depth_tready;
      @(negedge clk);
    end
    if (user) dropping = 1'b0;
    if (user && clear_enable_on_first) begin
      frame_enable = 1'b0;
      clear_enable_on_first = 1'b0;
    end
    depth_tvalid = 1'b0;
  endtask

  task automatic send_tile(input logic first, input logic last);
    logic [63:0] data;
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < 4; k++) data[16*k +: 16] = tile[j >> 1][4 * (j & 1) + k];
      send_beat(data, last && j == 15, first && j == 0);
    end
    if (!dropping) expected.push_back(tile_moments(first, last));
  endtask

  // A frame of tiles_x by tiles_y, or only its first tiles. The grid is
  // handed to the snapshot stand-in with the frame.
  task automatic send_frame(input int tiles_x, input int tiles_y, input int tiles = 0);
    int count;
    count = tiles == 0 ? tiles_x * tiles_y : tiles;
    next_x_m1 = 8'(tiles_x - 1);
    next_y_m1 = 8'(tiles_y - 1);
    for (int t = 0; t < count; t++) begin
      make_tile();
      send_tile(t == 0, t % tiles_x == tiles_x - 1);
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

  // enable held low for a while; the next frame's first beat must wait
  initial begin
    wait (!rst);
    repeat (500) @(negedge clk);
    frame_enable = 1'b0;
    repeat (300) @(negedge clk);
    frame_enable = 1'b1;
  end

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!depth_wait) begin
      $error("depth_wait low after reset");
      errors++;
    end

    // beats before the first frame start are dropped
    make_tile();
    send_tile(1'b0, 1'b1);
    if (!depth_wait) begin
      $error("depth_wait fell without depth_tuser");
      errors++;
    end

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

    // enable cleared while the unit is idle: the next first beat must wait
    repeat (200) @(negedge clk);
    if (active) begin
      $error("active while idle");
      errors++;
    end
    frame_enable = 1'b0;
    repeat (20) @(negedge clk);
    send_frame_enable_later(2, 1, 100);

    // ENABLE falls just after a first beat was taken: that frame still starts
    repeat (200) @(negedge clk);
    requests_before = snap_requests;
    clear_enable_on_first = 1'b1;
    send_frame(3, 1);
    if (snap_requests != requests_before + 1 || frame_enable) begin
      $error("a first beat taken before ENABLE fell did not start its frame");
      errors++;
    end
    send_frame_enable_later(1, 1, 150);

    // The consumer stops in mid-frame: the FIFO fills, the port closes, and
    // every record still arrives once the consumer goes on.
    repeat (200) @(negedge clk);
    fork
      send_frame(3, 3);
      begin
        repeat (40) @(negedge clk);
        consumer_hold = 1'b1;
        repeat (300) @(negedge clk);
        if (depth_tready || !mom_valid) begin
          $error("port open or no record waiting after 300 cycles without a consumer");
          errors++;
        end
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
    if (expected.size() != 0) begin
      $error("%0d records missing", expected.size());
      errors++;
    end
    if (busy || active) begin
      $error("busy or active while idle");
      errors++;
    end
    if (snap_requests != FRAMES + 7) begin
      $error("%0d snapshot requests, expected %0d", snap_requests, FRAMES + 7);
      errors++;
    end
    $display("%0d records, %0d snapshot requests, %0d errors", records, snap_requests, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
