// Fill word queue of one texel bank, which drops the words of a replaced block
module rpu_fill_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [7:0]  push_addr,
  input  logic [63:0] push_data,
  input  logic        push_last,

  input  logic        kill_valid,
  input  logic [4:0]  kill_entry,

  output logic        head_valid,
  output logic [7:0]  head_addr,
  output logic [63:0] head_data,
  output logic        head_last,
  input  logic        head_write,

  output logic        full,
  output logic        busy
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][7:0]  slot_addr;
  logic [DEPTH-1:0][63:0] slot_data;
  logic [DEPTH-1:0]       slot_last;
  logic [DEPTH-1:0]       live_q;

  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic                  pop;
  logic                  head_present;

  logic head_live;
  logic full_q;

  always_comb begin
    head_live = 1'b0;
    head_addr = '0;
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == PTR_BITS'(i)) begin
        head_live = live_q[i];
        head_addr = slot_addr[i];
        head_data = slot_data[i];
        head_last = slot_last[i];
      end
    end
  end

  assign head_present = count_q != '0;
  assign head_valid   = head_present & head_live;

  // A dead word leaves without a bank cycle. The cache stalls the warp in any
  // cycle in which a word arrives at a full queue, so the head is written
  // then.
  assign pop = head_present & (head_write | ~head_live);

  assign count_next = count_q + COUNT_BITS'(push_valid) - COUNT_BITS'(pop);

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q  <= '0;
      write_ptr_q <= '0;
      count_q     <= '0;
      live_q      <= '0;
      full_q      <= 1'b0;
    end else begin
      count_q <= count_next;
      full_q  <= count_next == COUNT_BITS'(DEPTH);
      if (pop) begin
        read_ptr_q <= advance(read_ptr_q);
      end
      if (push_valid) begin
        write_ptr_q <= advance(write_ptr_q);
      end

      for (int i = 0; i < DEPTH; i++) begin
        if (kill_valid && slot_addr[i][7:3] == kill_entry) begin
          live_q[i] <= 1'b0;
        end
      end
      if (push_valid) begin
        live_q[write_ptr_q] <= 1'b1;
      end
    end
  end

  // word storage, one clock gate a slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_gclk;
    logic slot_load;

    assign slot_load = push_valid & (write_ptr_q == PTR_BITS'(i));

    rpu_clock_gate u_cg_slot (
      .clk(clk), .enable(slot_load | rst), .scan_en(scan_en), .gclk(slot_gclk)
    );

    logic [7:0]  slot_addr_q;
    logic [63:0] slot_data_q;
    logic        slot_last_q;

    always_ff @(posedge slot_gclk) begin
      slot_addr_q <= push_addr;
      slot_data_q <= push_data;
      slot_last_q <= push_last;
    end

    assign slot_addr[i] = slot_addr_q;
    assign slot_data[i] = slot_data_q;
    assign slot_last[i] = slot_last_q;
  end

  assign full = full_q;
  assign busy = head_present;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && count_q == COUNT_BITS'(DEPTH) && !pop))
        else $error("texel fill queue overflow");
    end
  end
`endif

endmodule
