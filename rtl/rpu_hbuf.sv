// The homography buffer holds two tile rows in six SRAMs, three to a row
// buffer, with a tile's 192 bits at address tx. The solve engine fills one buffer while the footprint stage
// reads the other, and a buffer is refilled only after the footprint stage
// releases it. Each buffer keeps a descriptor of its row, written with the
// row's last tile.
module rpu_hbuf
  import rpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  th_valid,
  output logic                  th_ready,
  input  tile_h_t               th,

  input  logic                  rd_req,
  input  logic                  rd_row,
  input  logic [7:0]            rd_tx,
  output logic                  rd_valid,
  output homography_t           rd_h,

  output logic [1:0]            row_valid,
  output logic [1:0][7:0]       row_last_tx,
  output logic [1:0][7:0]       row_ty,
  output logic [1:0]            row_first,
  output logic [1:0]            row_parity,
  output warp_cfg_t [1:0]       row_wcfg,
  input  logic [1:0]            row_release,

  output logic                  active
);

  // write side
  logic       write_row_q;
  logic       accept;
  logic       row_end;
  logic [1:0] full_q;
  logic       open_first_q;
  logic       frame_parity_q;

  assign th_ready = ~full_q[write_row_q];
  assign accept   = th_valid & th_ready;
  assign row_end  = accept & th.last_of_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row_q    <= 1'b0;
      full_q         <= 2'b00;
      open_first_q   <= 1'b0;
      frame_parity_q <= 1'b0;
    end else begin
      if (accept) begin
        open_first_q <= ~row_end & (open_first_q | th.first_of_frame);
        if (th.first_of_frame) begin
          frame_parity_q <= ~frame_parity_q;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (row_release[b]) begin
          full_q[b] <= 1'b0;
        end
      end
      if (row_end) begin
        full_q[write_row_q] <= 1'b1;
        write_row_q         <= ~write_row_q;
      end
    end
  end

  // row descriptors
  logic [1:0][7:0] last_tx_q;
  logic [1:0][7:0] ty_q;
  logic [1:0]      first_q;
  logic [1:0]      parity_q;
  warp_cfg_t [1:0] wcfg_q;

  always_ff @(posedge clk) begin
    if (row_end) begin
      last_tx_q[write_row_q] <= th.tx;
      ty_q[write_row_q]      <= th.ty;
      first_q[write_row_q]   <= open_first_q | th.first_of_frame;
      parity_q[write_row_q]  <= frame_parity_q ^ th.first_of_frame;
      wcfg_q[write_row_q]    <= th.wcfg;
    end
  end

  assign row_valid   = full_q;
  assign row_last_tx = last_tx_q;
  assign row_ty      = ty_q;
  assign row_first   = first_q;
  assign row_parity  = parity_q;
  assign row_wcfg    = wcfg_q;

  // SRAMs
  logic [191:0]    write_word;
  logic [5:0][63:0] ram_rdata;
  logic [1:0]      ram_ce;
  logic [1:0]      ram_we;
  logic [1:0][7:0] ram_addr;

  assign write_word = th.h;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_we[b]   = accept & (write_row_q == 1'(b));
      ram_ce[b]   = ram_we[b] | (rd_req & (rd_row == 1'(b)));
      ram_addr[b] = ram_we[b] ? th.tx : rd_tx;
    end
  end

  rpu_sram_256x64 u_ram0 (
    .clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]),
    .wdata(write_word[63:0]), .rdata(ram_rdata[0])
  );
  rpu_sram_256x64 u_ram1 (
    .clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]),
    .wdata(write_word[127:64]), .rdata(ram_rdata[1])
  );
  rpu_sram_256x64 u_ram2 (
    .clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]),
    .wdata(write_word[191:128]), .rdata(ram_rdata[2])
  );
  rpu_sram_256x64 u_ram3 (
    .clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]),
    .wdata(write_word[63:0]), .rdata(ram_rdata[3])
  );
  rpu_sram_256x64 u_ram4 (
    .clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]),
    .wdata(write_word[127:64]), .rdata(ram_rdata[4])
  );
  rpu_sram_256x64 u_ram5 (
    .clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]),
    .wdata(write_word[191:128]), .rdata(ram_rdata[5])
  );

  // read data register
  logic read_pending_q;
  logic read_row_q;
  logic read_valid_q;
  logic read_gclk;
  homography_t read_h_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      read_pending_q <= rd_req;
      read_valid_q   <= read_pending_q;
    end
    read_row_q <= rd_row;
  end

  // The row buffer select is the one gate between the SRAMs and this
  // register. The path has time to spare, and one register per SRAM would
  // add 192 flops.
  rpu_clock_gate u_cg_read (
    .clk(clk), .enable(read_pending_q | rst), .scan_en(scan_en), .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_h_q <= read_row_q ? {ram_rdata[5], ram_rdata[4], ram_rdata[3]}
                           : {ram_rdata[2], ram_rdata[1], ram_rdata[0]};
  end

  assign rd_valid = read_valid_q;
  assign rd_h     = read_h_q;

  // unit activity
  logic active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b1;
    end else begin
      active_q <= th_valid | (|full_q) | rd_req | read_pending_q;
    end
  end

  assign active = active_q;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && rd_req) begin
      assert (!(accept && write_row_q == rd_row))
        else $error("homography buffer read and written in the same row buffer");
      assert (full_q[rd_row])
        else $error("homography buffer read from a row buffer that holds no row");
    end
  end
`endif

endmodule
