`timescale 1ns/1ps
// Top-level testbench of the reprojection unit
module rpu_tb;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_GRID = 12'h00C;
  localparam logic [11:0] REG_SEAM = 12'h010;
  localparam logic [11:0] REG_FX = 12'h014;
  localparam logic [11:0] REG_FY = 12'h018;
  localparam logic [11:0] REG_CX = 12'h01C;
  localparam logic [11:0] REG_CY = 12'h020;
  localparam logic [11:0] REG_SRC_BASE = 12'h024;
  localparam logic [11:0] REG_SRC_STRIDE = 12'h028;
  localparam logic [11:0] REG_FRAMES = 12'h02C;
  localparam int REG_COUNT = 12;
  localparam logic [31:0] ID_VALUE = 32'h5250_5531;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_POSE_WORDS = 1 << 13;
  localparam int MAX_LINES = 1 << 10;

  // run options
  string test = "";
  int    seed = 1;
  real   period = 0.941;
  real   hperiod = 2.5;
  real   hphase = 0.373;
  real   reset_length;
  bit    clocks_on = 0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;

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

  rpu dut (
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
    .scan_mode(scan_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // reset state as seen on each clock
  int  core_low_run = 0;
  int  core_high_run = 0;
  int  core_last_low_run = 0;
  bit  core_reset_seen = 0;
  int  fabric_low_run = 0;
  int  fabric_high_run = 0;
  bit  fabric_reset_seen = 0;
  logic core_checks;
  logic fabric_checks;
  assign core_checks = core_reset_seen && core_rst_n && core_high_run >= 3;
  assign fabric_checks = fabric_reset_seen && hresetn && fabric_high_run >= 3;

  // traffic models
  int     depth_frames;
  int     depth_rows;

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
    .rst_n(core_rst_n),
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
  // errors and the end of a run

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // Ends the run at once. The delay keeps this process from going on
  // until the simulator stops.
  task automatic abort(string text);
    $display("BENCH FAIL: %s", text);
    $finish;
    #1;
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_check.errors;
    $display("summary: %0d frames exact, %0d with mismatches, %0d pixels, %0d bursts, %0d error beats, %0d reads dropped at reset, %0d frame starts checked, %0d bench errors, %0d pixel errors",
             u_check.frames_passed, u_check.frames_failed, u_check.pixels_total, u_mem.bursts,
             u_mem.error_beats, u_mem.dropped, start_checks, errors, u_check.errors);
    if (u_check.frames_passed + u_check.frames_failed == 0) begin
      $display("BENCH FAIL: no frame was compared");
    end else if (total > 0 || u_check.frames_failed > 0) begin
      $display("BENCH FAIL: %0d errors, %0d frames with mismatches", total, u_check.frames_failed);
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

  longint core_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_low_run++;
      core_high_run = 0;
      if (core_low_run >= 4) begin
        core_reset_seen = 1;
      end
    end else begin
      if (core_high_run == 0) begin
        core_last_low_run = core_low_run;
      end
      core_high_run++;
      core_low_run = 0;
    end

    // Outputs must be low from the first edge after the synchronizer sees
    // the reset. Two edges of synchronizer delay are allowed at each end.
    if (core_low_run >= 4 || (core_high_run >= 1 && core_high_run <= 2 && core_last_low_run >= 4)) begin
      assert (depth_tready === 1'b0 && pose_ready === 1'b0 && pix_tvalid === 1'b0 &&
              tex_arvalid === 1'b0 && tex_rready === 1'b0)
      else fail($sformatf("core reset: outputs not low (depth_tready %b pose_ready %b pix_tvalid %b tex_arvalid %b tex_rready %b)",
                          depth_tready, pose_ready, pix_tvalid, tex_arvalid, tex_rready));
    end
  end

  always @(posedge hclk) begin
    hclk_cycle++;
    if (!hresetn) begin
      fabric_low_run++;
      fabric_high_run = 0;
      if (fabric_low_run >= 4) begin
        fabric_reset_seen = 1;
      end
    end else begin
      fabric_high_run++;
      fabric_low_run = 0;
    end
  end

  // ---------------------------------------------------------------------
  // port rules

  // a frame's image, for the texel address check
  typedef struct {
    logic [31:0] base;
    int          stride;
    int          width;
    int          height;
  } image_t;

  image_t images [$];
  int     outstanding = 0;
  bit     ar_waiting = 0;
  logic [31:0] ar_addr_seen;
  logic [12:0] ar_control_seen;
  bit     idle_watch = 0;
  int     idle_violations = 0;

  function automatic bit in_image(logic [31:0] addr);
    foreach (images[i]) begin
      longint offset;
      offset = longint'(addr) - longint'(images[i].base);
      if (offset >= 0 && images[i].stride > 0) begin
        longint row;
        longint column;
        row = offset / images[i].stride;
        column = offset % images[i].stride;
        if (row < images[i].height && column < images[i].width) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    if (!core_checks) begin
      outstanding = 0;
      ar_waiting = 0;
    end else begin
      assert (!$isunknown({depth_tready, pose_ready, tex_arvalid, tex_rready}))
      else fail("core control output unknown after reset");
      // tex_rready is high whenever the core is out of reset (interface, Texel read master). The fourth edge after
      // the pin rises is past the synchronizer's release whichever order the edge's processes run in.
      if (core_high_run >= 4) begin
        assert (tex_rready === 1'b1)
        else fail("tex_rready low outside reset");
      end

      if (ar_waiting) begin
        assert (tex_arvalid === 1'b1 && tex_araddr === ar_addr_seen &&
                {tex_arlen, tex_arsize, tex_arburst} === ar_control_seen)
        else fail($sformatf("texel read address withdrawn or changed before tex_arready (%h)", ar_addr_seen));
      end
      if (tex_arvalid) begin
        assert (tex_arlen === 8'd1 && tex_arsize === 3'd4 && tex_arburst === 2'd1)
        else fail($sformatf("texel burst arlen %0d arsize %0d arburst %0d", tex_arlen, tex_arsize, tex_arburst));
        assert (tex_araddr[4:0] === 5'd0 && in_image(tex_araddr))
        else fail($sformatf("texel read address %h outside the source images", tex_araddr));
      end
      ar_waiting = tex_arvalid && !tex_arready;
      ar_addr_seen = tex_araddr;
      ar_control_seen = {tex_arlen, tex_arsize, tex_arburst};

      if (tex_arvalid && tex_arready) begin
        outstanding++;
      end
      if (tex_rvalid && tex_rready && tex_rlast) begin
        outstanding--;
      end
      // at most 20 bursts outstanding (interface, Texel read master)
      assert (outstanding <= 20)
      else fail($sformatf("%0d texel bursts outstanding", outstanding));
    end

    if (idle_watch) begin
      if (depth_tvalid || pose_valid || pix_tvalid || tex_arvalid || tex_rvalid) begin
        idle_violations++;
      end
    end
  end

  always @(posedge hclk) begin
    if (fabric_checks) begin
      assert (!$isunknown({hreadyout, hresp}))
      else fail("AHB output unknown after reset");
      assert (hresp === 1'b0)
      else fail("hresp is not OKAY");
      if (!u_ahb.rpu_phase) begin
        assert (hreadyout === 1'b1)
        else fail("hreadyout low outside a data phase");
      end
    end
    if (idle_watch && hsel && htrans[1]) begin
      idle_violations++;
    end
  end

  // ---------------------------------------------------------------------
  // registers

  logic [31:0] live [REG_COUNT];
  logic [31:0] frame_regs [MAX_FRAMES][REG_COUNT];
  real         last_hreset_release = -1.0e9;
  real         enable_time = -1.0;

  function automatic logic [31:0] reset_value(int index);
    case (index)
      0: return ID_VALUE;
      3: return 32'h00FF_00FF;
      4: return 32'h0000_0002;
      5: return 32'h0005_DC00;
      6: return 32'h0005_DC00;
      7: return 32'h0004_0000;
      8: return 32'h0004_0000;
      10: return 32'h0000_2000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(int index);
    case (index)
      1: return 32'h0000_0001;
      3: return 32'h00FF_00FF;
      4: return 32'h0000_0007;
      5, 6, 7, 8: return 32'h00FF_FFFF;
      9: return 32'hFFFF_FFE0;
      10: return 32'h0000_FFE0;
      default: return 32'h0;
    endcase
  endfunction

  // the value a register holds after a write with the given byte lanes
  function automatic logic [31:0] written(int index, logic [31:0] old, logic [31:0] data, logic [3:0] lanes);
    logic [31:0] lane_mask;
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      lane_mask[8*b +: 8] = {8{lanes[b]}};
    end
    value = (old & ~(lane_mask & write_mask(index))) | (data & lane_mask & write_mask(index));
    if (index == 4 && lanes[0] && data[2:0] > 3'd4) begin
      value[2:0] = 3'd4;
    end
    return value;
  endfunction

  function automatic void reset_live();
    for (int i = 0; i < REG_COUNT; i++) begin
      live[i] = reset_value(i);
    end
    enable_time = -1.0;
  endfunction

  function automatic bit write_may_wait();
    return ($realtime - u_depth.last_tuser_time < 200.0) || ($realtime - last_hreset_release < 40.0);
  endfunction

  // One process makes every register access, so that the simulator builds
  // the transfer and its checks once.
  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
  } access_t;

  access_t     accesses [$];
  int          access_posted = 0;
  int          access_done = 0;
  logic [31:0] access_result [int];

  task automatic access(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] data, output logic [31:0] result);
    access_t a;
    a.id = access_posted++;
    a.write = write;
    a.addr = addr;
    a.size = size;
    a.data = data;
    accesses.push_back(a);
    wait (access_done > a.id);
    result = access_result[a.id];
    access_result.delete(a.id);
  endtask

  initial begin
    access_t a;
    logic [31:0] rdata;
    int waits;
    longint start;
    logic [3:0] lanes;
    forever begin
      wait (accesses.size() > 0);
      a = accesses.pop_front();
      u_ahb.transfer(a.write, a.addr, a.size, a.data, rdata, waits, start);
      if (a.write) begin
        assert (waits == 0 || write_may_wait())
        else fail($sformatf("write to %h took %0d wait states outside a snapshot", a.addr, waits));
        lanes = (a.size == 3'd0) ? (4'b0001 << a.addr[1:0]) : (a.size == 3'd1) ? (4'b0011 << {a.addr[1], 1'b0}) : 4'b1111;
        if (a.addr[11:2] < REG_COUNT) begin
          live[a.addr[11:2]] = written(a.addr[11:2], live[a.addr[11:2]], a.data, lanes);
        end
        if (!live[1][0]) begin
          enable_time = -1.0;
        end else if (enable_time < 0.0) begin
          enable_time = $realtime;
        end
      end else begin
        assert (waits == 1)
        else fail($sformatf("read of %h took %0d wait states", a.addr, waits));
      end
      access_result[a.id] = rdata;
      access_done++;
    end
  end

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, 3'd2, data, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    access(0, addr, 3'd2, 32'h0, data);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    assert (seen === want)
    else fail($sformatf("%s: register %h reads %h, expected %h", what, addr, seen, want));
  endtask

  // every register but STATUS and FRAMES against the bench's copy
  task automatic expect_live(string what);
    for (int i = 0; i < REG_COUNT; i++) begin
      if (i != 2 && i != 11) begin
        expect_reg(12'(4 * i), live[i], what);
      end
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  task automatic read_frames(output int count);
    logic [31:0] value;
    reg_read(REG_FRAMES, value);
    count = int'(value[15:0]);
  endtask

  // ---------------------------------------------------------------------
  // case files

  string       case_name = "";
  string       case_dir = "";
  string       case_root = "tests/cases";
  int          frame_count = 0;
  logic [31:0] mem_base = 0;
  logic [32:0] meta_lines [0:MAX_LINES];
  logic [44:0] reg_lines [0:MAX_LINES];
  logic [66:0] depth_lines [0:MAX_BEATS];
  logic [34:0] pose_lines [0:MAX_POSE_WORDS];
  int          line_count = 0;

  task automatic need_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      abort({"missing case file ", path});
    end
    $fclose(fd);
  endtask

  task automatic bad_file(string path);
    abort({path, " is not a count followed by that many lines of hex"});
  endtask

  // case file readers
  string load_kind = "";
  int    load_frame = 0;
  bit    load_flag = 0;
  bit    load_busy = 0;

  task automatic bench_op(string kind, int k, bit flag);
    wait (!load_busy);
    load_kind = kind;
    load_frame = k;
    load_flag = flag;
    load_busy = 1;
    wait (!load_busy);
  endtask

  task automatic load(string kind, int k);
    string path;
    begin
      case (kind)
        "meta": begin
          path = {case_dir, "/meta.hex"};
          need_file(path);
          for (int i = 0; i <= MAX_LINES; i++) meta_lines[i] = {1'b1, 32'h0};
          $readmemh(path, meta_lines);
          line_count = int'(meta_lines[0][31:0]);
          if (meta_lines[0][32] || line_count < 3 || line_count >= MAX_LINES || meta_lines[line_count][32] || !meta_lines[line_count + 1][32]) begin
            bad_file(path);
          end
          for (int i = 0; i <= line_count; i++) begin
            if ($isunknown(meta_lines[i])) bad_file(path);
          end
        end
        "regs": begin
          path = $sformatf("%s/regs_f%0d.hex", case_dir, k);
          need_file(path);
          for (int i = 0; i <= MAX_LINES; i++) reg_lines[i] = {1'b1, 44'h0};
          $readmemh(path, reg_lines);
          line_count = int'(reg_lines[0][31:0]);
          if (reg_lines[0][44] || line_count < 0 || line_count >= MAX_LINES || (line_count > 0 && reg_lines[line_count][44]) || !reg_lines[line_count + 1][44]) begin
            bad_file(path);
          end
          for (int i = 0; i <= line_count; i++) begin
            if ($isunknown(reg_lines[i])) bad_file(path);
          end
        end
        "depth": begin
          path = $sformatf("%s/depth_f%0d.hex", case_dir, k);
          need_file(path);
          for (int i = 0; i <= MAX_BEATS; i++) depth_lines[i] = {1'b1, 66'h0};
          $readmemh(path, depth_lines);
          line_count = int'(depth_lines[0][31:0]);
          if (depth_lines[0][66] || line_count <= 0 || line_count >= MAX_BEATS || depth_lines[line_count][66] || !depth_lines[line_count + 1][66]) begin
            bad_file(path);
          end
          for (int i = 0; i <= line_count; i++) begin
            if ($isunknown(depth_lines[i])) bad_file(path);
          end
        end
        "pose": begin
          path = $sformatf("%s/pose_f%0d.hex", case_dir, k);
          need_file(path);
          for (int i = 0; i <= MAX_POSE_WORDS; i++) pose_lines[i] = {1'b1, 34'h0};
          $readmemh(path, pose_lines);
          line_count = int'(pose_lines[0][31:0]);
          if (pose_lines[0][34] || line_count < 0 || line_count >= MAX_POSE_WORDS || (line_count > 0 && pose_lines[line_count][34]) || !pose_lines[line_count + 1][34]) begin
            bad_file(path);
          end
          for (int i = 0; i <= line_count; i++) begin
            if ($isunknown(pose_lines[i])) bad_file(path);
          end
        end
        default: begin
          abort({"no reader for ", kind});
        end
      endcase
    end
  endtask

  // Reads the case, checks that every file is there, and works out each
  // frame's registers from the reset values and the writes before it.
  task automatic open_case(string name);
    logic [31:0] regs [REG_COUNT];
    int error_count;
    case_name = name;
    case_dir = {case_root, "/", name};
    bench_op("meta", 0, 0);
    frame_count = int'(meta_lines[1][31:0]);
    mem_base = meta_lines[2][31:0];
    error_count = int'(meta_lines[3][31:0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || line_count != 3 + error_count) begin
      abort($sformatf("%s/meta.hex gives %0d frames and %0d error addresses in %0d lines", case_dir, frame_count, error_count, line_count));
    end
    u_mem.error_rows.delete();
    for (int i = 0; i < error_count; i++) begin
      u_mem.error_rows.push_back(meta_lines[4 + i][31:0]);
    end
    for (int i = 0; i < REG_COUNT; i++) begin
      regs[i] = reset_value(i);
    end
    for (int k = 0; k < frame_count; k++) begin
      need_file($sformatf("%s/depth_f%0d.hex", case_dir, k));
      need_file($sformatf("%s/pose_f%0d.hex", case_dir, k));
      need_file($sformatf("%s/pixels_f%0d.hex", case_dir, k));
      bench_op("regs", k, 0);
      for (int i = 1; i <= line_count; i++) begin
        int index;
        index = int'(reg_lines[i][43:34]);
        if (index < REG_COUNT && index != 2) begin
          regs[index] = written(index, regs[index], reg_lines[i][31:0], 4'hF);
        end
      end
      for (int i = 0; i < REG_COUNT; i++) begin
        frame_regs[k][i] = regs[i];
      end
    end
    u_mem.load({case_dir, "/texels.hex"}, mem_base);
    u_check.case_dir = case_dir;
    $display("case %s: %0d frames, texel memory of %0d words at %h, %0d erroring block rows",
             name, frame_count, u_mem.word_count, mem_base, error_count);
  endtask

  function automatic int frame_rows(int k);
    return int'(frame_regs[k][3][23:16]) + 1;
  endfunction

  function automatic void add_image(int k);
    image_t image;
    image.base = frame_regs[k][9] & 32'hFFFF_FFE0;
    image.stride = int'(frame_regs[k][10] & 32'h0000_FFE0);
    image.width = 32 * (int'(frame_regs[k][3][7:0]) + 1);
    image.height = 8 * frame_rows(k);
    images.push_back(image);
    if (images.size() > 4) begin
      void'(images.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------
  // frames

  int frames_queued = 0;
  int frames_judged = 0;

  // depth port at a frame start
  //
  // A frame that starts after every pixel before it has left, with ENABLE
  // set more than 3 cycles earlier, finds the moment FIFO empty. The port
  // must then stay open until the first tile's 15th beat, and for a frame of
  // two or more tiles be open again once its snapshot is complete.
  localparam int SNAPSHOT_CYCLES = 32;

  int     start_beats = -1;
  longint start_cycle = 0;
  int     start_tiles = 0;
  int     start_checks = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || !hresetn) begin
      start_beats = -1;
    end
    if (start_beats >= 0) begin
      if (start_beats < 15) begin
        assert (depth_tready === 1'b1)
        else fail($sformatf("depth_tready low %0d cycles into a frame's first tile, after %0d beats",
                            core_cycle - start_cycle, start_beats));
      end else if (start_tiles > 1 && core_cycle - start_cycle >= SNAPSHOT_CYCLES) begin
        assert (depth_tready === 1'b1)
        else fail($sformatf("depth_tready low %0d cycles after a frame's first beat, after %0d beats",
                            core_cycle - start_cycle, start_beats));
      end
      if (depth_tvalid && depth_tready) begin
        start_beats++;
      end
      if (start_beats >= 24 || (start_tiles == 1 && start_beats >= 16)) begin
        start_beats = -1;
        start_checks++;
      end
    end
    if (core_checks && depth_tvalid && depth_tready && depth_tuser && !u_check.active &&
        u_check.expected.size() == 1 && enable_time >= 0.0 && $realtime - enable_time > 3.5 * period) begin
      start_beats = 1;
      start_cycle = core_cycle;
      start_tiles = frame_tiles(u_check.expected[0].frame);
    end
  end

  // Writes the frame's registers: the case's own writes, or every
  // configuration register when the frame does not follow the one before.
  task automatic do_configure(int k, bit full);
    if (full) begin
      for (int i = 3; i <= 10; i++) begin
        reg_write(12'(4 * i), frame_regs[k][i]);
      end
      reg_write(REG_CTRL, frame_regs[k][1]);
    end else begin
      load("regs", k);
      for (int i = 1; i <= line_count; i++) begin
        reg_write(reg_lines[i][43:32], reg_lines[i][31:0]);
      end
    end
    add_image(k);
  endtask

  // Queues the frame's depth beats and pose words. A pose packet is held
  // until the depth of its row has started.
  task automatic do_push_frame(int k, bit judge);
    int order;
    int rows;
    load("depth", k);
    for (int i = 1; i <= line_count; i++) begin
      u_depth.beats.push_back(depth_lines[i][65:0]);
    end
    frames_queued++;
    order = frames_queued;
    rows = frame_rows(k);
    load("pose", k);
    for (int i = 1; i <= line_count; i++) begin
      u_pose.add(pose_lines[i][33:0], order, ((i - 1) / 12 < rows) ? (i - 1) / 12 : rows - 1);
    end
    u_check.push(k, judge);
    if (judge) begin
      frames_judged++;
    end
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.05);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
    #(0.05);
  endtask

  task automatic wait_depth_sent();
    while (!u_depth.idle()) core_wait(1);
  endtask

  task automatic wait_tuser_accepted(int count);
    while (u_depth.frames_started < count) core_wait(1);
  endtask

  // The snapshot of a frame is taken after its first beat. The next frame's
  // registers are written only when that handshake is long over.
  task automatic wait_snapshot_over();
    while ($realtime - u_depth.last_tuser_time < 200.0) core_wait(4);
  endtask

  task automatic wait_checked(int count);
    while (u_check.frames_passed + u_check.frames_failed < count) core_wait(16);
  endtask

  task automatic wait_pixels_quiet(int cycles);
    longint since;
    since = u_check.cycle;
    while (u_check.cycle - since < cycles) begin
      core_wait(1);
      if (pix_tvalid !== 1'b0) begin
        since = u_check.cycle;
      end
    end
  endtask

  // The unit is idle once its streams are quiet and STATUS.BUSY reads 0.
  int quiet_count = 0;

  task automatic wait_quiet();
    logic [31:0] status;
    wait_depth_sent();
    while (!u_pose.idle()) core_wait(1);
    do begin
      wait_pixels_quiet(256);
      read_status(status);
    end while (status[2]);
    assert (outstanding == 0)
    else fail($sformatf("STATUS.BUSY reads 0 with %0d texel bursts outstanding", outstanding));
    quiet_count++;
  endtask

  task automatic run_frames(int first, int count, bit literal);
    for (int k = first; k < first + count; k++) begin
      if (k > first || u_depth.frames_started > 0) begin
        wait_depth_sent();
        wait_snapshot_over();
      end
      configure(k, !literal);
      push_frame(k, 1);
    end
  endtask

  task automatic check_status_flags(logic [1:0] want, string what);
    logic [31:0] status;
    read_status(status);
    assert (status[1:0] === want)
    else fail($sformatf("%s: STATUS reads %h, flags expected %b", what, status, want));
  endtask

  // ---------------------------------------------------------------------
  // resets

  task automatic initial_reset();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    reset_live();
    #(reset_length + 10 * period);
    @(posedge core_clk);
    #(0.3 * period);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    last_hreset_release = $realtime;
    core_wait(8);
  endtask

  // The write captured at the release of hresetn stores a value that differs
  // from FX's reset value, so that the read-back shows whether it took effect.
  localparam logic [31:0] CAPTURED_FX = 32'h0005_DD00;

  int stale_beats = 0;

  // Pushes what an upstream that was not reset keeps sending: depth beats
  // without tuser and one stale pose packet with its translation moved, so
  // that a packet taken by mistake shows in the pixels.
  task automatic do_push_stale(int k, bit with_user);
    int rows;
    load("depth", k);
    for (int i = 0; i < 8; i++) begin
      logic [65:0] beat;
      beat = depth_lines[1 + (stale_beats + i) % line_count][65:0];
      beat[65] = 1'b0;
      u_depth.beats.push_back(beat);
    end
    stale_beats += 8;
    load("pose", k);
    for (int i = 1; i <= 12 && i <= line_count; i++) begin
      logic [33:0] word;
      word = pose_lines[i][33:0];
      word[33] = with_user && (i == 1);
      word[32] = (i == 12);
      if (i > 9) begin
        word[31:0] = word[31:0] + 32'h0010_0000;
      end
      u_pose.add(word, 0, 0);
    end
  endtask


  // One process reads the case files and queues the frames, so that the
  // simulator builds that code once rather than at every call.
  initial begin
    forever begin
      wait (load_busy);
      case (load_kind)
        "configure": do_configure(load_frame, load_flag);
        "push": do_push_frame(load_frame, load_flag);
        "stale": do_push_stale(load_frame, load_flag);
        default: load(load_kind, load_frame);
      endcase
      load_busy = 0;
    end
  end

  task automatic configure(int k, bit full);
    bench_op("configure", k, full);
  endtask

  task automatic push_frame(int k, bit judge);
    bench_op("push", k, judge);
  endtask

  task automatic push_stale(int k, bit with_user);
    bench_op("stale", k, with_user);
  endtask

  // Resets for the minimum length. With the core reset the bench's sources
  // drop what they had not yet offered, the texel memory drops its reads and
  // the checker forgets the frames in flight. A depth beat, a pose word and
  // pix_tready are offered in the first cycle after the release.
  task automatic reset_pulse(bit core, bit fabric, int stale_frame, bit stale_user, real phase,
                             bit captured, logic [11:0] captured_addr, logic [31:0] captured_data);
    int depth_gap;
    int pose_gap;
    int id;
    logic [31:0] unused;
    int waits;
    longint start;

    depth_gap = u_depth.gap_pct;
    pose_gap = u_pose.gap_pct;
    if (core) begin
      @(posedge core_clk);
      #(phase * period);
      core_rst_n = 1'b0;
      u_depth.gap_pct = 0;
      u_pose.gap_pct = 0;
      u_depth.flush();
      u_pose.flush();
      u_pose.hold = 0;
      push_stale(stale_frame, stale_user);
      fork
        begin
          wait (core_low_run >= 3);
          #(0.05);
          u_check.abandon();
        end
      join_none
    end else begin
      @(posedge hclk);
      #(phase * hperiod);
    end
    if (fabric) begin
      hresetn = 1'b0;
      reset_live();
    end

    #(reset_length - period);
    u_check.force_ready = core;
    if (fabric && captured) begin
      id = u_ahb.post(1, captured_addr, 3'd2, captured_data);
      u_ahb.start_at_release = 1;
    end
    #(period);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (fabric) begin
      hresetn = 1'b1;
      last_hreset_release = $realtime;
    end
    if (core) begin
      frames_queued = u_depth.frames_started + ((u_depth.present && u_depth.current[65]) ? 1 : 0);
    end

    if (fabric && captured) begin
      u_ahb.await(id, unused, waits, start);
      assert (start == u_ahb.release_cycle + 1)
      else fail($sformatf("the transfer waiting at the release of hresetn did not start in the first cycle (%0d, %0d)", start, u_ahb.release_cycle));
      live[captured_addr[11:2]] = written(captured_addr[11:2], live[captured_addr[11:2]], captured_data, 4'hF);
      expect_reg(captured_addr, live[captured_addr[11:2]], "write in the first cycle after hresetn");
    end
    core_wait(4);
    u_check.force_ready = 0;
    u_depth.gap_pct = depth_gap;
    u_pose.gap_pct = pose_gap;
  endtask

  // ---------------------------------------------------------------------
  // runs

  int next_frame = 0;
  int last_config = 0;

  function automatic int take_frame();
    int k;
    k = next_frame;
    next_frame = (next_frame + 1) % frame_count;
    return k;
  endfunction

  function automatic real sweep_phase(int step);
    return 0.1 + 0.8 * real'((step * 37) % 100) / 100.0;
  endfunction

  task automatic wait_frames_checked();
    wait_checked(frames_judged - u_check.frames_skipped);
  endtask

  task automatic check_frames_register(int want, string what);
    int seen;
    hclk_wait(16);
    read_frames(seen);
    assert (seen == (want & 16'hFFFF))
    else fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, seen, want));
  endtask

  // a whole frame with no reset in it, which must be exact
  task automatic judged_frame(int k);
    int count_before;
    read_frames(count_before);
    configure(k, 1);
    last_config = k;
    push_frame(k, 1);
    wait_frames_checked();
    check_frames_register(count_before + 1, $sformatf("frame %0d", k));
  endtask

  task automatic run_case(string name);
    open_case(name);
    initial_reset();
    check_status_flags(2'b00, "after reset");
    run_frames(0, frame_count, 1);
    wait_frames_checked();
    wait_quiet();
    check_frames_register(frame_count, {"end of case ", name});
  endtask

  task automatic test_workload();
    longint rate;
    longint cycles;
    real idle_start;
    real idle_end;

    u_mem.latency = 64;
    run_case("workload");
    check_status_flags(2'b00, "end of workload");

    cycles = u_check.last_pixel_cycle - u_check.first_row_end_cycle;
    if (cycles <= 0) begin
      fail("no whole tile row after the first");
      cycles = 1;
    end
    rate = longint'(u_check.pixels_total - u_check.pixels_at_first_row_end) * 10000 / cycles;
    $display("FIGURE pixels_per_kcycle %0d.%0d", rate / 10, rate % 10);
    assert (rate >= 9400)
    else fail($sformatf("%0d.%0d pixels per 1,000 cycles, below 940", rate / 10, rate % 10));

    idle_start = $realtime;
    idle_watch = 1;
    #(2200.0);
    idle_watch = 0;
    idle_end = $realtime;
    assert (idle_violations == 0)
    else fail($sformatf("%0d cycles of stream traffic in the idle window", idle_violations));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  bit background_reads = 0;

  int busy_checks = 0;

  task automatic status_reader();
    logic [31:0] status;
    bit mid_frame;
    while (background_reads) begin
      hclk_wait(20 + int'(u_ahb.next_random() % 40));
      // BUSY is judged only well inside a frame's pixels, clear of the
      // crossing delay at either end.
      mid_frame = u_check.active && u_check.index > 200 && u_check.index + 200 < u_check.count;
      read_status(status);
      assert (status[1:0] === 2'b00)
      else fail($sformatf("STATUS reads %h during clean traffic", status));
      if (mid_frame && u_check.active && u_check.index + 200 < u_check.count) begin
        busy_checks++;
        assert (status[2])
        else fail("STATUS.BUSY reads 0 in the middle of a frame");
      end
    end
  endtask

  task automatic test_backpressure();
    u_check.ready_pct = 60;
    u_depth.gap_pct = 30;
    u_pose.gap_pct = 30;
    u_mem.arready_stall_pct = 30;
    u_mem.rvalid_gap_pct = 30;
    u_mem.accept_limit = 8;
    u_ahb.other_pct = 30;
    open_case("basic");
    initial_reset();
    background_reads = 1;
    fork
      status_reader();
    join_none
    run_frames(0, frame_count, 1);
    wait_frames_checked();
    background_reads = 0;
    wait_quiet();
    check_frames_register(frame_count, "end of case basic");
    check_status_flags(2'b00, "end of case basic");
    assert (busy_checks > 0)
    else fail("no STATUS read fell in the middle of a frame");
    $display("texel bursts: %0d, at most %0d outstanding", u_mem.bursts, u_mem.max_outstanding);
  endtask

  function automatic int frame_tiles(int k);
    return (int'(frame_regs[k][3][7:0]) + 1) * (int'(frame_regs[k][3][23:16]) + 1);
  endfunction

  // The small frames of grid_limits again, each right after one of another
  // grid, so that a frame's depth arrives before its own snapshot lands.
  task automatic replay_small_frames();
    int short_frames [$];
    int order [$];
    for (int k = 0; k < frame_count; k++) begin
      if ((int'(frame_regs[k][3][7:0]) + 1) * frame_rows(k) <= 3) begin
        short_frames.push_back(k);
      end
    end
    for (int i = short_frames.size() - 1; i >= 0; i--) order.push_back(short_frames[i]);
    for (int i = 1; i < short_frames.size(); i++) order.push_back(short_frames[i]);
    foreach (order[i]) begin
      wait_depth_sent();
      wait_snapshot_over();
      configure(order[i], 1);
      push_frame(order[i], 1);
    end
    wait_frames_checked();
    wait_quiet();
    check_frames_register(frame_count + order.size(), "end of the replayed frames");
  endtask

  // Two frames of one tile back to back, after the case's largest or smallest
  // frame of more than one tile row. The first single tile ends while its
  // snapshot is on its way, when the unit still has the taller grid, and the
  // second one's first beat must wait for that snapshot. FX is written with
  // its own value until a write is held, and the held write's end marks the
  // end of the snapshot at the bus. After the smallest one, the second single
  // tile reaches a warp lane that has gone idle.
  task automatic single_tiles_back_to_back(bit after_smallest);
    int single;
    int taller;
    int tiles;
    int started;
    int count_before;
    logic [31:0] unused;
    int waits;
    longint start;
    longint hold_end;
    longint second_cycle;
    single = -1;
    for (int k = frame_count - 1; k >= 0; k--) begin
      if (frame_regs[k][3] == 32'h0) single = k;
    end
    if (single < 0) abort("grid_limits has no frame of one tile");
    taller = -1;
    tiles = 0;
    for (int k = 0; k < frame_count; k++) begin
      if (frame_regs[k][3][23:16] != 8'd0 &&
          (taller < 0 || (after_smallest ? frame_tiles(k) < tiles : frame_tiles(k) > tiles))) begin
        taller = k;
        tiles = frame_tiles(k);
      end
    end
    if (taller < 0) abort("grid_limits has no frame of more than one tile row");

    read_frames(count_before);
    wait_depth_sent();
    wait_snapshot_over();
    configure(taller, 1);
    push_frame(taller, 1);

    wait_depth_sent();
    wait_snapshot_over();
    started = u_depth.frames_started;
    configure(single, 1);
    push_frame(single, 1);
    push_frame(single, 1);

    wait_tuser_accepted(started + 1);
    fork
      begin
        wait_tuser_accepted(started + 2);
        second_cycle = u_ahb.cycle;
      end
      begin
        hold_end = -1;
        for (int attempt = 0; attempt < 4000 && hold_end < 0; attempt++) begin
          u_ahb.await(u_ahb.post(1, REG_FX, 3'd2, live[5]), unused, waits, start);
          if (waits > 0) hold_end = start + waits;
        end
      end
    join
    $display("single tiles: snapshot hold ends at hclk cycle %0d, second first beat at %0d", hold_end, second_cycle);
    assert (hold_end >= 0)
    else fail("no write was held by the first single tile's snapshot");
    assert (second_cycle >= hold_end)
    else fail($sformatf("first beat of a frame taken at hclk cycle %0d, while the snapshot before it held a write until %0d",
                        second_cycle, hold_end));

    wait_frames_checked();
    wait_quiet();
    check_frames_register(count_before + 3, "single tiles back to back");
  endtask

  task automatic test_clean_case(string name);
    run_case(name);
    if (name == "grid_limits") begin
      replay_small_frames();
      single_tiles_back_to_back(0);
      single_tiles_back_to_back(1);
      assert (start_checks > 0)
      else fail("no frame started on an idle unit, so depth_tready at a frame start went unchecked");
    end
    check_status_flags(2'b00, {"end of case ", name});
  endtask

  task automatic test_axi_err();
    logic [31:0] status;
    open_case("axi_err");
    initial_reset();
    check_status_flags(2'b00, "after reset");
    run_frames(0, frame_count, 1);
    wait (u_mem.error_beats > 0);
    hclk_wait(16);
    check_status_flags(2'b10, "after the first error beat");
    wait_frames_checked();
    wait_quiet();
    assert (u_mem.error_beats > 0)
    else fail("the case read no erroring block row");
    check_status_flags(2'b10, "end of case axi_err");
    reg_write(REG_STATUS, 32'h0000_0000);
    check_status_flags(2'b10, "after writing 0 to STATUS");
    reg_write(REG_STATUS, 32'h0000_0001);
    check_status_flags(2'b10, "after clearing POSE_ERR");
    reg_write(REG_STATUS, 32'h0000_0002);
    check_status_flags(2'b00, "after clearing AXI_ERR");
    check_frames_register(frame_count, "end of case axi_err");
    $display("%0d error beats returned", u_mem.error_beats);
  endtask

  // POSE_ERR as the pose matching rules give it: which frames set the flag
  // while their rows take their packets. Packets go to rows by order, row 0
  // drops packets until one with pose_user, and a later row that meets a
  // pose_user packet or none at all reuses the row before.
  bit pose_error_in [MAX_FRAMES];

  task automatic predict_pose_errors();
    bit packet_user [$];
    int next;
    for (int k = 0; k < frame_count; k++) begin
      bench_op("pose", k, 0);
      for (int i = 1; i <= line_count; i += 12) begin
        packet_user.push_back(pose_lines[i][33]);
      end
    end
    next = 0;
    for (int k = 0; k < frame_count; k++) begin
      pose_error_in[k] = 0;
      while (next < packet_user.size() && !packet_user[next]) begin
        pose_error_in[k] = 1;
        next++;
      end
      if (next >= packet_user.size()) begin
        abort($sformatf("frame %0d of case %s has no pose_user packet left for its row 0", k, case_name));
      end
      next++;
      for (int y = 1; y < frame_rows(k); y++) begin
        if (next < packet_user.size() && !packet_user[next]) begin
          next++;
        end else begin
          pose_error_in[k] = 1;
        end
      end
      if (pose_error_in[k]) begin
        $display("frame %0d: POSE_ERR set by the matching rules", k);
      end else begin
        $display("frame %0d: POSE_ERR not set by the matching rules", k);
      end
    end
  endtask

  task automatic test_pose_drop();
    logic [31:0] status;
    bit any_error;
    open_case("pose_drop");
    initial_reset();
    check_status_flags(2'b00, "after reset");
    predict_pose_errors();
    run_frames(0, frame_count, 1);
    any_error = 0;
    for (int k = 0; k < frame_count; k++) begin
      bit set_by;
      bit may_be_set;
      wait_checked(k + 1);
      hclk_wait(16);
      read_status(status);
      any_error |= pose_error_in[k];
      set_by = any_error;
      may_be_set = any_error || (k + 1 < frame_count && pose_error_in[k + 1]);
      assert (!set_by || status[0])
      else fail($sformatf("POSE_ERR clear after frame %0d", k));
      assert (may_be_set || !status[0])
      else fail($sformatf("POSE_ERR set after frame %0d with no pose mismatch", k));
      assert (!status[1])
      else fail("AXI_ERR set");
    end
    assert (any_error)
    else fail("the case has no pose mismatch");
    wait_frames_checked();
    wait_quiet();
    reg_write(REG_STATUS, 32'h0000_0001);
    check_status_flags(2'b00, "after clearing POSE_ERR");
    check_frames_register(frame_count, "end of case pose_drop");
  endtask

  task automatic core_reset_scenario(string what, int trigger);
    int k;
    int dropped;
    int accepted;
    int started;
    int frames_before;
    logic [31:0] status;
    k = take_frame();
    read_frames(frames_before);
    dropped = u_mem.dropped;
    accepted = u_depth.accepted;
    started = u_depth.frames_started;
    configure(k, 1);
    u_pose.hold = (trigger == 3);
    push_frame(k, trigger == 4);
    case (trigger)
      4: begin
        while (u_depth.accepted < accepted + 120) core_wait(1);
        reg_write(REG_CTRL, 32'h0);
        wait_quiet();
      end
      0: while (u_depth.accepted < accepted + 120) core_wait(1);
      1: while (outstanding < 4) core_wait(1);
      2: while (!(u_check.active && u_check.index >= 500)) core_wait(1);
      default: begin
        wait_tuser_accepted(started + 1);
        core_wait(3);
      end
    endcase
    $display("core reset %s, frame %0d", what, k);
    reset_pulse(1, 0, k, trigger == 3, 0.3, 0, 12'h0, 32'h0);
    if (trigger == 1) begin
      assert (u_mem.dropped > dropped)
      else fail("no texel read was in flight at the core reset");
    end
    if (trigger == 4) begin
      assert (u_mem.dropped == dropped)
      else fail("texel reads were still in flight after STATUS.BUSY read 0");
    end
    wait_depth_sent();
    while (!u_pose.idle()) core_wait(1);
    expect_live("after a core reset");
    check_frames_register(frames_before + (trigger == 4), "a frame cut by a core reset");
    read_status(status);
    assert (!status[1])
    else fail("AXI_ERR set by a core reset");
    judged_frame(take_frame());
  endtask

  task automatic test_core_reset();
    u_check.ready_pct = 90;
    open_case("reset");
    initial_reset();
    judged_frame(take_frame());
    core_reset_scenario("during depth", 0);
    core_reset_scenario("during texel fills", 1);
    core_reset_scenario("during pixel output", 2);
    core_reset_scenario("after the first depth beat, before the row-0 pose", 3);
    core_reset_scenario("once ENABLE is cleared and STATUS.BUSY reads 0", 4);
    assert (start_checks > 0)
    else fail("no frame started on an idle unit, so depth_tready at a frame start went unchecked");
  endtask

  // Core reset while a marked tile is in the solve engine. Tile 0 of frame 0
  // of plane_limits is marked, and the row-0 pose is held until its depth is
  // in and the snapshot is long taken. The tile then enters the engine once
  // the packet has arrived and the row setup program has run (34 cycles with
  // two pipes). Its slope checks fold into the mark in its cycles 60 and 61
  // and its last operation issues before cycle 141, so a reset 120 cycles
  // after the packet's last word meets the tile with its mark set for any
  // start up to 25 cycles later than that.
  localparam int MARKED_TILE_RESET_CYCLES = 120;

  task automatic marked_tile_reset();
    int accepted;
    int pose_accepted;
    int pixels;
    int frames_before;
    longint packet_cycle;
    if (case_name != "plane_limits") abort("the marked-tile reset needs the plane_limits case");
    read_frames(frames_before);
    wait_depth_sent();
    wait_snapshot_over();
    configure(0, 1);
    accepted = u_depth.accepted;
    pose_accepted = u_pose.accepted;
    pixels = u_check.pixels_total;
    u_pose.hold = 1;
    push_frame(0, 0);

    while (u_depth.accepted < accepted + 16) core_wait(1);
    core_wait(100);
    u_pose.hold = 0;
    while (u_pose.accepted < pose_accepted + 12) core_wait(1);
    packet_cycle = core_cycle;
    core_wait(MARKED_TILE_RESET_CYCLES - 1);
    $display("core reset in cycle %0d after the row-0 pose, with the marked tile 0 of frame 0 in the solve engine",
             core_cycle - packet_cycle + 1);
    assert (u_check.pixels_total == pixels && !u_check.active)
    else fail("the frame's pixels had started before the reset meant for its first tile");
    reset_pulse(1, 0, 0, 0, 0.3, 0, 12'h0, 32'h0);

    wait_depth_sent();
    while (!u_pose.idle()) core_wait(1);
    expect_live("after a core reset in a marked tile");
    check_frames_register(frames_before, "a frame cut in a marked tile");
    judged_frame(0);
  endtask

  task automatic expect_reset_registers(string what);
    expect_live(what);
    check_status_flags(2'b00, what);
  endtask

  // hresetn while frame k runs: k must finish, then the core waits
  task automatic fabric_reset_in_frame(int trigger);
    int k;
    int accepted;
    int started;
    k = take_frame();
    configure(k, 1);
    last_config = k;
    accepted = u_depth.accepted;
    push_frame(k, 1);
    if (trigger == 0) begin
      while (u_depth.accepted < accepted + 200) core_wait(1);
    end else begin
      while (!(u_check.active && u_check.frame == k && u_check.index >= 300)) core_wait(1);
    end
    if (trigger == 0) begin
      $display("fabric reset during depth, frame %0d", k);
    end else begin
      $display("fabric reset during pixel output, frame %0d", k);
    end
    reset_pulse(0, 1, 0, 0, 0.4, 1, REG_FX, CAPTURED_FX);
    expect_reset_registers("after a fabric reset");
    wait_frames_checked();

    k = take_frame();
    started = u_depth.frames_started;
    accepted = u_depth.accepted;
    push_frame(k, 1);
    core_wait(1500);
    assert (u_depth.frames_started == started && u_depth.accepted == accepted)
    else fail("a frame started with ENABLE cleared by the fabric reset");
    configure(k, 1);
    last_config = k;
    wait_frames_checked();
  endtask

  // The reset steps across the snapshot transfer of a frame's first beat.
  // After a core reset the frame is cut, and a whole frame follows.
  task automatic snapshot_sweep(bit core, bit fabric, int steps, int stride);
    for (int step = 0; step < steps; step += stride) begin
      int k;
      int started;
      int frames_before;
      k = take_frame();
      read_frames(frames_before);
      configure(k, 1);
      last_config = k;
      started = u_depth.frames_started;
      push_frame(k, 0);
      wait_tuser_accepted(started + 1);
      core_wait(step);
      reset_pulse(core, fabric, k, (step / stride) % 2 == 1, sweep_phase(step), fabric, REG_FX, CAPTURED_FX);
      wait_depth_sent();
      while (!u_pose.idle()) core_wait(1);
      if (fabric) begin
        expect_reset_registers($sformatf("reset %0d cycles after a frame's first beat", step));
      end else begin
        expect_live($sformatf("core reset %0d cycles after a frame's first beat", step));
      end
      check_frames_register(fabric ? 0 : frames_before, $sformatf("reset %0d cycles after a frame's first beat", step));
      judged_frame(take_frame());
    end
  endtask

  // A fabric reset alone lets the frame run on with its own snapshot or the
  // one before. Every frame repeats the last one, so it is exact either way,
  // and the next frame starts while the one before is still in flight.
  task automatic fabric_snapshot_sweep(int steps);
    int k;
    k = last_config;
    for (int step = 0; step < steps; step++) begin
      int started;
      if (step > 0) begin
        wait_depth_sent();
        wait_snapshot_over();
      end
      configure(k, 1);
      started = u_depth.frames_started;
      push_frame(k, 1);
      wait_tuser_accepted(started + 1);
      core_wait(step);
      reset_pulse(0, 1, k, 0, sweep_phase(step), 1, REG_FX, CAPTURED_FX);
    end
    wait_frames_checked();
    wait_quiet();
    expect_reset_registers("after the fabric reset sweep");
  endtask

  // The reset lands a few cycles after a frame's last pixel, while its
  // frame count crosses to hclk. A core reset alone keeps the count, and a
  // fabric reset clears it, the frame included.
  task automatic status_sweep(bit core, bit fabric, int steps, int stride);
    for (int step = 0; step < steps; step += stride) begin
      int k;
      int done;
      int count_before;
      int after;
      k = take_frame();
      read_frames(count_before);
      configure(k, 1);
      last_config = k;
      done = u_check.frames_passed + u_check.frames_failed;
      push_frame(k, 1);
      while (u_check.frames_passed + u_check.frames_failed == done) core_wait(1);
      core_wait(step);
      reset_pulse(core, fabric, k, 0, sweep_phase(step), fabric, REG_FX, CAPTURED_FX);
      if (core) begin
        wait_depth_sent();
        while (!u_pose.idle()) core_wait(1);
      end
      hclk_wait(24);
      read_frames(after);
      if (fabric) begin
        assert (after == 0)
        else fail($sformatf("FRAMES reads %0d after a fabric reset %0d cycles after a frame's end", after, step));
      end else begin
        assert (after == ((count_before + 1) & 16'hFFFF))
        else fail($sformatf("FRAMES went from %0d to %0d over a frame and a core reset %0d cycles after its end",
                            count_before, after, step));
      end
    end
    judged_frame(take_frame());
  endtask

  // A core reset enters around the transfer of a frame's last pixel. The
  // pixel is held on the port until edge R, and the reset pin falls in the
  // cycle that ends at edge R + offset. FRAMES must count the frame exactly
  // when that pixel was transferred, whichever edge took it.
  int last_pixel_kept = 0;
  int last_pixel_lost = 0;

  task automatic last_pixel_reset(int offset, bit let_go);
    int k;
    int count_before;
    int count_after;
    bit transferred;
    string outcome;
    k = take_frame();
    read_frames(count_before);
    configure(k, 1);
    last_config = k;
    u_check.hold_last = 1;
    push_frame(k, 1);
    while (!(u_check.active && u_check.judged && u_check.index == u_check.count - 1 && pix_tvalid === 1'b1)) begin
      core_wait(1);
    end
    core_wait(4);
    transferred = 0;
    fork
      begin
        repeat (7) @(posedge core_clk);
        u_check.hold_last = !let_go;
      end
      begin
        repeat (40) begin
          @(posedge core_clk);
          if (pix_tvalid === 1'b1 && pix_tready === 1'b1) transferred = 1;
        end
      end
      begin
        repeat (6 + offset) @(posedge core_clk);
        reset_pulse(1, 0, k, 0, 0.3, 0, 12'h0, 32'h0);
      end
    join
    u_check.hold_last = 0;
    wait_depth_sent();
    while (!u_pose.idle()) core_wait(1);
    hclk_wait(16);
    read_frames(count_after);
    outcome = transferred ? "transferred" : "not transferred";
    if (!let_go) outcome = {outcome, " with pix_tready held low"};
    $display("core reset into the cycle before edge %0d from the last pixel's release: %s, FRAMES %0d to %0d",
             offset, outcome, count_before, count_after);
    assert (count_after == ((count_before + int'(transferred)) & 16'hFFFF))
    else fail($sformatf("FRAMES went from %0d to %0d over a core reset at edge %0d from a last pixel that was %s",
                        count_before, count_after, offset, outcome));
    if (transferred) last_pixel_kept++;
    else last_pixel_lost++;
    judged_frame(take_frame());
  endtask

  task automatic test_frame_count();
    u_check.ready_pct = 90;
    open_case("reset");
    initial_reset();
    judged_frame(take_frame());
    for (int offset = -3; offset <= 2; offset++) begin
      last_pixel_reset(offset, 1);
    end
    last_pixel_reset(0, 0);
    assert (last_pixel_kept > 0 && last_pixel_lost > 0)
    else fail($sformatf("the resets around the last pixel left it transferred %0d times and not %0d times",
                        last_pixel_kept, last_pixel_lost));
  endtask

  task automatic test_fabric_reset();
    u_check.ready_pct = 90;
    open_case("reset");
    initial_reset();
    judged_frame(take_frame());
    fabric_reset_in_frame(0);
    fabric_reset_in_frame(1);
    fabric_snapshot_sweep(36);
  endtask

  task automatic test_reset_sweep();
    u_check.ready_pct = 80;
    u_depth.gap_pct = 20;
    u_pose.gap_pct = 20;
    u_mem.arready_stall_pct = 20;
    u_mem.rvalid_gap_pct = 20;
    open_case("reset");
    initial_reset();
    judged_frame(take_frame());
    snapshot_sweep(1, 0, 36, 2);
    snapshot_sweep(1, 1, 36, 2);
    status_sweep(1, 0, 20, 2);
    status_sweep(0, 1, 20, 2);
    status_sweep(1, 1, 20, 2);
  endtask

  // ---------------------------------------------------------------------
  // configuration slave

  task automatic sized_write(logic [11:0] addr, logic [2:0] size, logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, size, data, unused);
  endtask

  task automatic register_map_checks();
    logic [31:0] patterns [4];
    logic [11:0] unmapped [7];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    unmapped = '{12'h030, 12'h034, 12'h03C, 12'h100, 12'h40C, 12'h7FC, 12'hFFC};

    // reset values
    for (int i = 0; i < REG_COUNT; i++) begin
      expect_reg(12'(4 * i), reset_value(i), "reset value");
    end

    // read and write, read-only registers included
    for (int i = 0; i < REG_COUNT; i++) begin
      if (i != 2) begin
        foreach (patterns[p]) begin
          reg_write(12'(4 * i), patterns[p]);
          expect_reg(12'(4 * i), live[i], "read after write");
        end
      end
    end

    // byte and halfword lanes, with junk in the other lanes
    foreach (patterns[p]) begin
      for (int i = 3; i <= 10; i++) begin
        for (int b = 0; b < 4; b++) begin
          sized_write(12'(4 * i + b), 3'd0, u_ahb.next_random());
          expect_reg(12'(4 * i), live[i], "byte write");
        end
        for (int h = 0; h < 2; h++) begin
          sized_write(12'(4 * i + 2 * h), 3'd1, u_ahb.next_random());
          expect_reg(12'(4 * i), live[i], "halfword write");
        end
      end
    end

    // seam width clamp
    for (int v = 0; v < 8; v++) begin
      reg_write(REG_SEAM, 32'(v));
      expect_reg(REG_SEAM, (v > 4) ? 32'd4 : 32'(v), "SEAM write");
      sized_write(REG_SEAM, 3'd0, 32'hFFFF_FF00 | 32'(v));
      expect_reg(REG_SEAM, (v > 4) ? 32'd4 : 32'(v), "SEAM byte write");
    end

    // unmapped addresses and the flags
    foreach (unmapped[a]) begin
      reg_write(unmapped[a], 32'hFFFF_FFFF);
      expect_reg(unmapped[a], 32'h0, "unmapped address");
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0, "STATUS when idle");
    expect_live("after writes to unmapped addresses");

    for (int i = 1; i < REG_COUNT; i++) begin
      if (i != 2 && i != 11) begin
        reg_write(12'(4 * i), reset_value(i));
      end
    end
  endtask

  // A stream of writes that leave FX as it is, across the snapshot of frame
  // k, finds the first write that is held and for how long.
  int hold_start = -1;
  int hold_length = 0;

  task automatic find_snapshot_hold(int k);
    int ids [48];
    longint origin;
    logic [31:0] unused;
    int waits;
    longint start;
    int started;
    started = u_depth.frames_started;
    configure(k, 1);
    push_frame(k, 1);
    wait_tuser_accepted(started + 1);
    origin = u_ahb.cycle;
    foreach (ids[i]) begin
      ids[i] = u_ahb.post(1, REG_FX, 3'd2, live[5]);
    end
    foreach (ids[i]) begin
      u_ahb.await(ids[i], unused, waits, start);
      if (waits > 0 && hold_start < 0) begin
        hold_start = int'(start - origin);
        hold_length = waits;
      end
    end
    $display("snapshot of frame %0d: first held write %0d hclk cycles after the first beat, held %0d cycles", k, hold_start, hold_length);
    assert (hold_start >= 0)
    else fail("no write was held while the snapshot was taken");
  endtask

  // reads across the snapshot keep their single wait state
  task automatic reads_in_snapshot(int k);
    int ids [24];
    logic [31:0] data;
    int waits;
    longint start;
    int started;
    started = u_depth.frames_started;
    configure(k, 1);
    push_frame(k, 1);
    wait_tuser_accepted(started + 1);
    foreach (ids[i]) begin
      ids[i] = u_ahb.post(0, REG_FX, 3'd2, 32'h0);
    end
    foreach (ids[i]) begin
      u_ahb.await(ids[i], data, waits, start);
      assert (waits == 1 && data === live[5])
      else fail($sformatf("read during the snapshot: %0d wait states, FX %h", waits, data));
    end
  endtask

  // A write of a new FX that is held by the snapshot must not reach it:
  // frame k is compared with its own expected pixels.
  task automatic held_write(int k, output bit held);
    logic [31:0] value;
    logic [31:0] unused;
    longint origin;
    longint target;
    int waits;
    longint start;
    int id;
    int started;
    started = u_depth.frames_started;
    configure(k, 1);
    push_frame(k, 1);
    value = (live[5] + 32'h0000_2000) & 32'h00FF_FFFF;
    wait_tuser_accepted(started + 1);
    origin = u_ahb.cycle;
    target = origin + hold_start + ((hold_length > 1) ? 1 : 0);
    while (u_ahb.cycle < target - 2) hclk_wait(1);
    id = u_ahb.post(1, REG_FX, 3'd2, value);
    u_ahb.await(id, unused, waits, start);
    held = (waits > 0);
    live[5] = value;
    expect_reg(REG_FX, value, "FX after a write during the snapshot");
    if (!held && start < origin + hold_start) begin
      // the write may have reached the snapshot, so the frame is not judged
      if (u_check.expected.size() > 0 && !u_check.active) begin
        u_check.expected[u_check.expected.size() - 1].judged = 0;
        frames_judged--;
      end
    end
    $display("write of FX %0d hclk cycles after frame %0d's first beat: %0d wait states", start - origin, k, waits);
  endtask

  // W1C of AXI_ERR stepped across the arrival of one error beat. The flag
  // must end set while the clear comes first or together with the set, and
  // clear once the clear comes later.
  task automatic w1c_sweep(int k);
    logic [31:0] status;
    bit result [int];
    int first = -4;
    int last = 12;
    bit seen_clear;
    for (int offset = first; offset <= last; offset++) begin
      int id;
      logic [31:0] unused;
      int waits;
      longint start;
      int error_beats;
      longint since;

      read_status(status);
      if (status[1]) begin
        reg_write(REG_STATUS, 32'h2);
      end

      u_mem.hold_data = 1;
      since = core_cycle;
      while (!(u_mem.queue.size() > 0 && u_mem.queue[0].due <= u_mem.cycle)) begin
        core_wait(1);
        if (core_cycle - since > 2000 && u_depth.idle()) begin
          wait_snapshot_over();
          push_frame(k, 0);
          since = core_cycle;
        end
      end
      hclk_wait(1);
      error_beats = u_mem.error_beats;
      if (offset < 0) begin
        id = u_ahb.post(1, REG_STATUS, 3'd2, 32'h2);
        hclk_wait(-offset);
        u_mem.inject_errors = 1;
        u_mem.hold_data = 0;
        u_ahb.await(id, unused, waits, start);
      end else begin
        u_mem.inject_errors = 1;
        u_mem.hold_data = 0;
        while (u_mem.error_beats == error_beats) core_wait(1);
        hclk_wait(offset);
        id = u_ahb.post(1, REG_STATUS, 3'd2, 32'h2);
        u_ahb.await(id, unused, waits, start);
      end
      hclk_wait(24);
      read_status(status);
      result[offset] = status[1];
    end

    seen_clear = 0;
    for (int offset = first; offset <= last; offset++) begin
      assert (!(seen_clear && result[offset]))
      else fail($sformatf("AXI_ERR set again with the clear %0d hclk cycles after the error beat", offset));
      seen_clear |= !result[offset];
    end
    assert (result[first] && !result[last])
    else fail($sformatf("AXI_ERR %b with the clear first, %b with the clear last", result[first], result[last]));
    $write("AXI_ERR after a clear at each offset from the error beat:");
    for (int offset = first; offset <= last; offset++) begin
      $write(" %0d:%0d", offset, result[offset]);
    end
    $write("\n");
  endtask

  // Scan capture keeps scan_mode at 1 with scan_en at 0, and the reset pins
  // then reach their domains past the synchronizers. A fabric reset must
  // still return the registers to their reset values.
  task automatic scan_mode_fabric_reset();
    reg_write(REG_FX, 32'h0012_3400);
    expect_reg(REG_FX, 32'h0012_3400, "FX before a fabric reset in scan mode");
    hclk_wait(4);
    scan_mode = 1'b1;
    hclk_wait(4);
    hresetn = 1'b0;
    hclk_wait(16);
    hresetn = 1'b1;
    last_hreset_release = $realtime;
    hclk_wait(4);
    scan_mode = 1'b0;
    hclk_wait(4);
    reset_live();
    expect_live("after a fabric reset in scan mode");
  endtask

  task automatic test_config();
    int held_count;
    bit held;
    int k;
    logic [31:0] status;
    open_case("reset");
    initial_reset();
    register_map_checks();
    reset_live();

    k = take_frame();
    find_snapshot_hold(k);
    wait_frames_checked();
    check_frames_register(1, "first frame");
    k = take_frame();
    wait_snapshot_over();
    reads_in_snapshot(k);
    wait_frames_checked();
    check_frames_register(2, "second frame");

    held_count = 0;
    for (int attempt = 0; attempt < 3 && hold_start >= 0; attempt++) begin
      k = take_frame();
      wait_snapshot_over();
      held_write(k, held);
      held_count += held;
      wait_frames_checked();
      check_frames_register(3 + attempt, "frame with a write during its snapshot");
    end
    assert (held_count > 0)
    else fail("no write of a new FX was held by a snapshot");

    k = take_frame();
    wait_snapshot_over();
    configure(k, 1);
    push_frame(k, 0);
    w1c_sweep(k);
    wait_quiet();
    reg_write(REG_STATUS, 32'h3);
    check_status_flags(2'b00, "after the clear sweep");
    judged_frame(take_frame());
    check_status_flags(2'b00, "end of run");

    scan_mode_fabric_reset();
    judged_frame(take_frame());
  endtask

  // ---------------------------------------------------------------------
  // watchdog

  longint progress_cycle = 0;
  longint max_cycles = 4000000;
  int     watchdog_cycles = 150000;

  always @(posedge core_clk) begin
    if (u_depth.last_accept_cycle > progress_cycle) progress_cycle = u_depth.last_accept_cycle;
    if (u_check.last_pixel_cycle > progress_cycle) progress_cycle = u_check.last_pixel_cycle;
    if (u_mem.beats_cycle > progress_cycle) progress_cycle = u_mem.beats_cycle;
    if (core_cycle - progress_cycle > watchdog_cycles || core_cycle > max_cycles) begin
      $display("watchdog: depth %0d queued, %0d accepted, %0d frames started, row %0d, tvalid %b tready %b",
               u_depth.beats.size(), u_depth.accepted, u_depth.frames_started, u_depth.rows_started, depth_tvalid, depth_tready);
      $display("watchdog: pose %0d queued, %0d accepted, valid %b ready %b; pixels: frame %0d at %0d, %0d frames expected, tvalid %b tready %b",
               u_pose.words.size(), u_pose.accepted, pose_valid, pose_ready, u_check.frame, u_check.index,
               u_check.expected.size(), pix_tvalid, pix_tready);
      if (u_pose.words.size() > 0) begin
        $display("watchdog: next pose word %h waits for frame %0d row %0d, hold %b",
                 u_pose.words[0].word, u_pose.words[0].frame, u_pose.words[0].row, u_pose.hold);
      end
      $display("watchdog: texel reads %0d outstanding, arvalid %b arready %b rvalid %b; hreadyout %b",
               u_mem.outstanding, tex_arvalid, tex_arready, tex_rvalid, hreadyout);
      $display("BENCH FAIL: watchdog, no stream progress for %0d core cycles (cycle %0d)", core_cycle - progress_cycle, core_cycle);
      $finish;
      clocks_on = 0;
    end
    if (errors > 200) begin
      $display("BENCH FAIL: more than 200 errors");
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // run selection

  function automatic int unsigned seed_for(int index);
    int unsigned value;
    value = 32'h9E37_79B9 * (32'(seed) * 8 + 32'(index) + 1);
    return (value == 0) ? 32'h1 : value;
  endfunction

  initial begin
    real value;
    int lines;
    reset_live();
    if (!$value$plusargs("test=%s", test)) begin
      abort("no +test= given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("mismatch_lines=%d", lines)) begin
      u_check.print_limit = lines;
    end
    if ($value$plusargs("period_ns=%f", value)) begin
      period = value;
    end
    reset_length = (32.0 * period > 8.0 * hperiod) ? 32.0 * period : 8.0 * hperiod;

    u_mem.rng = seed_for(0);
    u_ahb.rng = seed_for(1);
    u_depth.rng = seed_for(2);
    u_pose.rng = seed_for(3);
    u_check.rng = seed_for(4);
    u_mem.drive_delay = 0.2 * period;
    u_depth.drive_delay = 0.2 * period;
    u_pose.drive_delay = 0.2 * period;
    u_check.drive_delay = 0.2 * period;
    u_ahb.drive_delay = 0.2 * hperiod;
    $display("run %s, seed %0d, core_clk %0.3f ns, hclk %0.3f ns, resets %0.3f ns", test, seed, period, hperiod, reset_length);
    clocks_on = 1;

    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "holes": begin
        test_clean_case("holes");
        test_clean_case("booth");
        test_clean_case("plane_limits");
        marked_tile_reset();
      end
      "plane_limits": begin
        test_clean_case("plane_limits");
        marked_tile_reset();
      end
      "geometry": begin
        test_clean_case("seams");
        test_clean_case("footprint");
      end
      "grid_limits": test_clean_case(test);
      "axi_err": test_axi_err();
      "pose_drop": test_pose_drop();
      "core_reset": test_core_reset();
      "frame_count": test_frame_count();
      "fabric_reset": test_fabric_reset();
      "reset_sweep": test_reset_sweep();
      "config": test_config();
      default: begin
        abort({"unknown test ", test});
      end
    endcase
    if (test != "workload") begin
      $display("FIGURE cycles %0d", core_cycle);
    end
    finish_run();
  end

endmodule
