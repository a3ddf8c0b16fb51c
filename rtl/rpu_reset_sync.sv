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

  // The scan bypass is built from kit cells. As plain logic, synthesis folds
  // it into one complex gate whose consensus term keeps the pin live with
  // scan_mode at 0, which hides the synchronizer from timing and crossing
  // checks.
  logic func_mode;
  logic pin_path;
  logic sync_path;
  logic rst_n;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(func_mode)
  );

  AND2x2_ASAP7_75t_R u_pin_gate (
    .A(scan_mode),
    .B(rst_n_pin),
    .Y(pin_path)
  );

  AND2x2_ASAP7_75t_R u_sync_gate (
    .A(func_mode),
    .B(stage_q[1]),
    .Y(sync_path)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A(pin_path),
    .B(sync_path),
    .Y(rst_n)
  );

  INVx1_ASAP7_75t_R u_out_inv (
    .A(rst_n),
    .Y(rst)
  );

endmodule
