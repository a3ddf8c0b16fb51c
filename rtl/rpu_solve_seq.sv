// Sequencer of the solve engine. It runs the loop body of II words once per
// iteration while any stage holds a tile, lets a new tile into stage 0 at an
// iteration start, and drains, waits for the pose (and on a frame's first tile
// for the snapshot) and runs the row setup program before each new row. It also
// selects the write port data, captures the homography entries and queues the
// finished tiles for the homography buffer.
module rpu_solve_seq
  import rpu_pkg::*;
  import rpu_solve_ucode_pkg::*;
#(
  parameter int PIPE_COUNT = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  mom_valid,
  output logic                  mom_ready,
  input  moments_t              mom,

  input  logic                  snap_valid,
  input  frame_cfg_t            snap,
  output logic                  snap_take,

  input  logic                  packet_valid,
  input  logic                  packet_user,
  output logic                  packet_use,
  output logic                  packet_drop,
  input  logic [11:0][23:0]     pose_words,
  output logic                  pose_err,

  output logic                  th_valid,
  input  logic                  th_ready,
  output tile_h_t               th,

  output ucode_word_t           word,
  output logic                  setup,
  output logic [3:0]            stage_valid,
  output logic [1:0]            wr_en,
  output logic [1:0][23:0]      wr_data,
  input  logic [3:0][23:0]      bypass,

  output logic                  busy
);

  localparam int II = loop_ii(PIPE_COUNT);
  localparam int STAGES = loop_stages(PIPE_COUNT);
  localparam int SETUP_START = setup_start(PIPE_COUNT);
  localparam int SETUP_LEN = setup_len(PIPE_COUNT);
  localparam int QUEUE_DEPTH = output_depth(PIPE_COUNT);
  localparam int INDEX_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(STAGES + 2);
  localparam logic [3:0] STAGE_MASK = 4'((1 << STAGES) - 1);

  typedef enum logic [1:0] {
    IDLE,
    LOOP,
    ROW,
    SETUP
  } state_t;

  state_t      state_q;
  logic [6:0]  position_q;
  logic [3:0]  valid_q;

  // Row and tile position
  logic        row_open_q;
  logic        snap_done_q;
  logic [7:0]  tx_q;
  logic [7:0]  ty_q;
  frame_cfg_t  cfg_q;

  // Output queue
  logic [QUEUE_DEPTH-1:0][7:0][23:0] queue_h_q;
  logic [QUEUE_DEPTH-1:0][7:0]       queue_tx_q;
  logic [QUEUE_DEPTH-1:0][7:0]       queue_ty_q;
  logic [QUEUE_DEPTH-1:0]            queue_first_q;
  logic [QUEUE_DEPTH-1:0]            queue_last_q;
  logic [QUEUE_DEPTH-1:0]            queue_done_q;
  logic [INDEX_BITS-1:0]             head_q;
  logic [INDEX_BITS-1:0]             tail_q;
  logic [COUNT_BITS-1:0]             count_q;
  logic [3:0][INDEX_BITS-1:0]        slot_of_stage_q;

  function automatic logic [INDEX_BITS-1:0] next_index(logic [INDEX_BITS-1:0] index);
    return (32'(index) == QUEUE_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // Tile admission
  logic setup_end;
  logic iteration_end;
  logic head_new_row;
  logic room;
  logic enter;
  logic [3:0] advanced;
  logic th_fire;
  logic open_q;

  assign iteration_end = state_q == LOOP && 32'(position_q) == II - 1;
  assign head_new_row = !row_open_q || mom.first_of_frame;
  assign room = 32'(count_q) < QUEUE_DEPTH || open_q;
  assign advanced = (valid_q << 1) & STAGE_MASK;
  assign enter = mom_valid && room
              && (setup_end || (!head_new_row && (state_q == IDLE || iteration_end)));
  assign th_fire = th_valid && th_ready;

  assign mom_ready = enter;

  // Row start. A later row reuses the current pose when the next packet has
  // pose_user or none comes for 65,536 cycles.
  logic        row_first;
  logic        snap_wait;
  logic        pose_ready;
  logic        pose_reuse;
  logic        setup_go;
  logic [15:0] pose_wait_q;
  logic [7:0]  row_number;

  // The last cycle of a drain already counts as row wait, so that a row whose
  // pose is in starts its setup program without a gap.
  logic        row_wait;

  assign row_wait = state_q == ROW
                 || (iteration_end && advanced == '0 && mom_valid && head_new_row);
  assign row_first = mom.first_of_frame;
  assign row_number = row_first ? 8'd0 : ty_q + 8'd1;
  assign snap_wait = row_first && !snap_done_q;
  assign snap_take = row_wait && snap_wait && snap_valid && count_q == '0;
  assign pose_ready = row_wait && (!snap_wait || snap_take);

  // A setup starts only with room in the queue. The tiles left in it are
  // finished, and those of an open row leave within a cycle, so there is
  // still room when the setup ends and the row's first tile always enters with
  // the last setup word.
  assign packet_use = pose_ready && room && packet_valid && (packet_user == row_first);
  assign packet_drop = pose_ready && packet_valid && row_first && !packet_user;
  assign pose_reuse = pose_ready && room && !row_first
                   && (packet_valid ? packet_user : pose_wait_q == 16'hffff);
  assign setup_go = packet_use || pose_reuse;
  assign setup_end = state_q == SETUP && 32'(position_q) == SETUP_LEN - 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pose_wait_q <= '0;
      pose_err <= 1'b0;
    end else begin
      if (state_q != ROW || packet_valid) begin
        pose_wait_q <= '0;
      end else if (pose_wait_q != 16'hffff) begin
        pose_wait_q <= pose_wait_q + 16'd1;
      end
      pose_err <= packet_drop || pose_reuse;
    end
  end

  // Sequence
  state_t      state_d;
  logic [6:0]  position_d;
  logic [3:0]  valid_d;
  logic        fetch;
  logic [6:0]  address;

  always_comb begin
    state_d = state_q;
    position_d = position_q;
    valid_d = valid_q;
    fetch = 1'b0;

    case (state_q)
      IDLE: begin
        if (enter) begin
          state_d = LOOP;
          position_d = '0;
          valid_d = 4'b0001;
          fetch = 1'b1;
        end else if (mom_valid && head_new_row) begin
          state_d = ROW;
        end
      end

      LOOP: begin
        if (!iteration_end) begin
          position_d = position_q + 7'd1;
          fetch = 1'b1;
        end else if ((advanced | 4'(enter)) != '0) begin
          position_d = '0;
          valid_d = advanced | 4'(enter);
          fetch = 1'b1;
        end else if (setup_go) begin
          state_d = SETUP;
          position_d = '0;
          valid_d = '0;
          fetch = 1'b1;
        end else begin
          state_d = (mom_valid && head_new_row) ? ROW : IDLE;
          valid_d = '0;
        end
      end

      ROW: begin
        if (setup_go) begin
          state_d = SETUP;
          position_d = '0;
          fetch = 1'b1;
        end
      end

      SETUP: begin
        if (!setup_end) begin
          position_d = position_q + 7'd1;
          fetch = 1'b1;
        end else begin
          state_d = LOOP;
          position_d = '0;
          valid_d = 4'b0001;
          fetch = 1'b1;
        end
      end
    endcase
  end

  // Microcode fetch. The address comes from the state alone, and the decisions
  // above only choose between the word and a blank one. We register the
  // address rather than the word, so the ROM is read in the cycle that uses
  // the word; this saves about 120 flops and meets the clock in synthesis.
  ucode_word_t rom_word;
  logic [6:0]  address_q;
  logic        fetch_q;

  always_comb begin
    address = '0;
    case (state_q)
      LOOP: begin
        if (!iteration_end) begin
          address = position_q + 7'd1;
        end else if (advanced == '0 && head_new_row) begin
          address = 7'(SETUP_START);
        end
      end
      ROW: address = 7'(SETUP_START);
      SETUP: begin
        if (!setup_end) begin
          address = 7'(SETUP_START) + position_q + 7'd1;
        end
      end
      IDLE: address = '0;
    endcase
  end

  rpu_solve_ucode #(.PIPE_COUNT(PIPE_COUNT)) u_rom (
    .addr(address_q),
    .word(rom_word)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      position_q <= '0;
      valid_q <= '0;
      address_q <= '0;
      fetch_q <= 1'b0;
      setup <= 1'b0;
    end else begin
      state_q <= state_d;
      position_q <= position_d;
      valid_q <= valid_d;
      address_q <= address;
      fetch_q <= fetch;
      setup <= fetch && state_d == SETUP;
    end
  end

  assign word = fetch_q ? rom_word : '0;

  assign stage_valid = valid_q;

  // Row, frame and tile counters
  always_ff @(posedge clk) begin
    if (rst) begin
      row_open_q <= 1'b0;
      snap_done_q <= 1'b0;
      tx_q <= '0;
      ty_q <= '0;
      cfg_q <= '0;
    end else begin
      if (snap_take) begin
        cfg_q <= snap;
        snap_done_q <= 1'b1;
      end
      if (setup_go) begin
        tx_q <= '0;
        ty_q <= row_number;
      end
      if (setup_end) begin
        row_open_q <= 1'b1;
        snap_done_q <= 1'b0;
      end
      if (enter) begin
        tx_q <= tx_q + 8'd1;
        if (mom.last_of_row) begin
          row_open_q <= 1'b0;
        end
      end
    end
  end

  // Stage tiles. These registers load wherever a tile may enter, whether one
  // does or not, to keep their wide enable off the mom_valid path.
  logic                    boundary;
  moments_t                tile_mom_q;
  logic [STAGES-1:0][7:0]  stage_tx_q;
  logic [STAGES-1:0]       stage_first_q;
  logic [STAGES-1:0]       stage_last_q;

  assign boundary = state_q == IDLE || iteration_end || setup_end;

  always_ff @(posedge clk) begin
    if (boundary) begin
      tile_mom_q <= mom;
      stage_tx_q <= {stage_tx_q[STAGES-2:0], tx_q};
      stage_first_q <= {stage_first_q[STAGES-2:0], mom.first_of_frame};
      stage_last_q <= {stage_last_q[STAGES-2:0], mom.last_of_row};
    end
  end

  // Input words
  logic [31:0][23:0] inputs;

  always_comb begin
    inputs = '0;
    inputs[0] = 24'(tile_mom_q.n);
    inputs[1] = 24'(signed'(tile_mom_q.su));
    inputs[2] = 24'(signed'(tile_mom_q.sv));
    inputs[3] = 24'(tile_mom_q.suu);
    inputs[4] = 24'(tile_mom_q.svv);
    inputs[5] = 24'(signed'(tile_mom_q.suv));
    inputs[6] = tile_mom_q.sd;
    inputs[7] = tile_mom_q.sud;
    inputs[8] = tile_mom_q.svd;
    inputs[10] = 24'(stage_tx_q[0]);
    inputs[11] = 24'(ty_q);
    inputs[23:12] = pose_words;
    inputs[24] = cfg_q.fx;
    inputs[25] = cfg_q.fy;
    inputs[26] = cfg_q.cx;
    inputs[27] = cfg_q.cy;
    for (int k = 0; k < 4; k++) begin
      inputs[28+k] = const_word(PIPE_COUNT, k);
    end
  end

  // Write ports
  for (genvar w = 0; w < 2; w++) begin : g_write
    assign wr_en[w] = word.wr_en[w] && (setup || valid_q[word.wr_stage[w]]);
    assign wr_data[w] = (word.wr_src[w] == 3'd4) ? inputs[word.wr_in[w]]
                      : bypass[word.wr_src[w][1:0]];
  end

  // Output capture and queue
  logic capture;
  logic retire;

  assign capture = word.out_en && valid_q[word.out_stage];
  assign retire = iteration_end && valid_q[STAGES-1];

  always_ff @(posedge clk) begin
    if (capture) begin
      queue_h_q[slot_of_stage_q[word.out_stage]][word.out_idx] <= bypass[word.out_src[1:0]];
    end
    if (retire) begin
      queue_tx_q[slot_of_stage_q[STAGES-1]] <= stage_tx_q[STAGES-1];
      queue_ty_q[slot_of_stage_q[STAGES-1]] <= ty_q;
      queue_first_q[slot_of_stage_q[STAGES-1]] <= stage_first_q[STAGES-1];
      queue_last_q[slot_of_stage_q[STAGES-1]] <= stage_last_q[STAGES-1];
    end
  end

  // Open row. Once the buffer takes a tile of a row, it takes every tile of
  // that row as it comes, because a row buffer fills only at a row end. A
  // tile then needs a slot only from its first capture until the cycle after
  // it retires, and tiles enter as the loop allows. Until the row is open,
  // every tile that enters holds a slot, and the queue limits them.
  logic [COUNT_BITS-1:0] old_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      old_count_q <= '0;
    end else if (setup_go) begin
      open_q <= 1'b0;
      old_count_q <= count_q - COUNT_BITS'(th_fire);
    end else begin
      if (th_ready && old_count_q == '0) begin
        open_q <= 1'b1;
      end
      if (th_fire && old_count_q != '0) begin
        old_count_q <= old_count_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_done_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      slot_of_stage_q <= '0;
    end else begin
      if (boundary) begin
        slot_of_stage_q <= {slot_of_stage_q[2:0], tail_q};
      end
      if (retire) begin
        queue_done_q[slot_of_stage_q[STAGES-1]] <= 1'b1;
      end
      if (enter) begin
        tail_q <= next_index(tail_q);
      end
      if (th_fire) begin
        queue_done_q[head_q] <= 1'b0;
        head_q <= next_index(head_q);
      end
      count_q <= count_q + $bits(count_q)'(enter) - $bits(count_q)'(th_fire);
    end
  end

  // queue head
  //
  // A one-entry queue still has a 1-bit head, so an index past the last
  // entry selects zero to keep the head defined.
  homography_t      head_h;
  logic [7:0]       head_tx;
  logic [7:0]       head_ty;
  logic             head_first;
  logic             head_last;
  logic             head_done;

  always_comb begin
    {head_h, head_tx, head_ty, head_first, head_last, head_done} = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (32'(head_q) == q) begin
        head_h = queue_h_q[q];
        head_tx = queue_tx_q[q];
        head_ty = queue_ty_q[q];
        head_first = queue_first_q[q];
        head_last = queue_last_q[q];
        head_done = queue_done_q[q];
      end
    end
  end

  assign th_valid = head_done;
  assign th.h = head_h;
  assign th.tx = head_tx;
  assign th.ty = head_ty;
  assign th.first_of_frame = head_first;
  assign th.last_of_row = head_last;
  assign th.wcfg = cfg_q.warp;

  assign busy = state_d != IDLE || valid_d != '0 || count_q != '0 || enter;

  // Tile rate: with a tile of the current row waiting and room in the queue,
  // a new tile must start within 64 cycles of the last one.
  logic [6:0] start_gap_q;
  logic       gap_armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_gap_q <= '0;
      gap_armed_q <= 1'b0;
    end else if (enter) begin
      start_gap_q <= '0;
      gap_armed_q <= 1'b1;
    end else if (!(mom_valid && !head_new_row && room)) begin
      gap_armed_q <= 1'b0;
    end else if (start_gap_q != 7'h7f) begin
      start_gap_q <= start_gap_q + 7'd1;
    end
  end

  // The buffer's ready may fall only after it takes the last tile of a row.
  logic ready_q;
  logic row_taken_q;

  always_ff @(posedge clk) begin
    ready_q <= th_ready;
    row_taken_q <= th_fire && th.last_of_row;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(gap_armed_q && start_gap_q >= 7'd64))
        else $error("no tile start for %0d cycles with a tile waiting", start_gap_q);
      assert (!setup_end || enter)
        else $error("row setup ends without its first tile");
      assert (!(ready_q && !th_ready && !row_taken_q))
        else $error("homography buffer ready fell within a row");
      assert (!(capture && queue_done_q[slot_of_stage_q[word.out_stage]]))
        else $error("capture into a queue slot that still holds a finished tile");
      assert (!(retire && queue_done_q[slot_of_stage_q[STAGES-1]]))
        else $error("tile retires into a queue slot that still holds a finished tile");
    end
  end

endmodule
