// Pose port: narrowing, user flags, drops after reset, use and drop, rate, and
// back-to-back packets while one is held
module rpu_pose_port_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic              pose_valid;
  logic              pose_ready;
  logic [31:0]       pose_data;
  logic              pose_last;
  logic              pose_user;
  logic              depth_wait;
  logic              packet_valid;
  logic              packet_user;
  logic              packet_use;
  logic              packet_drop;
  logic [11:0][23:0] pose_words;
  logic              busy;

  rpu_pose_port u_port (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data),
    .pose_last(pose_last),
    .pose_user(pose_user),
    .depth_wait(depth_wait),
    .packet_valid(packet_valid),
    .packet_user(packet_user),
    .packet_use(packet_use),
    .packet_drop(packet_drop),
    .pose_words(pose_words),
    .busy(busy)
  );

  function automatic logic [23:0] narrow(logic [31:0] w);
    longint x;
    longint q;
    longint r;
    x = longint'(signed'(w));
    q = x >>> 8;
    r = x - (q <<< 8);
    if (r > 128 || (r == 128 && q[0])) begin
      q = q + 1;
    end
    if (q > 64'sd8388607) begin
      q = 64'sd8388607;
    end
    return q[23:0];
  endfunction

  // Packets that the port must deliver, in order
  typedef struct {
    logic        user;
    logic [31:0] words [12];
  } packet_t;

  packet_t expected [$];
  int      errors = 0;
  int      delivered = 0;
  logic    gaps = 1'b1;
  logic    stall = 1'b1;
  logic    sending = 1'b0;
  logic    tight = 1'b0;

  // Words change at the falling edge, so ready is stable when they are taken.
  // With tight set, a packet follows the one before without an idle cycle.
  task automatic send(input packet_t packet, input logic keep);
    sending = 1'b1;
    if (keep) begin
      expected.push_back(packet);
    end
    if (!tight) begin
      @(negedge clk);
    end
    for (int i = 0; i < 12; i++) begin
      pose_valid = 1'b1;
      pose_data = packet.words[i];
      pose_last = i == 11;
      pose_user = packet.user && i == 0;
      while (!pose_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      pose_valid = 1'b0;
      if (gaps && $urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
    end
    sending = 1'b0;
  endtask

  function automatic packet_t make_packet(logic user, int seed);
    packet_t packet;
    logic [31:0] corner [8];
    corner = '{32'h7fffff80, 32'h7fffff7f, 32'h00000180, 32'h00000080,
               32'hffffff80, 32'h80000000, 32'h000002_80, 32'hfffffe_80};
    packet.user = user;
    for (int i = 0; i < 12; i++) begin
      packet.words[i] = (i < 8 && seed % 3 == 0) ? corner[i] : $urandom;
    end
    return packet;
  endfunction

  // Consumer: checks each packet, then uses or drops it after a while. A used
  // packet becomes the current pose, and a dropped one leaves it as it was.
  packet_t current;
  logic    have_current = 1'b0;

  initial begin
    packet_use = 1'b0;
    packet_drop = 1'b0;
    forever begin
      @(negedge clk);
      packet_use = 1'b0;
      packet_drop = 1'b0;
      if (have_current) begin
        for (int i = 0; i < 12; i++) begin
          if (pose_words[i] !== narrow(current.words[i])) begin
            errors++;
            $display("current pose word %0d: %h, expected %h", i, pose_words[i],
                     narrow(current.words[i]));
            break;
          end
        end
      end
      if (packet_valid) begin
        packet_t want;
        if (expected.size() == 0) begin
          errors++;
          $display("unexpected packet");
          packet_drop = 1'b1;
          continue;
        end
        want = expected.pop_front();
        if (packet_user !== want.user) begin
          errors++;
          $display("packet %0d: pose_user %b, expected %b", delivered, packet_user, want.user);
        end
        delivered++;
        if (stall) begin
          repeat ($urandom_range(0, 20)) @(negedge clk);
        end
        if ($urandom_range(0, 3) == 0) begin
          packet_drop = 1'b1;
        end else begin
          packet_use = 1'b1;
          current = want;
          have_current = 1'b1;
        end
      end
    end
  end

  // A word is never taken while a packet is held, and the port opens again in
  // the cycle after the packet is used or dropped.
  logic released_q = 1'b0;
  int   held_accepts = 0;
  int   late_opens = 0;
  int   releases = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (pose_valid && pose_ready && packet_valid) begin
        held_accepts++;
      end
      if (released_q) begin
        releases++;
        if (!pose_ready) begin
          late_opens++;
        end
      end
    end
    released_q <= packet_use || packet_drop;
  end

  // Sender
  int burst_cycles;

  initial begin
    pose_valid = 1'b0;
    pose_data = '0;
    pose_last = 1'b0;
    pose_user = 1'b0;
    depth_wait = 1'b1;
    repeat (4) @(negedge clk);
    if (pose_ready !== 1'b0) begin
      errors++;
      $display("pose_ready high during reset");
    end
    rst = 1'b0;

    // dropped while the accumulator waits for depth_tuser
    send(make_packet(1'b1, 1), 1'b0);
    send(make_packet(1'b0, 2), 1'b0);
    repeat (5) @(negedge clk);
    depth_wait = 1'b0;

    // every packet is delivered with its pose_user flag
    for (int k = 0; k < 6; k++) begin
      send(make_packet(k % 3 == 0, 3 * k), 1'b1);
    end

    // a reset in the accumulator drops packets again
    wait (expected.size() == 0 && !packet_valid);
    repeat (3) @(negedge clk);
    depth_wait = 1'b1;
    send(make_packet(1'b1, 8), 1'b0);
    send(make_packet(1'b0, 9), 1'b0);
    depth_wait = 1'b0;
    send(make_packet(1'b0, 10), 1'b1);
    send(make_packet(1'b1, 12), 1'b1);

    // full rate without back-pressure
    wait (expected.size() == 0 && !packet_valid);
    gaps = 1'b0;
    stall = 1'b0;
    burst_cycles = 0;
    fork
      send(make_packet(1'b0, 11), 1'b1);
      begin
        @(negedge clk);
        while (sending) begin
          burst_cycles++;
          @(negedge clk);
        end
      end
    join
    if (burst_cycles != 12) begin
      errors++;
      $display("a packet took %0d cycles at the pins", burst_cycles);
    end

    // packets back to back while the consumer stalls
    wait (expected.size() == 0 && !packet_valid);
    stall = 1'b1;
    @(negedge clk);
    tight = 1'b1;
    for (int k = 0; k < 4; k++) begin
      send(make_packet(k == 2, 20 + k), 1'b1);
    end
    tight = 1'b0;

    repeat (40) @(posedge clk);
    if (held_accepts != 0) begin
      errors++;
      $display("%0d words taken while a packet was held", held_accepts);
    end
    if (late_opens != 0) begin
      errors++;
      $display("pose_ready low in %0d cycles after a packet was released", late_opens);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("%0d packets not delivered", expected.size());
    end
    if (delivered != 13) begin
      errors++;
      $display("%0d packets delivered, expected 13", delivered);
    end
    if (errors == 0) begin
      $display("PASS: %0d packets, %0d releases", delivered, releases);
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("FAIL: timeout");
    $finish;
  end

endmodule
