`timescale 1ns/1ps
// Pixel stream sink, compared frame by frame with the expected pixels
module rpu_tb_pixel_checker #(
  parameter int MAX_PIXELS = 1 << 16
) (
  input  logic        clk,
  input  logic        check_enable,
  input  logic        tvalid,
  output logic        tready,
  input  logic [31:0] tdata,
  input  logic        tlast,
  input  logic        tuser
);

  // settings written by the bench
  int          ready_pct = 100;
  bit          force_ready = 0;
  bit          hold_last = 0;
  int unsigned rng = 32'h0F1E_2D3C;
  real         drive_delay = 0.2;
  string       case_dir = "";
  int          print_limit = 5;

  typedef struct {
    int frame;
    bit judged;
  } expected_t;

  expected_t   expected [$];
  logic [34:0] pixels [0:MAX_PIXELS];

  // frame in progress
  bit          active = 0;
  bit          judged = 0;
  int          frame = -1;
  int          count = 0;
  int          index = 0;
  int          frame_errors = 0;
  bit          want_tuser = 0;

  // totals
  int          errors = 0;
  int          frames_passed = 0;
  int          frames_failed = 0;
  int          frames_skipped = 0;
  int          pixels_total = 0;
  longint      cycle = 0;
  longint      first_row_end_cycle = -1;
  int          pixels_at_first_row_end = 0;
  longint      last_pixel_cycle = -1;
  longint      frame_end_cycle = -1;
  longint      frame_start_cycle = -1;

  // stability of an offered pixel
  bit          offered = 0;
  logic [33:0] offered_word = '0;

  initial begin
    tready = 1'b0;
  end

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic void push(int k, bit judge);
    expected_t e;
    e.frame = k;
    e.judged = judge;
    expected.push_back(e);
  endfunction

  // After a core reset nothing in flight may come out, and the next pixel
  // must open a frame.
  function automatic void abandon();
    if (active && judged) begin
      frames_skipped++;
    end
    foreach (expected[i]) begin
      if (expected[i].judged) begin
        frames_skipped++;
      end
    end
    expected.delete();
    active = 0;
    want_tuser = 1;
    offered = 0;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t pixel: %s", $time, text);
    end
  endfunction

  function automatic void load(int k);
    string path;
    int fd;
    path = $sformatf("%s/pixels_f%0d.hex", case_dir, k);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: missing case file %s", path);
      $finish;
    end
    $fclose(fd);
    for (int i = 0; i <= MAX_PIXELS; i++) begin
      pixels[i] = 35'h4_0000_0000;
    end
    $readmemh(path, pixels);
    count = int'(pixels[0][31:0]);
    if (pixels[0][34] || count <= 0 || count >= MAX_PIXELS || pixels[count][34] || !pixels[count + 1][34]) begin
      $display("BENCH FAIL: %s does not hold the count of lines that its first line gives", path);
      $finish;
    end
    for (int i = 0; i <= count; i++) begin
      if ($isunknown(pixels[i])) begin
        $display("BENCH FAIL: %s has a digit that is not hex on line %0d", path, i + 1);
        $finish;
      end
    end
  endfunction

  function automatic void close_frame();
    if (judged) begin
      if (index != count) begin
        error($sformatf("frame %0d ended after %0d of %0d pixels", frame, index, count));
        frame_errors++;
      end
      if (frame_errors == 0) begin
        frames_passed++;
        $display("frame %0d: %0d pixels exact, %0d cycles from first to last", frame, count, cycle - frame_start_cycle);
      end else begin
        frames_failed++;
        $display("frame %0d: %0d mismatching pixels", frame, frame_errors);
      end
    end
    active = 0;
  endfunction

  function automatic void open_frame();
    expected_t e;
    e = expected.pop_front();
    frame = e.frame;
    judged = e.judged;
    index = 0;
    frame_errors = 0;
    frame_start_cycle = cycle;
    active = 1;
    if (judged) begin
      load(frame);
    end
  endfunction

  function automatic void take(logic [33:0] seen);
    pixels_total++;
    last_pixel_cycle = cycle;
    if (seen[32] && first_row_end_cycle < 0) begin
      first_row_end_cycle = cycle;
      pixels_at_first_row_end = pixels_total;
    end
    if (want_tuser && !seen[33]) begin
      error($sformatf("pixel %h after a core reset does not open a frame", seen));
    end
    want_tuser = 0;

    if (active && seen[33] && (!judged || index > 0)) begin
      close_frame();
    end
    if (!active) begin
      if (!seen[33]) begin
        error($sformatf("pixel %h outside any frame", seen));
        return;
      end
      if (expected.size() == 0) begin
        error($sformatf("frame start %h with no frame expected", seen));
        return;
      end
      open_frame();
    end

    if (judged) begin
      logic [33:0] want;
      want = pixels[index + 1][33:0];
      if (seen !== want) begin
        frame_errors++;
        errors++;
        if (frame_errors <= print_limit) begin
          $display("MISMATCH %0t frame %0d pixel %0d (tile %0d, x %0d, y %0d): expected user %b last %b %h, seen user %b last %b %h",
                   $time, frame, index, index / 64, index % 8, (index / 8) % 8,
                   want[33], want[32], want[31:0], seen[33], seen[32], seen[31:0]);
        end
      end
      index++;
      if (index == count) begin
        close_frame();
        frame_end_cycle = cycle;
      end
    end else begin
      index++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (check_enable) begin
      if (offered && (!tvalid || {tuser, tlast, tdata} !== offered_word)) begin
        error($sformatf("pixel %h withdrawn or changed before pix_tready", offered_word));
      end
      if ($isunknown(tvalid)) begin
        error("pix_tvalid unknown");
      end
      if (tvalid && tready) begin
        take({tuser, tlast, tdata});
      end
      offered = tvalid && !tready;
      offered_word = {tuser, tlast, tdata};
    end else begin
      offered = 0;
    end

    #(drive_delay);
    tready = force_ready || (ready_pct >= 100) || ((next_random() % 100) < ready_pct);
    if (hold_last && active && judged && index == count - 1) begin
      tready = 1'b0;
    end
  end

endmodule
