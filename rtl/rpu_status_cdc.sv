// Status events and levels between core_clk and hclk. Each event flips a
// toggle that crosses through a synchronizer and is turned back into a pulse
// on hclk. The busy level goes the same way, and the live ENABLE bit comes
// back into core_clk as frame_enable.
module rpu_status_cdc (
  input  logic clk,
  input  logic rst,
  input  logic pose_err,
  input  logic axi_err,
  input  logic frame_done,
  input  logic frame_start,
  input  logic busy,
  output logic frame_enable,

  input  logic hclk,
  input  logic hrst,
  input  logic core_rst_seen,
  input  logic enable,
  output logic pose_err_event,
  output logic axi_err_event,
  output logic frame_done_event,
  output logic busy_seen
);

  localparam int EVENTS = 3;

  // core side
  //
  // Inputs are edge-detected, since a unit whose clock gate shuts can hold
  // its pulse for more than one cycle. A toggle flips at most once in 8 core
  // cycles (three hclk periods), so the fabric side never misses a flip;
  // events that arrive in between are merged, which only the sticky error
  // flags can see.
  logic [EVENTS-1:0] event_in, event_last_q, raised, pending_q, toggle_q;
  logic [2:0] quiet_q [EVENTS];

  assign event_in = {frame_done, axi_err, pose_err};
  assign raised = event_in & ~event_last_q;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    always_ff @(posedge clk) begin
      if (rst) begin
        event_last_q[e] <= 1'b0;
        pending_q[e] <= 1'b0;
        toggle_q[e] <= 1'b0;
        quiet_q[e] <= 3'd7;
      end else begin
        event_last_q[e] <= event_in[e];
        if ((pending_q[e] || raised[e]) && quiet_q[e] == 3'd7) begin
          toggle_q[e] <= !toggle_q[e];
          pending_q[e] <= 1'b0;
          quiet_q[e] <= 3'd0;
        end else begin
          pending_q[e] <= pending_q[e] || raised[e];
          if (quiet_q[e] != 3'd7) quiet_q[e] <= quiet_q[e] + 3'd1;
        end
      end
    end
  end

  // frames open and busy level
  logic [1:0] frames_open_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_open_q <= '0;
      busy_q <= 1'b0;
    end else begin
      if (frame_start && !raised[2] && frames_open_q != 2'd3)
        frames_open_q <= frames_open_q + 2'd1;
      else if (raised[2] && !frame_start && frames_open_q != 2'd0)
        frames_open_q <= frames_open_q - 2'd1;
      busy_q <= busy || frames_open_q != 2'd0;
    end
  end

  rpu_sync_bit u_sync_enable (
    .clk(clk),
    .d(enable),
    .q(frame_enable)
  );

  // fabric side
  //
  // While the core is in reset its toggles return to 0, which must not look
  // like events, so the fabric side follows them silently until the core
  // reset is gone.
  logic [EVENTS-1:0] toggle_seen, toggle_last_q, event_out;
  logic quiet;

  assign quiet = hrst || core_rst_seen;

  for (genvar e = 0; e < EVENTS; e++) begin : g_toggle_sync
    rpu_sync_bit u_sync (
      .clk(hclk),
      .d(toggle_q[e]),
      .q(toggle_seen[e])
    );
  end

  always_ff @(posedge hclk) begin
    toggle_last_q <= toggle_seen;
  end

  assign event_out = quiet ? '0 : toggle_seen ^ toggle_last_q;
  assign pose_err_event = event_out[0];
  assign axi_err_event = event_out[1];
  assign frame_done_event = event_out[2];

  rpu_sync_bit u_sync_busy (
    .clk(hclk),
    .d(busy_q),
    .q(busy_seen)
  );

endmodule
