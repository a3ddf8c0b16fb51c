// Solve engine: turns each tile's moments into a homography under the row's
// pose. A microcoded schedule drives PIPE_COUNT multiply-add pipes and one
// reciprocal unit around a 32-entry register file, with two tiles or more in
// flight, and a row setup program forms the pose terms before each tile row.
// A tile whose slope reaches the limit, or whose slope numerators saturate, is
// marked, and its slope terms are skipped as for a singular tile. A homography
// entry that saturates as it is captured raises h_sat for STATUS.H_SAT.
module rpu_solve
  import rpu_pkg::*;
  import rpu_solve_ucode_pkg::*;
#(
  parameter int PIPE_COUNT = 2
) (
  input  logic        clk,
  input  logic        clk_enable,
  input  logic        free_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pose_valid,
  output logic        pose_ready,
  input  logic [31:0] pose_data,
  input  logic        pose_last,
  input  logic        pose_user,

  input  logic        mom_valid,
  output logic        mom_ready,
  input  moments_t    mom,
  input  logic        depth_wait,

  input  logic        snap_valid,
  input  frame_cfg_t  snap,
  output logic        snap_take,

  output logic        th_valid,
  input  logic        th_ready,
  output tile_h_t     th,

  output logic        pose_err,
  output logic        h_sat,
  output logic        pose_wake,
  output logic        pose_busy,
  output logic        active
);

  // Pose port
  logic              packet_valid;
  logic              packet_user;
  logic              packet_use;
  logic              packet_drop;
  logic [11:0][23:0] pose_words;

  rpu_pose_port u_pose (
    .clk(clk),
    .clk_enable(clk_enable),
    .free_clk(free_clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .wake(pose_wake),
    .busy(pose_busy)
  );

  // Sequencer
  ucode_word_t     word;
  logic            setup;
  logic [3:0]      stage_valid;
  logic [1:0]      wr_en;
  logic [1:0][23:0] wr_data;
  logic [3:0][23:0] bypass;
  logic            seq_busy;

  rpu_solve_seq #(.PIPE_COUNT(PIPE_COUNT)) u_seq (
    .clk(clk),
    .rst(rst),
    .mom_valid(mom_valid),
    .mom_ready(mom_ready),
    .mom(mom),
    .snap_valid(snap_valid),
    .snap(snap),
    .snap_take(snap_take),
    .packet_valid(packet_valid),
    .packet_user(packet_user),
    .packet_use(packet_use),
    .packet_drop(packet_drop),
    .pose_words(pose_words),
    .pose_err(pose_err),
    .th_valid(th_valid),
    .th_ready(th_ready),
    .th(th),
    .word(word),
    .setup(setup),
    .stage_valid(stage_valid),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .bypass(bypass),
    .busy(seq_busy)
  );

  // Register file
  logic [3:0][23:0] read_data;

  rpu_solve_regfile u_file (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(word.rd_en),
    .rd_addr(word.rd_addr),
    .rd_data(read_data),
    .wr_en(wr_en),
    .wr_addr(word.wr_addr),
    .wr_data(wr_data)
  );

  // Multiply-add pipes
  logic [3:0][4:0] exponent;
  logic [3:0]      zero_flag;
  logic [2:0]      pipe_busy;
  logic [2:0]      over_limit;
  logic [2:0]      saturated;
  logic            mark_q;

  for (genvar p = 0; p < 3; p++) begin : g_pipe
    if (p < PIPE_COUNT) begin : g_on
      rpu_solve_pipe u_pipe (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .issue(word.mac_en[p]),
        .a_sel(word.a_sel[p]),
        .b_sel(word.b_sel[p]),
        .c_sel(word.c_sel[p]),
        .neg(word.neg[p]),
        .shift(word.shift[p]),
        .dyn(word.dyn[p]),
        .pred(word.pred[p]),
        .slot(word.slot[p]),
        .read_data(read_data),
        .bypass(bypass),
        .exponent(exponent),
        .zero_flag(zero_flag),
        .mark(mark_q),
        .over_limit(over_limit[p]),
        .saturated(saturated[p]),
        .result(bypass[p]),
        .busy(pipe_busy[p])
      );
    end else begin : g_off
      assign bypass[p] = '0;
      assign pipe_busy[p] = 1'b0;
      assign over_limit[p] = 1'b0;
      assign saturated[p] = 1'b0;
    end
  end

  // Tile mark
  // The schedule clears it at a tile's first check, so it holds only that tile's
  // checks while the tile's slope terms issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_q <= 1'b0;
    end else if (word.lim_clr || word.lim_en != '0 || word.sat_en != '0) begin
      mark_q <= (mark_q & ~word.lim_clr) | (|(word.lim_en & over_limit))
              | (|(word.sat_en & saturated));
    end
  end

  // Homography saturation
  // These registers run on the free-running clock, as the spare flops that
  // take them do. While the engine's gate is shut its registers hold, so they
  // see the same values then. A pipe's overflow is registered beside its
  // result, and a capture from that pipe passes it on. The reciprocal (source
  // 3) never saturates. h_sat needs no reset: the reset clears the word.
  logic [2:0] result_saturated_q;
  logic [3:0] source_saturated;

  assign source_saturated = {1'b0, result_saturated_q};

  always_ff @(posedge free_clk) begin
    result_saturated_q <= saturated;
    h_sat <= word.out_en && stage_valid[word.out_stage] && source_saturated[word.out_src[1:0]];
  end

  // Reciprocal
  logic recip_busy;

  rpu_solve_recip u_recip (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue(word.rcp_en),
    .src(word.rcp_src),
    .slot(word.rcp_slot),
    .stage(word.rcp_stage),
    .setup(setup),
    .read_data(read_data),
    .bypass(bypass),
    .stage_valid(stage_valid),
    .result(bypass[3]),
    .exponent(exponent),
    .zero_flag(zero_flag),
    .busy(recip_busy)
  );

  // Work left for the branch clock
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= seq_busy | pose_busy | (|pipe_busy) | recip_busy;
    end
  end

endmodule
