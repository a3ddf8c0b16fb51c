// Floorplan check case that must fail: macros turned and crowded, pins off their edges, no chains
module rpu (core_clk, pix_tdata, scan_in, scan_out);
  input core_clk;
  output [0:0] pix_tdata;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire [63:0] rd0;
  wire [63:0] rd1;
  DFFHQNx1_ASAP7_75t_R \u_warp.pix_q  (.CLK(core_clk), .D(rd0[0]), .QN(pix_tdata[0]));
  fakeram_256x64 \u_hbuf.u_ram0.u_macro  (.clk(core_clk), .rd_out(rd0));
  fakeram_256x64 \u_hbuf.u_ram1.u_macro  (.clk(core_clk), .rd_out(rd1));
  TIELOx1_ASAP7_75t_R tie_scan (.L(scan_out[0]));
endmodule
