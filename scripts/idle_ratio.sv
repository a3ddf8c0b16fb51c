// Workload on the final netlist, with activity marks at the edges of the two power windows
`timescale 1ns/1ps

module rpu_idle_ratio;

  import "DPI-C" function void activity_mark(input int index);

  rpu_tb bench ();

  // Scan is held off, as in functional mode.
  initial begin
    force bench.dut.scan_en = 1'b0;
    force bench.dut.scan_mode = 1'b0;
    force bench.dut.scan_in = '0;
  end

  // full-load window: end of the first tile row to the last pixel
  int pixels_expected;
  int pixels = 0;
  bit first_row_seen = 0;

  initial begin
    if (!$value$plusargs("pixels=%d", pixels_expected)) begin
      $fatal(1, "idle ratio: no +pixels= given");
    end
  end

  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n === 1'b1 && bench.pix_tvalid === 1'b1 && bench.pix_tready === 1'b1) begin
      pixels++;
      if (bench.pix_tlast === 1'b1 && !first_row_seen) begin
        first_row_seen = 1;
        activity_mark(0);
        $display("MARK full_start_ns %0.3f pixels %0d", $realtime, pixels);
      end
      if (pixels == pixels_expected) begin
        activity_mark(1);
        $display("MARK full_end_ns %0.3f pixels %0d", $realtime, pixels);
      end
    end
  end

  // idle window, as the bench keeps it
  initial begin
    @(posedge bench.idle_watch);
    activity_mark(2);
    $display("MARK idle_start_ns %0.3f pixels %0d", $realtime, pixels);
    @(negedge bench.idle_watch);
    activity_mark(3);
    $display("MARK idle_end_ns %0.3f pixels %0d", $realtime, pixels);
  end

endmodule
