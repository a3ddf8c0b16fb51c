// Two copies of rpu, one a side, with a few ports of each interface brought out

module rpu_pair (
  input  core_clk,
  input  hclk,
  input  core_rst_n,
  input  hresetn,

  input  left_depth_tvalid,
  input  left_depth_tdata0,
  output left_depth_tready,
  input  left_pose_valid,
  input  left_pose_data0,
  output left_pose_ready,
  input  left_tex_rvalid,
  input  left_tex_rdata0,
  output left_tex_arvalid,
  output left_tex_araddr5,
  input  left_pix_tready,
  output left_pix_tvalid,
  output left_pix_tdata0,
  input  left_hsel,
  input  left_hwdata0,
  output left_hreadyout,
  output left_hrdata0,

  input  right_depth_tvalid,
  input  right_depth_tdata0,
  output right_depth_tready,
  input  right_pose_valid,
  input  right_pose_data0,
  output right_pose_ready,
  input  right_tex_rvalid,
  input  right_tex_rdata0,
  output right_tex_arvalid,
  output right_tex_araddr5,
  input  right_pix_tready,
  output right_pix_tvalid,
  output right_pix_tdata0,
  input  right_hsel,
  input  right_hwdata0,
  output right_hreadyout,
  output right_hrdata0
);

  wire [31:0] left_tex_araddr;
  wire [31:0] left_pix_tdata;
  wire [31:0] left_hrdata;
  wire [31:0] right_tex_araddr;
  wire [31:0] right_pix_tdata;
  wire [31:0] right_hrdata;

  assign left_tex_araddr5 = left_tex_araddr[5];
  assign left_pix_tdata0 = left_pix_tdata[0];
  assign left_hrdata0 = left_hrdata[0];
  assign right_tex_araddr5 = right_tex_araddr[5];
  assign right_pix_tdata0 = right_pix_tdata[0];
  assign right_hrdata0 = right_hrdata[0];

  rpu u_left (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .depth_tvalid(left_depth_tvalid),
    .depth_tdata({63'b0, left_depth_tdata0}),
    .depth_tready(left_depth_tready),
    .pose_valid(left_pose_valid),
    .pose_data({31'b0, left_pose_data0}),
    .pose_ready(left_pose_ready),
    .tex_rvalid(left_tex_rvalid),
    .tex_rdata({127'b0, left_tex_rdata0}),
    .tex_arvalid(left_tex_arvalid),
    .tex_araddr(left_tex_araddr),
    .pix_tready(left_pix_tready),
    .pix_tvalid(left_pix_tvalid),
    .pix_tdata(left_pix_tdata),
    .hsel(left_hsel),
    .hwdata({31'b0, left_hwdata0}),
    .hreadyout(left_hreadyout),
    .hrdata(left_hrdata)
  );

  rpu u_right (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .depth_tvalid(right_depth_tvalid),
    .depth_tdata({63'b0, right_depth_tdata0}),
    .depth_tready(right_depth_tready),
    .pose_valid(right_pose_valid),
    .pose_data({31'b0, right_pose_data0}),
    .pose_ready(right_pose_ready),
    .tex_rvalid(right_tex_rvalid),
    .tex_rdata({127'b0, right_tex_rdata0}),
    .tex_arvalid(right_tex_arvalid),
    .tex_araddr(right_tex_araddr),
    .pix_tready(right_pix_tready),
    .pix_tvalid(right_pix_tvalid),
    .pix_tdata(right_pix_tdata),
    .hsel(right_hsel),
    .hwdata({31'b0, right_hwdata0}),
    .hreadyout(right_hreadyout),
    .hrdata(right_hrdata)
  );

endmodule
