// Moment accumulator. Depth beats are registered at the pins and reduced to
// a few depth sums, which pass a two-entry skid buffer. depth_tready comes
// from a register on the free-running clock, and is high only while the
// unit's clock gate is open. The next stage adds them and the sample mask into
// the tile's moments, and a tile's last beat writes the finished record
// straight into the moment FIFO. After a core reset beats are dropped until
// one carries depth_tuser, and a beat with depth_tuser is held until the frame
// may start.
module rpu_moment_acc
  import rpu_pkg::*;
(
  input  logic        clk,
  input  logic        clk_enable,
  input  logic        free_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        depth_tvalid,
  output logic        depth_tready,
  input  logic [63:0] depth_tdata,
  input  logic        depth_tlast,
  input  logic        depth_tuser,

  input  logic        frame_enable,
  input  logic        snap_loading,
  input  logic        snap_busy,
  input  logic [7:0]  tiles_x_m1,
  input  logic [7:0]  tiles_y_m1,
  output logic        snap_req,
  output logic        depth_wait,

  output logic        mom_valid,
  input  logic        mom_ready,
  output moments_t    mom,

  output logic        busy,
  output logic        active,
  output logic        depth_wake
);

  typedef struct packed {
    logic        enabled;
    logic        user;
    logic        last;
    logic [63:0] data;
  } pin_t;

  // depth sums of one beat
  typedef struct packed {
    logic        user;
    logic        last;
    logic [3:0]  present;
    logic [17:0] sd;
    logic [19:0] sd_weighted;
  } beat_t;

  // a beat waiting for the beat stage, with frame_enable as it was taken
  typedef struct packed {
    logic  enabled;
    beat_t beat;
  } entry_t;

  // running sums of one tile
  typedef struct packed {
    logic               first_of_frame;
    logic               last_of_row;
    logic [6:0]         n;
    logic signed [9:0]  su;
    logic [11:0]        suu;
    logic [11:0]        svv;
    logic [22:0]        sd;
    logic signed [23:0] sud;
    logic [8:0]         row_n;
    logic signed [10:0] row_su;
    logic [22:0]        row_sd;
  } sums_t;

  logic allowed;
  logic snap_req_q;
  logic snap_start;
  logic depth_wait_q;
  logic ready_q;
  logic active_q;

  assign allowed = frame_enable && !snap_busy && !snap_req_q;
  // A beat is taken only in a cycle that clocks the unit. One offered while
  // the gate is closed opens it through valid_q, a cycle later, so that
  // depth_tvalid never reaches the root gate's enable.
  logic valid_q;

  // The core reset closes the port from the edge where it asserts, because
  // ready_q clears only one edge later.
  assign depth_tready = ready_q && clk_enable && !rst;
  assign depth_wake = valid_q;

  always_ff @(posedge free_clk) begin
    if (rst) valid_q <= 1'b0;
    else valid_q <= depth_tvalid;
  end

  assign snap_req = snap_start;
  assign active = active_q;

  // pin registers
  pin_t pin_q;
  logic pin_valid_q;

  always_ff @(posedge clk) begin
    pin_q <= '{enabled: frame_enable, user: depth_tuser, last: depth_tlast, data: depth_tdata};
    if (rst) pin_valid_q <= 1'b0;
    else pin_valid_q <= depth_tvalid && depth_tready;
  end

  // The pose port decides on a word in the cycle after the edge that took it,
  // so the wait ends for it already while the pin register holds the first
  // depth_tuser beat: a pose word taken at the same edge counts as after it.
  assign depth_wait = depth_wait_q && !(pin_valid_q && pin_q.user);

  // depth sums
  //
  // The sum over u d is kept as 7 d0 + 5 d1 + 3 d2 + d3 here and finished
  // with sd in the next stage, once the beat's column half is known.
  logic [15:0] sample [4];
  entry_t pin_entry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample[k] = pin_q.data[16*k +: 16];
      pin_entry.beat.present[k] = sample[k] != 16'd0;
    end
    pin_entry.enabled = pin_q.enabled;
    pin_entry.beat.user = pin_q.user;
    pin_entry.beat.last = pin_q.last;
    pin_entry.beat.sd = 18'(sample[0]) + 18'(sample[1]) + 18'(sample[2]) + 18'(sample[3]);
    pin_entry.beat.sd_weighted = ({4'd0, sample[0]} << 3) - {4'd0, sample[0]}
                               + ({4'd0, sample[1]} << 2) + {4'd0, sample[1]}
                               + ({4'd0, sample[2]} << 1) + {4'd0, sample[2]}
                               + {4'd0, sample[3]};
  end

  // skid buffer
  entry_t skid [2];
  logic skid_write_q, skid_read_q;
  logic [1:0] skid_count_q, skid_count_next;
  logic skid_push, skid_pop;

  entry_t head_entry;
  beat_t head;
  logic head_valid, head_allowed, head_blocked, head_keep;
  logic requested_q;
  logic take, keep;
  logic beat_free;

  assign head_valid = skid_count_q != 2'd0 || pin_valid_q;
  assign head_entry = skid_count_q != 2'd0 ? skid[skid_read_q] : pin_entry;
  assign head = head_entry.beat;
  // A first beat taken at the pins while frame_enable was still 1 starts its
  // frame even if ENABLE has been cleared since. Its snapshot request goes out
  // as soon as the beat is at the head and the frame may start, without
  // waiting for the beat stage, so a full moment FIFO can't delay the
  // snapshot. The beat moves on once its request is out.
  assign head_allowed = (frame_enable || head_entry.enabled) && !snap_busy && !snap_req_q;
  assign head_blocked = head.user && !requested_q && !head_allowed;
  assign snap_start = head_valid && head.user && !requested_q && head_allowed;
  assign head_keep = !depth_wait_q || head.user;

  // Beats before the first depth_tuser after reset are dropped at once.
  assign take = head_valid && !head_blocked && (beat_free || !head_keep);
  assign keep = take && head_keep;

  assign skid_pop = take && skid_count_q != 2'd0;
  assign skid_push = pin_valid_q && !(take && skid_count_q == 2'd0);
  assign skid_count_next = skid_count_q + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      if (skid_push) skid_write_q <= !skid_write_q;
      if (skid_pop) skid_read_q <= !skid_read_q;
      skid_count_q <= skid_count_next;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic skid_clk;
    entry_t skid_q;

    rpu_clock_gate u_cg (
      .clk(clk),
      .enable((skid_push && skid_write_q == 1'(i)) || rst),
      .scan_en(scan_en),
      .gclk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_q <= pin_entry;
    end

    assign skid[i] = skid_q;
  end

  // frame position at the pins
  //
  // depth_tready comes from a register, so it must fall before the next
  // frame's first beat shows up. We follow the frame's position against the grid of
  // its snapshot and close the port after the frame's last beat while a new
  // frame may not start. While the snapshot is still on its way the grid is
  // not known yet, so the port then closes after every tile.
  logic track_q;
  logic [8:0] track_row_q;
  logic [7:0] track_tile_q;
  logic [3:0] track_beat_q;
  logic [8:0] pos_row, next_row;
  logic [7:0] pos_tile, next_tile;
  logic [3:0] pos_beat, next_beat;
  logic next_track;
  logic frame_complete, next_is_last, tile_boundary, close_port;

  always_comb begin
    if (pin_q.user) begin
      pos_row = '0;
      pos_tile = '0;
      pos_beat = '0;
    end else begin
      pos_row = track_row_q;
      pos_tile = track_tile_q;
      pos_beat = track_beat_q;
    end

    next_track = track_q;
    next_row = track_row_q;
    next_tile = track_tile_q;
    next_beat = track_beat_q;
    if (pin_valid_q) begin
      next_track = track_q || pin_q.user;
      next_beat = pos_beat + 4'd1;
      next_row = pos_row;
      next_tile = pos_tile;
      if (pos_beat == 4'd15) begin
        if (pin_q.last) begin
          next_tile = '0;
          next_row = pos_row + 9'd1;
        end else begin
          next_tile = pos_tile + 8'd1;
        end
      end
    end
  end

  assign frame_complete = next_track && next_row > {1'b0, tiles_y_m1};
  assign next_is_last = next_track && next_row == {1'b0, tiles_y_m1}
                        && next_tile == tiles_x_m1 && next_beat == 4'd15;
  assign tile_boundary = next_track && (next_beat == 4'd0 || (ready_q && next_beat == 4'd15));
  assign close_port = !allowed && (frame_complete || (ready_q && next_is_last)
                                   || (snap_loading && tile_boundary));

  // The tracker and ready_q load on free_clk, so that ready falls on its own
  // while the unit's clock is stopped, for instance when ENABLE is cleared
  // between frames. pin_valid_q is 0 whenever the gate is closed, so the
  // tracker moves only at edges that clock the unit.
  always_ff @(posedge free_clk) begin
    if (rst) begin
      track_q <= 1'b0;
      track_row_q <= '0;
      track_tile_q <= '0;
      track_beat_q <= '0;
    end else begin
      track_q <= next_track;
      track_row_q <= next_row;
      track_tile_q <= next_tile;
      track_beat_q <= next_beat;
    end
  end

  // The skid buffer must hold the beat in the pin register and one more
  // that may arrive before a falling ready is seen.
  logic room;

  assign room = {1'b0, skid_count_next} + {2'b00, ready_q} <= 3'd1;

  always_ff @(posedge free_clk) begin
    if (rst) ready_q <= 1'b0;
    else ready_q <= room && !close_port;
  end

  // control
  logic [3:0] beat_index_q;
  logic [3:0] head_index;

  assign head_index = head.user ? 4'd0 : beat_index_q;

  // depth_wait_q ends the wait after a reset at the edge after the first
  // depth_tuser beat reaches the pins, where every beat ahead of it has
  // already been dropped. The pose port then keeps the frame's packets while
  // that beat waits for ENABLE.
  always_ff @(posedge clk) begin
    if (rst) begin
      depth_wait_q <= 1'b1;
      snap_req_q <= 1'b0;
      requested_q <= 1'b0;
      beat_index_q <= '0;
    end else begin
      if (pin_valid_q && pin_q.user) depth_wait_q <= 1'b0;
      snap_req_q <= snap_start;
      if (take && head.user) requested_q <= 1'b0;
      else if (snap_start) requested_q <= 1'b1;
      if (keep) beat_index_q <= head_index + 4'd1;
    end
  end

  // beat stage
  beat_t beat_q;
  logic [3:0] beat_index_s1_q;
  logic beat_valid_q;
  logic beat_final;
  logic beat_advance;
  logic fifo_push, fifo_full, fifo_empty;
  logic beat_clk;

  // A tile's last beat waits here while the FIFO is full.
  assign beat_final = beat_index_s1_q == 4'd15;
  assign beat_advance = beat_valid_q && (!beat_final || !fifo_full);
  assign beat_free = !beat_valid_q || beat_advance;
  assign fifo_push = beat_advance && beat_final;

  rpu_clock_gate u_cg_beat (
    .clk(clk),
    .enable(keep || rst),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_index_s1_q <= '0;
    end else begin
      if (keep) beat_valid_q <= 1'b1;
      else if (beat_advance) beat_valid_q <= 1'b0;
      if (keep) beat_index_s1_q <= head_index;
    end
  end

  // Column c of beat j is 4 (j & 1) + k, so u = 8 (j & 1) + 2 k - 7 and
  // v = 2 (j >> 1) - 7.
  logic [2:0] n_beat;
  logic signed [5:0] su_beat;
  logic [6:0] suu_beat;
  logic [7:0] svv_beat;
  logic [2:0] v_abs;
  logic [5:0] v_square;

  always_comb begin
    v_abs = beat_index_s1_q[3] ? {beat_index_s1_q[2:1], 1'b1} : {~beat_index_s1_q[2:1], 1'b1};
    case (v_abs)
      3'd1: v_square = 6'd1;
      3'd3: v_square = 6'd9;
      3'd5: v_square = 6'd25;
      default: v_square = 6'd49;
    endcase

    n_beat = '0;
    su_beat = '0;
    suu_beat = '0;
    svv_beat = '0;
    for (int k = 0; k < 4; k++) begin
      if (beat_q.present[k]) begin
        n_beat = n_beat + 3'd1;
        svv_beat = svv_beat + {2'b00, v_square};
        if (beat_index_s1_q[0]) begin
          su_beat = su_beat + 6'(2 * k + 1);
          suu_beat = suu_beat + 7'((2 * k + 1) * (2 * k + 1));
        end else begin
          su_beat = su_beat - 6'(7 - 2 * k);
          suu_beat = suu_beat + 7'((7 - 2 * k) * (7 - 2 * k));
        end
      end
    end
  end

  // accumulation
  //
  // sv, suv and svd are not summed beat by beat. We add the running totals
  // of n, su and sd at every row start after the first, and form
  // 7 x - 2 (row sum) at the end of the tile, which equals the sum over v x
  // without a multiply by v.
  sums_t sums_q, sums_next;
  logic sums_clk;
  logic row_start;

  assign row_start = !beat_index_s1_q[0] && beat_index_s1_q != 4'd0;

  always_comb begin
    sums_next = beat_index_s1_q == 4'd0 ? '0 : sums_q;
    if (beat_index_s1_q == 4'd0) sums_next.first_of_frame = beat_q.user;
    sums_next.last_of_row = beat_q.last;
    if (row_start) begin
      sums_next.row_n = sums_q.row_n + 9'(sums_q.n);
      sums_next.row_su = sums_q.row_su + 11'(sums_q.su);
      sums_next.row_sd = sums_q.row_sd + sums_q.sd;
    end
    sums_next.n = sums_next.n + 7'(n_beat);
    sums_next.su = sums_next.su + 10'(su_beat);
    sums_next.suu = sums_next.suu + 12'(suu_beat);
    sums_next.svv = sums_next.svv + 12'(svv_beat);
    sums_next.sd = sums_next.sd + 23'(beat_q.sd);
    sums_next.sud = sums_next.sud - 24'(beat_q.sd_weighted)
                    + (beat_index_s1_q[0] ? 24'(beat_q.sd) << 3 : 24'd0);
  end

  rpu_clock_gate u_cg_sums (
    .clk(clk),
    .enable(beat_advance || rst),
    .scan_en(scan_en),
    .gclk(sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums_q <= sums_next;
  end

  // finished tile
  //
  // The final terms are exact modulo the field width, so row_sd may wrap.
  moments_t record;

  always_comb begin
    record.n = sums_next.n;
    record.su = sums_next.su;
    record.suu = sums_next.suu;
    record.svv = sums_next.svv;
    record.sd = {1'b0, sums_next.sd};
    record.sud = sums_next.sud;
    record.sv = (10'(sums_next.n) << 3) - 10'(sums_next.n) - (10'(sums_next.row_n) << 1);
    record.suv = (13'(sums_next.su) << 3) - 13'(sums_next.su) - (13'(sums_next.row_su) << 1);
    record.svd = (24'(sums_next.sd) << 3) - 24'(sums_next.sd) - (24'(sums_next.row_sd) << 1);
    record.first_of_frame = sums_next.first_of_frame;
    record.last_of_row = sums_next.last_of_row;
  end

  rpu_moment_fifo u_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(fifo_push),
    .push_data(record),
    .full(fifo_full),
    .empty(fifo_empty),
    .mom_valid(mom_valid),
    .mom_ready(mom_ready),
    .mom(mom)
  );

  // status and clock request
  //
  // A first beat held back for a disabled or busy snapshot belongs to a frame
  // that has not started, so it does not count as busy.
  assign busy = (head_valid && !head_blocked) || beat_valid_q || !fifo_empty;

  // depth_tready is low while the clock is stopped, so the clock keeps
  // running from a frame's first beat until its last, gaps in the stream
  // included. Only then does the port stay open through a frame's first
  // tiles, as the interface requires. Until the frame's snapshot is loaded
  // the grid is the last frame's, so the frame counts as open.
  logic frame_open;

  assign frame_open = next_track && (!frame_complete || snap_loading || snap_req_q);

  always_ff @(posedge clk) begin
    active_q <= rst || (depth_tvalid && depth_tready) || pin_valid_q || skid_count_q != 2'd0
                || beat_valid_q || !fifo_empty || snap_req_q || frame_open;
  end

endmodule
