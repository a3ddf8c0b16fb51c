// Whitehorse-RPU plane-fit reprojection unit. Depth tiles are reduced to
// moments, solved into homographies under the row's pose and warped into
// output pixels. Each unit runs on its own gated branch of core_clk, and the
// configuration registers sit on hclk.
module rpu
  import rpu_pkg::*;
#(
  parameter int PIPE_COUNT = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         depth_tvalid,
  output logic         depth_tready,
  input  logic [63:0]  depth_tdata,
  input  logic         depth_tlast,
  input  logic         depth_tuser,

  output logic         tex_arvalid,
  input  logic         tex_arready,
  output logic [31:0]  tex_araddr,
  output logic [7:0]   tex_arlen,
  output logic [2:0]   tex_arsize,
  output logic [1:0]   tex_arburst,
  input  logic         tex_rvalid,
  output logic         tex_rready,
  input  logic [127:0] tex_rdata,
  input  logic [1:0]   tex_rresp,
  input  logic         tex_rlast,

  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic [31:0]  pix_tdata,
  output logic         pix_tlast,
  output logic         pix_tuser,

  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [31:0]  pose_data,
  input  logic         pose_last,
  input  logic         pose_user,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement, which rewires scan_in and
  // scan_out.
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic fabric_rst;
  logic core_rst_seen;
  logic fabric_rst_seen;

  rpu_reset_sync u_core_rst (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
  );

  rpu_reset_sync u_fabric_rst (
    .clk(hclk),
    .rst_n_pin(hresetn),
    .scan_mode(scan_mode),
    .rst(fabric_rst)
  );

  rpu_sync_bit u_sync_core_rst (
    .clk(hclk),
    .d(core_rst),
    .q(core_rst_seen)
  );

  rpu_sync_bit u_sync_fabric_rst (
    .clk(core_clk),
    .d(fabric_rst),
    .q(fabric_rst_seen)
  );

  // links between units
  logic        acc_active, solve_active, hbuf_active, foot_active, cache_active, warp_active;
  logic        acc_busy, acc_depth_wake, acc_enable;
  logic        reads_outstanding;

  logic        mom_valid, mom_ready;
  moments_t    mom;
  logic        depth_wait;

  logic        snap_req, snap_take, snap_valid, snap_loading, snap_busy, frame_enable;
  frame_cfg_t  snap;

  logic        th_valid, th_ready;
  tile_h_t     th;

  logic        rd_req, rd_row, rd_valid;
  logic [7:0]  rd_tx;
  homography_t rd_h;
  logic [1:0]  row_valid, row_first, row_parity, row_release;
  logic [1:0][7:0] row_last_tx, row_ty;
  warp_cfg_t [1:0] row_wcfg;

  logic        td_valid, td_ready, tile_done;
  tile_desc_t  td;

  localparam int SLOTS = 4;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic        pf_valid, pf_ready, pf_parity;
  logic [7:0]  pf_bx, pf_by;
  logic [SLOT_BITS-1:0] pf_slot, unpin_slot;
  logic        unpin_valid;
  logic        src_valid, src_parity;
  logic [26:0] src_base;
  logic [10:0] src_stride;
  logic [1:0]  parity_busy;

  logic        tex_req_valid, tex_req_ready, tex_rsp_valid;
  texel_req_t  tex_req;
  texel_quad_t tex_rsp;

  logic        pose_err, axi_err, h_sat, frame_done;
  logic        busy;

  // root clock gates
  //
  // A branch runs while its unit has work, while a transfer waits at its
  // input, and through reset so that every register sees it.
  logic acc_clk, solve_clk, fetch_clk, warp_clk;

  // depth_tvalid, like pose_valid, comes too late in the cycle for a gate at
  // the root of the tree, so the accumulator registers it first and takes
  // beats only while its gate is open.
  assign acc_enable = acc_active || acc_depth_wake || core_rst;

  rpu_clock_gate u_cg_acc (
    .clk(core_clk),
    .enable(acc_enable),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  // The pose port's pin registers run on core_clk and wake this gate a cycle
  // after pose_valid, which comes too late in the cycle for a gate at the root
  // of the tree. The port takes words only while the gate is open.
  logic pose_wake;
  logic pose_busy;
  logic solve_enable;

  assign solve_enable = solve_active || pose_wake || mom_valid || core_rst;

  rpu_clock_gate u_cg_solve (
    .clk(core_clk),
    .enable(solve_enable),
    .scan_en(scan_en),
    .gclk(solve_clk)
  );

  rpu_clock_gate u_cg_fetch (
    .clk(core_clk),
    .enable(hbuf_active || foot_active || cache_active || th_valid || tex_req_valid
            || tile_done || core_rst),
    .scan_en(scan_en),
    .gclk(fetch_clk)
  );

  rpu_clock_gate u_cg_warp (
    .clk(core_clk),
    .enable(warp_active || td_valid || tex_rsp_valid || core_rst),
    .scan_en(scan_en),
    .gclk(warp_clk)
  );

  // configuration
  assign busy = acc_busy || solve_active || pose_busy || hbuf_active || foot_active
                || cache_active || warp_active || reads_outstanding;

  rpu_config u_cfg (
    .hclk(hclk),
    .hrst(fabric_rst),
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
    .clk(core_clk),
    .rst(core_rst),
    .fabric_rst_seen(fabric_rst_seen),
    .scan_en(scan_en),
    .snap_req(snap_req),
    .snap_take(snap_take),
    .snap_valid(snap_valid),
    .snap(snap),
    .snap_loading(snap_loading),
    .snap_busy(snap_busy),
    .frame_enable(frame_enable),
    .pose_err(pose_err),
    .axi_err(axi_err),
    .h_sat(h_sat),
    .frame_done(frame_done),
    .busy(busy)
  );

  // moment accumulator
  rpu_moment_acc u_acc (
    .clk(acc_clk),
    .clk_enable(acc_enable),
    .free_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .depth_tvalid(depth_tvalid),
    .depth_tready(depth_tready),
    .depth_tdata(depth_tdata),
    .depth_tlast(depth_tlast),
    .depth_tuser(depth_tuser),
    .frame_enable(frame_enable),
    .snap_loading(snap_loading),
    .snap_busy(snap_busy),
    .tiles_x_m1(snap.warp.tiles_x_m1),
    .tiles_y_m1(snap.warp.tiles_y_m1),
    .snap_req(snap_req),
    .depth_wait(depth_wait),
    .mom_valid(mom_valid),
    .mom_ready(mom_ready),
    .mom(mom),
    .busy(acc_busy),
    .active(acc_active),
    .depth_wake(acc_depth_wake)
  );

  // solve engine
  rpu_solve #(
    .PIPE_COUNT(PIPE_COUNT)
  ) u_solve (
    .clk(solve_clk),
    .clk_enable(solve_enable),
    .free_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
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
    .h_sat(h_sat),
    .pose_wake(pose_wake),
    .pose_busy(pose_busy),
    .active(solve_active)
  );

  // homography buffer, footprint stage and texel cache
  rpu_hbuf u_hbuf (
    .clk(fetch_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .th_valid(th_valid),
    .th_ready(th_ready),
    .th(th),
    .rd_req(rd_req),
    .rd_row(rd_row),
    .rd_tx(rd_tx),
    .rd_valid(rd_valid),
    .rd_h(rd_h),
    .row_valid(row_valid),
    .row_last_tx(row_last_tx),
    .row_ty(row_ty),
    .row_first(row_first),
    .row_parity(row_parity),
    .row_wcfg(row_wcfg),
    .row_release(row_release),
    .active(hbuf_active)
  );

  rpu_footprint #(
    .SLOTS(SLOTS)
  ) u_foot (
    .clk(fetch_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .rd_req(rd_req),
    .rd_row(rd_row),
    .rd_tx(rd_tx),
    .rd_valid(rd_valid),
    .rd_h(rd_h),
    .row_valid(row_valid),
    .row_last_tx(row_last_tx),
    .row_ty(row_ty),
    .row_first(row_first),
    .row_parity(row_parity),
    .row_wcfg(row_wcfg),
    .row_release(row_release),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td(td),
    .tile_done(tile_done),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_bx(pf_bx),
    .pf_by(pf_by),
    .pf_parity(pf_parity),
    .pf_slot(pf_slot),
    .unpin_valid(unpin_valid),
    .unpin_slot(unpin_slot),
    .src_valid(src_valid),
    .src_parity(src_parity),
    .src_base(src_base),
    .src_stride(src_stride),
    .parity_busy(parity_busy),
    .active(foot_active)
  );

  rpu_texel_cache #(
    .SLOTS(SLOTS)
  ) u_cache (
    .clk(fetch_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .tex_req_valid(tex_req_valid),
    .tex_req_ready(tex_req_ready),
    .tex_req(tex_req),
    .tex_rsp_valid(tex_rsp_valid),
    .tex_rsp(tex_rsp),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_bx(pf_bx),
    .pf_by(pf_by),
    .pf_parity(pf_parity),
    .pf_slot(pf_slot),
    .unpin_valid(unpin_valid),
    .unpin_slot(unpin_slot),
    .src_valid(src_valid),
    .src_parity(src_parity),
    .src_base(src_base),
    .src_stride(src_stride),
    .parity_busy(parity_busy),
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
    .axi_err(axi_err),
    .reads_outstanding(reads_outstanding),
    .active(cache_active)
  );

  // warp lane
  rpu_warp u_warp (
    .clk(warp_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td(td),
    .tile_done(tile_done),
    .tex_req_valid(tex_req_valid),
    .tex_req_ready(tex_req_ready),
    .tex_req(tex_req),
    .tex_rsp_valid(tex_rsp_valid),
    .tex_rsp(tex_rsp),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .frame_done(frame_done),
    .active(warp_active)
  );

endmodule
