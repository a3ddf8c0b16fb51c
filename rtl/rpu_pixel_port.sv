// Pixel queue, request credits and the pixel stream pins
//
// Every texel request takes a credit and an entry of the queue, which both return when
// its pixel leaves the queue, so the filter never stalls. An entry holds the request's
// flags from its issue on, its fractions until the taps arrive, and then the filtered
// pixel in the same bits. The pins are driven by an output register with a skid
// register behind it. Only those two see pix_tready, and the queue takes the skid
// register being empty as its registered ready.
module rpu_pixel_port #(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // requests and credits
  input  logic issue,
  input  logic [9:0] issue_fractions,
  input  logic [2:0] issue_flags,
  output logic credit,

  // fractions of the next taps, read ahead
  input  logic taps_valid,
  output logic [9:0] head_fractions,

  // filtered pixels
  input  logic in_valid,
  input  logic [29:0] in_pixel,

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
  //
  // The entry that a request takes has been popped, and the filter writes only entries
  // whose taps have arrived, so an issue and a filtered pixel never meet in one entry.
  entry_t queue [DEPTH];
  logic [PTR_BITS-1:0] issue_ptr;
  logic [PTR_BITS-1:0] taps_ptr;
  logic [PTR_BITS-1:0] taps_ptr_next;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0] queued;
  logic pop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic issue_here;
    logic write_here;
    logic flags_clk;
    logic high_clk;
    logic low_clk;

    assign issue_here = issue && issue_ptr == PTR_BITS'(e);
    assign write_here = in_valid && write_ptr == PTR_BITS'(e);

    rpu_clock_gate u_cg_flags (
      .clk(clk),
      .enable(rst | issue_here),
      .scan_en(scan_en),
      .gclk(flags_clk)
    );

    rpu_clock_gate u_cg_high (
      .clk(clk),
      .enable(rst | write_here),
      .scan_en(scan_en),
      .gclk(high_clk)
    );

    rpu_clock_gate u_cg_low (
      .clk(clk),
      .enable(rst | issue_here | write_here),
      .scan_en(scan_en),
      .gclk(low_clk)
    );

    logic [2:0] flags_q;
    logic [19:0] high_q;
    logic [9:0] low_q;

    always_ff @(posedge flags_clk) begin
      flags_q <= issue_flags;
    end

    always_ff @(posedge high_clk) begin
      high_q <= in_pixel[29:10];
    end

    always_ff @(posedge low_clk) begin
      low_q <= issue_here ? issue_fractions : in_pixel[9:0];
    end

    assign queue[e] = '{flags: flags_q, pixel: {high_q, low_q}};
  end

  always_comb begin
    taps_ptr_next = taps_ptr;
    if (taps_valid) begin
      taps_ptr_next = taps_ptr == PTR_BITS'(DEPTH - 1) ? '0 : taps_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ptr <= '0;
      taps_ptr <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      queued <= '0;
    end else begin
      if (issue) begin
        issue_ptr <= issue_ptr == PTR_BITS'(DEPTH - 1) ? '0 : issue_ptr + 1'b1;
      end
      taps_ptr <= taps_ptr_next;
      if (in_valid) begin
        write_ptr <= write_ptr == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_BITS'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      queued <= queued + (PTR_BITS+1)'(in_valid) - (PTR_BITS+1)'(pop);
    end
  end

  // fractions read ahead
  //
  // The head is a register, read ahead with the next taps pointer, so that the
  // filter's first stage sees no multiplexer. An issue to the entry being read ahead
  // is taken straight into the head. Indices past the last entry select zero, so the
  // head is defined for every pointer value.
  logic [9:0] fractions_ahead;

  always_comb begin
    fractions_ahead = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (taps_ptr_next == PTR_BITS'(e)) fractions_ahead = queue[e].pixel[9:0];
    end
  end

  always_ff @(posedge clk) begin
    head_fractions <= issue && issue_ptr == taps_ptr_next ? issue_fractions : fractions_ahead;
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
