// Unit test of the configuration slave and its crossings
`timescale 1ns / 1ps

module rpu_config_tb;
  import rpu_pkg::*;

  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;

  always #1.25 hclk = !hclk;
  initial begin
    #0.3;
    forever #0.4705 clk = !clk;
  end

  // resets as at the top
  logic hrst, rst, core_rst_seen, fabric_rst_seen;

  rpu_reset_sync u_core_rst (.clk(clk), .rst_n_pin(core_rst_n), .scan_mode(1'b0), .rst(rst));
  rpu_reset_sync u_fabric_rst (.clk(hclk), .rst_n_pin(hresetn), .scan_mode(1'b0), .rst(hrst));
  rpu_sync_bit u_sync_core_rst (.clk(hclk), .d(rst), .q(core_rst_seen));
  rpu_sync_bit u_sync_fabric_rst (.clk(clk), .d(hrst), .q(fabric_rst_seen));

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        snap_req = 1'b0;
  logic        snap_take = 1'b0;
  logic        snap_valid;
  frame_cfg_t  snap;
  logic        snap_busy;
  logic        frame_enable;
  logic        pose_err = 1'b0;
  logic        axi_err = 1'b0;
  logic        frame_done = 1'b0;
  logic        busy = 1'b0;
  logic        h_sat = 1'b0;

  rpu_config dut (
    .hclk(hclk),
    .hrst(hrst),
    .core_rst_seen(core_rst_seen),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .clk(clk),
    .rst(rst),
    .fabric_rst_seen(fabric_rst_seen),
    .scan_en(1'b0),
    .snap_req(snap_req),
    .snap_take(snap_take),
    .snap_valid(snap_valid),
    .snap(snap),
    .snap_busy(snap_busy),
    .frame_enable(frame_enable),
    .pose_err(pose_err),
    .axi_err(axi_err),
    .frame_done(frame_done),
    .busy(busy),
    .h_sat(h_sat)
  );

  int errors = 0;

  task automatic fail(input string text);
    $error("%s", text);
    errors++;
  endtask

  // AHB-Lite master
  //
  // Transfers are queued and issued back to back, address phase overlapping
  // the previous data phase. The bus hready follows hreadyout during a data
  // phase to this slave and is 1 otherwise. Outputs change on the falling
  // edge of hclk.
  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  transfer_t pending [$];
  transfer_t address_phase, data_phase;
  logic address_valid = 1'b0;
  logic data_valid = 1'b0;
  logic [31:0] read_data [$];
  int wait_states [$];
  int waits = 0;
  int transfers_done = 0;

  assign hready = data_valid ? hreadyout : 1'b1;

  always @(posedge hclk) begin
    if (hresp !== 1'b0) fail("hresp not OKAY");
    if (hready) begin
      if (data_valid) begin
        if (!data_phase.write) read_data.push_back(hrdata);
        wait_states.push_back(waits);
        transfers_done++;
      end
      data_valid <= address_valid;
      data_phase <= address_phase;
      address_valid <= 1'b0;
      waits = 0;
    end else begin
      waits++;
    end
  end

  always @(negedge hclk) begin
    if (!address_valid && pending.size() != 0 && hresetn) begin
      address_phase = pending.pop_front();
      address_valid = 1'b1;
    end
    hsel = address_valid;
    htrans = address_valid ? 2'b10 : 2'b00;
    haddr = address_phase.addr;
    hwrite = address_phase.write;
    hsize = address_phase.size;
    if (data_valid && data_phase.write) hwdata = data_phase.data;
  end

  task automatic queue(input logic write, input logic [11:0] addr, input logic [31:0] data,
                       input logic [2:0] size = 3'd2);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.data = data;
    t.size = size;
    pending.push_back(t);
  endtask

  task automatic drain();
    while (pending.size() != 0 || address_valid || data_valid) @(posedge hclk);
    @(negedge hclk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    queue(1'b1, addr, data, size);
    drain();
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    read_data.delete();
    queue(1'b0, addr, '0);
    drain();
    data = read_data.pop_front();
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read(addr, data);
    if (data !== value) fail($sformatf("read %03h: %08h, expected %08h", addr, data, value));
  endtask

  // resets
  task automatic fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic core_reset();
    @(negedge clk);
    core_rst_n = 1'b0;
    repeat (32) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // core side
  task automatic core_pulse(ref logic signal, input int cycles = 1);
    @(negedge clk);
    signal = 1'b1;
    repeat (cycles) @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic take_snapshot(output frame_cfg_t taken);
    int timeout;
    core_pulse(snap_req);
    timeout = 0;
    while (!snap_valid && timeout < 200) begin
      @(negedge clk);
      timeout++;
    end
    if (!snap_valid) fail("snapshot never committed");
    taken = snap;
    core_pulse(snap_take);
    if (snap_busy) fail("snap_busy after the take");
  endtask

  // registers may not change while the fabric side acknowledges
  frame_cfg_t held_cfg;
  logic ack_last = 1'b0;

  always @(posedge hclk) begin
    ack_last <= dut.u_snap.ack_q;
    if (dut.u_snap.ack_q && ack_last && dut.cfg_q !== held_cfg) fail("registers changed during a snapshot");
    if (dut.u_snap.ack_q) held_cfg <= dut.cfg_q;
  end

  function automatic frame_cfg_t expected_cfg(input logic [23:0] fx, input logic [23:0] fy,
                                              input logic [23:0] cx, input logic [23:0] cy,
                                              input logic [7:0] tx, input logic [7:0] ty,
                                              input logic [2:0] seam, input logic [26:0] base,
                                              input logic [10:0] stride);
    frame_cfg_t c;
    c.fx = fx; c.fy = fy; c.cx = cx; c.cy = cy;
    c.warp.tiles_x_m1 = tx; c.warp.tiles_y_m1 = ty; c.warp.seam = seam;
    c.warp.src_base = base; c.warp.src_stride = stride;
    return c;
  endfunction

  task automatic write_cfg(input frame_cfg_t c);
    write(12'h00c, {8'd0, c.warp.tiles_y_m1, 8'd0, c.warp.tiles_x_m1});
    write(12'h010, {29'd0, c.warp.seam});
    write(12'h014, {8'd0, c.fx});
    write(12'h018, {8'd0, c.fy});
    write(12'h01c, {8'd0, c.cx});
    write(12'h020, {8'd0, c.cy});
    write(12'h024, {c.warp.src_base, 5'd0});
    write(12'h028, {16'd0, c.warp.src_stride, 5'd0});
  endtask

  frame_cfg_t reset_cfg, cfg_a, cfg_b, taken;
  logic [31:0] data;
  int stalled_writes = 0;
  int same_cycle_clears = 0;

  // write stalls and simultaneous set and clear
  always @(posedge hclk) begin
    if (data_valid && data_phase.write && !hreadyout && !hrst) stalled_writes++;
    if (dut.pose_err_event && dut.clear_status && hwdata[0]) same_cycle_clears++;
  end

  logic pose_flag_expected;
  always @(posedge hclk) begin
    pose_flag_expected <= dut.pose_err_event;
    if (pose_flag_expected && !dut.pose_err_q) fail("POSE_ERR lost a set");
  end

  initial begin
    reset_cfg = expected_cfg(24'h05dc00, 24'h05dc00, 24'h040000, 24'h040000, 8'd255, 8'd255,
                             3'd2, 27'd0, 11'h100);
    cfg_a = expected_cfg(24'h012345, 24'h054321, 24'hfff000, 24'h000100, 8'd15, 8'd1,
                         3'd3, 27'h0123456, 11'h040);
    cfg_b = expected_cfg(24'h0abcde, 24'h0edcba, 24'h001234, 24'hffe000, 8'd31, 8'd3,
                         3'd1, 27'h7654321, 11'h7ff);

    repeat (10) @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(negedge hclk);

    // reset values and unmapped addresses
    expect_read(12'h000, 32'h52505531);
    expect_read(12'h004, 32'h0);
    expect_read(12'h008, 32'h0);
    expect_read(12'h00c, 32'h00ff00ff);
    expect_read(12'h010, 32'h2);
    expect_read(12'h014, 32'h0005dc00);
    expect_read(12'h018, 32'h0005dc00);
    expect_read(12'h01c, 32'h00040000);
    expect_read(12'h020, 32'h00040000);
    expect_read(12'h024, 32'h0);
    expect_read(12'h028, 32'h00002000);
    expect_read(12'h02c, 32'h0);
    expect_read(12'h030, 32'h0);
    expect_read(12'hffc, 32'h0);
    foreach (wait_states[i])
      if (wait_states[i] != 1) fail($sformatf("read %0d took %0d wait states", i, wait_states[i]));

    // writes: zero wait states, field masks, byte lanes
    wait_states.delete();
    write(12'h014, 32'hffff_ffff);
    write(12'h024, 32'hffff_ffff);
    write(12'h000, 32'h0);
    write(12'h02c, 32'hffff);
    write(12'h200, 32'h1234);
    foreach (wait_states[i])
      if (wait_states[i] != 0) fail($sformatf("write %0d took %0d wait states", i, wait_states[i]));
    expect_read(12'h014, 32'h00ff_ffff);
    expect_read(12'h024, 32'hffff_ffe0);
    expect_read(12'h000, 32'h52505531);
    expect_read(12'h02c, 32'h0);
    expect_read(12'h200, 32'h0);

    write(12'h024, 32'h0000_005a, 3'd0);
    write(12'h025, 32'h0000_a500, 3'd0);
    write(12'h026, 32'h0011_0000, 3'd0);
    expect_read(12'h024, 32'hff11_a540);
    write(12'h00e, 32'h0042_0000, 3'd1);
    expect_read(12'h00c, 32'h004200ff);
    write(12'h00c, 32'h0000_0007, 3'd1);
    expect_read(12'h00c, 32'h00420007);
    write(12'h017, 32'h7700_0000, 3'd0);
    expect_read(12'h014, 32'h00ff_ffff);

    // seam clamp
    write(12'h010, 32'h7);
    expect_read(12'h010, 32'h4);
    write(12'h010, 32'h5);
    expect_read(12'h010, 32'h4);
    write(12'h010, 32'h3);
    expect_read(12'h010, 32'h3);
    write(12'h010, 32'h0);
    expect_read(12'h010, 32'h0);

    // write then read at once
    queue(1'b1, 12'h018, 32'h0013_5799);
    queue(1'b0, 12'h018, 32'h0);
    queue(1'b1, 12'h018, 32'h0024_6800);
    queue(1'b0, 12'h018, 32'h0);
    read_data.delete();
    drain();
    if (read_data.size() != 2 || read_data[0] !== 32'h0013_5799 || read_data[1] !== 32'h0024_6800)
      fail("pipelined write and read");

    // enable into the core
    write(12'h004, 32'h1);
    repeat (4) @(negedge clk);
    if (frame_enable !== 1'b1) fail("frame_enable did not follow ENABLE");
    write(12'h004, 32'h0);
    repeat (4) @(negedge clk);
    if (frame_enable !== 1'b0) fail("frame_enable did not fall");

    // snapshot of the registers
    write_cfg(cfg_a);
    take_snapshot(taken);
    if (taken !== cfg_a) fail("snapshot differs from the registers");

    // writes during the snapshot are stalled, and the snapshot keeps the old value
    fork
      begin
        for (int i = 0; i < 60; i++) queue(1'b1, 12'h014, {8'd0, 24'(i)});
        drain();
      end
      begin
        repeat (20) @(negedge clk);
        take_snapshot(taken);
      end
    join
    if (stalled_writes == 0) fail("no write was stalled by the snapshot");
    if (taken.fx >= 24'd60) fail("snapshot of FX out of range");
    expect_read(12'h014, 32'd59);
    $display("snapshot during writes took FX %0d, %0d stalled write cycles", taken.fx, stalled_writes);

    // a core reset closes the open frames and keeps the registers
    expect_read(12'h008, 32'h4);
    core_reset();
    repeat (12) @(negedge hclk);
    expect_read(12'h008, 32'h0);
    expect_read(12'h014, 32'd59);

    // status flags, events and W1C
    core_pulse(pose_err);
    repeat (12) @(negedge hclk);
    expect_read(12'h008, 32'h1);
    core_pulse(axi_err, 3);
    repeat (12) @(negedge hclk);
    expect_read(12'h008, 32'h3);
    write(12'h008, 32'h1);
    expect_read(12'h008, 32'h2);
    write(12'h008, 32'h2);
    expect_read(12'h008, 32'h0);
    fork
      for (int i = 0; i < 150; i++) core_pulse(pose_err);
      for (int i = 0; i < 400; i++) queue(1'b1, 12'h008, 32'h1);
    join
    drain();
    $display("%0d clears met a set in the same cycle", same_cycle_clears);
    if (same_cycle_clears == 0) fail("no clear met a set in the same cycle");

    // frame counter and busy
    for (int i = 0; i < 5; i++) begin
      core_pulse(frame_done, 1 + i % 3);
      repeat (2) @(negedge clk);
    end
    repeat (60) @(negedge hclk);
    expect_read(12'h02c, 32'd5);
    busy = 1'b1;
    repeat (12) @(negedge hclk);
    expect_read(12'h008, 32'h4);
    busy = 1'b0;
    repeat (12) @(negedge hclk);
    expect_read(12'h008, 32'h0);
    take_snapshot(taken);
    repeat (12) @(negedge hclk);
    expect_read(12'h008, 32'h4);
    core_pulse(frame_done);
    repeat (12) @(negedge hclk);
    expect_read(12'h008, 32'h0);
    expect_read(12'h02c, 32'd6);

    // fabric reset at each point of a snapshot transfer: the core must get
    // either the new snapshot or the previous one, never reset values
    for (int trial = 0; trial < 200; trial++) begin
      write_cfg(cfg_a);
      take_snapshot(taken);
      write_cfg(cfg_b);
      fork
        core_pulse(snap_req);
        begin
          repeat (trial % 40) @(negedge clk);
          #(0.31 * (trial / 40));
          hresetn = 1'b0;
        end
      join
      repeat (8) @(negedge hclk);
      hresetn = 1'b1;
      repeat (40) @(negedge clk);
      if (!snap_valid) fail($sformatf("no snapshot after a fabric reset in trial %0d", trial));
      if (snap !== cfg_a && snap !== cfg_b)
        fail($sformatf("fabric reset in trial %0d: snapshot is neither the new nor the previous", trial));
      core_pulse(snap_take);
      repeat (4) @(negedge hclk);
      expect_read(12'h00c, 32'h00ff00ff);
    end

    // core reset during a snapshot leaves the slave usable
    write_cfg(cfg_a);
    fork
      core_pulse(snap_req);
      begin
        repeat (6) @(negedge clk);
        core_reset();
      end
    join
    if (snap_valid || snap_busy) fail("snapshot state survived a core reset");
    if (snap !== reset_cfg) fail("snapshot not at reset values after a core reset");
    write(12'h014, 32'h00abcdef);
    expect_read(12'h014, 32'h00abcdef);
    take_snapshot(taken);
    if (taken.fx !== 24'habcdef) fail("snapshot after a core reset");
    expect_read(12'h02c, 32'd0);

    // a transfer in the first cycle after hresetn rises completes
    for (int late = 0; late < 2; late++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (8) @(negedge hclk);
      @(posedge hclk);
      #0.1 hresetn = 1'b1;
      repeat (late) @(posedge hclk);
      queue(1'b1, 12'h004, 32'h1);
      queue(1'b0, 12'h004, 32'h0);
      queue(1'b0, 12'h000, 32'h0);
      read_data.delete();
      drain();
      if (read_data.size() != 2 || read_data[0] !== 32'h1 || read_data[1] !== 32'h52505531)
        fail($sformatf("transfers right after the fabric reset (%0d)", late));
      expect_read(12'h00c, 32'h00ff00ff);
    end

    $display("%0d transfers, %0d errors", transfers_done, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
