`timescale 1ns/1ps
// Depth stream source
module rpu_tb_depth_driver (
  input  logic        clk,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic        tlast,
  output logic        tuser
);

  // settings written by the bench
  int          gap_pct = 0;
  int unsigned rng = 32'h2468_ACE1;
  real         drive_delay = 0.2;

  logic [65:0] beats [$];
  bit          present = 0;
  logic [65:0] current = '0;

  // accepted traffic
  int          accepted = 0;
  int          frames_started = 0;
  int          rows_started = 0;
  bit          row_ended = 1;
  longint      cycle = 0;
  longint      last_tuser_cycle = -1;
  real         last_tuser_time = -1.0e9;
  longint      last_accept_cycle = -1;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // Drop every beat not yet on the port. A beat on the port stays there,
  // because a stream source can't take back a beat it has offered.
  function automatic void flush();
    beats.delete();
  endfunction

  function automatic bit idle();
    return !present && beats.size() == 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (present && tvalid && tready) begin
      accepted++;
      last_accept_cycle = cycle;
      if (current[65]) begin
        frames_started++;
        rows_started = 1;
        last_tuser_cycle = cycle;
        last_tuser_time = $realtime;
      end else if (row_ended) begin
        rows_started++;
      end
      row_ended = current[64];
      present = 0;
    end
    if (!present && beats.size() > 0 && !((gap_pct > 0) && ((next_random() % 100) < gap_pct))) begin
      current = beats.pop_front();
      present = 1;
    end

    #(drive_delay);
    tvalid = present;
    if (present) begin
      tuser = current[65];
      tlast = current[64];
      tdata = current[63:0];
    end else begin
      tuser = 1'(next_random());
      tlast = 1'(next_random());
      tdata = {next_random(), next_random()};
    end
  end

endmodule
