// Random operations through one multiply-add pipe and the reciprocal unit,
// checked against integer reference functions
module rpu_solve_datapath_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Pipe stimulus
  logic             issue;
  logic [2:0]       a_sel;
  logic [2:0]       b_sel;
  logic [2:0]       c_sel;
  logic             neg;
  logic [5:0]       shift;
  logic             dyn;
  logic [1:0]       pred;
  logic [1:0]       slot;
  logic [3:0][23:0] read_data;
  logic [3:0][23:0] bypass;
  logic [3:0][4:0]  exponent_in;
  logic [3:0]       zero_flag_in;
  logic [23:0]      pipe_result;
  logic             pipe_busy;

  rpu_solve_pipe u_pipe (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .issue(issue),
    .a_sel(a_sel),
    .b_sel(b_sel),
    .c_sel(c_sel),
    .neg(neg),
    .shift(shift),
    .dyn(dyn),
    .pred(pred),
    .slot(slot),
    .read_data(read_data),
    .bypass(bypass),
    .exponent(exponent_in),
    .zero_flag(zero_flag_in),
    .result(pipe_result),
    .busy(pipe_busy)
  );

  // Reciprocal stimulus
  logic             rcp_issue;
  logic [2:0]       rcp_src;
  logic [1:0]       rcp_slot;
  logic [1:0]       rcp_stage;
  logic             rcp_setup;
  logic [3:0]       stage_valid;
  logic [23:0]      rcp_result;
  logic [3:0][4:0]  rcp_exponent;
  logic [3:0]       rcp_zero_flag;
  logic             rcp_busy;

  rpu_solve_recip u_recip (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .issue(rcp_issue),
    .src(rcp_src),
    .slot(rcp_slot),
    .stage(rcp_stage),
    .setup(rcp_setup),
    .read_data(read_data),
    .bypass(bypass),
    .stage_valid(stage_valid),
    .result(rcp_result),
    .exponent(rcp_exponent),
    .zero_flag(rcp_zero_flag),
    .busy(rcp_busy)
  );

  // Register file stimulus
  logic [3:0]       rd_en;
  logic [3:0][4:0]  rd_addr;
  logic [3:0][23:0] rd_data;
  logic [1:0]       wr_en;
  logic [1:0][4:0]  wr_addr;
  logic [1:0][23:0] wr_data;

  rpu_solve_regfile u_file (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  logic [23:0] file_model [32];
  logic [31:0] file_written;
  int          file_checked = 0;

  // Reference arithmetic
  function automatic longint rne(longint x, int s);
    longint q;
    longint r;
    longint half;
    if (s <= 0) begin
      return x;
    end
    if (s > 60) begin
      s = 60;
    end
    q = x >>> s;
    r = x - (q <<< s);
    half = 64'sd1 <<< (s - 1);
    if (r > half || (r == half && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  function automatic logic [23:0] sat24(longint x);
    if (x > 64'sd8388607) begin
      return 24'h7fffff;
    end
    if (x < -64'sd8388608) begin
      return 24'h800000;
    end
    return x[23:0];
  endfunction

  function automatic logic [23:0] mac(logic [23:0] a, logic [23:0] b, logic [23:0] c,
                                      int k, logic negate, logic execute);
    longint product;
    longint rounded;
    longint addend;
    if (!execute) begin
      return c;
    end
    product = longint'(signed'(a)) * longint'(signed'(b));
    rounded = rne(product, k);
    addend = longint'(signed'(c));
    return sat24(negate ? addend - rounded : addend + rounded);
  endfunction

  function automatic longint seed_entry(int i);
    longint d;
    longint q;
    longint r;
    d = 257 + 2 * i;
    q = (64'sd1 <<< 31) / d;
    r = (64'sd1 <<< 31) - q * d;
    if (2 * r > d || (2 * r == d && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  function automatic logic [28:0] reciprocal(logic [23:0] x);
    longint q;
    longint qn;
    longint y0;
    longint dd;
    longint y1;
    int z;
    if (x == '0) begin
      return {24'd0, 5'd0};
    end
    q = longint'(signed'(x));
    if (q < 0) begin
      q = -q;
    end
    z = 0;
    while ((q <<< z) < (64'sd1 <<< 23)) begin
      z++;
    end
    qn = q <<< z;
    y0 = seed_entry(int'((qn >>> 16) & 127));
    dd = rne((64'sd1 <<< 47) - qn * y0, 23);
    y1 = rne(y0 * dd, 23);
    if (y1 > 64'sd8388607) begin
      y1 = 64'sd8388607;
    end
    if (signed'(x) < 0) begin
      y1 = -y1;
    end
    return {y1[23:0], 5'(z)};
  endfunction

  // Operand values
  function automatic logic [23:0] random_word();
    case ($urandom_range(0, 7))
      0: return 24'h800000;
      1: return 24'h7fffff;
      2: return 24'($urandom_range(0, 15)) - 24'd8;
      3: return 24'($urandom) >> $urandom_range(0, 23);
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic logic [23:0] pick(logic [2:0] sel);
    return sel[2] ? bypass[sel[1:0]] : read_data[sel[1:0]];
  endfunction

  // Scoreboard
  logic [23:0] pipe_expect [0:5];
  logic [5:0]  pipe_pending;
  logic [28:0] rcp_expect [0:5];
  logic [5:0]  rcp_pending;
  logic [1:0]  rcp_slot_pending [0:5];
  logic [1:0]  rcp_stage_pending [0:5];
  logic        rcp_setup_pending [0:5];
  logic        rcp_zero_pending [0:5];
  logic [3:0][4:0] exponent_model;
  logic [3:0]  zero_model;
  int          errors = 0;
  int          pipe_checked = 0;
  int          rcp_checked = 0;
  int          cycle = 0;

  initial begin
    issue = 1'b0;
    rcp_issue = 1'b0;
    pipe_pending = '0;
    rcp_pending = '0;
    exponent_model = '0;
    zero_model = '0;
    {a_sel, b_sel, c_sel, neg, shift, dyn, pred, slot} = '0;
    {rcp_src, rcp_slot, rcp_stage, rcp_setup, stage_valid} = '0;
    read_data = '0;
    bypass = '0;
    rd_en = '0;
    rd_addr = '0;
    wr_en = '0;
    wr_addr = '0;
    wr_data = '0;
    file_written = '0;
    exponent_in = '0;
    zero_flag_in = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // With +recip_all, every 24-bit operand goes through the reciprocal once.
    if ($test$plusargs("recip_all")) begin
      logic [28:0] want [0:6];
      stage_valid = '1;
      rcp_src = 3'd0;
      for (int x = 0; x < (1 << 24) + 6; x++) begin
        @(negedge clk);
        if (x >= 6) begin
          rcp_checked++;
          if (rcp_result !== want[5][28:5]) begin
            errors++;
            if (errors < 10) begin
              $display("recip of %h: %h, expected %h", 24'(x - 6), rcp_result, want[5][28:5]);
            end
          end
        end
        for (int k = 6; k > 0; k--) begin
          want[k] = want[k-1];
        end
        rcp_issue = x < (1 << 24);
        read_data[0] = 24'(x);
        want[0] = reciprocal(24'(x));
      end
      if (errors == 0 && rcp_checked == (1 << 24)) begin
        $display("PASS: all %0d reciprocal operands", rcp_checked);
      end else begin
        $error("FAIL: %0d mismatches in %0d reciprocals", errors, rcp_checked);
      end
      $finish;
    end

    repeat (20000) begin
      @(negedge clk);
      cycle++;

      // completions of this cycle
      if (pipe_pending[5]) begin
        pipe_checked++;
        if (pipe_result !== pipe_expect[5]) begin
          errors++;
          if (errors < 10) begin
            $display("pipe: cycle %0d result %h, expected %h", cycle, pipe_result, pipe_expect[5]);
          end
        end
      end
      if (rcp_pending[5]) begin
        rcp_checked++;
        if (rcp_result !== rcp_expect[5][28:5]) begin
          errors++;
          if (errors < 10) begin
            $display("recip: cycle %0d result %h, expected %h", cycle, rcp_result, rcp_expect[5][28:5]);
          end
        end
      end

      rd_en = 4'($urandom);
      for (int p = 0; p < 4; p++) begin
        rd_addr[p] = 5'($urandom);
      end
      wr_en = 2'($urandom);
      wr_addr[0] = 5'($urandom);
      wr_addr[1] = wr_addr[0] + 5'($urandom_range(1, 31));
      if ($test$plusargs("conflict") && cycle == 1000) begin
        wr_en = 2'b11;
        wr_addr[1] = wr_addr[0];
      end
      wr_data[0] = random_word();
      wr_data[1] = random_word();

      // reads see the file before this cycle's writes
      #1;
      for (int p = 0; p < 4; p++) begin
        logic [23:0] want;
        want = (rd_en[p] && file_written[rd_addr[p]]) ? file_model[rd_addr[p]] : '0;
        if (rd_en[p] && !file_written[rd_addr[p]]) begin
          continue;
        end
        file_checked += int'(rd_en[p]);
        if (rd_data[p] !== want) begin
          errors++;
          if (errors < 10) begin
            $display("file: cycle %0d port %0d register %0d read %h, expected %h", cycle, p,
                     rd_addr[p], rd_data[p], want);
          end
        end
      end
      for (int w = 0; w < 2; w++) begin
        if (wr_en[w]) begin
          file_model[wr_addr[w]] = wr_data[w];
          file_written[wr_addr[w]] = 1'b1;
        end
      end

      // next operation
      for (int p = 0; p < 4; p++) begin
        read_data[p] = random_word();
        bypass[p] = random_word();
        exponent_in[p] = 5'($urandom_range(0, 23));
      end
      zero_flag_in = 4'($urandom);
      stage_valid = 4'($urandom);

      issue = $urandom_range(0, 3) != 0;
      a_sel = 3'($urandom);
      b_sel = 3'($urandom);
      c_sel = 3'($urandom);
      neg = 1'($urandom);
      shift = 6'($urandom);
      dyn = 1'($urandom);
      pred = 2'($urandom);
      slot = 2'($urandom);

      rcp_issue = $urandom_range(0, 2) == 0;
      rcp_src = 3'($urandom);
      rcp_slot = 2'($urandom);
      rcp_stage = 2'($urandom);
      rcp_setup = $urandom_range(0, 3) == 0;
      if ($urandom_range(0, 5) == 0) begin
        read_data[rcp_src[1:0]] = '0;
        bypass[rcp_src[1:0]] = '0;
      end

      // reference for this operation, completing six edges later
      begin
        logic [23:0] addend;
        int k;
        logic execute;
        case (c_sel)
          3'd4, 3'd5, 3'd6, 3'd7: addend = bypass[c_sel[1:0]];
          default: addend = '0;
        endcase
        k = int'(shift) - (dyn ? int'(exponent_in[slot]) : 0);
        if (k < 0) begin
          k = 0;
        end
        execute = !(pred[0] && zero_flag_in[slot]) && !(pred[1] && !zero_flag_in[slot]);

        // slot write of the reciprocal completing now, seen in this cycle
        if (rcp_pending[5] && (rcp_setup_pending[5] || stage_valid[rcp_stage_pending[5]])) begin
          exponent_model[rcp_slot_pending[5]] = rcp_expect[5][4:0];
          zero_model[rcp_slot_pending[5]] = rcp_zero_pending[5];
        end
        #1;
        if (rcp_exponent !== exponent_model || rcp_zero_flag !== zero_model) begin
          errors++;
          if (errors < 10) begin
            $display("recip slots: cycle %0d %h/%b, expected %h/%b", cycle, rcp_exponent,
                     rcp_zero_flag, exponent_model, zero_model);
          end
        end

        for (int s = 5; s > 0; s--) begin
          pipe_expect[s] = pipe_expect[s-1];
          rcp_expect[s] = rcp_expect[s-1];
          rcp_slot_pending[s] = rcp_slot_pending[s-1];
          rcp_stage_pending[s] = rcp_stage_pending[s-1];
          rcp_setup_pending[s] = rcp_setup_pending[s-1];
          rcp_zero_pending[s] = rcp_zero_pending[s-1];
        end
        pipe_expect[0] = mac(pick(a_sel), pick(b_sel), addend, k, neg, execute);
        rcp_expect[0] = reciprocal(pick(rcp_src));
        rcp_slot_pending[0] = rcp_slot;
        rcp_stage_pending[0] = rcp_stage;
        rcp_setup_pending[0] = rcp_setup;
        rcp_zero_pending[0] = pick(rcp_src) == '0;
      end

      pipe_pending = {pipe_pending[4:0], issue};
      rcp_pending = {rcp_pending[4:0], rcp_issue};
    end

    if (pipe_checked < 1000 || rcp_checked < 1000 || file_checked < 1000) begin
      $display("only %0d pipe, %0d reciprocal and %0d file results checked", pipe_checked,
               rcp_checked, file_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: %0d pipe, %0d reciprocal and %0d register file results", pipe_checked,
               rcp_checked, file_checked);
    end else begin
      $error("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
