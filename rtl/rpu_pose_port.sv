// Pose input of the solve engine. Words are registered at the pins, pass a
// two-word skid buffer and are narrowed into the packet buffer, which holds one
// packet ahead. The sequencer uses a packet, which copies it to the current
// pose read by the row setup program, or drops it. While the accumulator waits
// for depth_tuser after a core reset, packets are dropped as they arrive.
module rpu_pose_port (
  input  logic                  clk,
  input  logic                  rst,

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

  output logic                  busy
);

  // Pin registers
  logic        ready_q;
  logic        pin_valid_q;
  logic [33:0] pin_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= pose_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      pin_word_q <= {pose_user, pose_last, pose_data};
    end
  end

  assign pose_ready = ready_q;

  // Skid buffer, bypassed while empty
  logic [1:0][33:0] skid_q;
  logic [1:0]       skid_count_q;
  logic [1:0]       skid_count_d;
  logic             head_valid;
  logic [33:0]      head_word;
  logic             pop;
  logic             push;
  logic             full_q;

  assign head_valid = skid_count_q != 2'd0 || pin_valid_q;
  assign head_word = (skid_count_q != 2'd0) ? skid_q[0] : pin_word_q;
  assign pop = head_valid && !full_q;
  assign push = pin_valid_q && !(skid_count_q == 2'd0 && pop);
  assign skid_count_d = skid_count_q + 2'(push) - 2'(pop && skid_count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      // A word accepted now reaches the skid buffer one edge after the pins,
      // so keep room for it and for the word already at the pins.
      ready_q <= (skid_count_d + 2'(pose_valid & ready_q)) <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && skid_count_q == 2'd2) begin
      skid_q[0] <= skid_q[1];
    end else if (push && (skid_count_q == 2'd0 || (skid_count_q == 2'd1 && pop))) begin
      skid_q[0] <= pin_word_q;
    end
    if (push && (skid_count_q == 2'd2 || (skid_count_q == 2'd1 && !pop))) begin
      skid_q[1] <= pin_word_q;
    end
  end

  // Narrowing to sat24(rne(w, 8))
  logic [31:0] raw;
  logic        round_up;
  logic [23:0] narrowed;

  assign raw = head_word[31:0];
  assign round_up = raw[7] & ((|raw[6:0]) | raw[8]);
  assign narrowed = (round_up && raw[31:8] == 24'h7fffff) ? 24'h7fffff
                  : raw[31:8] + 24'(round_up);

  // Packet ahead
  logic              dropping_q;
  logic              user_q;
  logic [3:0]        index_q;
  logic [11:0][23:0] ahead_q;
  logic              word_last;
  logic              first_word;
  logic              store;

  assign word_last = head_word[32];
  assign first_word = index_q == 4'd0 && !dropping_q;
  assign store = pop && !dropping_q && !(first_word && depth_wait);

  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 1'b0;
      dropping_q <= 1'b0;
      user_q <= 1'b0;
      index_q <= '0;
    end else begin
      if (packet_use || packet_drop) begin
        full_q <= 1'b0;
      end

      if (pop && (dropping_q || (first_word && depth_wait))) begin
        dropping_q <= !word_last;
      end

      if (store) begin
        if (first_word) begin
          user_q <= head_word[33];
        end
        if (word_last) begin
          full_q <= 1'b1;
          index_q <= '0;
        end else begin
          index_q <= index_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      ahead_q[index_q] <= narrowed;
    end
  end

  assign packet_valid = full_q;
  assign packet_user = user_q;

  // Current pose, kept until the next packet is used so that a row can reuse it
  always_ff @(posedge clk) begin
    if (packet_use) begin
      pose_words <= ahead_q;
    end
  end

  assign busy = pin_valid_q || skid_count_q != 2'd0 || (pose_valid & ready_q);

endmodule
