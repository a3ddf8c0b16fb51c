// Pixel queue, request credits and the pixel stream pins
//
// Every texel request takes a credit, which returns when its pixel leaves the queue,
// so the queue always has room for the filter's output and the filter never stalls.
// The pins are driven by an output register with a skid register behind it. Only
// those two see pix_tready, and the queue takes the skid register being empty as its
// registered ready.
module rpu_pixel_port #(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // credits
  input  logic issue,
  output logic credit,

  // filtered pixels
  input  logic in_valid,
  input  logic [29:0] in_pixel,
  input  logic [2:0] in_flags,

  // pixel stream
  output logic pix_tvalid,
  input  logic pix_tready,
  output logic [31:0] pix_tdata,
  output logic pix_tlast,
  output logic pix_tuser,
  output logic frame_done,

  output logic busy
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // flags: 0 first pixel of a frame, 1 last pixel of a tile row, 2 last pixel of a frame
  typedef struct packed {
    logic [2:0] flags;
    logic [29:0] pixel;
  } entry_t;

  // queue
  entry_t queue [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0] queued;
  logic pop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    rpu_clock_gate u_cg (
      .clk(clk),
      .enable(rst | (in_valid && write_ptr == PTR_BITS'(e))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    entry_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= '{flags: in_flags, pixel: in_pixel};
    end

    assign queue[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queued <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_BITS'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      queued <= queued + (PTR_BITS+1)'(in_valid) - (PTR_BITS+1)'(pop);
    end
  end

  // credits
  logic [PTR_BITS:0] owed;
  logic [PTR_BITS:0] owed_next;

  assign owed_next = owed + (PTR_BITS+1)'(issue) - (PTR_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= owed_next;
      credit <= owed_next < (PTR_BITS+1)'(DEPTH);
    end
  end

  // output and skid registers
  entry_t head;
  entry_t skid;
  entry_t out;
  logic skid_valid;
  logic out_load;

  // The pointer's width allows indices past the last entry. Those select
  // zero, so the head is defined for every pointer value.
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_ptr == PTR_BITS'(e)) head = queue[e];
    end
  end

  assign pop = queued != '0 && !skid_valid;
  assign out_load = !pix_tvalid || pix_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      out <= '0;
    end else if (out_load) begin
      pix_tvalid <= skid_valid || pop;
      skid_valid <= 1'b0;
      if (skid_valid) begin
        out <= skid;
      end else if (pop) begin
        out <= head;
      end
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !out_load) begin
      skid <= head;
    end
  end

  assign pix_tdata = {2'b00, out.pixel};
  assign pix_tuser = out.flags[0];
  assign pix_tlast = out.flags[1];

  // The first edge of a core reset still transfers the pixel on the pins, so
  // frame_done has no reset and reports that frame too. It is known from the
  // second reset edge on, once pix_tvalid is.
  always_ff @(posedge clk) begin
    frame_done <= pix_tvalid && pix_tready && out.flags[2];
  end

  assign busy = owed != '0 || pix_tvalid || skid_valid || frame_done;

endmodule
