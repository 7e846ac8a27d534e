// Register port driver

module khojak_tb_registers
  import khojak_bench_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  request_t requests [$];
  logic [31:0] results [$];
  int issued;
  int completed;
  bit active;
  request_t current;
  longint first_cycle = -1;
  longint release_cycle = -1;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge core_clk) begin
    longint start;
    int latency;
    bit drive;

    drive = 1'b0;
    if (!core_rst_n)
      release_cycle = -1;
    else if (release_cycle < 0)
      release_cycle = core_cycle;

    // Check the acknowledge against the request on the port
    if (judging && core_rst_n && !reg_ack && reg_rdata != 32'h0)
      fail($sformatf("registers: reg_rdata %08h while reg_ack is low", reg_rdata));
    if (judging && reg_ack && !(active && first_cycle >= 0))
      fail("registers: reg_ack high with no request on the port");
    if (active && first_cycle < 0)
      first_cycle = core_cycle;
    if (judging && active && reg_ack && first_cycle < core_cycle) begin
      start = first_cycle > release_cycle ? first_cycle : release_cycle;
      latency = int'(core_cycle - start);
      if (first_cycle >= release_cycle && (latency < 2 || latency > 3))
        fail($sformatf("registers: %s of %03h acknowledged %0d cycles after the request",
                       choose(current.write, "write", "read"), current.address, latency));
      if (first_cycle < release_cycle && latency > 5)
        fail($sformatf("registers: request held over the core reset acknowledged %0d cycles after it",
                       latency));
      results.push_back(current.write ? 32'h0 : reg_rdata);
      completed++;
      active = 1'b0;
      drive = 1'b1;
    end

    // Present the next access in the cycle after an acknowledge
    if (!active && requests.size() > 0) begin
      current = requests.pop_front();
      active = 1'b1;
      first_cycle = -1;
      drive = 1'b1;
    end
    if (drive) begin
      #1ns;
      reg_req = active;
      reg_write = active && current.write;
      reg_addr = active ? current.address : 12'h000;
      reg_wdata = active && current.write ? current.data : 32'h0;
    end
  end

  // Queue an access and collect its result later, for back-to-back accesses
  function automatic int post(bit write, logic [11:0] address, logic [31:0] data);
    requests.push_back('{write: write, address: address, data: data});
    issued++;
    return issued - 1;
  endfunction

  task automatic collect(input int ticket, output logic [31:0] value);
    while (completed <= ticket)
      @(posedge core_clk);
    value = results[ticket];
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    collect(post(write, address, data), value);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, 32'h0, value);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_value;
    access(1'b1, address, data, unused_value);
  endtask

endmodule
