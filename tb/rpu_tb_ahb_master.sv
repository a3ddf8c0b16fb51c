`timescale 1ns/1ps
// AHB-Lite master on a bus shared with one other slave
module rpu_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // settings written by the bench
  int          other_pct = 0;
  int          other_wait_max = 3;
  int unsigned rng = 32'h8765_4321;
  real         drive_delay = 0.5;
  bit          start_at_release = 0;

  typedef struct {
    int          id;
    bit          to_rpu;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [3:0]  prot;
    logic [31:0] data;
  } command_t;

  command_t    commands [$];
  int          next_id = 0;
  int          done_id = -1;
  logic [31:0] result_data [int];
  int          result_waits [int];
  longint      result_start [int];

  // bus state after the last edge
  bit          addr_valid = 0;
  command_t    addr_cmd;
  bit          data_valid = 0;
  command_t    data_cmd;
  int          data_waits = 0;
  int          other_waits_left = 0;
  logic        other_ready = 1'b1;
  longint      cycle = 0;
  longint      release_cycle = -1;

  // the shared bus: a data phase of the other slave sets hready on its own
  logic rpu_phase = 1'b0;
  logic other_ready_q = 1'b1;
  assign hready = rpu_phase ? hreadyout : other_ready_q;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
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

  task automatic drive_address();
    if (addr_valid) begin
      hsel = addr_cmd.to_rpu;
      haddr = addr_cmd.addr;
      htrans = NONSEQ;
      hwrite = addr_cmd.write;
      hsize = addr_cmd.size;
      hburst = addr_cmd.burst;
      hprot = addr_cmd.prot;
    end else begin
      hsel = chance(50);
      haddr = 12'(next_random());
      htrans = chance(25) ? BUSY : IDLE;
      hwrite = chance(50);
      hsize = 3'd2;
    end
  endtask

  function automatic command_t pick_next();
    command_t c;
    if (commands.size() > 0 && !chance(other_pct)) begin
      c = commands.pop_front();
    end else begin
      c.id = -1;
      c.to_rpu = 0;
      c.write = chance(50);
      c.addr = 12'(next_random());
      c.size = 3'd2;
      c.data = next_random();
    end
    c.burst = 3'(next_random() % 8);
    c.prot = 4'(next_random());
    return c;
  endfunction

  bit hready_seen = 1;

  always @(posedge hclk) begin
    cycle++;
    hready_seen = hready;
    if (!hresetn) begin
      addr_valid = 0;
      data_valid = 0;
      other_ready = 1'b1;
    end else begin

      // data phase
      if (data_valid) begin
        if (hready_seen) begin
          if (data_cmd.id >= 0) begin
            result_data[data_cmd.id] = hrdata;
            result_waits[data_cmd.id] = data_waits;
            done_id = data_cmd.id;
          end
          data_valid = 0;
        end else begin
          data_waits++;
        end
      end

      // address phase moves on when the bus is ready
      if (hready_seen) begin
        if (addr_valid) begin
          data_valid = 1;
          data_cmd = addr_cmd;
          data_waits = 0;
          if (data_cmd.id >= 0) begin
            result_start[data_cmd.id] = cycle;
          end
          if (!data_cmd.to_rpu) begin
            other_waits_left = int'(next_random() % (other_wait_max + 1));
          end
        end
        addr_valid = 0;
        if (commands.size() > 0 || chance(other_pct)) begin
          addr_cmd = pick_next();
          addr_valid = 1;
        end
      end

      // the other slave's wait states
      if (data_valid && !data_cmd.to_rpu && other_waits_left > 0) begin
        other_waits_left--;
        other_ready = 1'b0;
      end else begin
        other_ready = 1'b1;
      end
    end

    #(drive_delay);
    rpu_phase = data_valid && data_cmd.to_rpu;
    other_ready_q = other_ready;
    if (!hresetn && !addr_valid) begin
      hsel = 1'b0;
      htrans = IDLE;
    end else if (hready_seen) begin
      drive_address();
    end
    if (data_valid && data_cmd.write) begin
      hwdata = data_cmd.data;
    end else if (!data_valid) begin
      hwdata = next_random();
    end
  end

  // A transfer waiting at the release of hresetn is put on the bus at once,
  // so that its address phase falls in the first cycle after reset.
  always @(posedge hresetn) begin
    release_cycle = cycle;
    if (start_at_release && commands.size() > 0) begin
      addr_cmd = commands.pop_front();
      addr_valid = 1;
      drive_address();
    end
    start_at_release = 0;
  end

  function automatic int post(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] data);
    command_t c;
    c.id = next_id++;
    c.to_rpu = 1;
    c.write = write;
    c.addr = addr;
    c.size = size;
    c.data = data;
    c.burst = 3'(next_random() % 8);
    c.prot = 4'(next_random());
    commands.push_back(c);
    return c.id;
  endfunction

  task automatic await(int id, output logic [31:0] rdata, output int waits, output longint start);
    wait (done_id >= id);
    rdata = result_data[id];
    waits = result_waits[id];
    start = result_start[id];
    result_data.delete(id);
    result_waits.delete(id);
    result_start.delete(id);
  endtask

  task automatic transfer(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] data,
                          output logic [31:0] rdata, output int waits, output longint start);
    int id;
    id = post(write, addr, size, data);
    await(id, rdata, waits, start);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, output int waits);
    logic [31:0] unused;
    longint start;
    transfer(1, addr, 3'd2, data, unused, waits, start);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, output int waits);
    longint start;
    transfer(0, addr, 3'd2, 32'h0, data, waits, start);
  endtask

endmodule
