// The texel cache holds 32 blocks of 8 x 8 texels in four single-port banks,
// direct mapped on {by[1:0], bx[2:0]} and filled over AXI4 a block row a
// burst.
// A warp request stalls after a registered tag check until every block of
// its footprint is valid, and a missing block is fetched at once into its
// entry, pinned or not. Prefetches pin their entries for the requesting tile
// and never replace a pinned entry, and a prefetch still waiting when its
// tile's slot is unpinned is dropped. Fill words wait in per-bank queues for
// cycles the warp leaves free.
module rpu_texel_cache
  import rpu_pkg::*;
#(
  parameter int SLOTS = 6,
  parameter int FILL_DEPTH = 2,
  parameter int JOB_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     tex_req_valid,
  output logic                     tex_req_ready,
  input  texel_req_t               tex_req,
  output logic                     tex_rsp_valid,
  output texel_quad_t              tex_rsp,

  input  logic                     pf_valid,
  output logic                     pf_ready,
  input  logic [7:0]               pf_bx,
  input  logic [7:0]               pf_by,
  input  logic                     pf_parity,
  input  logic [$clog2(SLOTS)-1:0] pf_slot,
  input  logic                     unpin_valid,
  input  logic [$clog2(SLOTS)-1:0] unpin_slot,

  input  logic                     src_valid,
  input  logic                     src_parity,
  input  logic [26:0]              src_base,
  input  logic [10:0]              src_stride,
  output logic [1:0]               parity_busy,

  output logic                     tex_arvalid,
  input  logic                     tex_arready,
  output logic [31:0]              tex_araddr,
  output logic [7:0]               tex_arlen,
  output logic [2:0]               tex_arsize,
  output logic [1:0]               tex_arburst,
  input  logic                     tex_rvalid,
  output logic                     tex_rready,
  input  logic [127:0]             tex_rdata,
  input  logic [1:0]               tex_rresp,
  input  logic                     tex_rlast,

  output logic                     axi_err,
  output logic                     reads_outstanding,
  output logic                     active
);

  localparam int ENTRIES = 32;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int JOB_BITS = $clog2(JOB_DEPTH);
  // block records, a power of two so that their pointers wrap
  localparam int RECORDS = 4;
  localparam int RECORD_BITS = $clog2(RECORDS);

  // Tag {parity, by[7:2], bx[7:3]} of entry {by[1:0], bx[2:0]}. Texel (x, y)
  // is in bank {y[0], x[1]} at word {by[1:0], bx[2:0], y[2:1], x[2]}.
  typedef logic [11:0] tag_t;

  // entry state
  tag_t [ENTRIES-1:0]       tag_q;
  logic [ENTRIES-1:0]       live_q;
  logic [ENTRIES-1:0][3:0]  done_q;
  logic [ENTRIES-1:0]       need_q;
  logic [ENTRIES-1:0]       urgent_q;
  logic [SLOTS-1:0][ENTRIES-1:0] pin_q;
  logic [ENTRIES-1:0]       pinned;
  logic [ENTRIES-1:0]       hold_mask;

  // one entry is replaced a cycle, by the warp's demand or by a prefetch
  logic       assign_valid;
  logic       assign_demand;
  logic [4:0] assign_entry;
  tag_t       assign_tag;

  // frame sources, one set a parity
  logic [1:0][26:0] base_q;
  logic [1:0][10:0] stride_q;

  // A new frame's source is registered before it clears the old frame's
  // entries, because the clear reaches every entry.
  logic        src_valid_q;
  logic        src_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid_q <= 1'b0;
    end else begin
      src_valid_q <= src_valid;
    end
    src_parity_q <= src_parity;
    if (src_valid) begin
      base_q[src_parity]   <= src_base;
      stride_q[src_parity] <= src_stride;
    end
  end

  //--------------------------------------------------------------------------
  // demand path
  //--------------------------------------------------------------------------

  logic       s1_valid_q;
  texel_req_t s1_req_q;
  logic       s2_valid_q;
  texel_req_t s2_req_q;
  logic [3:0] s2_hit_q;
  logic [3:0] s2_match_q;
  logic       s2_stall;
  logic       s2_hold;
  logic       s2_fire;
  logic       fill_stall;

  assign s2_stall      = ~(&s2_hit_q) | fill_stall;
  assign s2_hold       = s2_valid_q & s2_stall;
  assign s2_fire       = s2_valid_q & ~s2_stall;
  assign tex_req_ready = ~s2_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else if (!s2_hold) begin
      s1_valid_q <= tex_req_valid;
    end
    if (!s2_hold && tex_req_valid) begin
      s1_req_q <= tex_req;
    end
  end

  // Tag check, on the held request while the second stage stalls. Every
  // entry compares its tag with the block that a tap of this footprint
  // would put there, and each tap then picks its entry's result. Prefetches
  // leave the entries of both stages alone, and a demand replacement is
  // followed by a cycle without one, so the check needs no forwarding.
  texel_req_t check_req;
  logic [4:0]  check_bx_hi [2];
  logic [5:0]  check_by_hi [2];
  logic [2:0]  check_column [2];
  logic [1:0]  check_row [2];
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_hit;
  logic [3:0]  tap_match;
  logic [3:0]  tap_hit;

  assign check_req = s2_hold ? s2_req_q : s1_req_q;

  always_comb begin
    check_bx_hi[0]  = check_req.x0[10:6];
    check_bx_hi[1]  = check_req.x1[10:6];
    check_by_hi[0]  = check_req.y0[10:5];
    check_by_hi[1]  = check_req.y1[10:5];
    check_column[0] = check_req.x0[5:3];
    check_column[1] = check_req.x1[5:3];
    check_row[0]    = check_req.y0[4:3];
    check_row[1]    = check_req.y1[4:3];

    for (int e = 0; e < ENTRIES; e++) begin
      tag_t expected;
      expected = {check_req.frame_parity,
                  (e[4:3] == check_row[0]) ? check_by_hi[0] : check_by_hi[1],
                  (e[2:0] == check_column[0]) ? check_bx_hi[0] : check_bx_hi[1]};
      entry_match[e] = live_q[e] & (tag_q[e] == expected);
      entry_hit[e]   = entry_match[e] & (&done_q[e]);
    end

    for (int k = 0; k < 4; k++) begin
      logic [4:0] entry;
      entry        = {check_row[k / 2], check_column[k % 2]};
      tap_match[k] = entry_match[entry];
      tap_hit[k]   = entry_hit[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else if (!s2_hold) begin
      s2_valid_q <= s1_valid_q;
    end
    s2_req_q   <= check_req;
    s2_hit_q   <= tap_hit;
    s2_match_q <= tap_match;
  end

  // second stage taps, tap k at (x[k % 2], y[k / 2])
  logic [3:0][10:0] tap_x;
  logic [3:0][10:0] tap_y;
  logic [3:0][4:0]  s2_entry;
  tag_t [3:0]       s2_tag;
  logic [3:0][2:0]  s2_select;
  logic [3:0]       s2_bank_need;
  logic [3:0][7:0]  s2_bank_addr;

  always_comb begin
    s2_bank_need = '0;
    s2_bank_addr = '0;
    for (int k = 3; k >= 0; k--) begin
      tap_x[k]     = k[0] ? s2_req_q.x1 : s2_req_q.x0;
      tap_y[k]     = k[1] ? s2_req_q.y1 : s2_req_q.y0;
      s2_entry[k]  = {tap_y[k][4:3], tap_x[k][5:3]};
      s2_tag[k]    = {s2_req_q.frame_parity, tap_y[k][10:5], tap_x[k][10:6]};
      s2_select[k] = {tap_y[k][0], tap_x[k][1], tap_x[k][0]};
      s2_bank_need[s2_select[k][2:1]] = 1'b1;
      s2_bank_addr[s2_select[k][2:1]] = {tap_y[k][4:3], tap_x[k][5:3], tap_y[k][2:1], tap_x[k][2]};
    end
  end

  // Missing blocks of the held request replace their entries one a cycle,
  // pinned or not. The four blocks of a footprint never share an entry.
  logic       demand_assign;
  logic       demand_assign_q;
  logic [1:0] demand_tap;
  logic [ENTRIES-1:0] demand_raise;

  always_ff @(posedge clk) begin
    if (rst) begin
      demand_assign_q <= 1'b0;
    end else begin
      demand_assign_q <= demand_assign;
    end
  end

  always_comb begin
    demand_assign = 1'b0;
    demand_tap    = '0;
    for (int k = 3; k >= 0; k--) begin
      if (s2_valid_q && !s2_match_q[k] && !demand_assign_q) begin
        demand_assign = 1'b1;
        demand_tap    = 2'(k);
      end
    end

    demand_raise = '0;
    for (int k = 0; k < 4; k++) begin
      if (s2_valid_q && s2_match_q[k] && !s2_hit_q[k]) begin
        demand_raise[s2_entry[k]] = 1'b1;
      end
    end

    hold_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (s1_valid_q) begin
        hold_mask[{(k[1] ? s1_req_q.y1[4:3] : s1_req_q.y0[4:3]),
                   (k[0] ? s1_req_q.x1[5:3] : s1_req_q.x0[5:3])}] = 1'b1;
      end
      if (s2_valid_q) begin
        hold_mask[s2_entry[k]] = 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // prefetch path
  //--------------------------------------------------------------------------

  logic                 pf_valid_q;
  logic [7:0]           pf_bx_q;
  logic [7:0]           pf_by_q;
  logic                 pf_parity_q;
  logic [SLOT_BITS-1:0] pf_slot_q;
  logic [4:0]           pf_entry;
  tag_t                 pf_tag;
  logic                 pf_match;
  logic                 pf_assign;
  logic                 pf_done;
  logic                 pf_drop;
  logic                 job_full;

  assign pf_ready = ~pf_valid_q;
  assign pf_entry = {pf_by_q[1:0], pf_bx_q[2:0]};
  assign pf_tag   = {pf_parity_q, pf_by_q[7:2], pf_bx_q[7:3]};
  assign pf_match = live_q[pf_entry] & (tag_q[pf_entry] == pf_tag);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pinned[e] = hold_mask[e];
      for (int s = 0; s < SLOTS; s++) begin
        pinned[e] = pinned[e] | pin_q[s][e];
      end
    end
  end

  // A block pinned by an older tile waits for that tile to finish. A tile's
  // own box never holds two blocks of one entry, because the footprint stage
  // cuts it to the conflict-free window.
  always_comb begin
    pf_assign = 1'b0;
    pf_done   = 1'b0;
    if (pf_valid_q && !(demand_assign && s2_entry[demand_tap] == pf_entry)) begin
      if (pf_match) begin
        pf_done = 1'b1;
      end else if (!pinned[pf_entry] && !demand_assign && !job_full) begin
        pf_assign = 1'b1;
        pf_done   = 1'b1;
      end
    end
  end

  // The footprint stage hands a tile to the warp once its last request is
  // taken, so the tile can leave while that request waits. The request then
  // goes without a pin, which nothing would clear.
  assign pf_drop = pf_valid_q & unpin_valid & (unpin_slot == pf_slot_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid_q <= 1'b0;
    end else if (pf_ready) begin
      pf_valid_q <= pf_valid;
    end else if (pf_done || pf_drop) begin
      pf_valid_q <= 1'b0;
    end
    if (pf_ready) begin
      pf_bx_q     <= pf_bx;
      pf_by_q     <= pf_by;
      pf_parity_q <= pf_parity;
      pf_slot_q   <= pf_slot;
    end
  end

  always_comb begin
    assign_valid  = demand_assign | pf_assign;
    assign_demand = demand_assign;
    assign_entry  = demand_assign ? s2_entry[demand_tap] : pf_entry;
    assign_tag    = demand_assign ? s2_tag[demand_tap] : pf_tag;
  end

  //--------------------------------------------------------------------------
  // fetch jobs, demand entries ahead of prefetches
  //--------------------------------------------------------------------------

  logic [JOB_DEPTH-1:0][4:0] job_q;
  logic [JOB_BITS-1:0]       job_read_q;
  logic [JOB_BITS-1:0]       job_write_q;
  logic [JOB_BITS:0]         job_count_q;
  logic                      job_pop;
  logic [4:0]                job_head;

  assign job_full = job_count_q == (JOB_BITS + 1)'(JOB_DEPTH);
  assign job_head = job_q[job_read_q];

  logic       start_valid_q;
  logic [4:0] start_entry_q;
  logic [7:0] start_bx_q;
  logic [7:0] start_by_q;
  logic       start_parity_q;
  logic       start_free;

  logic        current_valid_q;
  logic [4:0]  current_entry_q;
  logic [2:0]  current_row_q;
  logic [26:0] current_addr_q;
  logic [10:0] current_stride_q;
  logic        current_kill;
  logic        current_last;

  logic       pick_valid;
  logic [4:0] pick_entry;
  logic       pick_urgent;
  logic [ENTRIES-1:0] urgent_ready;

  assign urgent_ready = urgent_q & need_q;

  always_comb begin
    pick_urgent = 1'b0;
    pick_entry  = job_head;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (urgent_ready[e]) begin
        pick_urgent = 1'b1;
        pick_entry  = 5'(e);
      end
    end

    pick_valid = 1'b0;
    job_pop    = 1'b0;
    if (start_free) begin
      if (pick_urgent) begin
        pick_valid = !(assign_valid && assign_entry == pick_entry);
      end else if (job_count_q != '0 && !(assign_valid && assign_entry == job_head)) begin
        pick_valid = need_q[job_head];
        job_pop    = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_read_q  <= '0;
      job_write_q <= '0;
      job_count_q <= '0;
    end else begin
      if (pf_assign) begin
        job_write_q <= job_write_q + 1'b1;
      end
      if (job_pop) begin
        job_read_q <= job_read_q + 1'b1;
      end
      job_count_q <= job_count_q + (JOB_BITS + 1)'(pf_assign) - (JOB_BITS + 1)'(job_pop);
    end
    if (pf_assign) begin
      job_q[job_write_q] <= pf_entry;
    end
  end

  // The start takes two steps, the picked entry's block coordinates and then
  // the product and sum that give its first row's address.
  logic        offset_valid_q;
  logic [4:0]  offset_entry_q;
  logic [21:0] offset_q;
  logic [26:0] offset_base_q;
  logic [10:0] offset_stride_q;
  logic        offset_take;
  logic        offset_kill;
  logic        start_kill;
  logic        start_move;

  assign start_kill  = assign_valid & (assign_entry == start_entry_q);
  assign offset_kill = assign_valid & (assign_entry == offset_entry_q);
  assign offset_take = offset_valid_q & ~offset_kill & (~current_valid_q | current_last);
  assign start_move  = start_valid_q & ~start_kill & (~offset_valid_q | offset_take);
  assign start_free  = ~start_valid_q | start_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid_q  <= 1'b0;
      offset_valid_q <= 1'b0;
    end else begin
      if (pick_valid) begin
        start_valid_q <= 1'b1;
      end else if (start_move || start_kill) begin
        start_valid_q <= 1'b0;
      end
      if (start_move) begin
        offset_valid_q <= 1'b1;
      end else if (offset_take || offset_kill) begin
        offset_valid_q <= 1'b0;
      end
    end

    if (pick_valid) begin
      start_entry_q  <= pick_entry;
      start_bx_q     <= {tag_q[pick_entry][4:0], pick_entry[2:0]};
      start_by_q     <= {tag_q[pick_entry][10:5], pick_entry[4:3]};
      start_parity_q <= tag_q[pick_entry][11];
    end
    if (start_move) begin
      offset_entry_q  <= start_entry_q;
      offset_q        <= {start_by_q, 3'b000} * stride_q[start_parity_q];
      offset_base_q   <= base_q[start_parity_q] + 27'(start_bx_q);
      offset_stride_q <= stride_q[start_parity_q];
    end
  end

  // eight bursts a block, rows in order
  logic burst_valid;
  logic burst_ready;
  logic burst_fire;
  logic record_full;

  assign current_kill = assign_valid & (assign_entry == current_entry_q);
  assign burst_valid  = current_valid_q & ~current_kill & ~(record_full & current_row_q == 3'd0);
  assign burst_fire   = burst_valid & burst_ready;
  assign current_last = burst_fire & (current_row_q == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
    end else if (offset_take) begin
      current_valid_q <= 1'b1;
    end else if (current_last || current_kill) begin
      current_valid_q <= 1'b0;
    end

    if (offset_take) begin
      current_entry_q  <= offset_entry_q;
      current_row_q    <= '0;
      current_addr_q   <= offset_base_q + 27'(offset_q);
      current_stride_q <= offset_stride_q;
    end else if (burst_fire) begin
      current_row_q  <= current_row_q + 1'b1;
      current_addr_q <= current_addr_q + 27'(current_stride_q);
    end
  end

  // entry state updates
  always_ff @(posedge clk) begin
    if (rst) begin
      live_q   <= '0;
      need_q   <= '0;
      urgent_q <= '0;
      pin_q    <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (src_valid_q && tag_q[e][11] == src_parity_q) begin
          live_q[e]   <= 1'b0;
          need_q[e]   <= 1'b0;
          urgent_q[e] <= 1'b0;
        end
        if (demand_raise[e]) begin
          urgent_q[e] <= 1'b1;
        end
      end

      if (pick_valid) begin
        need_q[pick_entry]   <= 1'b0;
        urgent_q[pick_entry] <= 1'b0;
      end

      if (unpin_valid) begin
        pin_q[unpin_slot] <= '0;
      end
      if (pf_done && !pf_drop) begin
        pin_q[pf_slot_q][pf_entry] <= 1'b1;
      end

      if (assign_valid) begin
        live_q[assign_entry]   <= 1'b1;
        need_q[assign_entry]   <= 1'b1;
        urgent_q[assign_entry] <= assign_demand;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_tag
    logic tag_gclk;
    tag_t entry_tag_q;

    rpu_clock_gate u_cg_tag (
      .clk(clk), .enable((assign_valid & (assign_entry == 5'(e))) | rst), .scan_en(scan_en),
      .gclk(tag_gclk)
    );

    always_ff @(posedge tag_gclk) begin
      entry_tag_q <= assign_tag;
    end

    assign tag_q[e] = entry_tag_q;
  end

  //--------------------------------------------------------------------------
  // AXI read master and burst records
  //--------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_second;
  logic [127:0] beat_data;

  rpu_axi_read u_axi (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .burst_valid(burst_valid), .burst_ready(burst_ready), .burst_addr(current_addr_q),
    .beat_valid(beat_valid), .beat_second(beat_second), .beat_data(beat_data),
    .tex_arvalid(tex_arvalid), .tex_arready(tex_arready), .tex_araddr(tex_araddr),
    .tex_arlen(tex_arlen), .tex_arsize(tex_arsize), .tex_arburst(tex_arburst),
    .tex_rvalid(tex_rvalid), .tex_rready(tex_rready), .tex_rdata(tex_rdata),
    .tex_rresp(tex_rresp), .tex_rlast(tex_rlast),
    .axi_err(axi_err), .reads_outstanding(reads_outstanding)
  );

  // One record a block, in issue order, opened by the block's first burst
  // and closed by its last or by the replacement of its entry. The head
  // counts the bursts of its block that have returned. The newest burst of a
  // block is still outstanding whenever the block does not issue, so a
  // closed head leaves with the return of its last burst. Replacing an entry
  // marks its records dead, and their beats are dropped.
  logic [RECORDS-1:0][4:0] record_entry_q;
  logic [RECORDS-1:0][2:0] record_last_row_q;
  logic [RECORDS-1:0]      record_live_q;
  logic [RECORDS-1:0]      record_closed_q;
  logic [RECORD_BITS-1:0]  record_read_q;
  logic [RECORD_BITS-1:0]  record_write_q;
  logic [RECORD_BITS-1:0]  record_tail;
  logic [RECORD_BITS:0]    record_count_q;
  logic [2:0]              head_row_q;
  logic                    record_open;
  logic                    record_close;
  logic                    record_pop;
  logic                    burst_returned;

  logic [4:0] beat_entry;
  logic [2:0] beat_row;
  logic       record_head_live;
  logic       record_head_closed;
  logic [2:0] record_head_last_row;

  always_comb begin
    beat_entry           = '0;
    record_head_live     = 1'b0;
    record_head_closed   = 1'b0;
    record_head_last_row = '0;
    for (int i = 0; i < RECORDS; i++) begin
      if (record_read_q == RECORD_BITS'(i)) begin
        beat_entry           = record_entry_q[i];
        record_head_live     = record_live_q[i];
        record_head_closed   = record_closed_q[i];
        record_head_last_row = record_last_row_q[i];
      end
    end
  end

  assign beat_row       = head_row_q;
  assign record_full    = record_count_q == (RECORD_BITS + 1)'(RECORDS);
  assign record_tail    = record_write_q - 1'b1;
  assign record_open    = burst_fire & (current_row_q == 3'd0);
  assign record_close   = current_last | (current_kill & current_valid_q & (current_row_q != 3'd0));
  assign burst_returned = beat_valid & beat_second;

  assign record_pop = burst_returned & record_head_closed & (head_row_q == record_head_last_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_read_q   <= '0;
      record_write_q  <= '0;
      record_count_q  <= '0;
      record_live_q   <= '0;
      record_closed_q <= '0;
      head_row_q      <= '0;
    end else begin
      if (record_open) begin
        record_write_q <= record_write_q + 1'b1;
      end
      if (record_pop) begin
        record_read_q <= record_read_q + 1'b1;
      end
      record_count_q <= record_count_q + (RECORD_BITS + 1)'(record_open) -
                        (RECORD_BITS + 1)'(record_pop);

      if (record_pop) begin
        head_row_q <= '0;
      end else if (burst_returned) begin
        head_row_q <= head_row_q + 1'b1;
      end

      for (int i = 0; i < RECORDS; i++) begin
        if (assign_valid && record_entry_q[i] == assign_entry) begin
          record_live_q[i] <= 1'b0;
        end
      end
      if (record_open) begin
        record_live_q[record_write_q]   <= 1'b1;
        record_closed_q[record_write_q] <= 1'b0;
      end
      if (record_close) begin
        record_closed_q[record_tail] <= 1'b1;
      end
    end
    if (record_open) begin
      record_entry_q[record_write_q] <= current_entry_q;
    end
    if (burst_fire) begin
      record_last_row_q[record_open ? record_write_q : record_tail] <= current_row_q;
    end
  end

  // Beat b of block row y carries word {y[2:1], b} of the entry for banks
  // {y[0], 0} and {y[0], 1}.
  logic       beat_live;
  logic [3:0] push_valid;
  logic [7:0] push_addr;
  logic       push_last;
  logic [3:0][63:0] push_data;

  assign beat_live = beat_valid & record_head_live & ~(assign_valid & assign_entry == beat_entry);
  assign push_addr  = {beat_entry, beat_row[2:1], beat_second};
  assign push_last  = (beat_row[2:1] == 2'b11) & beat_second;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      push_valid[b] = beat_live & (beat_row[0] == b[1]);
      push_data[b]  = b[0] ? beat_data[127:64] : beat_data[63:0];
    end
  end

  //--------------------------------------------------------------------------
  // banks
  //--------------------------------------------------------------------------

  logic [3:0]       queue_valid;
  logic [3:0][7:0]  queue_addr;
  logic [3:0][63:0] queue_data;
  logic [3:0]       queue_last;
  logic [3:0]       queue_full;
  logic [3:0]       queue_busy;
  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [3:0]       bank_ce;
  logic [3:0][7:0]  bank_addr_in;
  logic [3:0][63:0] bank_rdata;
  logic [3:0][7:0]  last_addr_q;
  logic [3:0]       last_valid_q;
  logic [3:0]       read_issued_q;

  // A beat writes the two banks of its row's pair. Where either queue is
  // full, the warp waits for the cycle, so that the queue writes its head.
  // Both terms are registers, because the stall reaches the tag check.
  assign fill_stall = beat_valid & (beat_row[0] ? (queue_full[2] | queue_full[3])
                                                : (queue_full[0] | queue_full[1]));

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rpu_fill_queue #(.DEPTH(FILL_DEPTH)) u_queue (
      .clk(clk), .rst(rst), .scan_en(scan_en),
      .push_valid(push_valid[b]), .push_addr(push_addr), .push_data(push_data[b]),
      .push_last(push_last),
      .kill_valid(assign_valid), .kill_entry(assign_entry),
      .head_valid(queue_valid[b]), .head_addr(queue_addr[b]), .head_data(queue_data[b]),
      .head_last(queue_last[b]), .head_write(bank_write[b]),
      .full(queue_full[b]), .busy(queue_busy[b])
    );

    // the last word read stays in the output register and is used again
    assign bank_read[b]    = s2_fire & s2_bank_need[b] &
                             ~(last_valid_q[b] & (last_addr_q[b] == s2_bank_addr[b]));
    assign bank_write[b]   = queue_valid[b] & ~bank_read[b];
    assign bank_ce[b]      = bank_read[b] | bank_write[b];
    assign bank_addr_in[b] = bank_read[b] ? s2_bank_addr[b] : queue_addr[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        last_valid_q[b]  <= 1'b0;
        read_issued_q[b] <= 1'b0;
      end else begin
        read_issued_q[b] <= bank_read[b];
        if (bank_read[b]) begin
          last_valid_q[b] <= 1'b1;
        end else if (bank_write[b] && queue_addr[b] == last_addr_q[b]) begin
          last_valid_q[b] <= 1'b0;
        end
      end
      if (bank_read[b]) begin
        last_addr_q[b] <= s2_bank_addr[b];
      end
    end
  end

  rpu_sram_256x64 u_bank0 (
    .clk(clk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr_in[0]),
    .wdata(queue_data[0]), .rdata(bank_rdata[0])
  );
  rpu_sram_256x64 u_bank1 (
    .clk(clk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr_in[1]),
    .wdata(queue_data[1]), .rdata(bank_rdata[1])
  );
  rpu_sram_256x64 u_bank2 (
    .clk(clk), .ce(bank_ce[2]), .we(bank_write[2]), .addr(bank_addr_in[2]),
    .wdata(queue_data[2]), .rdata(bank_rdata[2])
  );
  rpu_sram_256x64 u_bank3 (
    .clk(clk), .ce(bank_ce[3]), .we(bank_write[3]), .addr(bank_addr_in[3]),
    .wdata(queue_data[3]), .rdata(bank_rdata[3])
  );

  // a block is valid once the last word of each bank is written
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_write[b] && queue_last[b]) begin
          done_q[queue_addr[b][7:3]][b] <= 1'b1;
        end
      end
      if (assign_valid) begin
        done_q[assign_entry] <= '0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // bank output registers and texel select
  //--------------------------------------------------------------------------

  logic [3:0][63:0] bank_data;
  logic             s3_valid_q;
  logic [3:0][2:0]  s3_select_q;
  logic             s4_valid_q;
  logic [3:0][2:0]  s4_select_q;
  logic             rsp_valid_q;
  texel_quad_t      rsp_q;
  texel_quad_t      rsp_next;
  logic             rsp_gclk;

  for (genvar b = 0; b < 4; b++) begin : g_bank_data
    logic data_gclk;

    rpu_clock_gate u_cg_data (
      .clk(clk), .enable(read_issued_q[b] | rst), .scan_en(scan_en), .gclk(data_gclk)
    );

    logic [63:0] data_q;

    always_ff @(posedge data_gclk) begin
      data_q <= bank_rdata[b];
    end

    assign bank_data[b] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q  <= 1'b0;
      s4_valid_q  <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      s3_valid_q  <= s2_fire;
      s4_valid_q  <= s3_valid_q;
      rsp_valid_q <= s4_valid_q;
    end
    s3_select_q <= s2_select;
    s4_select_q <= s3_select_q;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rsp_next[k] = s4_select_q[k][0] ? bank_data[s4_select_q[k][2:1]][63:32]
                                      : bank_data[s4_select_q[k][2:1]][31:0];
    end
  end

  rpu_clock_gate u_cg_rsp (
    .clk(clk), .enable(s4_valid_q | rst), .scan_en(scan_en), .gclk(rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    rsp_q <= rsp_next;
  end

  assign tex_rsp_valid = rsp_valid_q;
  assign tex_rsp       = rsp_q;

  //--------------------------------------------------------------------------
  // status
  //--------------------------------------------------------------------------

  logic active_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      parity_busy[p] = (s1_valid_q & (s1_req_q.frame_parity == p[0])) |
                       (s2_valid_q & (s2_req_q.frame_parity == p[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b1;
    end else begin
      active_q <= tex_req_valid | pf_valid | unpin_valid | src_valid | src_valid_q |
                  s1_valid_q | s2_valid_q | s3_valid_q | s4_valid_q | rsp_valid_q |
                  pf_valid_q | (|need_q) | start_valid_q | offset_valid_q | current_valid_q |
                  (record_count_q != '0) | (|queue_busy) | reads_outstanding |
                  (|read_issued_q);
    end
  end

  assign active = active_q;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (s2_fire) begin
        for (int k = 0; k < 4; k++) begin
          assert (live_q[s2_entry[k]] && tag_q[s2_entry[k]] == s2_tag[k] &&
                  &done_q[s2_entry[k]])
            else $error("texel response from block %h in entry %0d, which is not valid",
                        s2_tag[k], s2_entry[k]);
        end
      end
      if (pf_valid_q) begin
        assert (pf_match || !pin_q[pf_slot_q][pf_entry])
          else $error("prefetch of entry %0d waits for its own tile's pin", pf_entry);
      end
      if (beat_valid) begin
        assert (record_count_q != '0)
          else $error("texel read beat without a burst record");
      end
      if (burst_returned && !record_head_closed) begin
        assert (head_row_q != record_head_last_row)
          else $error("every burst of the open block in entry %0d has returned", beat_entry);
      end
    end
  end
`endif

endmodule
