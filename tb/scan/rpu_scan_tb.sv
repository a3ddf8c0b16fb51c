`timescale 1ns/1ps
// Scan shift through every chain of the final netlist
module rpu_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 4096;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         depth_tvalid = 1'b0;
  logic         depth_tready;
  logic [63:0]  depth_tdata = '0;
  logic         depth_tlast = 1'b0;
  logic         depth_tuser = 1'b0;
  logic         tex_arvalid;
  logic         tex_arready = 1'b0;
  logic [31:0]  tex_araddr;
  logic [7:0]   tex_arlen;
  logic [2:0]   tex_arsize;
  logic [1:0]   tex_arburst;
  logic         tex_rvalid = 1'b0;
  logic         tex_rready;
  logic [127:0] tex_rdata = '0;
  logic [1:0]   tex_rresp = '0;
  logic         tex_rlast = 1'b0;
  logic         pix_tvalid;
  logic         pix_tready = 1'b0;
  logic [31:0]  pix_tdata;
  logic         pix_tlast;
  logic         pix_tuser;
  logic         pose_valid = 1'b0;
  logic         pose_ready;
  logic [31:0]  pose_data = '0;
  logic         pose_last = 1'b0;
  logic         pose_user = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rpu dut (.*);

  // Both clocks share one 10 ns period and phase, so that every chain shifts on
  // the same edges.
  always #5 core_clk = ~core_clk;
  always #5 hclk = ~hclk;

  int length [CHAINS];
  bit invert [CHAINS];
  int margin = 100;
  bit pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];

  // Each chain gets its own 31-bit PRBS, so that a bit that strays into another
  // chain can't match.
  function automatic void fill_pattern(int chain);
    logic [30:0] state = 31'h1234567 + 31'h0F0F1 * (chain + 1);
    for (int shift = 0; shift < MAX_SHIFTS; shift++) begin
      pattern[chain][shift] = state[30];
      state = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  int shifts;
  int first_known;
  int errors;
  int checked;
  int first_error;
  int failed_chains = 0;

  initial begin
    // expected chains
    void'($value$plusargs("margin=%d", margin));
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: no +length%0d or +invert%0d given", chain, chain);
      end
      fill_pattern(chain);
      if (length[chain] + margin > shifts) shifts = length[chain] + margin;
    end
    if (shifts > MAX_SHIFTS) $fatal(1, "scan shift: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);

    // shift
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        if (shift < MAX_SHIFTS) scan_in[chain] = pattern[chain][shift];
      end
    end

    // After k edges a chain of length L shows the bit that went in at edge k - L,
    // and the X that the flops started with before that.
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known = -1;
      errors = 0;
      first_error = -1;
      for (int shift = 1; shift <= shifts; shift++) begin
        if (first_known < 0 && !$isunknown(observed[chain][shift])) first_known = shift;
        if (shift >= length[chain] &&
            observed[chain][shift] !== (pattern[chain][shift - length[chain]] ^ invert[chain])) begin
          errors++;
          if (first_error < 0) first_error = shift;
        end
      end
      checked = shifts - length[chain] + 1;
      if (errors == 0 && first_known == length[chain]) begin
        $display("scan chain %0d: length %0d, inverted %0d, first known output after %0d shifts, %0d bits match: pass",
                 chain, length[chain], invert[chain], first_known, checked);
      end else begin
        failed_chains++;
        $display("scan chain %0d: length %0d, inverted %0d, first known output after %0d shifts, %0d of %0d bits wrong from shift %0d: FAIL",
                 chain, length[chain], invert[chain], first_known, errors, checked, first_error);
      end
    end

    if (failed_chains == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
