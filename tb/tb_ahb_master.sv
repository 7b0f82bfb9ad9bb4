`timescale 1ns/1ps

module tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import tb_protocol::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 2000;
  localparam int CONFIG_WAIT_LIMIT = 8;

  int accesses = 0;
  int max_wait_states = 0;
  int last_waits = 0;
  semaphore bus = new(1);

  assign hready = hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'h0;
  end

  always @(posedge hclk) begin
    if (hresetn && hreadyout && hresp) fail("hresp is not OKAY");
  end

  function automatic bit configuration(input logic [11:0] address);
    return address == REG_CTRL || address == REG_LMS_CFG || address == REG_SLICER_CFG || address == REG_REPLAY_TIMEOUT;
  endfunction

  // only a configuration write may wait, and for at most one bank transfer
  function automatic void check_waits(input logic [11:0] address, input bit write, input int waits);
    int limit;
    limit = (write && configuration(address)) ? CONFIG_WAIT_LIMIT : 0;
    if (waits > limit)
      fail($sformatf("%s of 0x%03h waited %0d cycles, the interface allows %0d", write ? "write" : "read", address,
                     waits, limit));
  endfunction

  // one phase: wait for the edge that ends it, reading the slave as it stood before that edge
  task automatic finish_phase(output logic [31:0] data);
    int waits;
    logic ready;
    waits = 0;
    do begin
      ready = hreadyout;
      data = hrdata;
      @(posedge hclk);
      #(bus_port_ns);
      if (!ready) waits++;
      if (waits > WAIT_LIMIT) fail($sformatf("bus transfer at 0x%03h never completed", haddr));
    end while (!ready);
    last_waits = waits;
    if (waits > max_wait_states) max_wait_states = waits;
  endtask

  task automatic align;
    @(posedge hclk);
    #(bus_port_ns);
  endtask

  // the caller is already at the port point after an hclk rise
  task automatic write_now(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus.get(1);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    finish_phase(unused);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    finish_phase(unused);
    check_waits(address, 1'b1, last_waits);
    accesses++;
    bus.put(1);
  endtask

  task automatic read_now(input logic [11:0] address, output logic [31:0] data);
    logic [31:0] unused;
    bus.get(1);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b0;
    finish_phase(unused);
    hsel = 1'b0;
    htrans = IDLE;
    finish_phase(data);
    check_waits(address, 1'b0, last_waits);
    accesses++;
    bus.put(1);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    align();
    write_now(address, data);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    align();
    read_now(address, data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, data, value, mask));
  endtask

  // a write and a read of one address back to back, the read's address phase in the write's data phase
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    logic [31:0] unused;
    align();
    bus.get(1);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    finish_phase(unused);
    hwrite = 1'b0;
    hwdata = data;
    finish_phase(unused);
    hsel = 1'b0;
    htrans = IDLE;
    finish_phase(result);
    accesses += 2;
    bus.put(1);
  endtask

  // an address phase sitting in an idle transfer ahead of a write: hsel low must be ignored
  task automatic unselected_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    align();
    bus.get(1);
    hsel = 1'b0;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    finish_phase(unused);
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    finish_phase(unused);
    bus.put(1);
  endtask

endmodule
