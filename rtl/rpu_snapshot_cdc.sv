// Frame configuration snapshot from hclk into core_clk. The core raises a
// request, the fabric side acknowledges once no register write is completing
// and holds the registers until the request falls, and the core loads them
// when it sees the acknowledge. A loaded snapshot is committed only after 8
// quiet core cycles, because a fabric reset seen within that time may have
// changed the registers while they were loaded.
module rpu_snapshot_cdc
  import rpu_pkg::*;
#(
  parameter frame_cfg_t RESET_CFG = '0
) (
  input  logic       hclk,
  input  logic       hrst,
  input  logic       core_rst_seen,
  input  frame_cfg_t cfg,
  input  logic       write_commit,
  output logic       hold,

  input  logic       clk,
  input  logic       rst,
  input  logic       fabric_rst_seen,
  input  logic       scan_en,
  input  logic       snap_req,
  input  logic       snap_take,
  output logic       snap_valid,
  output frame_cfg_t snap,
  output logic       snap_loading,
  output logic       snap_busy
);

  logic request_q;
  logic ack_q;
  logic request_seen;
  logic ack_seen;

  // fabric side
  rpu_sync_bit u_sync_request (
    .clk(hclk),
    .d(request_q),
    .q(request_seen)
  );

  always_ff @(posedge hclk) begin
    if (hrst || core_rst_seen || !request_seen) ack_q <= 1'b0;
    else if (!write_commit) ack_q <= 1'b1;
  end

  assign hold = request_seen || ack_q;

  // core side
  rpu_sync_bit u_sync_ack (
    .clk(clk),
    .d(ack_q),
    .q(ack_seen)
  );

  logic wanted_q;
  logic loaded_q;
  logic [2:0] settle_q;
  logic snap_valid_q;
  logic abandon, load, commit;

  assign abandon = fabric_rst_seen && (wanted_q || request_q || loaded_q);
  assign load = request_q && ack_seen && !fabric_rst_seen;
  assign commit = loaded_q && settle_q == 3'd7 && !fabric_rst_seen;

  // An abandoned snapshot leaves the previous one pending, so the frame that
  // asked for it still starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      wanted_q <= 1'b0;
      request_q <= 1'b0;
      loaded_q <= 1'b0;
      settle_q <= '0;
      snap_valid_q <= 1'b0;
    end else if (abandon) begin
      wanted_q <= 1'b0;
      request_q <= 1'b0;
      loaded_q <= 1'b0;
      snap_valid_q <= 1'b1;
    end else begin
      // A request goes out at once, and waits in wanted_q only while the
      // acknowledge of the one before is still seen.
      if (snap_req) wanted_q <= 1'b1;
      if ((snap_req || wanted_q) && !ack_seen) begin
        wanted_q <= 1'b0;
        request_q <= 1'b1;
      end
      if (load) begin
        request_q <= 1'b0;
        loaded_q <= 1'b1;
        settle_q <= '0;
      end
      if (loaded_q) settle_q <= settle_q + 3'd1;
      if (commit) begin
        loaded_q <= 1'b0;
        snap_valid_q <= 1'b1;
      end
      if (snap_take) snap_valid_q <= 1'b0;
    end
  end

  assign snap_valid = snap_valid_q;
  assign snap_loading = wanted_q || request_q || loaded_q;
  assign snap_busy = snap_loading || snap_valid_q;

  // snapshot registers
  frame_cfg_t loaded_cfg_q;
  frame_cfg_t snap_q;
  logic load_clk;
  logic snap_clk;

  // The load gate stays shut in reset, so the fabric registers are sampled
  // only behind the acknowledge.
  rpu_clock_gate u_cg_load (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gclk(load_clk)
  );

  rpu_clock_gate u_cg_snap (
    .clk(clk),
    .enable(commit || rst),
    .scan_en(scan_en),
    .gclk(snap_clk)
  );

  always_ff @(posedge load_clk) begin
    loaded_cfg_q <= cfg;
  end

  always_ff @(posedge snap_clk) begin
    if (rst) snap_q <= RESET_CFG;
    else snap_q <= loaded_cfg_q;
  end

  assign snap = snap_q;

endmodule
