// Pose port: narrowing, row numbers, drops after reset, realignment and rate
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
  logic [8:0]        packet_row;
  logic [11:0][23:0] packet_words;
  logic              packet_release;
  logic              realign;
  logic [7:0]        realign_row;
  logic              busy;

  rpu_pose_port u_port (
    .clk(clk),
    .rst(rst),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data),
    .pose_last(pose_last),
    .pose_user(pose_user),
    .depth_wait(depth_wait),
    .packet_valid(packet_valid),
    .packet_row(packet_row),
    .packet_words(packet_words),
    .packet_release(packet_release),
    .realign(realign),
    .realign_row(realign_row),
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

  // Words change at the falling edge, so ready is stable when they are taken.
  task automatic send(input packet_t packet, input logic keep);
    sending = 1'b1;
    if (keep) begin
      expected.push_back(packet);
    end
    @(negedge clk);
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

  // Consumer: checks each packet, then uses or drops it after a while
  int   last_row = -1;
  int   realign_to = -1;

  initial begin
    packet_release = 1'b0;
    realign = 1'b0;
    realign_row = '0;
    forever begin
      @(negedge clk);
      packet_release = 1'b0;
      realign = 1'b0;
      if (packet_valid) begin
        packet_t want;
        int row;
        if (expected.size() == 0) begin
          errors++;
          $display("unexpected packet, row %0d", packet_row);
          packet_release = 1'b1;
          continue;
        end
        want = expected.pop_front();
        row = want.user ? 0 : last_row + 1;
        if (packet_row !== 9'(row)) begin
          errors++;
          $display("packet %0d: row %0d, expected %0d", delivered, packet_row, row);
        end
        for (int i = 0; i < 12; i++) begin
          if (packet_words[i] !== narrow(want.words[i])) begin
            errors++;
            $display("packet %0d word %0d: %h, expected %h from %h", delivered, i,
                     packet_words[i], narrow(want.words[i]), want.words[i]);
          end
        end
        delivered++;
        last_row = row;
        if (stall) begin
          repeat ($urandom_range(0, 20)) @(negedge clk);
        end
        if (realign_to >= 0) begin
          realign = 1'b1;
          realign_row = 8'(realign_to);
          last_row = realign_to;
          realign_to = -1;
          @(negedge clk);
          realign = 1'b0;
        end
        packet_release = 1'b1;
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

    // dropped while the accumulator waits for depth_tuser
    send(make_packet(1'b1, 1), 1'b0);
    send(make_packet(1'b0, 2), 1'b0);
    repeat (5) @(negedge clk);
    depth_wait = 1'b0;

    // dropped until a packet starts with pose_user
    send(make_packet(1'b0, 3), 1'b0);
    for (int k = 0; k < 6; k++) begin
      send(make_packet(k == 0, 3 * k), 1'b1);
    end

    // a lost packet: the consumer realigns row 6 to row 9
    wait (expected.size() == 0 && !packet_valid);
    realign_to = 9;
    send(make_packet(1'b0, 4), 1'b1);
    send(make_packet(1'b0, 5), 1'b1);
    send(make_packet(1'b1, 6), 1'b1);
    send(make_packet(1'b0, 7), 1'b1);

    // a reset in the accumulator drops packets again until pose_user
    wait (expected.size() == 0 && !packet_valid);
    repeat (3) @(negedge clk);
    depth_wait = 1'b1;
    send(make_packet(1'b0, 8), 1'b0);
    depth_wait = 1'b0;
    send(make_packet(1'b0, 9), 1'b0);
    send(make_packet(1'b1, 10), 1'b1);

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

    repeat (40) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("%0d packets not delivered", expected.size());
    end
    if (delivered != 12) begin
      errors++;
      $display("%0d packets delivered, expected 12", delivered);
    end
    if (errors == 0) begin
      $display("PASS: %0d packets", delivered);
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
