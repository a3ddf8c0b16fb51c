`timescale 1ns/1ps
// Texel memory behind the AXI4 read port
module rpu_tb_axi_mem #(
  parameter int WORDS = 1 << 21
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // settings written by the bench
  int          latency = 64;
  int          accept_limit = 64;
  int          arready_stall_pct = 0;
  int          rvalid_gap_pct = 0;
  int unsigned rng = 32'h1234_5678;
  real         drive_delay = 0.2;
  bit          hold_data = 0;
  int          inject_errors = 0;

  // contents
  logic [32:0] words [0:WORDS-1];
  logic [31:0] base = 0;
  int          word_count = 0;
  logic [31:0] error_rows [$];

  // statistics
  longint cycle = 0;
  int     outstanding = 0;
  int     max_outstanding = 0;
  int     bursts = 0;
  int     beats = 0;
  int     error_beats = 0;
  int     dropped = 0;
  int     outside_reads = 0;
  int     reset_edges = 0;
  longint last_error_cycle = -1;
  longint beats_cycle = 0;
  event   error_beat_done;

  typedef struct {
    logic [31:0] addr;
    longint      due;
  } burst_t;

  burst_t queue [$];
  int     beat_index = 0;
  bit     present = 0;
  bit     present_error = 0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
  end

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(int pct);
    return (pct > 0) && ((next_random() % 100) < pct);
  endfunction

  task automatic load(string path, logic [31:0] mem_base);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: missing case file %s", path);
      $finish;
      #1;
    end
    $fclose(fd);
    for (int i = 0; i < WORDS; i++) begin
      words[i] = 33'h1_0000_0000;
    end
    $readmemh(path, words);
    word_count = int'(words[0][31:0]);
    if (words[0][32] || word_count <= 0 || word_count >= WORDS || words[word_count][32]) begin
      $display("BENCH FAIL: %s does not hold the count of lines that its first line gives", path);
      $finish;
      #1;
    end
    if (word_count + 1 < WORDS && !words[word_count + 1][32]) begin
      $display("BENCH FAIL: %s has more lines than its first line gives", path);
      $finish;
      #1;
    end
    for (int i = 0; i <= word_count; i++) begin
      if ($isunknown(words[i])) begin
        $display("BENCH FAIL: %s has a digit that is not hex on line %0d", path, i + 1);
        $finish;
        #1;
      end
    end
    base = mem_base;
  endtask

  function automatic logic [31:0] read_word(logic [31:0] addr);
    longint offset;
    offset = (longint'(addr) - longint'(base)) >>> 2;
    if (offset < 0 || offset >= word_count) begin
      outside_reads++;
      return 32'hDEAD_0000 | addr[15:0];
    end
    return words[offset + 1][31:0];
  endfunction

  function automatic bit is_error_row(logic [31:0] addr);
    foreach (error_rows[i]) begin
      if (error_rows[i] == addr) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    logic        next_arready;
    logic        next_rvalid;
    logic [127:0] next_rdata;
    logic [1:0]  next_rresp;
    logic        next_rlast;

    cycle++;
    next_arready = 1'b0;
    next_rvalid = 1'b0;
    next_rdata = rdata;
    next_rresp = rresp;
    next_rlast = rlast;

    if (!rst_n) begin
      // the texel fabric is reset with the core, so reads in flight are lost
      dropped += queue.size();
      queue.delete();
      outstanding = 0;
      beat_index = 0;
      present = 0;
      reset_edges++;
    end else begin

      // read data handshake
      if (present && rvalid && rready) begin
        beats++;
        beats_cycle = cycle;
        if (present_error) begin
          error_beats++;
          last_error_cycle = cycle;
          ->error_beat_done;
        end
        present = 0;
        if (beat_index == 1) begin
          void'(queue.pop_front());
          outstanding--;
          beat_index = 0;
        end else begin
          beat_index = 1;
        end
      end

      // address handshake
      if (arvalid && arready) begin
        burst_t b;
        b.addr = araddr;
        b.due = cycle + latency;
        queue.push_back(b);
        bursts++;
        outstanding++;
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
      end

      // next beat
      if (present) begin
        next_rvalid = 1'b1;
      end else if (queue.size() > 0 && queue[0].due <= cycle && !hold_data && !chance(rvalid_gap_pct)) begin
        logic [31:0] beat_addr;
        beat_addr = queue[0].addr + 32'(16 * beat_index);
        for (int i = 0; i < 4; i++) begin
          next_rdata[32*i +: 32] = read_word(beat_addr + 32'(4 * i));
        end
        present_error = is_error_row(queue[0].addr);
        if (inject_errors > 0) begin
          present_error = 1;
          inject_errors--;
        end
        next_rresp = !present_error ? OKAY : (beat_index == 1) ? DECERR : SLVERR;
        next_rlast = (beat_index == 1);
        next_rvalid = 1'b1;
        present = 1;
      end

      next_arready = (outstanding < accept_limit) && !chance(arready_stall_pct);
    end

    #(drive_delay);
    arready = next_arready;
    rvalid = next_rvalid;
    rdata = next_rdata;
    rresp = next_rresp;
    rlast = next_rlast;
  end

endmodule
