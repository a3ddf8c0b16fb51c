`timescale 1ns/1ps
// Top-level bench of single rules at the block's ports, one rule a run (+test=)
module rpu_ports_tb #(
  parameter int PIPE_COUNT = 2
);

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_GRID = 12'h00C;
  localparam logic [11:0] REG_SRC_BASE = 12'h024;
  localparam logic [11:0] REG_SRC_STRIDE = 12'h028;

  localparam int MAX_LINES = 1 << 12;

  // run options
  string  test = "";
  string  case_dir = "tests/cases/frames/basic";
  real    period = 0.941;
  real    hperiod = 2.5;
  real    hphase = 0.373;
  real    reset_length;
  longint cycle_limit = 3_000_000;
  bit     clocks_on = 0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // design ports
  logic         depth_tvalid;
  logic         depth_tready;
  logic [63:0]  depth_tdata;
  logic         depth_tlast;
  logic         depth_tuser;
  logic         tex_arvalid;
  logic         tex_arready;
  logic [31:0]  tex_araddr;
  logic [7:0]   tex_arlen;
  logic [2:0]   tex_arsize;
  logic [1:0]   tex_arburst;
  logic         tex_rvalid;
  logic         tex_rready;
  logic [127:0] tex_rdata;
  logic [1:0]   tex_rresp;
  logic         tex_rlast;
  logic         pix_tvalid;
  logic         pix_tready;
  logic [31:0]  pix_tdata;
  logic         pix_tlast;
  logic         pix_tuser;
  logic         pose_valid;
  logic         pose_ready;
  logic [31:0]  pose_data;
  logic         pose_last;
  logic         pose_user;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  rpu #(
    .PIPE_COUNT(PIPE_COUNT)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .depth_tvalid(depth_tvalid),
    .depth_tready(depth_tready),
    .depth_tdata(depth_tdata),
    .depth_tlast(depth_tlast),
    .depth_tuser(depth_tuser),
    .tex_arvalid(tex_arvalid),
    .tex_arready(tex_arready),
    .tex_araddr(tex_araddr),
    .tex_arlen(tex_arlen),
    .tex_arsize(tex_arsize),
    .tex_arburst(tex_arburst),
    .tex_rvalid(tex_rvalid),
    .tex_rready(tex_rready),
    .tex_rdata(tex_rdata),
    .tex_rresp(tex_rresp),
    .tex_rlast(tex_rlast),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data),
    .pose_last(pose_last),
    .pose_user(pose_user),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // reset state as seen on the core clock
  longint core_cycle = 0;
  int   core_low_run = 0;
  int   core_high_run = 0;
  bit   core_reset_seen = 0;
  logic core_checks;
  assign core_checks = core_reset_seen && core_rst_n && core_high_run >= 3;

  // The texel memory takes the core reset through a synchronizer of its own,
  // three stages long. It therefore still offers read data at the third
  // core edge after core_rst_n falls, where the block must no longer take it.
  logic [2:0] mem_reset_q = 3'b000;
  logic       mem_rst_n;
  assign mem_rst_n = mem_reset_q[2];

  always @(posedge core_clk) begin
    mem_reset_q <= {mem_reset_q[1:0], core_rst_n};
  end

  // traffic models
  int depth_frames;
  int depth_rows;

  rpu_tb_depth_driver u_depth (
    .clk(core_clk),
    .tvalid(depth_tvalid),
    .tready(depth_tready),
    .tdata(depth_tdata),
    .tlast(depth_tlast),
    .tuser(depth_tuser)
  );

  assign depth_frames = u_depth.frames_started;
  assign depth_rows = u_depth.rows_started;

  rpu_tb_pose_driver u_pose (
    .clk(core_clk),
    .valid(pose_valid),
    .ready(pose_ready),
    .data(pose_data),
    .last(pose_last),
    .user(pose_user),
    .frames_started(depth_frames),
    .rows_started(depth_rows)
  );

  rpu_tb_pixel_checker u_check (
    .clk(core_clk),
    .check_enable(core_checks),
    .tvalid(pix_tvalid),
    .tready(pix_tready),
    .tdata(pix_tdata),
    .tlast(pix_tlast),
    .tuser(pix_tuser)
  );

  rpu_tb_axi_mem u_mem (
    .clk(core_clk),
    .rst_n(mem_rst_n),
    .arvalid(tex_arvalid),
    .arready(tex_arready),
    .araddr(tex_araddr),
    .arlen(tex_arlen),
    .arsize(tex_arsize),
    .arburst(tex_arburst),
    .rvalid(tex_rvalid),
    .rready(tex_rready),
    .rdata(tex_rdata),
    .rresp(tex_rresp),
    .rlast(tex_rlast)
  );

  rpu_tb_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  // ---------------------------------------------------------------------
  // failures and the end of a run

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 40) begin
      $display("FAIL at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // A run whose case could not be set up ends at once. The delay keeps the
  // caller from going on before the simulator stops.
  task automatic abort(string text);
    $display("BENCH FAIL: %s", text);
    $finish;
    #1;
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors > 0) begin
      $display("BENCH FAIL: %s (%0d failed checks)", first_error, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // clocks

  initial begin
    real edge_time;
    wait (clocks_on);
    edge_time = $realtime;
    forever begin
      edge_time += period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real edge_time;
    wait (clocks_on);
    edge_time = $realtime + hphase;
    forever begin
      #(edge_time - $realtime);
      hclk = ~hclk;
      edge_time += hperiod / 2.0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_low_run++;
      core_high_run = 0;
      if (core_low_run >= 4) begin
        core_reset_seen = 1;
      end
    end else begin
      core_high_run++;
      core_low_run = 0;
    end
    if (core_cycle > cycle_limit) begin
      abort($sformatf("watchdog: %0d core cycles", cycle_limit));
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.05);
  endtask

  // Both clocks stand in the same phase at core edges a whole number of
  // align_cycles apart, so runs that start there see the same crossings.
  int align_cycles = 0;

  task automatic find_alignment();
    for (int n = 1; n <= 10000 && align_cycles == 0; n++) begin
      real turns;
      real miss;
      turns = real'(n) * period / hperiod;
      miss = turns - real'($rtoi(turns + 0.5));
      if (miss < 1.0e-6 && miss > -1.0e-6) begin
        align_cycles = n;
      end
    end
    if (align_cycles == 0) begin
      abort($sformatf("core_clk %0.4f ns and hclk %0.4f ns meet in no phase within 10,000 core cycles", period, hperiod));
    end
  endtask

  task automatic align();
    core_wait(1);
    while (core_cycle % align_cycles != 0) core_wait(1);
  endtask

  // first depth beats and row-0 pose words taken at the port
  //
  // Both are counted in one process, so that a beat and a word taken at the
  // same edge read the same core_cycle whatever order the edge's processes
  // run in.
  int     first_beats = 0;
  longint first_beat_cycle = -1;
  event   first_beat_taken;
  int     row_0_words = 0;
  longint row_0_word_cycle = -1;
  longint row_0_cycles [$];

  always @(posedge core_clk) begin
    if (depth_tvalid === 1'b1 && depth_tready === 1'b1 && depth_tuser === 1'b1) begin
      first_beats++;
      first_beat_cycle = core_cycle;
      ->first_beat_taken;
    end
    if (pose_valid === 1'b1 && pose_ready === 1'b1 && pose_user === 1'b1) begin
      row_0_words++;
      row_0_word_cycle = core_cycle;
      row_0_cycles.push_back(core_cycle);
    end
  end

  // ---------------------------------------------------------------------
  // registers

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int waits;
    u_ahb.write(addr, data, waits);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int waits;
    u_ahb.read(addr, data, waits);
  endtask

  // STATUS once BUSY reads 0
  task automatic read_status_idle(string what, output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
    end while (status[2] && reads < 2000);
    if (status[2]) begin
      fail($sformatf("%s: STATUS.BUSY still reads 1 after %0d reads", what, reads));
    end
  endtask

  // ---------------------------------------------------------------------
  // case files

  logic [32:0] meta_file [0:8];
  logic [44:0] reg_file [0:MAX_LINES];
  logic [66:0] depth_file [0:MAX_LINES];
  logic [34:0] pose_file [0:MAX_LINES];

  typedef struct {
    int          number;
    logic [43:0] writes [$];
    logic [65:0] beats [$];
    logic [33:0] words [$];
    int          columns;
    int          rows;
    logic [31:0] base;
    int          stride;
  } frame_t;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic need_file(string path);
    if (!file_exists(path)) begin
      abort({"missing case file ", path});
    end
  endtask

  task automatic bad_file(string path);
    abort({path, " is not a count followed by that many lines of hex"});
  endtask

  task automatic open_case();
    string path;
    int count;
    path = {case_dir, "/meta.hex"};
    need_file(path);
    for (int i = 0; i <= 8; i++) meta_file[i] = {1'b1, 32'h0};
    $readmemh(path, meta_file);
    count = int'(meta_file[0][31:0]);
    if (meta_file[0][32] || count < 3 || count > 7 || meta_file[count][32] || $isunknown(meta_file[3])) begin
      bad_file(path);
    end
    if (meta_file[3][31:0] != 0) begin
      abort({case_dir, " has erroring block rows, which these runs do not expect"});
    end
    u_mem.load({case_dir, "/texels.hex"}, meta_file[2][31:0]);
    u_check.case_dir = case_dir;
  endtask

  task automatic load_frame(int k, output frame_t frame);
    string path;
    int count;
    frame.number = k;
    frame.writes.delete();
    frame.beats.delete();
    frame.words.delete();
    frame.columns = 256;
    frame.rows = 256;
    frame.base = 32'h0;
    frame.stride = 32'h2000;

    path = $sformatf("%s/regs_f%0d.hex", case_dir, k);
    need_file(path);
    for (int i = 0; i <= MAX_LINES; i++) reg_file[i] = {1'b1, 44'h0};
    $readmemh(path, reg_file);
    count = int'(reg_file[0][31:0]);
    if (reg_file[0][44] || count <= 0 || count >= MAX_LINES || reg_file[count][44] || !reg_file[count + 1][44]) begin
      bad_file(path);
    end
    for (int i = 1; i <= count; i++) begin
      if ($isunknown(reg_file[i])) bad_file(path);
      frame.writes.push_back(reg_file[i][43:0]);
      case (reg_file[i][43:32])
        REG_GRID: begin
          frame.columns = int'(reg_file[i][7:0]) + 1;
          frame.rows = int'(reg_file[i][23:16]) + 1;
        end
        REG_SRC_BASE: frame.base = reg_file[i][31:0] & 32'hFFFF_FFE0;
        REG_SRC_STRIDE: frame.stride = int'(reg_file[i][15:0] & 16'hFFE0);
        default: ;
      endcase
    end

    path = $sformatf("%s/depth_f%0d.hex", case_dir, k);
    need_file(path);
    for (int i = 0; i <= MAX_LINES; i++) depth_file[i] = {1'b1, 66'h0};
    $readmemh(path, depth_file);
    count = int'(depth_file[0][31:0]);
    if (depth_file[0][66] || count <= 0 || count >= MAX_LINES || depth_file[count][66] || !depth_file[count + 1][66]) begin
      bad_file(path);
    end
    for (int i = 1; i <= count; i++) begin
      if ($isunknown(depth_file[i])) bad_file(path);
      frame.beats.push_back(depth_file[i][65:0]);
    end
    if (count != 16 * frame.columns * frame.rows) begin
      abort($sformatf("%s holds %0d beats for a grid of %0d x %0d tiles", path, count, frame.columns, frame.rows));
    end

    path = $sformatf("%s/pose_f%0d.hex", case_dir, k);
    need_file(path);
    for (int i = 0; i <= MAX_LINES; i++) pose_file[i] = {1'b1, 34'h0};
    $readmemh(path, pose_file);
    count = int'(pose_file[0][31:0]);
    if (pose_file[0][34] || count <= 0 || count >= MAX_LINES || pose_file[count][34] || !pose_file[count + 1][34]) begin
      bad_file(path);
    end
    for (int i = 1; i <= count; i++) begin
      if ($isunknown(pose_file[i])) bad_file(path);
      frame.words.push_back(pose_file[i][33:0]);
    end
    if (count != 12 * frame.rows) begin
      abort($sformatf("%s holds %0d words for %0d tile rows", path, count, frame.rows));
    end
  endtask

  // a frame's register writes, CTRL last
  task automatic write_registers(frame_t frame, logic [31:0] ctrl);
    foreach (frame.writes[i]) begin
      if (frame.writes[i][43:32] != REG_CTRL) begin
        reg_write(frame.writes[i][43:32], frame.writes[i][31:0]);
      end
    end
    reg_write(REG_CTRL, ctrl);
  endtask

  // ---------------------------------------------------------------------
  // frames on the streams

  // frames offered on the depth port so far, which orders the pose packets
  int frames_queued = 0;

  function automatic void add_beats(frame_t frame, int first, int count);
    for (int i = first; i < first + count && i < frame.beats.size(); i++) begin
      u_depth.beats.push_back(frame.beats[i]);
    end
  endfunction

  // packets, each held back until its row's depth has started
  function automatic void add_packets(frame_t frame, int order, int first, int count);
    for (int p = first; p < first + count && p < frame.rows; p++) begin
      for (int i = 0; i < 12; i++) begin
        u_pose.add(frame.words[12 * p + i], order, p);
      end
    end
  endfunction

  // a frame's first beats, its packets and its pixels to expect
  function automatic int offer_frame(frame_t frame, int beats, bit judge);
    frames_queued++;
    add_beats(frame, 0, beats);
    add_packets(frame, frames_queued, 0, frame.rows);
    u_check.push(frame.number, judge);
    return frames_queued;
  endfunction

  function automatic int frames_closed();
    return u_check.frames_passed + u_check.frames_failed;
  endfunction

  // ---------------------------------------------------------------------
  // resets

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(reset_length + 10 * period);
    @(posedge core_clk);
    #(0.3 * period);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    core_wait(8);
  endtask

  // core reset, the pin falling phase_ns after a core edge
  longint release_cycle = -1;

  task automatic core_reset(real phase_ns);
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b0;
    u_depth.flush();
    u_pose.flush();
    repeat (3) @(posedge core_clk);
    #(0.05);
    u_check.abandon();
    #(reset_length + 8 * period);
    @(posedge core_clk);
    #(0.3 * period);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    core_wait(4);
    frames_queued = u_depth.frames_started + ((u_depth.present && u_depth.current[65]) ? 1 : 0);
  endtask

  // ---------------------------------------------------------------------
  // ENABLE written after the first beat and the row-0 packet
  //
  // After a core reset with ENABLE 0, the port takes a frame's first beat and
  // the source then sends row 0's packet. The frame must complete with that
  // packet once ENABLE is written.
  localparam int LATE_ENABLE_DELAY = 2000;
  localparam int LATE_ENABLE_BOUND = 10000;

  task automatic late_enable_trial(string what, frame_t frame);
    logic [31:0] status;
    int beats_before;
    int words_before;
    int closed_before;
    int passed_before;
    int pixels_before;
    int beats_taken;
    int wait_cycles;
    longint first_cycle;
    longint packet_cycle;
    longint enable_cycle;
    int started;

    write_registers(frame, 32'h0);
    reg_write(REG_STATUS, 32'h0000_000B);
    core_wait(16);
    beats_before = u_depth.accepted;
    words_before = u_pose.accepted;
    closed_before = frames_closed();
    passed_before = u_check.frames_passed;
    pixels_before = u_check.pixels_total;
    started = first_beats;
    void'(offer_frame(frame, frame.beats.size(), 1));

    for (wait_cycles = 0; wait_cycles < 200 && first_beats == started; wait_cycles++) core_wait(1);
    if (first_beats == started) begin
      abort($sformatf("%s: the port took no first beat within 200 cycles with ENABLE 0", what));
    end
    first_cycle = first_beat_cycle;
    for (wait_cycles = 0; wait_cycles < 1000 && u_pose.accepted < words_before + 12; wait_cycles++) core_wait(1);
    if (u_pose.accepted < words_before + 12) begin
      abort($sformatf("%s: row 0's packet was not taken within 1,000 cycles of the first beat (%0d words)",
                      what, u_pose.accepted - words_before));
    end
    packet_cycle = core_cycle;

    while (core_cycle < first_cycle + LATE_ENABLE_DELAY) core_wait(1);
    beats_taken = u_depth.accepted - beats_before;
    if (u_check.pixels_total != pixels_before) begin
      abort($sformatf("%s: pixels left with ENABLE 0", what));
    end
    reg_write(REG_CTRL, 32'h1);
    enable_cycle = core_cycle;
    $display("%s: %0d beats taken with ENABLE 0, row 0's packet complete %0d cycles after the first beat, ENABLE written %0d cycles after it",
             what, beats_taken, packet_cycle - first_cycle, enable_cycle - first_cycle);

    while (frames_closed() == closed_before && core_cycle < enable_cycle + LATE_ENABLE_BOUND) core_wait(16);
    if (frames_closed() == closed_before) begin
      fail($sformatf("%s: %0d of %0d pixels of frame %0d left within %0d cycles of ENABLE, with row 0's packet sent once, after the first beat was taken",
                     what, u_check.pixels_total - pixels_before, 64 * frame.columns * frame.rows, frame.number,
                     LATE_ENABLE_BOUND));
      return;
    end
    $display("%s: frame %0d complete %0d cycles after ENABLE", what, frame.number, u_check.frame_end_cycle - enable_cycle);
    if (u_check.frames_passed != passed_before + 1) begin
      fail($sformatf("%s: frame %0d has mismatching pixels", what, frame.number));
    end
    read_status_idle(what, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: POSE_ERR set, so a packet was dropped or a pose reused (STATUS %h)", what, status));
    end
  endtask

  task automatic test_late_enable();
    frame_t frame;
    open_case();
    load_frame(0, frame);
    power_up();
    late_enable_trial("after power-up", frame);
    reg_write(REG_CTRL, 32'h0);
    core_wait(200);
    core_reset(0.3 * period);
    late_enable_trial("after a core reset", frame);
  endtask

  // ---------------------------------------------------------------------
  // register write after the next frame's first beat
  //
  // Frames A and B of one grid follow each other, so B's first beat is taken
  // while A's tiles still wait for the engine. The snapshot request reaches
  // hclk 2 to 3 hclk cycles after that beat, and a write that arrives later
  // must stall or be left out of B. We write SRC_BASE with its address phase
  // at the sixth hclk edge after the beat, well past that window, so B must
  // still read only its own image and give its own pixels.
  localparam int WRITE_EDGE = 6;
  localparam logic [31:0] LATER_OFFSET = 32'h0100_0000;

  typedef struct {
    logic [31:0] base;
    int          stride;
    int          width;
    int          height;
  } image_t;

  image_t image_a;
  image_t image_b;
  image_t image_later;
  bit     watch_reads = 0;
  bit     frame_a_open = 0;
  int     reads_a = 0;
  int     reads_b = 0;
  int     reads_later = 0;
  int     reads_elsewhere = 0;
  logic [31:0] first_later_read;
  logic [31:0] first_stray_read;

  function automatic image_t image_of(frame_t frame, logic [31:0] base);
    image_t image;
    image.base = base;
    image.stride = frame.stride;
    image.width = 32 * frame.columns;
    image.height = 8 * frame.rows;
    return image;
  endfunction

  function automatic bit in_image(image_t image, logic [31:0] addr);
    longint offset;
    offset = longint'(addr) - longint'(image.base);
    if (offset < 0 || image.stride <= 0) begin
      return 0;
    end
    return (offset / image.stride < image.height) && (offset % image.stride < image.width);
  endfunction

  always @(posedge core_clk) begin
    if (watch_reads && tex_arvalid === 1'b1 && tex_arready === 1'b1) begin
      if (in_image(image_b, tex_araddr)) begin
        reads_b++;
      end else if (frame_a_open && in_image(image_a, tex_araddr)) begin
        reads_a++;
      end else if (in_image(image_later, tex_araddr)) begin
        if (reads_later == 0) first_later_read = tex_araddr;
        reads_later++;
      end else begin
        if (reads_elsewhere == 0) first_stray_read = tex_araddr;
        reads_elsewhere++;
      end
    end
  end

  task automatic test_snapshot_write();
    frame_t a;
    frame_t b;
    int order_b;
    int pixels_a_left;
    int id;
    int waits;
    longint address_cycle;
    longint start;
    logic [31:0] unused;
    logic [31:0] later_base;
    logic [31:0] base_read;

    open_case();
    load_frame(3, a);
    load_frame(9, b);
    if (a.columns != b.columns || a.rows != b.rows || a.base == b.base) begin
      abort("frames 3 and 9 of the case do not share a grid with their own images");
    end
    later_base = b.base + LATER_OFFSET;
    image_a = image_of(a, a.base);
    image_b = image_of(b, b.base);
    image_later = image_of(b, later_base);
    power_up();

    write_registers(a, 32'h1);
    void'(offer_frame(a, a.beats.size(), 1));
    frame_a_open = 1;
    while (first_beats < 1) core_wait(1);
    core_wait(64);
    write_registers(b, 32'h1);
    if (u_depth.idle()) begin
      abort("frame A's depth was all taken before B's registers were written, so the frames are not back to back");
    end
    order_b = offer_frame(b, b.beats.size(), 1);

    // B's first beat, then the write
    wait (first_beats == order_b);
    watch_reads = 1;
    pixels_a_left = 64 * a.columns * a.rows - (u_check.active ? u_check.index : 0);
    if (frames_closed() > 0) begin
      abort("frame A had left before B's first beat was taken");
    end
    repeat (WRITE_EDGE - 2) @(posedge hclk);
    #(0.05);
    address_cycle = u_ahb.cycle + 2;
    id = u_ahb.post(1, REG_SRC_BASE, 3'd2, later_base);
    fork
      begin
        wait (frames_closed() >= 1);
        frame_a_open = 0;
      end
    join_none
    u_ahb.await(id, unused, waits, start);
    if (start != address_cycle) begin
      abort($sformatf("the write's address phase came at hclk edge %0d after B's first beat, not %0d",
                      start - address_cycle + WRITE_EDGE, WRITE_EDGE));
    end
    $display("B's first beat taken with %0d of A's %0d pixels still to leave; SRC_BASE write at hclk edge %0d after it took %0d wait states",
             pixels_a_left, 64 * a.columns * a.rows, WRITE_EDGE, waits);

    while (frames_closed() < 2 && core_cycle < first_beat_cycle + 100000) core_wait(16);
    watch_reads = 0;
    if (frames_closed() < 2) begin
      abort("frame B did not complete within 100,000 cycles of its first beat");
    end
    $display("reads after B's first beat: %0d in B's image, %0d in A's, %0d at the later SRC_BASE, %0d elsewhere",
             reads_b, reads_a, reads_later, reads_elsewhere);
    if (reads_later > 0) begin
      fail($sformatf("frame B read %0d texel block rows from the SRC_BASE %h written %0d hclk cycles after its first beat was taken (first at %h); the write took %0d wait states",
                     reads_later, later_base, WRITE_EDGE, first_later_read, waits));
    end
    if (reads_elsewhere > 0) begin
      fail($sformatf("%0d texel reads outside the images of A and B (first at %h)", reads_elsewhere, first_stray_read));
    end
    if (reads_b == 0) begin
      fail("frame B read nothing from its own image");
    end
    if (u_check.frames_passed != 2 || u_check.frames_failed != 0) begin
      fail($sformatf("frames A and B: %0d exact, %0d with mismatching pixels", u_check.frames_passed, u_check.frames_failed));
    end
    reg_read(REG_SRC_BASE, base_read);
    if (base_read !== later_base) begin
      fail($sformatf("SRC_BASE reads %h after the write of %h", base_read, later_base));
    end
  endtask

  // ---------------------------------------------------------------------
  // row 1's packet at the end of the time-out
  //
  // Row 1's packet of a 1 x 2 frame is sent an offset of cycles after the
  // frame's last beat. A bisection finds the last offset at which row 1 still
  // uses it, and single offsets around that are tried too. A used packet
  // gives the frame's own pixels and leaves nothing for the next frame's row
  // 0 to drop, so each trial is judged both ways and the two must agree.
  localparam int TIMEOUT_LOW = 64000;
  localparam int TIMEOUT_HIGH = 67000;
  localparam int TIMEOUT_SPAN = 2;

  frame_t timeout_frame;
  bit     tried [int];
  bit     used_at [int];
  bit     flag_at [int];
  bit     dropped_at [int];
  int     timeout_trials = 0;

  task automatic pose_trial(int offset, output bit used, output bit flag, output bit dropped);
    logic [31:0] status;
    int order;
    int beats_before;
    int passed_before;
    int closed_before;
    longint last_beat_cycle;

    align();
    core_reset(0.3 * period);
    reg_write(REG_STATUS, 32'h0000_000B);
    align();

    beats_before = u_depth.accepted;
    passed_before = u_check.frames_passed;
    closed_before = frames_closed();
    frames_queued++;
    order = frames_queued;
    add_beats(timeout_frame, 0, timeout_frame.beats.size());
    add_packets(timeout_frame, order, 0, 1);
    u_check.push(timeout_frame.number, 1);
    for (int n = 0; n < 10000 && u_depth.accepted < beats_before + timeout_frame.beats.size(); n++) core_wait(1);
    if (u_depth.accepted < beats_before + timeout_frame.beats.size()) begin
      abort("the 1 x 2 frame's depth was not taken within 10,000 cycles");
    end
    last_beat_cycle = u_depth.last_accept_cycle;
    while (u_depth.cycle < last_beat_cycle + offset) core_wait(1);
    add_packets(timeout_frame, order, 1, 1);

    while (frames_closed() == closed_before && u_depth.cycle < last_beat_cycle + offset + 20000) core_wait(16);
    if (frames_closed() == closed_before) begin
      abort($sformatf("offset %0d: the 1 x 2 frame did not complete", offset));
    end
    used = (u_check.frames_passed == passed_before + 1);
    read_status_idle($sformatf("offset %0d", offset), status);
    flag = status[0];

    // the next frame, whose row 0 drops a packet left over
    reg_write(REG_STATUS, 32'h0000_000B);
    closed_before = frames_closed();
    passed_before = u_check.frames_passed;
    void'(offer_frame(timeout_frame, timeout_frame.beats.size(), 1));
    for (int n = 0; n < 20000 && frames_closed() == closed_before; n += 16) core_wait(16);
    if (frames_closed() == closed_before) begin
      abort($sformatf("offset %0d: the frame after it did not complete within 20,000 cycles", offset));
    end
    if (u_check.frames_passed != passed_before + 1) begin
      fail($sformatf("offset %0d: the frame after it has mismatching pixels", offset));
    end
    read_status_idle($sformatf("offset %0d, next frame", offset), status);
    dropped = status[0];

    timeout_trials++;
    $display("offset %0d: row 1 %s, POSE_ERR %0d, next frame's row 0 %s",
             offset, used ? "used the packet" : "reused row 0's pose", flag,
             dropped ? "dropped a packet" : "dropped nothing");
    if (used == dropped) begin
      fail($sformatf("offset %0d: row 1's pixels say the packet was %s, but the next frame's row 0 %s",
                     offset, used ? "used" : "not used", dropped ? "dropped a packet" : "dropped nothing"));
    end
    if (flag != !used) begin
      fail($sformatf("offset %0d: row 1 %s and POSE_ERR reads %0d",
                     offset, used ? "used its own late packet (frame exact, nothing dropped at the next row 0)" : "reused row 0's pose",
                     flag));
    end
  endtask

  task automatic trial_once(int offset);
    bit used;
    bit flag;
    bit dropped;
    if (!tried.exists(offset)) begin
      pose_trial(offset, used, flag, dropped);
      tried[offset] = 1;
      used_at[offset] = used;
      flag_at[offset] = flag;
      dropped_at[offset] = dropped;
    end
  endtask

  // The search relies on a trial giving the same result each time.
  task automatic trial_again(int offset);
    bit used;
    bit flag;
    bit dropped;
    pose_trial(offset, used, flag, dropped);
    if (used != used_at[offset] || flag != flag_at[offset] || dropped != dropped_at[offset]) begin
      fail($sformatf("offset %0d gave another result on a second trial", offset));
    end
  endtask

  task automatic test_pose_timeout();
    int low;
    int high;
    open_case();
    load_frame(1, timeout_frame);
    if (timeout_frame.columns != 1 || timeout_frame.rows != 2) begin
      abort("frame 1 of the case is not 1 x 2 tiles");
    end
    find_alignment();
    power_up();
    write_registers(timeout_frame, 32'h1);
    u_check.print_limit = 0;

    low = TIMEOUT_LOW;
    high = TIMEOUT_HIGH;
    trial_once(low);
    trial_once(high);
    if (!used_at[low] || used_at[high]) begin
      abort($sformatf("row 1 %s the packet at offset %0d and %s it at %0d, so the time-out lies outside the search",
                      used_at[low] ? "used" : "did not use", low, used_at[high] ? "used" : "did not use", high));
    end
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      trial_once(middle);
      if (used_at[middle]) low = middle;
      else high = middle;
    end
    $display("the last packet used for row 1 was sent %0d cycles after the frame's last beat", low);
    for (int offset = low - TIMEOUT_SPAN; offset <= high + TIMEOUT_SPAN; offset++) begin
      trial_once(offset);
    end
    for (int offset = low - TIMEOUT_SPAN; offset <= high + TIMEOUT_SPAN; offset++) begin
      if (used_at[offset] != (offset <= low)) begin
        fail($sformatf("offset %0d: the packet was %s, against the boundary found at %0d", offset,
                       used_at[offset] ? "used" : "not used", low));
      end
    end
    trial_again(low);
    trial_again(high);
    $display("%0d trials", timeout_trials);
  endtask

  // ---------------------------------------------------------------------
  // STATUS.BUSY behind three frames
  //
  // Three frames of one tile and the first beats of a fourth go in with
  // pix_tready low. Once the three have left, BUSY must read 1 until the
  // fourth has.
  localparam int BUSY_READS = 200;
  localparam int BUSY_HEAD_BEATS = 4;

  task automatic test_busy_four_frames();
    frame_t frame;
    logic [31:0] status;
    int beats;
    int wait_cycles;
    int zero_reads;
    int first_zero;
    int pixels_before;
    int ids [$];
    int waits;
    longint start;
    longint reads_start;

    open_case();
    load_frame(2, frame);
    if (frame.columns != 1 || frame.rows != 1) begin
      abort("frame 2 of the case is not one tile");
    end
    power_up();
    write_registers(frame, 32'h1);
    u_check.ready_pct = 0;
    core_wait(4);

    for (int i = 0; i < 3; i++) begin
      void'(offer_frame(frame, frame.beats.size(), 1));
    end
    void'(offer_frame(frame, BUSY_HEAD_BEATS, 1));
    beats = 3 * frame.beats.size() + BUSY_HEAD_BEATS;
    for (wait_cycles = 0; wait_cycles < 5000 && u_depth.accepted < beats; wait_cycles++) core_wait(1);
    if (u_depth.accepted < beats) begin
      abort($sformatf("%0d of %0d beats taken with pix_tready low", u_depth.accepted, beats));
    end
    core_wait(200);

    u_check.ready_pct = 100;
    for (wait_cycles = 0; wait_cycles < 5000 && frames_closed() < 3; wait_cycles++) core_wait(1);
    if (frames_closed() < 3) begin
      abort($sformatf("%0d of the three whole frames left within 5,000 cycles of pix_tready", frames_closed()));
    end
    core_wait(16);

    // reads queued at once, so each address phase overlaps the data phase before it
    pixels_before = u_check.pixels_total;
    reads_start = u_ahb.cycle;
    zero_reads = 0;
    first_zero = -1;
    for (int i = 0; i < BUSY_READS; i++) begin
      ids.push_back(u_ahb.post(0, REG_STATUS, 3'd2, 32'h0));
    end
    foreach (ids[i]) begin
      u_ahb.await(ids[i], status, waits, start);
      if (status[2] !== 1'b1) begin
        zero_reads++;
        if (first_zero < 0) first_zero = i;
      end
    end
    if (u_check.pixels_total != pixels_before) begin
      abort("frame 4 put out pixels with 12 of its beats held back");
    end
    $display("%0d STATUS reads in %0d hclk cycles with frame 4 in progress: BUSY read 0 on %0d",
             BUSY_READS, u_ahb.cycle - reads_start, zero_reads);
    if (zero_reads > 0) begin
      fail($sformatf("STATUS.BUSY read 0 on %0d of %0d back-to-back reads (first at read %0d) after three frames had left, while frame 4 was in progress with %0d of its 16 beats taken",
                     zero_reads, BUSY_READS, first_zero, BUSY_HEAD_BEATS));
    end

    add_beats(frame, BUSY_HEAD_BEATS, frame.beats.size() - BUSY_HEAD_BEATS);
    for (wait_cycles = 0; wait_cycles < 5000 && frames_closed() < 4; wait_cycles++) core_wait(1);
    if (frames_closed() < 4) begin
      fail("frame 4 did not complete within 5,000 cycles of its last beats");
    end
    if (u_check.frames_passed != 4) begin
      fail($sformatf("%0d of the four frames exact", u_check.frames_passed));
    end
    read_status_idle("after frame 4", status);
  endtask

  // ---------------------------------------------------------------------
  // port readies at core reset entry
  //
  // The reset synchronizer asserts the core reset at the second edge after
  // core_rst_n falls, so from then until the second edge after it rises the
  // three readies must be 0 and the third edge must complete no transfer.
  // pix_tvalid and tex_arvalid may still transfer at the third edge, which
  // takes them low, and are checked from the cycle after it.
  localparam int ENTRY_PHASES = 8;

  bit    entry_watch = 0;
  int    entry_edge = 0;
  int    release_edges = 0;
  logic [2:0] entry_ready;
  logic [2:0] entry_taken;
  logic [2:0] entry_offered;
  int    entry_ready_cycles = 0;
  int    entry_valid_cycles = 0;
  string entry_first_valid = "";

  always @(posedge core_clk) begin
    if (entry_watch) begin
      logic [2:0] ready;
      logic [2:0] valid;
      ready = {depth_tready, pose_ready, tex_rready};
      valid = {depth_tvalid, pose_valid, tex_rvalid};
      entry_edge++;
      if (core_rst_n) release_edges++;
      if (entry_edge == 3) begin
        entry_ready = ready;
        entry_offered = valid;
        entry_taken = ready & valid;
      end
      if (entry_edge >= 3 && ready !== 3'b000) begin
        entry_ready_cycles++;
      end
      if (entry_edge >= 4 && {pix_tvalid, tex_arvalid} !== 2'b00) begin
        if (entry_valid_cycles == 0) begin
          entry_first_valid = $sformatf("pix_tvalid %b, tex_arvalid %b in the cycle before edge %0d", pix_tvalid, tex_arvalid, entry_edge);
        end
        entry_valid_cycles++;
      end
      if (release_edges >= 2) begin
        entry_watch = 0;
      end
    end
  end

  int entries = 0;
  int entries_with_ready = 0;
  int taken_total [3] = '{0, 0, 0};
  int offered_total [3] = '{0, 0, 0};

  function automatic string port_name(int i);
    case (i)
      2: return "depth";
      1: return "pose";
      default: return "texel read data";
    endcase
  endfunction

  task automatic reset_entry(string what, real phase_ns);
    string taken;
    entry_ready_cycles = 0;
    entry_valid_cycles = 0;
    entry_edge = 0;
    release_edges = 0;
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b0;
    entry_watch = 1;
    repeat (3) @(posedge core_clk);
    #(0.05);
    u_depth.flush();
    u_pose.flush();
    u_check.abandon();
    #(reset_length + 8 * period);
    @(posedge core_clk);
    #(0.3 * period);
    core_rst_n = 1'b1;
    wait (!entry_watch);
    core_wait(4);
    u_mem.hold_data = 0;
    frames_queued = u_depth.frames_started + ((u_depth.present && u_depth.current[65]) ? 1 : 0);

    entries++;
    taken = "";
    for (int i = 2; i >= 0; i--) begin
      offered_total[i] += entry_offered[i];
      taken_total[i] += entry_taken[i];
      if (entry_taken[i]) taken = {taken, (taken == "") ? "" : ", ", port_name(i)};
    end
    $display("%s, pin %0.3f ns after an edge: readies between edges 2 and 3 depth %b pose %b texel %b, offered %b%b%b",
             what, phase_ns, entry_ready[2], entry_ready[1], entry_ready[0],
             entry_offered[2], entry_offered[1], entry_offered[0]);
    if (entry_ready_cycles > 0) begin
      entries_with_ready++;
      fail($sformatf("%s, pin %0.3f ns after an edge: depth_tready %b, pose_ready %b, tex_rready %b between the second and third edges, with the core reset asserted inside; transfers at the third edge: %s",
                     what, phase_ns, entry_ready[2], entry_ready[1], entry_ready[0], (taken == "") ? "none" : taken));
    end
    if (entry_valid_cycles > 0) begin
      fail($sformatf("%s, pin %0.3f ns after an edge: %s, with the core reset asserted inside", what, phase_ns, entry_first_valid));
    end
  endtask

  function automatic real entry_phase(int step);
    return period * (real'(step) + 0.5) / real'(ENTRY_PHASES);
  endfunction

  // beats without depth_tuser and packets without pose_user
  task automatic keep_streams_busy(frame_t frame);
    while (u_depth.beats.size() < 400) begin
      for (int i = 0; i < 16; i++) begin
        logic [65:0] beat;
        beat = frame.beats[i];
        beat[65] = 1'b0;
        u_depth.beats.push_back(beat);
      end
    end
    while (u_pose.words.size() < 120) begin
      for (int i = 0; i < 12; i++) begin
        logic [33:0] word;
        word = frame.words[12 + i];
        word[33] = 1'b0;
        u_pose.add(word, -1, 0);
      end
    end
  endtask

  task automatic test_reset_entry();
    frame_t frame;
    int bursts;
    int wait_cycles;

    open_case();
    load_frame(0, frame);
    power_up();
    core_reset(0.3 * period);

    // depth and pose dropped after a core reset
    for (int step = 0; step < ENTRY_PHASES; step++) begin
      keep_streams_busy(frame);
      core_wait(60);
      reset_entry("streams dropped after a reset", entry_phase(step));
    end

    // a frame in flight, with texel data waiting to be taken
    write_registers(frame, 32'h1);
    for (int step = 0; step < ENTRY_PHASES; step++) begin
      u_depth.flush();
      u_pose.flush();
      void'(offer_frame(frame, frame.beats.size(), 0));
      bursts = u_mem.bursts;
      for (wait_cycles = 0; wait_cycles < 5000 && u_mem.bursts < bursts + 8; wait_cycles++) core_wait(1);
      if (u_mem.bursts < bursts + 8) begin
        abort("the frame made no texel reads within 5,000 cycles");
      end
      u_mem.hold_data = 1;
      core_wait(80);
      u_mem.hold_data = 0;
      core_wait(2);
      reset_entry("texel reads in flight", entry_phase(step));
    end

    $display("%0d entries: readies high after the second edge at %0d; offered at the third edge: %0d depth, %0d pose, %0d texel; taken: %0d, %0d, %0d",
             entries, entries_with_ready, offered_total[2], offered_total[1], offered_total[0],
             taken_total[2], taken_total[1], taken_total[0]);
    for (int i = 0; i < 3; i++) begin
      if (offered_total[i] == 0) begin
        fail($sformatf("no %s transfer was offered at the third edge of any entry, so that check did not run", port_name(i)));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // row 0's packet taken at the edge of the first beat after a reset
  //
  // Some cycles after a core reset alone, frame 0's first beat and the first
  // word of row 0's packet are offered in the same cycle to the idle ports,
  // so one edge takes both. The packet is then not sent before the frame's
  // first beat, so row 0 must use it. The run fails if the two were taken at
  // different edges, because the trial then no longer tests that edge.
  localparam int SAME_EDGE_DELAY = 40;
  localparam int SAME_EDGE_ENABLE = 300;
  localparam int SAME_EDGE_BOUND = 10000;

  // registers written with CTRL, flags cleared, a core reset alone, and both
  // ports idle SAME_EDGE_DELAY cycles after its release
  task automatic same_edge_reset(string what, frame_t frame, logic [31:0] ctrl);
    write_registers(frame, ctrl);
    reg_write(REG_STATUS, 32'h0000_000B);
    core_reset(0.3 * period);
    while (core_cycle < release_cycle + SAME_EDGE_DELAY) core_wait(1);
    if (!u_depth.idle() || !u_pose.idle()) begin
      abort($sformatf("%s: a port was still busy %0d cycles after the release", what, SAME_EDGE_DELAY));
    end
  endtask

  // the first beat and a row-0 pose word taken within 200 cycles of the offer
  task automatic same_edge_offer_taken(string what, int beats_before, int words_before);
    for (int cycle = 0; cycle < 200 && (first_beats == beats_before || row_0_words == words_before); cycle++) begin
      core_wait(1);
    end
    if (first_beats == beats_before || row_0_words == words_before) begin
      abort($sformatf("%s: %0d first beats and %0d row-0 pose words taken within 200 cycles of the offer",
                      what, first_beats - beats_before, row_0_words - words_before));
    end
  endtask

  // the frame closed within SAME_EDGE_BOUND cycles of start, and STATUS then
  task automatic same_edge_close(string what, int closed_before, longint start,
                                 output bit closed, output logic [31:0] status);
    while (frames_closed() == closed_before && core_cycle < start + SAME_EDGE_BOUND) core_wait(16);
    closed = (frames_closed() > closed_before);
    if (closed) begin
      read_status_idle(what, status);
    end else begin
      reg_read(REG_STATUS, status);
    end
  endtask

  // counts at the start of a trial
  typedef struct {
    int closed;
    int passed;
    int pixels;
    int beats;
    int words;
  } marks_t;

  function automatic marks_t take_marks();
    marks_t marks;
    marks.closed = frames_closed();
    marks.passed = u_check.frames_passed;
    marks.pixels = u_check.pixels_total;
    marks.beats = first_beats;
    marks.words = row_0_words;
    return marks;
  endfunction

  task automatic same_edge_trial(string what, frame_t frame, bit enable);
    logic [31:0] status;
    marks_t at_start;
    int pixels;
    bit same_edge;
    bit closed;
    longint start;
    string edges;
    string problem;

    same_edge_reset(what, frame, {31'h0, enable});

    // row 0's packet goes with the first beat, the later rows after their own
    at_start = take_marks();
    frames_queued++;
    add_beats(frame, 0, frame.beats.size());
    add_packets(frame, -1, 0, 1);
    add_packets(frame, frames_queued, 1, frame.rows - 1);
    u_check.push(frame.number, 1);

    same_edge_offer_taken(what, at_start.beats, at_start.words);
    same_edge = (first_beat_cycle == row_0_word_cycle);
    edges = same_edge ? "taken at the same edge"
                      : $sformatf("taken at edges %0d and %0d", first_beat_cycle - release_cycle, row_0_word_cycle - release_cycle);

    start = first_beat_cycle;
    if (!enable) begin
      while (core_cycle < first_beat_cycle + SAME_EDGE_ENABLE) core_wait(1);
      reg_write(REG_CTRL, 32'h1);
      start = core_cycle;
    end
    same_edge_close(what, at_start.closed, start, closed, status);
    pixels = u_check.pixels_total - at_start.pixels;
    $display("%s: first beat and row 0's first pose word %s, %0d cycles after the release; %0d of %0d pixels out, POSE_ERR %0d",
             what, edges, first_beat_cycle - release_cycle, pixels, 64 * frame.columns * frame.rows, status[0]);

    if (!same_edge) problem = "the first transfers were not taken together";
    else if (!closed) problem = $sformatf("frame %0d incomplete", frame.number);
    else if (u_check.frames_passed == at_start.passed) problem = $sformatf("frame %0d not exact", frame.number);
    else if (status[0] !== 1'b0) problem = "POSE_ERR set";
    else problem = "";
    if (problem != "") begin
      fail($sformatf("%s: %s, %0d of %0d pixels out within %0d cycles of %s, POSE_ERR %0d, first beat and row 0's first pose word %s",
                     what, problem, pixels, 64 * frame.columns * frame.rows, SAME_EDGE_BOUND,
                     enable ? "the first beat" : "ENABLE", status[0], edges));
    end
  endtask

  // A decoy row-0 packet taken one edge before the first beat
  //
  // The decoy's first word is offered one cycle ahead of the frame's first
  // beat, so it is taken one edge before that beat and the packet must be
  // dropped whole, although its later words are taken after the beat. Its
  // translation is 1/64 m off row 0's in x and y, which moves every pixel of
  // the row. The real packet follows once the decoy has gone.
  localparam logic [31:0] DECOY_SHIFT = 32'h0004_0000;

  function automatic string edges_apart(longint lead);
    if (lead == 0) return "at the same edge as";
    if (lead == 1) return "one edge before";
    if (lead == -1) return "one edge after";
    if (lead > 0) return $sformatf("%0d edges before", lead);
    return $sformatf("%0d edges after", -lead);
  endfunction

  task automatic decoy_trial(string what, frame_t frame);
    logic [31:0] status;
    marks_t at_start;
    int pixels;
    bit closed;
    longint decoy_cycle;
    string decoy_edge;
    string real_edge;
    string problem;

    same_edge_reset(what, frame, 32'h1);
    at_start = take_marks();

    // decoy, then a cycle later the frame with its own packets
    for (int i = 0; i < 12; i++) begin
      logic [33:0] word;
      word = frame.words[i];
      if (i == 9 || i == 10) word[31:0] += DECOY_SHIFT;
      u_pose.add(word, -1, 0);
    end
    core_wait(1);
    frames_queued++;
    add_beats(frame, 0, frame.beats.size());
    add_packets(frame, frames_queued, 0, frame.rows);
    u_check.push(frame.number, 1);

    same_edge_offer_taken(what, at_start.beats, at_start.words);
    decoy_cycle = row_0_cycles[at_start.words];
    decoy_edge = {"decoy's first word taken ", edges_apart(first_beat_cycle - decoy_cycle), " the first beat"};

    same_edge_close(what, at_start.closed, first_beat_cycle, closed, status);
    pixels = u_check.pixels_total - at_start.pixels;
    if (row_0_words > at_start.words + 1) begin
      real_edge = $sformatf("real row-0 packet taken from %0d edges after it", row_0_cycles[at_start.words + 1] - first_beat_cycle);
    end else begin
      real_edge = "real row-0 packet never taken";
    end
    $display("%s: %s, %0d cycles after the release, %s; %0d of %0d pixels out, %0d mismatching, POSE_ERR %0d",
             what, decoy_edge, first_beat_cycle - release_cycle, real_edge,
             pixels, 64 * frame.columns * frame.rows, closed ? u_check.frame_errors : 0, status[0]);

    if (first_beat_cycle - decoy_cycle != 1) problem = "the decoy's first word was not taken one edge before the first beat";
    else if (!closed) problem = $sformatf("frame %0d incomplete", frame.number);
    else if (u_check.frames_passed == at_start.passed) problem = $sformatf("frame %0d not exact (%0d mismatching pixels)", frame.number, u_check.frame_errors);
    else if (status[0] !== 1'b0) problem = "POSE_ERR set";
    else problem = "";
    if (problem != "") begin
      fail($sformatf("%s: %s, %0d of %0d pixels out within %0d cycles of the first beat, POSE_ERR %0d, %s, %s",
                     what, problem, pixels, 64 * frame.columns * frame.rows, SAME_EDGE_BOUND, status[0],
                     decoy_edge, real_edge));
    end
  endtask

  task automatic test_reset_same_edge();
    frame_t frame;
    string grade;
    open_case();
    load_frame(0, frame);
    power_up();
    grade = $sformatf("%0d pipes at %0.3f ns", PIPE_COUNT, period);
    same_edge_trial({"ENABLE 1 at the reset, ", grade}, frame, 1);
    same_edge_trial({"ENABLE 0 at the reset, ", grade}, frame, 0);
    decoy_trial({"decoy one edge before the first beat, ", grade}, frame);
  endtask

  // ---------------------------------------------------------------------
  // run selection

  initial begin
    real value;
    longint limit;
    if (!$value$plusargs("test=%s", test)) begin
      abort("no +test= given");
    end
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("period_ns=%f", value)) begin
      period = value;
    end
    if ($value$plusargs("max_cycles=%d", limit)) begin
      cycle_limit = limit;
    end
    reset_length = (32.0 * period > 8.0 * hperiod) ? 32.0 * period : 8.0 * hperiod;

    u_mem.drive_delay = 0.2 * period;
    u_depth.drive_delay = 0.2 * period;
    u_pose.drive_delay = 0.2 * period;
    u_check.drive_delay = 0.2 * period;
    u_ahb.drive_delay = 0.2 * hperiod;
    $display("run %s, %0d pipes, core_clk %0.3f ns, hclk %0.3f ns, case %s", test, PIPE_COUNT, period, hperiod, case_dir);
    clocks_on = 1;

    case (test)
      "late_enable": test_late_enable();
      "snapshot_write": test_snapshot_write();
      "pose_timeout": test_pose_timeout();
      "busy_four_frames": test_busy_four_frames();
      "reset_entry": test_reset_entry();
      "reset_same_edge": test_reset_same_edge();
      default: abort({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule

// the bench on a solve engine with three pipes
module rpu_ports_tb_three_pipes;
  rpu_ports_tb #(
    .PIPE_COUNT(3)
  ) bench ();
endmodule
