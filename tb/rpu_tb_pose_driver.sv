`timescale 1ns/1ps
// Pose stream source; each word waits until the depth of its row has started
module rpu_tb_pose_driver (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [31:0] data,
  output logic        last,
  output logic        user,
  input  int          frames_started,
  input  int          rows_started
);

  // settings written by the bench
  int          gap_pct = 0;
  int unsigned rng = 32'h1357_9BDF;
  real         drive_delay = 0.2;
  bit          hold = 0;

  typedef struct {
    logic [33:0] word;
    int          frame;
    int          row;
  } entry_t;

  entry_t      words [$];
  bit          present = 0;
  entry_t      current;
  int          accepted = 0;
  bit          in_packet = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    last = 1'b0;
    user = 1'b0;
  end

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit released(entry_t e);
    return (e.frame < frames_started) || (e.frame == frames_started && e.row < rows_started);
  endfunction

  // Drop the words not yet offered, but finish the packet on the port, as a
  // source that was not reset would.
  function automatic void flush();
    entry_t keep [$];
    bit open;
    open = present ? !current.word[32] : in_packet;
    while (open && words.size() > 0) begin
      entry_t e;
      e = words.pop_front();
      keep.push_back(e);
      open = !e.word[32];
    end
    words = keep;
  endfunction

  function automatic void add(logic [33:0] word, int frame, int row);
    entry_t e;
    e.word = word;
    e.frame = frame;
    e.row = row;
    words.push_back(e);
  endfunction

  function automatic bit idle();
    return !present && words.size() == 0;
  endfunction

  always @(posedge clk) begin
    if (present && valid && ready) begin
      accepted++;
      in_packet = !current.word[32];
      present = 0;
    end
    if (!present && words.size() > 0 && !hold && !((gap_pct > 0) && ((next_random() % 100) < gap_pct))) begin
      if (released(words[0]) || in_packet) begin
        current = words.pop_front();
        present = 1;
      end
    end

    #(drive_delay);
    valid = present;
    if (present) begin
      user = current.word[33];
      last = current.word[32];
      data = current.word[31:0];
    end else begin
      user = 1'(next_random());
      last = 1'(next_random());
      data = next_random();
    end
  end

endmodule
