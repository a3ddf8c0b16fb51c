// Reset synchronizer: the pin is sampled on the domain's clock, so reset
// enters and leaves the domain on a clock edge and port handshakes never
// change between edges. In scan mode the pin drives the reset directly.
module rpu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_n_pin};
  end

  assign rst = scan_mode ? ~rst_n_pin : ~stage_q[1];

endmodule
