`timescale 1ns/1ps
// The top testbench with the texel memory's round trip taken from +latency=N

module rpu_latency_tb;

  rpu_tb bench ();

  int     latency = -1;
  longint cycle = 0;
  longint address_cycles [$];
  longint fastest = -1;
  longint slowest = -1;
  int     bursts = 0;
  int     outstanding = 0;
  int     most_outstanding = 0;
  longint cycles_at_most = 0;

  // The workload writes 64 into the memory at time 0, so the run's value goes
  // in at the first core edge. The reset keeps the first burst 32 cycles away.
  initial begin
    if (!$value$plusargs("latency=%d", latency) || latency < 1) begin
      bench.abort("no +latency= of one cycle or more given");
    end
    @(posedge bench.core_clk);
    bench.u_mem.latency = latency;
    $display("texel memory latency %0d core cycles", latency);
  end

  // round trip at the ports
  always @(posedge bench.core_clk) begin
    cycle++;
    if (!bench.core_rst_n) begin
      address_cycles.delete();
      outstanding = 0;
    end else begin
      if (bench.tex_arvalid && bench.tex_arready) begin
        address_cycles.push_back(cycle);
        outstanding++;
        bursts++;
      end

      // The memory drives a first beat in the cycle after its due edge.
      if (bench.tex_rvalid && bench.tex_rready && !bench.tex_rlast && address_cycles.size() > 0) begin
        longint trip;
        trip = cycle - address_cycles.pop_front();
        assert (trip > latency)
        else bench.fail($sformatf("first beat %0d cycles after its address, latency %0d", trip, latency));
        if (fastest < 0 || trip < fastest) fastest = trip;
        if (trip > slowest) slowest = trip;
      end
      if (bench.tex_rvalid && bench.tex_rready && bench.tex_rlast) begin
        outstanding--;
      end

      if (outstanding > most_outstanding) begin
        most_outstanding = outstanding;
        cycles_at_most = 0;
      end
      if (outstanding == most_outstanding) begin
        cycles_at_most++;
      end
    end
  end

  // Judged when the workload's idle window opens, before the bench's verdict.
  // A fastest round trip other than the latency's means the setting did not act.
  always @(posedge bench.idle_watch) begin
    $display("texel round trip %0d to %0d cycles over %0d bursts, at most %0d outstanding for %0d cycles",
             fastest, slowest, bursts, most_outstanding, cycles_at_most);
    assert (fastest == latency + 1)
    else bench.fail($sformatf("fastest texel round trip %0d cycles, latency %0d", fastest, latency));
  end

endmodule
