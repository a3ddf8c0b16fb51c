`timescale 1ns/1ps
// Reset from an unknown state: control outputs must be known once both resets end
module rpu_xprop_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         depth_tvalid = 1'b0;
  logic         depth_tready;
  logic [63:0]  depth_tdata = '0;
  logic         depth_tlast = 1'b0;
  logic         depth_tuser = 1'b0;
  logic         tex_arvalid;
  logic         tex_arready = 1'b0;
  logic [31:0]  tex_araddr;
  logic [7:0]   tex_arlen;
  logic [2:0]   tex_arsize;
  logic [1:0]   tex_arburst;
  logic         tex_rvalid = 1'b0;
  logic         tex_rready;
  logic [127:0] tex_rdata = '0;
  logic [1:0]   tex_rresp = '0;
  logic         tex_rlast = 1'b0;
  logic         pix_tvalid;
  logic         pix_tready = 1'b0;
  logic [31:0]  pix_tdata;
  logic         pix_tlast;
  logic         pix_tuser;
  logic         pose_valid = 1'b0;
  logic         pose_ready;
  logic [31:0]  pose_data = '0;
  logic         pose_last = 1'b0;
  logic         pose_user = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rpu dut (.*);

  // The bus drives hready high outside a data phase of this slave, as AHB-Lite's
  // multiplexer does. Looping hreadyout back would keep it unknown, because the
  // slave's ready register has no reset and loads only while hready is high.
  logic rpu_data_phase = 1'b0;
  always @(posedge hclk) begin
    if (!hresetn) rpu_data_phase <= 1'b0;
    else if (hready) rpu_data_phase <= hsel && htrans[1];
  end
  assign hready = rpu_data_phase ? hreadyout : 1'b1;

  // The design's periods. hclk starts off the core's edges.
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end
  always begin
    #0.470 core_clk = ~core_clk;
    #0.471 core_clk = ~core_clk;
  end

  // resets, each for its minimum length
  bit core_out_of_reset = 0;
  bit fabric_out_of_reset = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_out_of_reset = 1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_out_of_reset = 1;
  end

  // Outputs are sampled at the falling edge, half a cycle after the registers that
  // drive them.
  int core_cycles = 0;
  int fabric_cycles = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, logic value, string clock);
    unknowns++;
    if (unknowns <= 20) $display("xprop: %s is %b at %0.3f ns (%s)", name, value, $realtime, clock);
  endtask

  // The run must start from unknown state, or it proves nothing.
  int unknown_at_start = -1;

  initial begin
    @(negedge core_clk);
    unknown_at_start = $countbits({depth_tready, pose_ready, pix_tvalid, pix_tlast, pix_tuser,
                                   tex_arvalid, tex_rready, hreadyout, hresp}, 1'bx);
    $display("xprop: %0d of 9 control outputs unknown at the first falling edge", unknown_at_start);
  end

  always @(negedge core_clk) begin
    if (core_out_of_reset && fabric_out_of_reset) begin
      core_cycles++;
      if ($isunknown(depth_tready)) report_unknown("depth_tready", depth_tready, "core_clk");
      if ($isunknown(pose_ready)) report_unknown("pose_ready", pose_ready, "core_clk");
      if ($isunknown(pix_tvalid)) report_unknown("pix_tvalid", pix_tvalid, "core_clk");
      if ($isunknown(pix_tlast)) report_unknown("pix_tlast", pix_tlast, "core_clk");
      if ($isunknown(pix_tuser)) report_unknown("pix_tuser", pix_tuser, "core_clk");
      if ($isunknown(tex_arvalid)) report_unknown("tex_arvalid", tex_arvalid, "core_clk");
      if ($isunknown(tex_rready)) report_unknown("tex_rready", tex_rready, "core_clk");
    end
  end

  always @(negedge hclk) begin
    if (core_out_of_reset && fabric_out_of_reset) begin
      fabric_cycles++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", hreadyout, "hclk");
      if ($isunknown(hresp)) report_unknown("hresp", hresp, "hclk");
    end
  end

  // AHB read from an idle bus
  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, output bit passed);
    int waits = 0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    passed = hreadyout === 1'b1;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waits < 16) begin
      waits++;
      @(negedge hclk);
    end
    passed = passed && hreadyout === 1'b1 && hrdata === expected;
    $display("xprop: read 0x%03h returned %h after %0d wait states, expected %h: %s",
             address, hrdata, waits, expected, passed ? "pass" : "FAIL");
  endtask

  int idle_cycles = 400;
  int failed_reads = 0;
  bit passed;

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    wait (core_out_of_reset && fabric_out_of_reset);
    repeat (idle_cycles) @(posedge core_clk);

    // registers with known reset values
    read_register(12'h000, 32'h5250_5531, passed);
    failed_reads += !passed;
    read_register(12'h00C, 32'h00FF_00FF, passed);
    failed_reads += !passed;
    read_register(12'h014, 32'h0005_DC00, passed);
    failed_reads += !passed;

    repeat (100) @(posedge core_clk);
    $display("xprop: %0d core_clk and %0d hclk cycles checked after reset, %0d unknown control outputs, %0d of 3 reads wrong",
             core_cycles, fabric_cycles, unknowns, failed_reads);
    if (unknowns == 0 && failed_reads == 0 && core_cycles >= idle_cycles && unknown_at_start > 0) $display("XPROP PASS");
    else $error("XPROP FAIL");
    $finish;
  end

endmodule
