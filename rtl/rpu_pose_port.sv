// Pose input of the solve engine. Words are registered at the pins on the
// free-running core clock and wake the solve clock for the next edge, which
// narrows them straight into the packet buffer. The buffer holds one packet
// ahead, so pose_ready falls as soon as its last word is taken. The sequencer
// uses a packet, which copies it to the current pose read by the row setup
// program, or drops it, and while the accumulator waits for depth_tuser after a
// core reset, packets are dropped as they arrive.
module rpu_pose_port (
  input  logic                  clk,
  input  logic                  clk_enable,
  input  logic                  free_clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pose_valid,
  output logic                  pose_ready,
  input  logic [31:0]           pose_data,
  input  logic                  pose_last,
  input  logic                  pose_user,

  input  logic                  depth_wait,

  output logic                  packet_valid,
  output logic                  packet_user,
  input  logic                  packet_use,
  input  logic                  packet_drop,
  output logic [11:0][23:0]     pose_words,

  output logic                  wake,
  output logic                  busy
);

  // Pin registers
  logic        ready_q;
  logic        accept;
  logic        pin_valid_q;
  logic [33:0] pin_word_q;
  logic        pin_clk;

  // pose_ready is high only while the solve clock's gate is open, so that a
  // word is taken only in a cycle that clocks the engine. A word offered while
  // the gate is closed opens it through valid_q, a cycle later.
  logic valid_q;

  // The core reset closes the port from the edge where it asserts, because
  // ready_q clears only one edge later.
  assign pose_ready = ready_q && clk_enable && !rst;
  assign accept = pose_valid && pose_ready;

  rpu_clock_gate u_cg_pin (
    .clk(free_clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_word_q <= {pose_user, pose_last, pose_data};
  end

  // Narrowing to sat24(rne(w, 8))
  logic [31:0] raw;
  logic        round_up;
  logic [23:0] narrowed;

  assign raw = pin_word_q[31:0];
  assign round_up = raw[7] & ((|raw[6:0]) | raw[8]);
  assign narrowed = (round_up && raw[31:8] == 24'h7fffff) ? 24'h7fffff
                  : raw[31:8] + 24'(round_up);

  // Packet ahead
  //
  // A word at the pins always finds room: ready is low while the buffer is
  // full, and it falls in the cycle after a last word is accepted that will
  // be stored, so no word follows it in.
  logic dropping_q;
  logic dropping_d;
  logic full_q;
  logic full_d;
  logic user_q;
  logic [3:0] index_q;
  logic word_last;
  logic first_word;
  logic discard;
  logic store;

  assign word_last = pin_word_q[32];
  assign first_word = index_q == 4'd0 && !dropping_q;
  assign discard = pin_valid_q && (dropping_q || (first_word && depth_wait));
  assign store = pin_valid_q && !discard;
  assign dropping_d = discard ? !word_last : dropping_q;
  assign full_d = (full_q && !(packet_use || packet_drop)) || (store && word_last);

  // ready_q loads at every edge of the solve clock, and at every edge where a
  // word waits at the pins. A last word taken while the solve clock is stopped
  // then still drops ready at the next edge. After a reset, ready rises only
  // once a word or the solve clock comes.
  always_ff @(posedge free_clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      pin_valid_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (clk_enable || pose_valid) begin
        ready_q <= !full_d && !(accept && pose_last && !dropping_d);
      end
      pin_valid_q <= accept;
      valid_q <= pose_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 1'b0;
      dropping_q <= 1'b0;
      user_q <= 1'b0;
      index_q <= '0;
    end else begin
      full_q <= full_d;
      dropping_q <= dropping_d;
      if (store) begin
        if (first_word) begin
          user_q <= pin_word_q[33];
        end
        index_q <= word_last ? 4'd0 : index_q + 4'd1;
      end
    end
  end

  logic [11:0][23:0] ahead;

  for (genvar w = 0; w < 12; w++) begin : g_ahead
    logic word_clk;
    logic [23:0] ahead_q;

    rpu_clock_gate u_cg (
      .clk(clk),
      .enable(store && index_q == 4'(w)),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      ahead_q <= narrowed;
    end

    assign ahead[w] = ahead_q;
  end

  assign packet_valid = full_q;
  assign packet_user = user_q;

  // Current pose, kept until the next packet is used so that a row can reuse it
  logic current_clk;
  logic [11:0][23:0] current_q;

  rpu_clock_gate u_cg_current (
    .clk(clk),
    .enable(packet_use),
    .scan_en(scan_en),
    .gclk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_q <= ahead;
  end

  assign pose_words = current_q;

  assign wake = pin_valid_q || valid_q;
  assign busy = pin_valid_q;

  always_ff @(posedge free_clk) begin
    if (!rst) begin
      assert (!(pin_valid_q && full_q))
        else $error("pose word at the pins while the packet buffer is full");
    end
  end

endmodule
