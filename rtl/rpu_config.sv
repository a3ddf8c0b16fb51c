// Configuration registers behind an AHB-Lite slave on hclk. Writes complete
// without wait states and reads take one, with hreadyout and hrdata driven
// from registers. The registers reach the core through the snapshot crossing,
// which holds them while the core loads a copy, so a write in that window is
// stalled. Status flags, the busy level and the frame count come back
// through the status crossing.
module rpu_config
  import rpu_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst,
  input  logic        core_rst_seen,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        clk,
  input  logic        rst,
  input  logic        fabric_rst_seen,
  input  logic        scan_en,
  input  logic        snap_req,
  input  logic        snap_take,
  output logic        snap_valid,
  output frame_cfg_t  snap,
  output logic        snap_loading,
  output logic        snap_busy,
  output logic        frame_enable,
  input  logic        pose_err,
  input  logic        axi_err,
  input  logic        h_sat,
  input  logic        frame_done,
  input  logic        busy
);

  localparam logic [31:0] ID_VALUE = 32'h5250_5531;

  localparam frame_cfg_t RESET_CFG = '{
    fx: 24'h05dc00,
    fy: 24'h05dc00,
    cx: 24'h040000,
    cy: 24'h040000,
    warp: '{
      tiles_x_m1: 8'd255,
      tiles_y_m1: 8'd255,
      seam: 3'd2,
      src_base: '0,
      src_stride: 11'(32'h2000 >> 5)
    }
  };

  // register word index, haddr[11:2]
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_STATUS = 10'd2;
  localparam logic [9:0] REG_GRID = 10'd3;
  localparam logic [9:0] REG_SEAM = 10'd4;
  localparam logic [9:0] REG_FX = 10'd5;
  localparam logic [9:0] REG_FY = 10'd6;
  localparam logic [9:0] REG_CX = 10'd7;
  localparam logic [9:0] REG_CY = 10'd8;
  localparam logic [9:0] REG_SRC_BASE = 10'd9;
  localparam logic [9:0] REG_SRC_STRIDE = 10'd10;
  localparam logic [9:0] REG_FRAMES = 10'd11;

  logic hold;
  logic write_commit;
  logic busy_seen;
  logic pose_err_event, axi_err_event, h_sat_event, frame_done_event;

  // data phase
  logic        data_valid_q;
  logic        data_write_q;
  logic [11:0] data_addr_q;
  logic [2:0]  data_size_q;
  logic        ready_q;
  logic [31:0] rdata_q;
  logic        request;
  logic        request_q;
  logic        sample;

  // BUSY transfers count as IDLE.
  assign request = hsel && htrans[1];

  // The address phase is sampled in reset too. A master may start a transfer
  // in the first cycle after hresetn rises, while hrst is still asserted, and
  // that transfer is then held with hreadyout low until hrst falls. In reset
  // it is sampled whatever hready says, because masters drive IDLE then, and
  // this clears the phase and raises hreadyout even on a bus that returns
  // hreadyout as hready. The one exception is the edge after a request, so
  // that the reset's last edge can't sample over a transfer just captured.
  always_ff @(posedge hclk) begin
    request_q <= request;
  end

  assign sample = hready || (hrst && !request_q);

  always_ff @(posedge hclk) begin
    if (sample) begin
      data_valid_q <= request;
      data_write_q <= hwrite;
      data_addr_q <= haddr;
      data_size_q <= hsize;
    end
  end

  always_ff @(posedge hclk) begin
    if (sample) begin
      ready_q <= !(request && (!hwrite || hold || hrst));
    end else if (data_valid_q && !ready_q && !hrst) begin
      ready_q <= !data_write_q || !hold;
    end
  end

  assign write_commit = data_valid_q && data_write_q && ready_q && !hrst;
  assign hreadyout = ready_q;
  assign hrdata = rdata_q;
  assign hresp = 1'b0;

  // byte lanes
  logic [3:0] lanes;
  logic [31:0] lane_mask;
  logic [9:0] index;

  always_comb begin
    case (data_size_q)
      3'd0: lanes = 4'b0001 << data_addr_q[1:0];
      3'd1: lanes = data_addr_q[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
    for (int b = 0; b < 4; b++) lane_mask[8*b +: 8] = {8{lanes[b]}};
  end

  assign index = data_addr_q[11:2];

  // registers
  logic enable_q;
  logic pose_err_q, axi_err_q, h_sat_q;
  logic [15:0] frames_q;
  frame_cfg_t cfg_q;
  logic [31:0] read_value;
  logic [31:0] written;

  // A partial write keeps the other bytes of the word as read.
  assign written = (read_value & ~lane_mask) | (hwdata & lane_mask);

  always_ff @(posedge hclk) begin
    if (hrst) begin
      enable_q <= 1'b0;
      cfg_q <= RESET_CFG;
    end else if (write_commit) begin
      case (index)
        REG_CTRL: enable_q <= written[0];
        REG_GRID: begin
          cfg_q.warp.tiles_x_m1 <= written[7:0];
          cfg_q.warp.tiles_y_m1 <= written[23:16];
        end
        REG_SEAM: cfg_q.warp.seam <= written[2:0] > 3'd4 ? 3'd4 : written[2:0];
        REG_FX: cfg_q.fx <= written[23:0];
        REG_FY: cfg_q.fy <= written[23:0];
        REG_CX: cfg_q.cx <= written[23:0];
        REG_CY: cfg_q.cy <= written[23:0];
        REG_SRC_BASE: cfg_q.warp.src_base <= written[31:5];
        REG_SRC_STRIDE: cfg_q.warp.src_stride <= written[15:5];
        default: ;
      endcase
    end
  end

  // status flags: a set in the same cycle as a clear wins
  logic clear_status;

  assign clear_status = write_commit && index == REG_STATUS && lanes[0];

  always_ff @(posedge hclk) begin
    if (hrst) begin
      pose_err_q <= 1'b0;
      axi_err_q <= 1'b0;
      h_sat_q <= 1'b0;
      frames_q <= '0;
    end else begin
      pose_err_q <= (pose_err_q && !(clear_status && hwdata[0])) || pose_err_event;
      axi_err_q <= (axi_err_q && !(clear_status && hwdata[1])) || axi_err_event;
      h_sat_q <= (h_sat_q && !(clear_status && hwdata[3])) || h_sat_event;
      if (frame_done_event) frames_q <= frames_q + 16'd1;
    end
  end

  // read data, loaded in the wait state
  always_comb begin
    case (index)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'd0, enable_q};
      REG_STATUS: read_value = {28'd0, h_sat_q, busy_seen, axi_err_q, pose_err_q};
      REG_GRID: read_value = {8'd0, cfg_q.warp.tiles_y_m1, 8'd0, cfg_q.warp.tiles_x_m1};
      REG_SEAM: read_value = {29'd0, cfg_q.warp.seam};
      REG_FX: read_value = {8'd0, cfg_q.fx};
      REG_FY: read_value = {8'd0, cfg_q.fy};
      REG_CX: read_value = {8'd0, cfg_q.cx};
      REG_CY: read_value = {8'd0, cfg_q.cy};
      REG_SRC_BASE: read_value = {cfg_q.warp.src_base, 5'd0};
      REG_SRC_STRIDE: read_value = {16'd0, cfg_q.warp.src_stride, 5'd0};
      REG_FRAMES: read_value = {16'd0, frames_q};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst) rdata_q <= '0;
    else if (data_valid_q && !data_write_q && !ready_q) rdata_q <= read_value;
  end

  // crossings
  rpu_snapshot_cdc #(
    .RESET_CFG(RESET_CFG)
  ) u_snap (
    .hclk(hclk),
    .hrst(hrst),
    .core_rst_seen(core_rst_seen),
    .cfg(cfg_q),
    .write_commit(write_commit),
    .hold(hold),
    .clk(clk),
    .rst(rst),
    .fabric_rst_seen(fabric_rst_seen),
    .scan_en(scan_en),
    .snap_req(snap_req),
    .snap_take(snap_take),
    .snap_valid(snap_valid),
    .snap(snap),
    .snap_loading(snap_loading),
    .snap_busy(snap_busy)
  );

  rpu_status_cdc u_status (
    .clk(clk),
    .rst(rst),
    .fabric_rst_seen(fabric_rst_seen),
    .pose_err(pose_err),
    .axi_err(axi_err),
    .h_sat(h_sat),
    .frame_done(frame_done),
    .frame_start(snap_req),
    .busy(busy),
    .frame_enable(frame_enable),
    .hclk(hclk),
    .hrst(hrst),
    .core_rst_seen(core_rst_seen),
    .enable(enable_q),
    .pose_err_event(pose_err_event),
    .axi_err_event(axi_err_event),
    .h_sat_event(h_sat_event),
    .frame_done_event(frame_done_event),
    .busy_seen(busy_seen)
  );

endmodule
