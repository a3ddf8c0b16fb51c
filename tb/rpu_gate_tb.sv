`timescale 1ns/1ps
// Root clock gates of rpu, watched while the top testbench runs

package rpu_gate_watch_pkg;
  localparam int GATES = 4;
  localparam string NAMES [GATES] = '{"u_cg_acc", "u_cg_solve", "u_cg_fetch", "u_cg_warp"};

  int     found [GATES];
  logic   enable [GATES];
  longint edges [GATES];
endpackage

// Bound to every clock-gate cell. Only the four root gates report, found by
// their instance name, which stays the same in the RTL and in a flattened
// netlist.
module rpu_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);
  import rpu_gate_watch_pkg::*;

  int index = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int g = 0; g < GATES; g++) begin
      for (int i = 0; i + NAMES[g].len() + 6 <= path.len(); i++) begin
        if (path.substr(i, i + NAMES[g].len() + 5) == {NAMES[g], ".u_icg"} &&
            (i == 0 || path[i - 1] == "." || path[i - 1] == "\\")) begin
          index = g;
        end
      end
    end
    if (index >= 0) begin
      found[index]++;
    end
  end

  // ENA settles after the rising edge, so its value at the falling edge is
  // the one that the latch passes to the next rising edge.
  always @(negedge CLK) begin
    if (index >= 0) enable[index] = ENA;
  end

  always @(posedge GCLK) begin
    if (index >= 0) edges[index]++;
  end
endmodule

bind ICGx2_ASAP7_75t_R rpu_gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

module rpu_gate_tb;
  import rpu_gate_watch_pkg::*;

  localparam int ACC = 0;
  localparam int SOLVE = 1;
  localparam int FETCH = 2;
  localparam int WARP = 3;

  rpu_tb bench ();

  int     idle_cycles = 0;
  bit     idle_done = 0;
  longint idle_edges [GATES];
  int     quiet_checks = 0;
  int     reset_checks = 0;
  int     last_quiet = 0;

  initial begin
    #1;
    for (int g = 0; g < GATES; g++) begin
      if (found[g] != 1) begin
        bench.abort($sformatf("found %0d instances of the root gate %s", found[g], NAMES[g]));
      end
    end
  end

  function automatic void expect_closed(string when);
    for (int g = 0; g < GATES; g++) begin
      assert (enable[g] === 1'b0)
      else bench.fail($sformatf("%s open %s", NAMES[g], when));
    end
  endfunction

  always @(posedge bench.core_clk) begin
    // reset opens every gate
    if (bench.core_low_run >= 4) begin
      reset_checks++;
      for (int g = 0; g < GATES; g++) begin
        assert (enable[g] === 1'b1)
        else bench.fail($sformatf("%s closed in core reset", NAMES[g]));
      end
    end

    // a transfer at a port clocks the unit behind it
    if (bench.core_checks) begin
      if (bench.depth_tvalid && bench.depth_tready) begin
        assert (enable[ACC] === 1'b1) else bench.fail("u_cg_acc closed at an accepted depth beat");
      end
      if (bench.pose_valid && bench.pose_ready) begin
        assert (enable[SOLVE] === 1'b1) else bench.fail("u_cg_solve closed at an accepted pose word");
      end
      if ((bench.tex_arvalid && bench.tex_arready) || (bench.tex_rvalid && bench.tex_rready)) begin
        assert (enable[FETCH] === 1'b1) else bench.fail("u_cg_fetch closed at a texel transfer");
      end
      if (bench.pix_tvalid && bench.pix_tready) begin
        assert (enable[WARP] === 1'b1) else bench.fail("u_cg_warp closed at a pixel transfer");
      end
    end

    // closed once the unit is idle
    if (bench.quiet_count != last_quiet) begin
      last_quiet = bench.quiet_count;
      quiet_checks++;
      expect_closed("with the streams quiet and STATUS.BUSY at 0");
    end

    // and through the idle window
    if (bench.idle_watch) begin
      if (idle_cycles == 0) begin
        idle_edges = edges;
      end
      idle_cycles++;
      expect_closed("in the idle window");
    end
  end

  always @(negedge bench.idle_watch) begin
    idle_done = 1;
    for (int g = 0; g < GATES; g++) begin
      assert (edges[g] == idle_edges[g])
      else bench.fail($sformatf("%s gave %0d clock edges in the idle window", NAMES[g], edges[g] - idle_edges[g]));
    end
  end

  // A run that checked nothing fails.
  final begin
    if (quiet_checks == 0 || reset_checks == 0 || (bench.test == "workload" && !idle_done)) begin
      $error("root gates: %0d idle checks, %0d reset cycles, idle window %s", quiet_checks, reset_checks,
             idle_done ? "checked" : "not checked");
    end
  end
endmodule
