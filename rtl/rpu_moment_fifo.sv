// Tile moments waiting for the solve engine
module rpu_moment_fifo
  import rpu_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  logic     scan_en,

  input  logic     push,
  input  moments_t push_data,
  output logic     full,
  output logic     empty,

  output logic     mom_valid,
  input  logic     mom_ready,
  output moments_t mom
);

  localparam int DEPTH = MOMENT_FIFO_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr_q, read_ptr_q;
  logic [PTR_BITS:0] count_q;
  moments_t entry [DEPTH];

  logic pop;

  assign full = count_q == (PTR_BITS + 1)'(DEPTH);
  assign empty = count_q == '0;
  assign mom_valid = !empty;
  assign mom = entry[read_ptr_q];
  assign pop = mom_valid && mom_ready;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) write_ptr_q <= write_ptr_q + 1'b1;
      if (pop) read_ptr_q <= read_ptr_q + 1'b1;
      count_q <= count_q + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
    end
  end

  // entries, each on its own write clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    moments_t entry_q;

    rpu_clock_gate u_cg (
      .clk(clk),
      .enable((push && write_ptr_q == PTR_BITS'(i)) || rst),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[i] = entry_q;
  end

endmodule
