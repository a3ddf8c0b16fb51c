// Pose port behind a solve clock gated as the top gates it: narrowing, user
// flags, drops after reset, use and drop, rate, back-to-back packets while one
// is held, and words taken while the solve clock is stopped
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
  logic              wake;

  // Solve clock. engine_work stands for the rest of the engine, which keeps the
  // clock going in random stretches, and quiet stops it for a directed phase.
  logic solve_clk;
  logic solve_enable;
  logic active_q = 1'b0;
  logic engine_work = 1'b0;
  logic quiet = 1'b1;

  assign solve_enable = rst || active_q || wake || (engine_work && !quiet)
                     || packet_use || packet_drop;

  ICGx2_ASAP7_75t_R u_root (
    .CLK(clk),
    .ENA(solve_enable),
    .SE(1'b0),
    .GCLK(solve_clk)
  );

  always @(posedge solve_clk) begin
    active_q <= !rst && wake;
  end

  initial begin
    forever begin
      repeat ($urandom_range(1, 30)) @(negedge clk);
      engine_work = !engine_work;
    end
  end

  rpu_pose_port u_port (
    .clk(solve_clk),
    .clk_enable(solve_enable),
    .free_clk(clk),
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
    .wake(wake)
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
  logic    keeping = 1'b0;
  int      last_gap = 0;

  // Words change at the falling edge. pose_ready follows the solve clock's
  // enable, which the consumer and engine_work also change at the falling
  // edge, so a word counts as taken at the rising edge that sees ready.
  // With tight set, a packet follows the one before without an idle cycle, and
  // last_gap holds back the last word by that many cycles.
  task automatic send(input packet_t packet, input logic keep);
    sending = 1'b1;
    keeping = keep;
    if (keep) begin
      expected.push_back(packet);
    end
    if (!tight) begin
      @(negedge clk);
    end
    for (int i = 0; i < 12; i++) begin
      if (i == 11) begin
        repeat (last_gap) @(negedge clk);
      end
      pose_valid = 1'b1;
      pose_data = packet.words[i];
      pose_last = i == 11;
      pose_user = packet.user && i == 0;
      do begin
        @(posedge clk);
      end while (!pose_ready);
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
  // the cycle after the packet is used or dropped, where the solve clock runs.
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
        if (solve_enable && !pose_ready) begin
          late_opens++;
        end
      end
    end
    released_q <= packet_use || packet_drop;
  end

  // Ready falls in the cycle after the last word of a packet that the port
  // keeps. No word is taken while the solve clock is stopped: a last word
  // offered then waits for the clock that it wakes.
  logic last_taken_q = 1'b0;
  int   late_falls = 0;
  int   stopped_lasts = 0;
  int   stopped_accepts = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (last_taken_q && pose_ready) begin
        late_falls++;
      end
      if (pose_valid && pose_last && keeping && !solve_enable) begin
        stopped_lasts++;
      end
      if (pose_valid && pose_ready && !solve_enable) begin
        stopped_accepts++;
      end
    end
    last_taken_q <= pose_valid && pose_ready && pose_last && keeping;
  end

  // After a reset the solve clock is stopped, and ready rises at the edge that
  // sees the first word, so that word waits exactly one cycle.
  logic first_taken = 1'b0;
  int   reset_wait = 0;

  always @(posedge clk) begin
    if (!rst && !first_taken && pose_valid) begin
      if (pose_ready) begin
        first_taken = 1'b1;
      end else begin
        reset_wait++;
      end
    end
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

    // dropped while the accumulator waits for depth_tuser, with the engine
    // idle for the first few cycles
    fork
      begin
        repeat (8) @(negedge clk);
        quiet = 1'b0;
      end
    join_none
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
        automatic int cycle = 0;
        automatic int first = -1;
        automatic int last = -1;
        while (sending || first < 0) begin
          @(posedge clk);
          cycle++;
          if (pose_valid && pose_ready) begin
            if (first < 0) begin
              first = cycle;
            end
            last = cycle;
          end
        end
        burst_cycles = last - first + 1;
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

    // a last word after a gap with the solve clock stopped, and the next
    // packet straight behind it
    wait (expected.size() == 0 && !packet_valid);
    quiet = 1'b1;
    @(negedge clk);
    tight = 1'b1;
    last_gap = 4;
    send(make_packet(1'b0, 30), 1'b1);
    last_gap = 0;
    send(make_packet(1'b1, 31), 1'b1);
    tight = 1'b0;
    quiet = 1'b0;

    repeat (40) @(posedge clk);
    if (held_accepts != 0) begin
      errors++;
      $display("%0d words taken while a packet was held", held_accepts);
    end
    if (late_opens != 0) begin
      errors++;
      $display("pose_ready low in %0d cycles after a packet was released", late_opens);
    end
    if (late_falls != 0) begin
      errors++;
      $display("pose_ready high in %0d cycles after a kept packet's last word", late_falls);
    end
    if (stopped_lasts == 0) begin
      errors++;
      $display("no last word was offered with the solve clock stopped");
    end
    if (stopped_accepts != 0) begin
      errors++;
      $display("%0d words taken with the solve clock stopped", stopped_accepts);
    end
    if (reset_wait != 1) begin
      errors++;
      $display("the first word after reset waited %0d cycles, expected 1", reset_wait);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("%0d packets not delivered", expected.size());
    end
    if (delivered != 15) begin
      errors++;
      $display("%0d packets delivered, expected 15", delivered);
    end
    if (errors == 0) begin
      $display("PASS: %0d packets, %0d releases, last words offered with the solve clock stopped: %0d",
               delivered, releases, stopped_lasts);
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
