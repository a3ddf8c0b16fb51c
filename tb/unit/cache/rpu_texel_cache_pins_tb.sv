// Unit bench of the texel cache's prefetch pins and slot releases
`timescale 1ns / 1ps

module rpu_texel_cache_pins_tb
  import rpu_pkg::*;
#(
  parameter int RUN_LIMIT = 20000
);

  localparam int SLOTS = 6;
  localparam int LATENCY = 64;
  localparam int MAX_BURSTS = 20;
  localparam logic [26:0] BASE = 27'h1000;
  localparam logic [10:0] STRIDE = 11'd32;
  localparam int FILLERS = 7;
  localparam int HOLD_CYCLES = 64;
  localparam int SERVE_LIMIT = 300;
  localparam int RESPONSE_LIMIT = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Drivers change inputs at the falling edge, where cycle is already the
  // number of the rising edge that samples them.
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  string trial = "reset";
  int    errors = 0;
  int    trial_errors = 0;
  int    trials = 0;
  int    trials_failed = 0;

  function automatic void fail(input string message);
    errors++;
    trial_errors++;
    $display("FAIL %s: %s (cycle %0d)", trial, message, cycle);
  endfunction

  //--------------------------------------------------------------------------
  // cache
  //--------------------------------------------------------------------------

  logic        tex_req_valid = 1'b0;
  logic        tex_req_ready;
  texel_req_t  tex_req = '0;
  logic        tex_rsp_valid;
  texel_quad_t tex_rsp;
  logic        pf_valid = 1'b0;
  logic        pf_ready;
  logic [7:0]  pf_bx = '0;
  logic [7:0]  pf_by = '0;
  logic [2:0]  pf_slot = '0;
  logic        unpin_valid = 1'b0;
  logic [2:0]  unpin_slot = '0;
  logic        src_valid = 1'b0;
  logic [1:0]  parity_busy;
  logic        tex_arvalid;
  logic        tex_arready;
  logic [31:0] tex_araddr;
  logic [7:0]  tex_arlen;
  logic [2:0]  tex_arsize;
  logic [1:0]  tex_arburst;
  logic        tex_rvalid = 1'b0;
  logic        tex_rready;
  logic [127:0] tex_rdata = '0;
  logic        tex_rlast = 1'b0;
  logic        axi_err;
  logic        reads_outstanding;
  logic        active;

  rpu_texel_cache #(.SLOTS(SLOTS)) dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .tex_req_valid(tex_req_valid), .tex_req_ready(tex_req_ready), .tex_req(tex_req),
    .tex_rsp_valid(tex_rsp_valid), .tex_rsp(tex_rsp),
    .pf_valid(pf_valid), .pf_ready(pf_ready), .pf_bx(pf_bx), .pf_by(pf_by),
    .pf_parity(1'b0), .pf_slot(pf_slot),
    .unpin_valid(unpin_valid), .unpin_slot(unpin_slot),
    .src_valid(src_valid), .src_parity(1'b0), .src_base(BASE), .src_stride(STRIDE),
    .parity_busy(parity_busy),
    .tex_arvalid(tex_arvalid), .tex_arready(tex_arready), .tex_araddr(tex_araddr),
    .tex_arlen(tex_arlen), .tex_arsize(tex_arsize), .tex_arburst(tex_arburst),
    .tex_rvalid(tex_rvalid), .tex_rready(tex_rready), .tex_rdata(tex_rdata),
    .tex_rresp(2'b00), .tex_rlast(tex_rlast),
    .axi_err(axi_err), .reads_outstanding(reads_outstanding), .active(active)
  );

  //--------------------------------------------------------------------------
  // texel memory
  //--------------------------------------------------------------------------

  function automatic logic [31:0] texel_value(input logic [31:0] byte_addr);
    logic [31:0] word;
    word = byte_addr >> 2;
    word = (word ^ (word >> 9)) * 32'h2c1b3c6d;
    return word ^ (word >> 13) ^ 32'hc3a50000;
  endfunction

  function automatic logic [31:0] texel_at(input int x, input int y);
    return texel_value({BASE, 5'b0} + 32'(y) * {16'b0, STRIDE, 5'b0} + 32'((x >> 3) * 32) +
                       32'((x & 7) * 4));
  endfunction

  function automatic int block_key(input int bx, input int by);
    return by * 256 + bx;
  endfunction

  // Holding the memory stalls its address channel only. Bursts already
  // taken still return.
  logic mem_stall = 1'b0;

  assign tex_arready = ~mem_stall;

  typedef struct {
    logic [31:0] addr;
    int          key;
    longint      due;
  } burst_t;

  burst_t bursts[$];
  int     beat = 0;
  int     outstanding = 0;
  int     issued[int];
  int     returned[int];
  longint first_issue[int];
  logic   ar_waiting = 1'b0;
  logic [31:0] ar_waiting_addr;

  function automatic int issued_of(input int bx, input int by);
    return issued.exists(block_key(bx, by)) ? issued[block_key(bx, by)] : 0;
  endfunction

  function automatic int returned_of(input int bx, input int by);
    return returned.exists(block_key(bx, by)) ? returned[block_key(bx, by)] : 0;
  endfunction

  function automatic longint first_issue_of(input int bx, input int by);
    return first_issue.exists(block_key(bx, by)) ? first_issue[block_key(bx, by)] : -1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      tex_rvalid <= 1'b0;
      bursts.delete();
      issued.delete();
      returned.delete();
      first_issue.delete();
      beat = 0;
      outstanding = 0;
      ar_waiting = 1'b0;
    end else begin
      // address channel
      if (ar_waiting && (!tex_arvalid || tex_araddr != ar_waiting_addr)) begin
        fail($sformatf("burst %h withdrawn or changed before arready", ar_waiting_addr));
      end
      ar_waiting = tex_arvalid && !tex_arready;
      ar_waiting_addr = tex_araddr;

      if (tex_arvalid && tex_arready) begin
        int offset, bx, by, key;
        if (tex_arlen != 8'd1 || tex_arsize != 3'd4 || tex_arburst != 2'b01 ||
            tex_araddr[4:0] != 5'd0) begin
          fail($sformatf("bad burst %h len %0d size %0d burst %0d", tex_araddr, tex_arlen,
                         tex_arsize, tex_arburst));
        end
        offset = int'(tex_araddr[31:5]) - int'(BASE);
        if (offset < 0) begin
          fail($sformatf("burst %h below the frame", tex_araddr));
        end
        bx  = offset % int'(STRIDE);
        by  = offset / int'(STRIDE) / 8;
        key = block_key(bx, by);
        issued[key] = issued.exists(key) ? issued[key] + 1 : 1;
        if (!first_issue.exists(key)) begin
          first_issue[key] = cycle;
        end
        bursts.push_back('{addr: tex_araddr, key: key, due: cycle + LATENCY});
        outstanding++;
        if (outstanding > MAX_BURSTS) begin
          fail($sformatf("%0d bursts outstanding", outstanding));
        end
      end

      // data channel, in order
      if (tex_rvalid && tex_rready) begin
        if (beat == 1) begin
          burst_t done;
          done = bursts.pop_front();
          returned[done.key] = returned.exists(done.key) ? returned[done.key] + 1 : 1;
          outstanding--;
          beat = 0;
        end else begin
          beat = 1;
        end
      end
      if (!(tex_rvalid && !tex_rready)) begin
        if (bursts.size() != 0 && bursts[0].due <= cycle) begin
          logic [31:0] beat_addr;
          beat_addr = bursts[0].addr + 32'(beat * 16);
          tex_rvalid <= 1'b1;
          tex_rlast  <= beat == 1;
          for (int t = 0; t < 4; t++) begin
            tex_rdata[32*t +: 32] <= texel_value(beat_addr + 32'(4 * t));
          end
        end else begin
          tex_rvalid <= 1'b0;
          tex_rdata  <= 'x;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // port drivers
  //--------------------------------------------------------------------------

  function automatic string signed_text(input longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  task automatic wait_until(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic start_trial(input string name);
    @(negedge clk);
    trial = name;
    trial_errors = 0;
    trials++;
    rst = 1'b1;
    mem_stall = 1'b0;
    pf_valid = 1'b0;
    unpin_valid = 1'b0;
    tex_req_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    src_valid = 1'b1;
    @(negedge clk);
    src_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic finish_trial(input string summary);
    $display("%s: %s", trial, summary);
    if (trial_errors != 0) begin
      trials_failed++;
    end
  endtask

  // Offers one prefetch and returns the edge that takes it, or -1 when no
  // edge up to the deadline does.
  task automatic request(input int bx, input int by, input int slot, input longint deadline,
                         output longint taken);
    pf_valid = 1'b1;
    pf_bx    = 8'(bx);
    pf_by    = 8'(by);
    pf_slot  = 3'(slot);
    taken    = -1;
    while (taken < 0 && cycle <= deadline) begin
      if (pf_ready) begin
        taken = cycle;
      end
      @(negedge clk);
    end
    pf_valid = 1'b0;
  endtask

  // the edge at which the request in the cache's register left it, or -1
  task automatic wait_free(input longint deadline, output longint done);
    done = -1;
    while (!pf_ready && cycle <= deadline) @(negedge clk);
    if (pf_ready) begin
      done = cycle - 1;
    end
  endtask

  task automatic unpin(input int slot);
    unpin_valid = 1'b1;
    unpin_slot  = 3'(slot);
    @(negedge clk);
    unpin_valid = 1'b0;
  endtask

  task automatic wait_first_burst(input int bx, input int by, input longint deadline);
    while (first_issue_of(bx, by) < 0 && cycle <= deadline) @(negedge clk);
  endtask

  task automatic wait_returned(input int bx, input int by, input longint deadline);
    while (returned_of(bx, by) < 8 && cycle <= deadline) @(negedge clk);
    if (returned_of(bx, by) < 8) begin
      fail($sformatf("block (%0d, %0d) returned %0d of its 8 bursts", bx, by, returned_of(bx, by)));
    end
  endtask

  // One bilinear footprint at (x, y) to (x + 1, y + 1) through the warp's
  // port, checked against the texel memory. Returns 1 when it is right.
  task automatic read_quad(input int x, input int y, output bit right);
    texel_quad_t want;
    longint      deadline;
    bit          answered;
    want[0] = texel_at(x, y);
    want[1] = texel_at(x + 1, y);
    want[2] = texel_at(x, y + 1);
    want[3] = texel_at(x + 1, y + 1);
    tex_req.x0 = 11'(x);
    tex_req.x1 = 11'(x + 1);
    tex_req.y0 = 11'(y);
    tex_req.y1 = 11'(y + 1);
    tex_req.frame_parity = 1'b0;
    tex_req_valid = 1'b1;
    deadline = cycle + RESPONSE_LIMIT;
    while (!tex_req_ready && cycle <= deadline) @(negedge clk);
    @(negedge clk);
    tex_req_valid = 1'b0;
    answered = 1'b0;
    right = 1'b0;
    while (!answered && cycle <= deadline) begin
      if (tex_rsp_valid) begin
        answered = 1'b1;
        right = tex_rsp === want;
        if (!right) begin
          fail($sformatf("texels (%0d, %0d) to (%0d, %0d) read %h, expected %h", x, y, x + 1,
                         y + 1, tex_rsp, want));
        end
      end
      @(negedge clk);
    end
    if (!answered) begin
      fail($sformatf("no texels for (%0d, %0d) within %0d cycles", x, y, RESPONSE_LIMIT));
    end
  endtask

  // three footprints inside block (bx, by), and the count of right ones
  task automatic read_block(input int bx, input int by, output int right_count);
    bit right;
    int corners[3][2] = '{'{0, 0}, '{6, 6}, '{3, 5}};
    right_count = 0;
    foreach (corners[k]) begin
      read_quad(8 * bx + corners[k][0], 8 * by + corners[k][1], right);
      right_count += int'(right);
    end
  endtask

  // A later tile asks for block (bx, by) and then (bx + 1, by). The second
  // request is taken only once the first has left the cache's register.
  task automatic later_tile(input int bx, input int by, input int slot, input longint deadline,
                            output longint first_taken, output longint second_taken,
                            output longint first_burst);
    request(bx, by, slot, deadline, first_taken);
    second_taken = -1;
    if (first_taken >= 0) begin
      request(bx + 1, by, slot, deadline, second_taken);
    end
    wait_first_burst(bx, by, deadline);
    first_burst = first_issue_of(bx, by);
  endtask

  //--------------------------------------------------------------------------
  // full job queue
  //--------------------------------------------------------------------------

  typedef enum int {UNPIN_STALLED, UNPIN_BEFORE, UNPIN_SAME, UNPIN_AFTER} unpin_time_t;

  // Cycles from the memory's release to the completion of the waiting
  // request, measured in the run that unpins after it. Every run drives the
  // same inputs up to that cycle, so the others place their unpins by it.
  int release_to_done = -1;

  task automatic full_queue(input string name, input unpin_time_t when);
    longint taken, release_edge, unpin_edge, done, offer, later_taken, second_taken, first, deadline;
    logic   waiting_at_unpin;
    int     right_count;
    string  timing;

    start_trial(name);
    if (when != UNPIN_AFTER && release_to_done < 0) begin
      fail("no completion cycle was measured, so the unpin cannot be placed");
      finish_trial("not run");
      return;
    end

    // Older tile in slot 0. Its first seven blocks fill the four fetch jobs
    // and the start, offset and burst stages, so its last, (9, 4), waits.
    mem_stall = 1'b1;
    for (int k = 0; k < FILLERS; k++) begin
      request(2 + k, 4, 0, cycle + 8, taken);
    end
    request(9, 4, 0, cycle + 8, taken);
    if (taken < 0) begin
      fail("the job queue filled before the request of block (9, 4) was taken");
      finish_trial("not run");
      return;
    end
    release_edge = taken + 24;

    wait_until(release_edge - 10);
    if (pf_ready) begin
      fail("the request of block (9, 4) was not held by the full job queue");
    end

    case (when)
      UNPIN_STALLED: unpin_edge = release_edge - 8;
      UNPIN_BEFORE:  unpin_edge = release_edge + release_to_done - 1;
      UNPIN_SAME:    unpin_edge = release_edge + release_to_done;
      default:       unpin_edge = -1;
    endcase

    // release the memory and let the tile leave, in either order
    done = -1;
    waiting_at_unpin = 1'b0;
    while ((unpin_edge < 0 || cycle <= unpin_edge || mem_stall) && cycle <= release_edge + SERVE_LIMIT) begin
      if (cycle == release_edge) begin
        mem_stall = 1'b0;
      end
      if (done < 0 && pf_ready) begin
        done = cycle - 1;
        if (when == UNPIN_AFTER) begin
          unpin_edge = done + 1;
        end
      end
      if (cycle == unpin_edge) begin
        waiting_at_unpin = !pf_ready;
        unpin_valid = 1'b1;
        unpin_slot  = 3'd0;
      end else begin
        unpin_valid = 1'b0;
      end
      @(negedge clk);
    end
    unpin_valid = 1'b0;
    if (unpin_edge < 0) begin
      fail($sformatf("the request of block (9, 4) was not done within %0d cycles of the release",
                     SERVE_LIMIT));
      finish_trial("not run");
      return;
    end
    if (when == UNPIN_AFTER) begin
      release_to_done = int'(done - release_edge);
    end else if (!waiting_at_unpin) begin
      fail("the request of block (9, 4) no longer waited at the unpin");
    end
    if (done < 0) begin
      wait_free(cycle + 4, done);
    end

    // later tile, slot 1: block (9, 0) of the same entry, then (10, 0)
    offer = unpin_edge + 2;
    if (done >= 0 && done + 2 > offer) begin
      offer = done + 2;
    end
    wait_until(offer);
    deadline = release_edge + SERVE_LIMIT;
    later_tile(9, 0, 1, deadline, later_taken, second_taken, first);
    if (second_taken < 0 || first < 0) begin
      fail($sformatf("the first request of the later tile was not done within %0d cycles of the release (block (9, 0) %s, %0d bursts of it)",
                     SERVE_LIMIT, later_taken < 0 ? "not taken" : {"taken at release ", signed_text(later_taken - release_edge)},
                     issued_of(9, 0)));
      finish_trial($sformatf("slot 0 unpinned at release %s, later tile stuck",
                             signed_text(unpin_edge - release_edge)));
      return;
    end

    read_block(9, 0, right_count);
    unpin(1);
    if (issued_of(9, 0) != 8) begin
      fail($sformatf("block (9, 0) took %0d bursts", issued_of(9, 0)));
    end

    case (when)
      UNPIN_STALLED: timing = "with the memory stalled";
      UNPIN_BEFORE:  timing = "one cycle before its completion";
      UNPIN_SAME:    timing = "in its completion cycle";
      default:       timing = "one cycle after its completion";
    endcase
    finish_trial($sformatf("(9, 4) waited %0d cycles and slot 0 was unpinned at release %s %s, %0d bursts of (9, 4); later tile's (9, 0) taken at %s, done at %s, first of %0d bursts at %s, %0d of 3 footprints right",
                           done - taken, signed_text(unpin_edge - release_edge), timing,
                           issued_of(9, 4), signed_text(later_taken - release_edge),
                           signed_text(second_taken - 1 - release_edge), issued_of(9, 0),
                           signed_text(first - release_edge), right_count));
  endtask

  //--------------------------------------------------------------------------
  // pinned entry, released by back-to-back unpins
  //--------------------------------------------------------------------------

  // Slot 0 pins entry 1 with block (9, 4), fetched whole, and slot 1 then
  // asks for block (9, 0) of the same entry.
  task automatic pin_and_ask(output longint waiting_taken);
    longint taken, done;
    request(9, 4, 0, cycle + 8, taken);
    wait_free(cycle + 8, done);
    wait_returned(9, 4, cycle + SERVE_LIMIT);
    request(9, 0, 1, cycle + 8, waiting_taken);
  endtask

  task automatic pinned_entry();
    longint waiting_taken, unpin_edge, later_taken, second_taken, first, deadline;
    longint waiting_done;
    logic   waiting_at_unpin;
    int     right_count;

    start_trial("pinned_entry");
    pin_and_ask(waiting_taken);
    waiting_done = -1;
    repeat (HOLD_CYCLES / 2) begin
      if (pf_ready && waiting_done < 0) begin
        waiting_done = cycle - 1;
      end
      @(negedge clk);
    end
    if (waiting_done >= 0 || issued_of(9, 0) != 0) begin
      fail($sformatf("the request of block (9, 0) was not held by the pin of slot 0 (%0d bursts of it)",
                     issued_of(9, 0)));
    end

    // back-to-back unpins
    unpin_edge = cycle;
    unpin(0);
    waiting_at_unpin = !pf_ready;
    unpin(1);
    if (!waiting_at_unpin) begin
      fail("the request of block (9, 0) no longer waited at the unpin of its own slot");
    end
    if (waiting_done < 0) begin
      wait_free(cycle + 4, waiting_done);
    end

    // later tile, slot 2: block (9, 8) of the same entry, then (10, 8)
    deadline = unpin_edge + 1 + SERVE_LIMIT;
    wait_until(unpin_edge + 3);
    later_tile(9, 8, 2, deadline, later_taken, second_taken, first);
    if (second_taken < 0 || first < 0) begin
      fail($sformatf("the first request of the later tile was not done within %0d cycles of the unpins (block (9, 8) %s, %0d bursts of it)",
                     SERVE_LIMIT, later_taken < 0 ? "not taken" : {"taken at unpin ", signed_text(later_taken - unpin_edge - 1)},
                     issued_of(9, 8)));
      finish_trial("later tile stuck");
      return;
    end

    read_block(9, 8, right_count);
    unpin(2);
    if (issued_of(9, 8) != 8) begin
      fail($sformatf("block (9, 8) took %0d bursts", issued_of(9, 8)));
    end
    finish_trial($sformatf("(9, 0) waited %0d cycles and slot 1 was unpinned after %0d, %0d bursts of (9, 0); later tile's (9, 8) taken at unpin %s, done at %s, first of %0d bursts at %s, %0d of 3 footprints right",
                           waiting_done - waiting_taken, unpin_edge + 1 - waiting_taken,
                           issued_of(9, 0), signed_text(later_taken - unpin_edge - 1),
                           signed_text(second_taken - 2 - unpin_edge), issued_of(9, 8),
                           signed_text(first - unpin_edge - 1), right_count));
  endtask

  //--------------------------------------------------------------------------
  // a pin that still holds
  //--------------------------------------------------------------------------

  task automatic pin_protects();
    longint waiting_taken, released_at, unpin_edge, done, first;
    int     bursts_in_hold;
    int     right_count;
    int     older_right;

    start_trial("pin_protects");
    pin_and_ask(waiting_taken);
    released_at = -1;
    fork
      begin
        repeat (HOLD_CYCLES) begin
          if (pf_ready && released_at < 0) begin
            released_at = cycle - 1;
          end
          @(negedge clk);
        end
      end
      begin
        repeat (8) @(negedge clk);
        read_block(9, 4, older_right);
      end
    join
    bursts_in_hold = issued_of(9, 0);
    if (released_at >= 0 || bursts_in_hold != 0) begin
      fail($sformatf("the request for another block of the pinned entry was not held while its tile was in the warp (done at taken %s, %0d bursts of block (9, 0))",
                     released_at < 0 ? "never" : signed_text(released_at - waiting_taken),
                     bursts_in_hold));
    end
    if (issued_of(9, 4) != 8) begin
      fail($sformatf("the pinned block (9, 4) took %0d bursts", issued_of(9, 4)));
    end

    // the older tile leaves
    unpin_edge = cycle;
    unpin(0);
    if (released_at >= 0) begin
      done = released_at;
    end else begin
      wait_free(unpin_edge + SERVE_LIMIT, done);
    end
    wait_first_burst(9, 0, unpin_edge + SERVE_LIMIT);
    first = first_issue_of(9, 0);
    if (done < 0 || first < 0) begin
      fail($sformatf("the request of block (9, 0) was not done within %0d cycles of the unpin of slot 0 (%0d bursts of it)",
                     SERVE_LIMIT, issued_of(9, 0)));
      finish_trial("waiting tile stuck");
      return;
    end
    wait_until(done + 2);
    unpin(1);
    read_block(9, 0, right_count);
    if (issued_of(9, 0) != 8) begin
      fail($sformatf("block (9, 0) took %0d bursts", issued_of(9, 0)));
    end
    finish_trial($sformatf("(9, 0) held %0d of the %0d cycles to the unpin of slot 0 with %0d bursts, %0d of 3 footprints of (9, 4) right meanwhile; (9, 0) done at unpin %s, first of %0d bursts at %s, %0d of 3 footprints right",
                           (released_at < 0 ? unpin_edge : released_at) - waiting_taken,
                           unpin_edge - waiting_taken, bursts_in_hold, older_right,
                           signed_text(done - unpin_edge), issued_of(9, 0),
                           signed_text(first - unpin_edge), right_count));
  endtask

  //--------------------------------------------------------------------------
  // run
  //--------------------------------------------------------------------------

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    $display("FAIL time-out: the run did not end within %0d cycles (in trial %s)", RUN_LIMIT, trial);
    $fatal(1, "time-out");
  end

  initial begin
    repeat (4) @(negedge clk);

    // the trial that measures the completion cycle goes first
    full_queue("queue_after", UNPIN_AFTER);
    full_queue("queue_stalled", UNPIN_STALLED);
    full_queue("queue_before", UNPIN_BEFORE);
    full_queue("queue_same", UNPIN_SAME);
    pinned_entry();
    pin_protects();

    if (errors != 0) begin
      $display("FAIL %0d of %0d trials, %0d errors", trials_failed, trials, errors);
      $fatal(1, "FAIL");
    end
    $display("PASS %0d trials, the job queue's request completed %0d cycles after the release",
             trials, release_to_done);
    $finish;
  end

endmodule
