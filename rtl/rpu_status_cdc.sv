// Status events and levels between core_clk and hclk. Each event channel is
// a four-phase handshake that carries one pending event at a time, so events
// that come close together merge into one flag update. The flag channels are
// POSE_ERR, AXI_ERR and H_SAT. Frames use the same kind of channel with a
// count of frames not yet sent, and that channel is reset by the fabric reset
// alone, so a core reset never loses or repeats a frame. The busy level goes
// to hclk through a synchronizer, and the live ENABLE bit comes back as
// frame_enable.
module rpu_status_cdc (
  input  logic clk,
  input  logic rst,
  input  logic fabric_rst_seen,
  input  logic pose_err,
  input  logic axi_err,
  input  logic h_sat,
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
  output logic h_sat_event,
  output logic frame_done_event,
  output logic busy_seen
);

  localparam int EVENTS = 4;
  localparam int FRAME = 2;
  localparam int H_SAT = 3;

  logic [EVENTS-1:0] request_q, ack_q;
  logic [EVENTS-1:0] request_seen, ack_seen;

  // core side
  //
  // Inputs are edge-detected, since a unit whose clock gate shuts can hold
  // its pulse for more than one cycle. Frames are counted rather than merged.
  logic [EVENTS-1:0] event_in, event_last_q, raised, waiting, start;
  logic [1:0] flag_pending_q;
  logic h_sat_pending_q;
  logic [2:0] frames_unsent_q;

  assign event_in = {h_sat, frame_done, axi_err, pose_err};
  assign raised = event_in & ~event_last_q;
  assign waiting = {h_sat_pending_q, frames_unsent_q != 3'd0, flag_pending_q};
  assign start = waiting & ~request_q & ~ack_seen;

  for (genvar e = 0; e < EVENTS; e++) begin : g_core
    rpu_sync_bit u_sync_ack (
      .clk(clk),
      .d(ack_q[e]),
      .q(ack_seen[e])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_last_q[1:0] <= '0;
      flag_pending_q <= '0;
      request_q[1:0] <= '0;
      event_last_q[H_SAT] <= 1'b0;
      h_sat_pending_q <= 1'b0;
      request_q[H_SAT] <= 1'b0;
    end else begin
      event_last_q[1:0] <= event_in[1:0];
      flag_pending_q <= (flag_pending_q & ~start[1:0]) | raised[1:0];
      request_q[1:0] <= (request_q[1:0] | start[1:0]) & ~(request_q[1:0] & ack_seen[1:0]);
      event_last_q[H_SAT] <= event_in[H_SAT];
      h_sat_pending_q <= (h_sat_pending_q & ~start[H_SAT]) | raised[H_SAT];
      request_q[H_SAT] <= (request_q[H_SAT] | start[H_SAT])
                        & ~(request_q[H_SAT] & ack_seen[H_SAT]);
    end

    // The frame channel runs through a core reset. The pixel port reports the
    // last pixel that the first reset edge still transfers, and a count in
    // flight must reach FRAMES.
    if (fabric_rst_seen) begin
      event_last_q[FRAME] <= 1'b0;
      frames_unsent_q <= '0;
      request_q[FRAME] <= 1'b0;
    end else begin
      event_last_q[FRAME] <= event_in[FRAME];
      frames_unsent_q <= frames_unsent_q + 3'(raised[FRAME]) - 3'(start[FRAME]);
      request_q[FRAME] <= (request_q[FRAME] | start[FRAME]) & ~(request_q[FRAME] & ack_seen[FRAME]);
    end
  end

  // frames open and busy level
  //
  // At most nine frames are inside the block at once: one whose snapshot the
  // engine has not taken, one in the engine (it takes a snapshot only with its
  // queue empty), one in each row buffer, one on each of the four pin slots
  // (held until the warp issues a tile's last texel request) and one with only
  // pixels left, since the pixel port holds 14, fewer than a tile. Four bits
  // cover them.
  logic [3:0] frames_open_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_open_q <= '0;
      busy_q <= 1'b0;
    end else begin
      if (frame_start && !raised[FRAME] && frames_open_q != 4'd15)
        frames_open_q <= frames_open_q + 4'd1;
      else if (raised[FRAME] && !frame_start && frames_open_q != 4'd0)
        frames_open_q <= frames_open_q - 4'd1;
      busy_q <= busy || frames_open_q != 4'd0;
    end
  end

  rpu_sync_bit u_sync_enable (
    .clk(clk),
    .d(enable),
    .q(frame_enable)
  );

  // fabric side
  //
  // While either side is in reset, and for two cycles after, the fabric side
  // follows the flag requests without taking events, so a reset of one side
  // never makes an event on the other. The frame channel's core side does not
  // reset with the core, so only the fabric reset quiets it.
  logic [1:0] settle_q;
  logic quiet;
  logic [EVENTS-1:0] event_out;

  for (genvar e = 0; e < EVENTS; e++) begin : g_fabric
    rpu_sync_bit u_sync_request (
      .clk(hclk),
      .d(request_q[e]),
      .q(request_seen[e])
    );
  end

  assign quiet = hrst || core_rst_seen || settle_q != 2'd0;

  always_ff @(posedge hclk) begin
    if (hrst || core_rst_seen) settle_q <= 2'd2;
    else if (settle_q != 2'd0) settle_q <= settle_q - 2'd1;
    ack_q <= request_seen;
  end

  assign event_out[1:0] = quiet ? '0 : request_seen[1:0] & ~ack_q[1:0];
  assign event_out[FRAME] = !hrst && request_seen[FRAME] && !ack_q[FRAME];
  assign event_out[H_SAT] = !quiet && request_seen[H_SAT] && !ack_q[H_SAT];
  assign pose_err_event = event_out[0];
  assign axi_err_event = event_out[1];
  assign frame_done_event = event_out[FRAME];
  assign h_sat_event = event_out[H_SAT];

  rpu_sync_bit u_sync_busy (
    .clk(hclk),
    .d(busy_q),
    .q(busy_seen)
  );

endmodule
