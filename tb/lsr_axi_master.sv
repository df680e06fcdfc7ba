`timescale 1ns/1ps

module lsr_axi_master (
  input  logic        clk,
  input  logic        reset_n,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import lsr_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 4000;

  // outputs are driven after the falling edge and sampled just after it, so a ready seen there is the one
  // that the next rising edge takes
  localparam real SETTLE_NS = 0.02;

  int writes_open;
  int reads_open;
  int accept_count;
  realtime accept_time;
  int resets_seen;

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 1;
    araddr = '0;
    arvalid = 0;
    rready = 1;
    writes_open = 0;
    reads_open = 0;
    accept_count = 0;
    resets_seen = 0;
  end

  // A power-on reset stops the clock, so a transfer may be waiting for an edge while the reset comes and
  // goes. The transfer ends without a response when it wakes.
  always @(negedge reset_n) begin
    resets_seen++;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
  end

  // responses that nobody asked for
  always @(negedge clk) begin
    if (reset_n && bvalid && writes_open == 0)
      fail("AXI write response without a write");
    if (reset_n && rvalid && reads_open == 0)
      fail("AXI read response without a read");
  end

  task automatic drop_all();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    writes_open = 0;
    reads_open = 0;
  endtask

  // one write, or a write and a read presented in the same cycle
  task automatic serve(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                          input logic [3:0] strobe, input bit do_read, input logic [15:0] read_address,
                          output logic [1:0] write_response, output logic [1:0] read_response,
                          output logic [31:0] read_data, output bit completed);
    bit aw_done = !do_write;
    bit w_done = !do_write;
    bit ar_done = !do_read;
    bit b_done = !do_write;
    bit r_done = !do_read;
    int cycles = 0;
    int resets_before = resets_seen;
    completed = 0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;

    @(negedge clk);
    if (!reset_n || resets_seen != resets_before) begin
      drop_all();
      return;
    end
    if (do_write) begin
      awaddr = write_address;
      awvalid = 1;
      wdata = write_data;
      wstrb = strobe;
      wvalid = 1;
      writes_open++;
    end
    if (do_read) begin
      araddr = read_address;
      arvalid = 1;
      reads_open++;
    end

    while (!(aw_done && w_done && ar_done && b_done && r_done)) begin
      bit take_aw;
      bit take_w;
      bit take_ar;
      bit take_b;
      bit take_r;
      #(SETTLE_NS);
      if (!reset_n || resets_seen != resets_before) begin
        drop_all();
        return;
      end
      take_aw = awvalid && awready;
      take_w = wvalid && wready;
      take_ar = arvalid && arready;
      take_b = !b_done && aw_done && w_done && bvalid;
      take_r = !r_done && ar_done && rvalid;
      if (take_b) begin
        write_response = bresp;
        b_done = 1;
      end
      if (take_r) begin
        read_response = rresp;
        read_data = rdata;
        r_done = 1;
      end
      @(posedge clk);
      if (take_aw || take_w || take_ar) begin
        accept_count++;
        accept_time = $realtime;
      end
      if (take_b)
        writes_open--;
      if (take_r)
        reads_open--;
      @(negedge clk);
      if (take_aw) begin
        awvalid = 0;
        aw_done = 1;
      end
      if (take_w) begin
        wvalid = 0;
        w_done = 1;
      end
      if (take_ar) begin
        arvalid = 0;
        ar_done = 1;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI transfer hangs (write %0d at %h, read %0d at %h)", do_write, write_address, do_read,
                       read_address));
        drop_all();
        return;
      end
    end
    completed = 1;
  endtask

  // callers queue a request and wait, so that the transfer code exists once
  bit request_write;
  logic [15:0] request_write_address;
  logic [31:0] request_write_data;
  logic [3:0] request_strobe;
  bit request_read;
  logic [15:0] request_read_address;
  logic [1:0] result_write_response;
  logic [1:0] result_read_response;
  logic [31:0] result_read_data;
  bit result_completed;
  int requests;
  int served;

  initial begin
    requests = 0;
    served = 0;
    forever begin
      wait (requests != served);
      serve(request_write, request_write_address, request_write_data, request_strobe, request_read,
            request_read_address, result_write_response, result_read_response, result_read_data, result_completed);
      served++;
    end
  end

  task automatic transfer(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                          input logic [3:0] strobe, input bit do_read, input logic [15:0] read_address,
                          output logic [1:0] write_response, output logic [1:0] read_response,
                          output logic [31:0] read_data, output bit completed);
    request_write = do_write;
    request_write_address = write_address;
    request_write_data = write_data;
    request_strobe = strobe;
    request_read = do_read;
    request_read_address = read_address;
    requests++;
    wait (served == requests);
    write_response = result_write_response;
    read_response = result_read_response;
    read_data = result_read_data;
    completed = result_completed;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed);
    logic [1:0] unused_response;
    logic [31:0] unused_data;
    transfer(1, address, data, strobe, 0, '0, response, unused_response, unused_data, completed);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    logic [1:0] unused_response;
    transfer(0, '0, '0, '0, 1, address, unused_response, response, data, completed);
  endtask

endmodule
