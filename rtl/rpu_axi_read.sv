// AXI4 read master for 32-byte block rows, two 16-byte beats a burst on ID 0.
// A burst waits in a next register until fewer than 20 bursts are in flight,
// then moves to the address pins. Read beats are taken from the pin registers
// one cycle after they arrive, and a beat with an error response is passed
// on as zero texels.
module rpu_axi_read #(
  parameter int MAX_BURSTS = 20
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [26:0]  burst_addr,

  output logic         beat_valid,
  output logic         beat_second,
  output logic [127:0] beat_data,

  output logic         tex_arvalid,
  input  logic         tex_arready,
  output logic [31:0]  tex_araddr,
  output logic [7:0]   tex_arlen,
  output logic [2:0]   tex_arsize,
  output logic [1:0]   tex_arburst,
  input  logic         tex_rvalid,
  output logic         tex_rready,
  input  logic [127:0] tex_rdata,
  input  logic [1:0]   tex_rresp,
  input  logic         tex_rlast,

  output logic         axi_err,
  output logic         reads_outstanding
);

  localparam int COUNT_BITS = $clog2(MAX_BURSTS + 1);

  // next burst
  logic        next_valid_q;
  logic [26:0] next_addr_q;

  // address pins
  logic        arvalid_q;
  logic [26:0] araddr_q;
  logic        accepted_q;
  logic        pin_free;
  logic        next_move;
  logic        slot_free;

  // read pins
  logic         rvalid_q;
  logic [127:0] rdata_q;
  logic         rerr_q;
  logic         rready_q;
  logic         second_q;
  logic         burst_done;

  // bursts the slave has taken and not finished, counted one cycle after
  // each handshake
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS:0]   occupied;

  assign burst_done  = rvalid_q & second_q;
  assign occupied    = {1'b0, count_q} + (COUNT_BITS + 1)'(accepted_q) +
                       (COUNT_BITS + 1)'(arvalid_q) - (COUNT_BITS + 1)'(burst_done);
  assign slot_free   = occupied < (COUNT_BITS + 1)'(MAX_BURSTS);
  assign next_move   = next_valid_q & slot_free;
  assign burst_ready = ~next_valid_q;

  // The address pins load whenever they are empty or the slave takes the
  // burst, so tex_arready reaches them through one gate. Whether the load
  // holds a burst is decided from registers alone.
  assign pin_free = ~arvalid_q | tex_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
      arvalid_q    <= 1'b0;
      accepted_q   <= 1'b0;
      count_q      <= '0;
    end else begin
      if (burst_valid & ~next_valid_q) begin
        next_valid_q <= 1'b1;
      end else if (pin_free & next_move) begin
        next_valid_q <= 1'b0;
      end
      if (pin_free) begin
        arvalid_q <= next_move;
      end
      accepted_q <= arvalid_q & tex_arready;
      count_q    <= count_q + COUNT_BITS'(accepted_q) - COUNT_BITS'(burst_done);
    end
  end

  always_ff @(posedge clk) begin
    if (burst_valid & ~next_valid_q) begin
      next_addr_q <= burst_addr;
    end
    if (pin_free) begin
      araddr_q <= next_addr_q;
    end
  end

  assign tex_arvalid = arvalid_q;
  assign tex_araddr  = {araddr_q, 5'b0};
  assign tex_arlen   = 8'd1;
  assign tex_arsize  = 3'd4;
  assign tex_arburst = 2'b01;

  // read beats
  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
      rvalid_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      rvalid_q <= tex_rvalid & rready_q;
      if (rvalid_q) begin
        second_q <= ~second_q;
      end
    end
  end

  logic rdata_gclk;

  rpu_clock_gate u_cg_rdata (
    .clk(clk), .enable(tex_rvalid | rst), .scan_en(scan_en), .gclk(rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata_q <= tex_rdata;
    rerr_q  <= tex_rresp[1];
  end

  // The core reset takes tex_rready low from the edge where it asserts,
  // because rready_q clears only one edge later.
  assign tex_rready  = rready_q & ~rst;
  assign beat_valid  = rvalid_q;
  assign beat_second = second_q;
  assign beat_data   = rerr_q ? '0 : rdata_q;

  // status
  logic axi_err_q;
  logic outstanding_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_err_q     <= 1'b0;
      outstanding_q <= 1'b0;
    end else begin
      axi_err_q     <= rvalid_q & rerr_q;
      outstanding_q <= next_valid_q | arvalid_q | accepted_q | (count_q != '0);
    end
  end

  assign axi_err           = axi_err_q;
  assign reads_outstanding = outstanding_q;

  // SLVERR and DECERR both set rresp[1], and rlast follows from the beat count
  logic unused_inputs;
  assign unused_inputs = tex_rresp[0] ^ tex_rlast;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (occupied <= (COUNT_BITS + 1)'(MAX_BURSTS))
        else $error("more than %0d texel bursts outstanding", MAX_BURSTS);
      assert (!(rvalid_q && count_q == '0 && !accepted_q))
        else $error("texel read beat with no burst outstanding");
    end
  end
`endif

endmodule
