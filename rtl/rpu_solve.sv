// Solve engine: turns each tile's moments into a homography under the row's
// pose. A microcoded schedule drives PIPE_COUNT multiply-add pipes and one
// reciprocal unit around a 32-entry register file, with two tiles or more in
// flight, and a row setup program forms the pose terms before each tile row.
module rpu_solve
  import rpu_pkg::*;
  import rpu_solve_ucode_pkg::*;
#(
  parameter int PIPE_COUNT = 2
) (
  input  logic        clk,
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
  output logic        active
);

  // Pose port
  logic              packet_valid;
  logic [8:0]        packet_row;
  logic [11:0][23:0] packet_words;
  logic              packet_release;
  logic              realign;
  logic [7:0]        realign_row;
  logic              pose_busy;

  rpu_pose_port u_pose (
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
    .packet_row(packet_row),
    .packet_words(packet_words),
    .packet_release(packet_release),
    .realign(realign),
    .realign_row(realign_row),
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
        .result(bypass[p]),
        .busy(pipe_busy[p])
      );
    end else begin : g_off
      assign bypass[p] = '0;
      assign pipe_busy[p] = 1'b0;
    end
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
