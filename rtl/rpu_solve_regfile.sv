// Solve register file: 32 x 24 bits in standard-cell flops, four read ports and
// two write ports. Reads see the file before the cycle's writes.
module rpu_solve_regfile (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [3:0]            rd_en,
  input  logic [3:0][4:0]       rd_addr,
  output logic [3:0][23:0]      rd_data,

  input  logic [1:0]            wr_en,
  input  logic [1:0][4:0]       wr_addr,
  input  logic [1:0][23:0]      wr_data
);

  logic [31:0][23:0] entry_q;

  // Entries, each behind its own clock gate
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic hit0;
    logic hit1;
    logic entry_clk;
    logic [23:0] value_q;

    assign hit0 = wr_en[0] && wr_addr[0] == 5'(e);
    assign hit1 = wr_en[1] && wr_addr[1] == 5'(e);

    rpu_clock_gate u_gate (
      .clk(clk),
      .enable(hit0 | hit1 | rst),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= hit0 ? wr_data[0] : wr_data[1];
    end

    assign entry_q[e] = value_q;
  end

  // Read ports as one-hot AND terms and a balanced OR tree of five levels
  for (genvar p = 0; p < 4; p++) begin : g_read
    logic [31:0] select;
    logic [5:0][31:0][23:0] level;

    always_comb begin
      select = '0;
      select[rd_addr[p]] = rd_en[p];
    end

    always_comb begin
      level = '0;
      for (int e = 0; e < 32; e++) begin
        level[0][e] = entry_q[e] & {24{select[e]}};
      end
      for (int l = 1; l < 6; l++) begin
        for (int e = 0; e < (32 >> l); e++) begin
          level[l][e] = level[l-1][2*e] | level[l-1][2*e+1];
        end
      end
    end

    assign rd_data[p] = level[5][0];
  end

  // Write port conflict
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_en[0] && wr_en[1] && wr_addr[0] == wr_addr[1]))
        else $error("both write ports write register %0d", wr_addr[0]);
    end
  end

endmodule
