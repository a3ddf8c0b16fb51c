// Solve engine with random gaps on every port, homographies compared bit for bit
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
  logic        active;

  rpu_solve #(.PIPE_COUNT(PIPE_COUNT)) dut (
    .clk(clk),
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

  // Tile and row bookkeeping, filled while reading
  int tile_frame [MAX_TILES];
  int tile_row [MAX_TILES];
  int row_first_tile [MAX_ROWS];

  int errors = 0;
  int checked = 0;
  int pose_errors = 0;
  logic slow;

  function automatic moments_t tile_moments(int index);
    return moments_t'(tiles[index + 1][137:0]);
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/solve_unit";
    end
    slow = $test$plusargs("slow");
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
      $error("FAIL: %0d tiles and %0d results", tile_count, int'(expect_h[0]));
      $finish;
    end

    // frame and row of every tile
    begin
      int frame;
      int row;
      frame = -1;
      row = -1;
      for (int i = 0; i < tile_count; i++) begin
        moments_t m;
        m = tile_moments(i);
        if ($isunknown(tiles[i + 1])) begin
          $error("FAIL: tile line %0d unreadable", i);
          $finish;
        end
        if (m.first_of_frame) begin
          frame++;
        end
        if (i == 0 || m.first_of_frame || tile_moments(i - 1).last_of_row) begin
          row++;
          row_first_tile[row] = i;
        end
        tile_frame[i] = frame;
        tile_row[i] = row;
      end
      if (row + 1 != row_count || frame + 1 != frame_count) begin
        $error("FAIL: tiles give %0d rows and %0d frames, files %0d and %0d",
               row + 1, frame + 1, row_count, frame_count);
        $finish;
      end
    end
  end

  // Clock cycles for the random gaps
  function automatic int gap(int most);
    return slow ? $urandom_range(0, most) : ($urandom_range(0, 3) == 0 ? $urandom_range(0, most) : 0);
  endfunction

  // Moments and snapshots, in the accumulator's place
  int   tiles_sent = 0;
  logic taken;

  int snaps_raised = 0;
  int snaps_taken = 0;

  assign snap_valid = snaps_raised > snaps_taken;

  initial begin
    mom_valid = 1'b0;
    mom = '0;
    snap = '0;
    depth_wait = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    depth_wait = 1'b0;

    for (int i = 0; i < tile_count; i++) begin
      moments_t m;
      m = tile_moments(i);
      if (m.first_of_frame) begin
        // the next frame starts only after its predecessor's snapshot was taken
        while (snap_valid) begin
          @(negedge clk);
        end
        repeat (gap(30)) @(negedge clk);
        snap = frame_cfg_t'(frames[tile_frame[i] + 1][152:0]);
        snaps_raised++;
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
  end

  // mom_ready may follow mom_valid in the same cycle, so sample it at the edge
  always @(posedge clk) begin
    taken <= mom_valid && mom_ready;
    if (snap_take) begin
      if (!snap_valid) begin
        errors++;
        $display("snap_take without a pending snapshot");
      end
      snaps_taken <= snaps_taken + 1;
    end
  end

  // Pose packets, each sent after its row's first tile has been offered
  initial begin
    pose_valid = 1'b0;
    pose_data = '0;
    pose_last = 1'b0;
    pose_user = 1'b0;
    wait (!rst);
    for (int r = 0; r < row_count; r++) begin
      wait (tiles_sent > row_first_tile[r]);
      repeat (gap(60)) @(negedge clk);
      for (int w = 0; w < 12; w++) begin
        pose_valid = 1'b1;
        pose_data = rows[r + 1][32*w +: 32];
        pose_last = w == 11;
        pose_user = w == 0 && rows[r + 1][384];
        while (!pose_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        pose_valid = 1'b0;
        repeat (gap(2)) @(negedge clk);
      end
    end
  end

  // Homographies out
  initial begin
    th_ready = 1'b0;
    forever begin
      @(negedge clk);
      th_ready = slow ? $urandom_range(0, 3) == 0 : $urandom_range(0, 5) != 0;
    end
  end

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
            $display("  flags %b%b/%b%b, config %h/%h", th.first_of_frame, th.last_of_row,
                     want.first_of_frame, want.last_of_row, th.wcfg, want.wcfg);
          end
        end
      end
      checked++;
    end
  end

  // End of the run
  initial begin
    int cycles;
    cycles = 0;
    wait (!rst);
    while (checked < tile_count && cycles < 400 * tile_count + 20000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (100) @(negedge clk);
    if (checked != tile_count) begin
      errors++;
      $display("%0d of %0d tiles out after %0d cycles", checked, tile_count, cycles);
    end
    if (pose_errors != 0) begin
      errors++;
      $display("%0d pose errors reported", pose_errors);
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
