// Solve engine behind its root clock gate, with random gaps on every port,
// homographies compared bit for bit
module rpu_solve_tb
  import rpu_pkg::*;
#(
  parameter int PIPE_COUNT = 2
);

  localparam int MAX_TILES = 4096;
  localparam int MAX_ROWS = 512;
  localparam int MAX_FRAMES = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Ports
  logic        pose_valid;
  logic        pose_ready;
  logic [31:0] pose_data;
  logic        pose_last;
  logic        pose_user;
  logic        mom_valid;
  logic        mom_ready;
  moments_t    mom;
  logic        depth_wait;
  logic        snap_valid;
  frame_cfg_t  snap;
  logic        snap_take;
  logic        th_valid;
  logic        th_ready;
  tile_h_t     th;
  logic        pose_err;
  logic        pose_wake;
  logic        active;

  // Solve clock, gated as the top gates it
  logic solve_clk;
  logic solve_enable;

  assign solve_enable = active || pose_wake || mom_valid || rst;

  ICGx2_ASAP7_75t_R u_root (
    .CLK(clk),
    .ENA(solve_enable),
    .SE(1'b0),
    .GCLK(solve_clk)
  );

  rpu_solve #(.PIPE_COUNT(PIPE_COUNT)) dut (
    .clk(solve_clk),
    .clk_enable(solve_enable),
    .free_clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data),
    .pose_last(pose_last),
    .pose_user(pose_user),
    .mom_valid(mom_valid),
    .mom_ready(mom_ready),
    .mom(mom),
    .depth_wait(depth_wait),
    .snap_valid(snap_valid),
    .snap(snap),
    .snap_take(snap_take),
    .th_valid(th_valid),
    .th_ready(th_ready),
    .th(th),
    .pose_err(pose_err),
    .pose_wake(pose_wake),
    .active(active)
  );

  // Vectors: the first entry of each file is its count
  logic [155:0] tiles [0:MAX_TILES];
  logic [191:0] expect_h [0:MAX_TILES];
  logic [387:0] rows [0:MAX_ROWS];
  logic [155:0] frames [0:MAX_FRAMES];
  int           tile_count;
  int           row_count;
  int           frame_count;
  string        folder;

  int tile_frame [MAX_TILES];
  int row_first_tile [MAX_ROWS];
  int frame_first_tile [MAX_FRAMES];
  int frame_first_row [MAX_FRAMES];

  int   cycles = 0;
  logic slow;
  logic rate;
  logic faults;
  logic core_reset;
  int   errors = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  function automatic moments_t tile_moments(int index);
    return moments_t'(tiles[index + 1][137:0]);
  endfunction

  function automatic logic row_user(int row);
    return rows[row + 1][384];
  endfunction

  function automatic int gap(int most);
    if (rate) begin
      return 0;
    end
    if (slow) begin
      return $urandom_range(0, most);
    end
    return ($urandom_range(0, 3) == 0) ? $urandom_range(0, most) : 0;
  endfunction

  task automatic load_vectors();
    int frame;
    int row;
    tiles[0] = 'x;
    rows[0] = 'x;
    frames[0] = 'x;
    expect_h[0] = 'x;
    $readmemh({folder, "/tiles.hex"}, tiles);
    $readmemh({folder, "/expect.hex"}, expect_h);
    $readmemh({folder, "/rows.hex"}, rows);
    $readmemh({folder, "/frames.hex"}, frames);
    if ($isunknown(tiles[0]) || $isunknown(expect_h[0]) || $isunknown(rows[0])
        || $isunknown(frames[0])) begin
      $error("FAIL: vectors missing in %s", folder);
      $finish;
    end
    tile_count = int'(tiles[0]);
    row_count = int'(rows[0]);
    frame_count = int'(frames[0]);
    if (tile_count == 0 || int'(expect_h[0]) != tile_count) begin
      $error("FAIL: %0d tiles and %0d results in %s", tile_count, int'(expect_h[0]), folder);
      $finish;
    end

    frame = -1;
    row = -1;
    for (int i = 0; i < tile_count; i++) begin
      moments_t m;
      if ($isunknown(tiles[i + 1]) || $isunknown(expect_h[i + 1])) begin
        $error("FAIL: tile line %0d unreadable", i);
        $finish;
      end
      m = tile_moments(i);
      if (m.first_of_frame) begin
        frame++;
        frame_first_tile[frame] = i;
        frame_first_row[frame] = row + 1;
      end
      if (i == 0 || m.first_of_frame || tile_moments(i - 1).last_of_row) begin
        row++;
        row_first_tile[row] = i;
      end
      tile_frame[i] = frame;
    end
    if (!tile_moments(0).first_of_frame || row + 1 != row_count || frame + 1 != frame_count) begin
      $error("FAIL: tiles give %0d rows and %0d frames, files %0d and %0d",
             row + 1, frame + 1, row_count, frame_count);
      $finish;
    end
  endtask

  // Snapshot pending between the accumulator and the engine
  int snaps_raised = 0;
  int snaps_taken = 0;

  assign snap_valid = snaps_raised > snaps_taken;

  always @(posedge clk) begin
    if (rst) begin
      snaps_taken <= snaps_raised;
    end else if (snap_take) begin
      if (!snap_valid) begin
        errors++;
        $display("snap_take without a pending snapshot");
      end
      snaps_taken <= snaps_taken + 1;
    end
  end

  // Moments, in the accumulator's place. mom_ready may follow mom_valid in the
  // same cycle, so it is sampled at the edge.
  int   tiles_sent = 0;
  logic taken;

  always @(posedge clk) begin
    taken <= mom_valid && mom_ready;
  end

  task automatic drive_tiles(input int first);
    for (int i = first; i < tile_count; i++) begin
      moments_t m;
      m = tile_moments(i);
      if (m.first_of_frame) begin
        while (snap_valid) begin
          @(negedge clk);
        end
        repeat (gap(30)) @(negedge clk);
        snap = frame_cfg_t'(frames[tile_frame[i] + 1][152:0]);
        snaps_raised++;
        depth_wait = 1'b0;
      end
      repeat (gap(40)) @(negedge clk);
      mom = m;
      mom_valid = 1'b1;
      tiles_sent = i + 1;
      do begin
        @(negedge clk);
      end while (!taken);
      mom_valid = 1'b0;
      mom = 'x;
    end
  endtask

  // Pose packets, each sent after its row's first tile has been offered
  task automatic send_packet(input int row, input logic user);
    for (int w = 0; w < 12; w++) begin
      pose_valid = 1'b1;
      pose_data = rows[row + 1][32*w +: 32];
      pose_last = w == 11;
      pose_user = w == 0 && user;
      while (!pose_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      pose_valid = 1'b0;
      repeat (gap(2)) @(negedge clk);
    end
  endtask

  // With +pose_faults, a frame of three rows or more whose rows share one pose,
  // and which another frame follows, gets an extra packet without pose_user
  // ahead of row 0, which is dropped, and loses its last row's packet, while the
  // next frame's row 0 packet comes early, so the last row reuses the pose and
  // the packet waits for its row. With +pose_timeout, row 1's packet is lost
  // too, and that row reuses the pose after 65,536 cycles. Each case is one
  // pose error.
  int fault_frame = -1;
  int pose_errors_expected = 0;
  logic timeout;

  function automatic logic shared_pose(int frame);
    int first;
    int last;
    first = frame_first_row[frame];
    if (frame + 1 >= frame_count) begin
      return 1'b0;
    end
    last = frame_first_row[frame + 1];
    if (last - first < 3) begin
      return 1'b0;
    end
    for (int r = first + 1; r < last; r++) begin
      if (rows[r + 1][383:0] != rows[first + 1][383:0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A stale packet, when asked for, goes out once the accumulator has seen
  // depth_tuser and must be dropped for want of pose_user.
  task automatic drive_poses(input int first_row, input logic stale);
    int early;
    early = -1;
    for (int r = first_row; r < row_count; r++) begin
      int frame;
      frame = tile_frame[row_first_tile[r]];
      wait (tiles_sent > row_first_tile[(rate && r > first_row) ? r - 1 : r]);
      if (stale && r == first_row) begin
        send_packet(r, 1'b0);
      end
      repeat (gap(60)) @(negedge clk);
      if (frame == fault_frame && r == frame_first_row[frame]) begin
        send_packet(r, 1'b0);
        send_packet(r, 1'b1);
      end else if (frame == fault_frame && r == frame_first_row[frame] + 1 && timeout) begin
        continue;
      end else if (frame == fault_frame && r == frame_first_row[frame + 1] - 1) begin
        early = frame_first_row[frame + 1];
        send_packet(early, 1'b1);
      end else if (r != early) begin
        send_packet(r, row_user(r));
      end
    end
  endtask

  // Homographies out
  int checked = 0;
  int pose_errors = 0;

  always @(posedge clk) begin
    if (!rst && pose_err) begin
      pose_errors++;
    end
    if (!rst && th_valid && th_ready) begin
      tile_h_t want;
      moments_t m;
      if (checked >= tile_count) begin
        errors++;
        $display("extra tile out");
      end else begin
        m = tile_moments(checked);
        want.h = expect_h[checked + 1];
        want.tx = tiles[checked + 1][145:138];
        want.ty = tiles[checked + 1][153:146];
        want.first_of_frame = m.first_of_frame;
        want.last_of_row = m.last_of_row;
        want.wcfg = warp_cfg_t'(frames[tile_frame[checked] + 1][56:0]);
        if (th !== want) begin
          errors++;
          if (errors <= 8) begin
            $display("tile %0d (%0d, %0d):", checked, want.tx, want.ty);
            for (int k = 0; k < 8; k++) begin
              $display("  h%0d %h, expected %h", k, th.h[k], want.h[k]);
            end
            $display("  flags %b%b/%b%b, configuration %h/%h", th.first_of_frame,
                     th.last_of_row, want.first_of_frame, want.last_of_row, th.wcfg, want.wcfg);
          end
        end
      end
      checked++;
    end
  end

  // The homography buffer fills a row buffer only at a row end, so its ready
  // is low for a while after a row's last tile, while the next row's buffer is
  // still read, and then high until that row's last tile is taken.
  logic row_taken;

  always @(posedge clk) begin
    row_taken <= !rst && th_valid && th_ready && th.last_of_row;
  end

  initial begin
    int wait_cycles;
    th_ready = 1'b0;
    @(negedge clk);
    forever begin
      if (rate) begin
        wait_cycles = 0;
      end else if (slow) begin
        wait_cycles = $urandom_range(0, 600);
      end else begin
        wait_cycles = ($urandom_range(0, 2) == 0) ? $urandom_range(0, 300) : 0;
      end
      repeat (wait_cycles) @(negedge clk);
      th_ready = 1'b1;
      do begin
        @(negedge clk);
      end while (!row_taken);
      th_ready = 1'b0;
    end
  end

  // With +rate, the first tiles of two rows of a frame enter exactly
  // (tiles_x + STAGES - 1) II cycles plus the setup program apart.
  localparam int II = rpu_solve_ucode_pkg::loop_ii(PIPE_COUNT);
  localparam int STAGES = rpu_solve_ucode_pkg::loop_stages(PIPE_COUNT);
  localparam int SETUP_LEN = rpu_solve_ucode_pkg::setup_len(PIPE_COUNT);

  int entered = 0;
  int row_start_cycle = -1;
  int row_tiles = 0;
  int rows_timed = 0;

  always @(posedge clk) begin
    if (!rst && mom_valid && mom_ready) begin
      if (mom.first_of_frame) begin
        row_start_cycle = -1;
      end
      if (entered == 0 || tile_moments(entered - 1).last_of_row || mom.first_of_frame) begin
        if (rate && row_start_cycle >= 0 && !mom.first_of_frame) begin
          rows_timed++;
          if (cycles - row_start_cycle != (row_tiles + STAGES - 1) * II + SETUP_LEN) begin
            errors++;
            $display("row of %0d tiles took %0d cycles, expected %0d", row_tiles,
                     cycles - row_start_cycle, (row_tiles + STAGES - 1) * II + SETUP_LEN);
          end
        end
        row_start_cycle = cycles;
        row_tiles = 0;
      end
      row_tiles++;
      entered++;
    end
  end

  // Reset, in the top's place. From the first edge in reset, no handshake.
  task automatic hold_reset(input int cycles);
    rst = 1'b1;
    mom_valid = 1'b0;
    pose_valid = 1'b0;
    depth_wait = 1'b1;
    @(posedge clk);
    repeat (cycles) begin
      @(negedge clk);
      if (pose_ready || th_valid || mom_ready || snap_take || pose_err) begin
        errors++;
        $display("handshake active in reset");
      end
    end
    rst = 1'b0;
  endtask

  // Run
  int restart_frame;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/solve_unit";
    end
    slow = $test$plusargs("slow");
    rate = $test$plusargs("rate");
    faults = $test$plusargs("pose_faults");
    core_reset = $test$plusargs("core_reset");
    timeout = $test$plusargs("pose_timeout");
    load_vectors();

    if (faults || timeout) begin
      for (int f = 0; f < frame_count && fault_frame < 0; f++) begin
        if (shared_pose(f)) begin
          fault_frame = f;
          pose_errors_expected = timeout ? 3 : 2;
        end
      end
      if (fault_frame < 0) begin
        $error("FAIL: +pose_faults needs a frame of three rows or more with one pose, and a frame after it");
        $finish;
      end
    end

    mom_valid = 1'b0;
    mom = '0;
    snap = '0;
    pose_valid = 1'b0;
    pose_data = '0;
    pose_last = 1'b0;
    pose_user = 1'b0;
    repeat (2) @(negedge clk);
    hold_reset(8);

    // A core reset strikes while frame 1 is half out. Packets are then dropped
    // until depth_tuser, and then, each with a pose error, until pose_user, and
    // frame 1 runs again.
    restart_frame = 0;
    if (core_reset) begin
      if (frame_count < 2) begin
        $error("FAIL: +core_reset needs two frames or more");
        $finish;
      end
      fork
        drive_tiles(0);
        drive_poses(0, 1'b0);
      join_none
      wait (checked > frame_first_tile[1] + 1);
      disable fork;
      hold_reset(32);
      restart_frame = 1;
      pose_errors_expected = 1;
      checked = frame_first_tile[1];
      tiles_sent = frame_first_tile[1];
      send_packet(frame_first_row[1], 1'b1);
      repeat (20) @(negedge clk);
    end

    fork
      drive_tiles(frame_first_tile[restart_frame]);
      drive_poses(frame_first_row[restart_frame], core_reset);
    join_none

    while (checked < tile_count && cycles < 400 * tile_count + (timeout ? 90000 : 20000)) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    if (checked != tile_count) begin
      errors++;
      $display("%0d of %0d tiles out after %0d cycles", checked, tile_count, cycles);
    end
    if (pose_errors != pose_errors_expected) begin
      errors++;
      $display("%0d pose errors reported, expected %0d", pose_errors, pose_errors_expected);
    end
    if (rate && rows_timed == 0) begin
      errors++;
      $display("no row timed");
    end
    if (active) begin
      errors++;
      $display("engine still active when idle");
    end
    if (errors == 0) begin
      $display("PASS: %0d tiles in %0d rows, %0d cycles", checked, row_count, cycles);
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
