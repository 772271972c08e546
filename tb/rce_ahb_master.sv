`timescale 1ns / 1ps
// AHB-Lite master for the register port
module rce_ahb_master
  import rce_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 400;

  realtime edge_time = -1.0;
  bit trace = 1'b0;
  realtime last_end_time = 0.0;
  realtime last_address_time = 0.0;

  // every data phase of the last poll
  logic [31:0] poll_datas[$];
  realtime poll_times[$];

  initial begin
    trace = $test$plusargs("trace_bus");
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(negedge hclk)
    if (trace)
      $display("hclk %0.3f ns: sel %b addr %03h trans %b write %b size %0d wdata %h | ready %b resp %b rdata %h",
               $realtime, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hresp, hrdata);

  task automatic align();
    if ($realtime != edge_time) begin
      @(posedge hclk);
      edge_time = $realtime;
    end
  endtask

  task automatic next_edge();
    @(posedge hclk);
    edge_time = $realtime;
  endtask

  // drive an address phase that is sampled at the next edge
  task automatic drive_address(logic is_write, logic [11:0] addr, logic [2:0] size, logic [1:0] trans);
    hsel <= 1'b1;
    haddr <= addr;
    htrans <= trans;
    hwrite <= is_write;
    hsize <= size;
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
  endtask

  // Data phase shape: OKAY is hresp low on every edge; ERROR is hresp high
  // with hready low, then high with hready high, after plain wait states.
  task automatic data_phase(input string label, output logic [31:0] rdata, output logic error,
                            output int waits);
    logic saw_error_first;
    saw_error_first = 1'b0;
    waits = 0;
    forever begin
      next_edge();
      if (hready === 1'b1)
        break;
      if (hready !== 1'b0 || hresp === 1'bx)
        fail($sformatf("%s: unknown hready or hresp in the data phase", label));
      if (hresp === 1'b1) begin
        if (saw_error_first)
          fail($sformatf("%s: ERROR first cycle longer than one cycle", label));
        saw_error_first = 1'b1;
      end else if (saw_error_first) begin
        fail($sformatf("%s: hresp fell before hready rose in an ERROR response", label));
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("%s: more than %0d wait states", label, WAIT_LIMIT));
        break;
      end
    end
    rdata = hrdata;
    error = (hresp === 1'b1);
    if (hresp !== 1'b0 && hresp !== 1'b1)
      fail($sformatf("%s: unknown hresp at the end of the data phase", label));
    if (trace)
      $display("bus %0.3f ns: %s data %h %s after %0d waits", $realtime, label,
               rdata, error ? "ERROR" : "OKAY", waits);
    if (error && !saw_error_first)
      fail($sformatf("%s: ERROR response without its first cycle", label));
    if (!error && saw_error_first)
      fail($sformatf("%s: ERROR first cycle ended as OKAY", label));
    last_end_time = $realtime;
  endtask

  // the data phase of a single transfer whose address phase was just taken
  task automatic single_data_phase(input string label, input logic is_write, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output logic error, output int waits);
    drive_idle();
    hwdata <= is_write ? wdata : 32'h0;
    data_phase(label, rdata, error, waits);
  endtask

  // one transfer with idle cycles around it
  task automatic do_transfer(input logic is_write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error,
                          output int waits);
    int address_waits;
    string label;
    label = $sformatf("%s 0x%03h", is_write ? "write" : "read", addr);
    align();
    drive_address(is_write, addr, size, NONSEQ);
    address_waits = 0;
    do begin
      next_edge();
      address_waits++;
      if (address_waits > WAIT_LIMIT) begin
        fail($sformatf("%s: hready never high for the address phase", label));
        break;
      end
    end while (hready !== 1'b1);
    last_address_time = $realtime;
    single_data_phase(label, is_write, wdata, rdata, error, waits);
  endtask

  // Address phase driven at once, so that it is sampled on the next edge
  // (the first edge after a reset, when called on the releasing edge).
  task automatic do_transfer_now(input logic is_write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic error,
                              output int waits);
    string label;
    label = $sformatf("first-cycle %s 0x%03h", is_write ? "write" : "read", addr);
    #0.1;
    hsel = 1'b1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = is_write;
    hsize = size;
    next_edge();
    if (hready !== 1'b1) begin
      fail($sformatf("%s: hready low on the first edge, address phase not taken", label));
      while (hready !== 1'b1)
        next_edge();
    end
    last_address_time = $realtime;
    single_data_phase(label, is_write, wdata, rdata, error, waits);
  endtask

  // IDLE or BUSY on a selected slave: the next edge must give a zero-wait OKAY
  task automatic do_transfer_trans(input logic is_write, input logic [11:0] addr, input logic [31:0] wdata,
                                input logic [1:0] trans, output logic error, output int waits);
    align();
    drive_address(is_write, addr, 3'd2, trans);
    next_edge();
    drive_idle();
    hwdata <= wdata;
    waits = 0;
    next_edge();
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      next_edge();
    end
    error = (hresp !== 1'b0);
    last_end_time = $realtime;
  endtask

  // Back-to-back writes, one address phase per cycle where hready allows.
  // Returns the number of ERROR responses.
  task automatic do_write_burst(input logic [11:0] addrs[$], input logic [31:0] datas[$],
                                output int error_count);
    int next;
    int in_data;
    int waits;
    error_count = 0;
    if (addrs.size() == 0)
      return;
    align();
    next = 0;
    in_data = -1;
    waits = 0;
    drive_address(1'b1, addrs[0], 3'd2, NONSEQ);
    forever begin
      next_edge();
      if (hready === 1'b1) begin
        if (in_data >= 0 && hresp === 1'b1)
          error_count++;
        if (next < addrs.size()) begin
          in_data = next;
          hwdata <= datas[next];
          next++;
          if (next < addrs.size())
            drive_address(1'b1, addrs[next], 3'd2, NONSEQ);
          else
            drive_idle();
          if (in_data == 0)
            last_address_time = $realtime;
        end else begin
          last_end_time = $realtime;
          break;
        end
        waits = 0;
      end else begin
        waits++;
        if (waits > WAIT_LIMIT) begin
          fail("write burst: too many wait states");
          drive_idle();
          break;
        end
      end
    end
  endtask

  // Reads of one register on every cycle until (data & mask) == value.
  // Gives the edge time of the matching data phase and the data.
  task automatic do_poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input int limit, output logic found, output realtime found_time,
                      output logic [31:0] data, output int samples);
    int taken;
    int stalls;
    align();
    drive_address(1'b0, addr, 3'd2, NONSEQ);
    found = 1'b0;
    found_time = 0.0;
    data = '0;
    samples = 0;
    taken = 0;
    stalls = 0;
    poll_datas.delete();
    poll_times.delete();
    forever begin
      next_edge();
      if (hready !== 1'b1) begin
        stalls++;
        if (stalls > WAIT_LIMIT) begin
          fail("poll: hready stuck low");
          break;
        end
        continue;
      end
      if (taken > 0) begin
        samples++;
        data = hrdata;
        poll_datas.push_back(hrdata);
        poll_times.push_back($realtime);
        if (hresp === 1'b1)
          fail($sformatf("poll: ERROR on a read of 0x%03h", addr));
        if ((hrdata & mask) === value) begin
          found = 1'b1;
          found_time = $realtime;
        end
      end
      taken++;
      if (found || samples >= limit) begin
        drive_idle();
        break;
      end
    end

    // the address phase taken at the last edge still has its data phase
    do
      next_edge();
    while (hready !== 1'b1);
    last_end_time = $realtime;
  endtask

  // Requests are served by one process, so that the bus sequences exist once
  // in the simulation model however many places start them.
  typedef enum int {
    OP_SINGLE,
    OP_NOW,
    OP_TRANS,
    OP_BURST,
    OP_POLL
  } op_t;

  op_t request_op;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [1:0] request_trans;
  logic [31:0] request_mask;
  int request_limit;
  logic [11:0] burst_addrs[$];
  logic [31:0] burst_datas[$];
  bit pending = 1'b0;

  logic [31:0] result_data;
  logic result_error;
  int result_waits;
  logic result_found;
  realtime result_time;

  initial begin
    forever begin
      wait (pending);
      case (request_op)
        OP_SINGLE: do_transfer(request_write, request_addr, request_data, request_size, result_data,
                               result_error, result_waits);
        OP_NOW: do_transfer_now(request_write, request_addr, request_data, request_size, result_data,
                                result_error, result_waits);
        OP_TRANS: do_transfer_trans(request_write, request_addr, request_data, request_trans,
                                    result_error, result_waits);
        OP_BURST: do_write_burst(burst_addrs, burst_datas, result_waits);
        default: do_poll(request_addr, request_mask, request_data, request_limit, result_found,
                         result_time, result_data, result_waits);
      endcase
      pending = 1'b0;
    end
  end

  task automatic serve(op_t op);
    if (pending)
      fail("bus master: a request was started while another was open");
    request_op = op;
    pending = 1'b1;
    wait (!pending);
  endtask

  task automatic serve_single(input op_t op, input logic is_write, input logic [11:0] addr,
                              input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output logic error, output int waits);
    request_write = is_write;
    request_addr = addr;
    request_data = wdata;
    request_size = size;
    serve(op);
    rdata = result_data;
    error = result_error;
    waits = result_waits;
  endtask

  task automatic transfer(input logic is_write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error,
                          output int waits);
    serve_single(OP_SINGLE, is_write, addr, wdata, size, rdata, error, waits);
  endtask

  task automatic transfer_now(input logic is_write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic error,
                              output int waits);
    serve_single(OP_NOW, is_write, addr, wdata, size, rdata, error, waits);
  endtask

  task automatic transfer_trans(input logic is_write, input logic [11:0] addr, input logic [31:0] wdata,
                                input logic [1:0] trans, output logic error, output int waits);
    request_write = is_write;
    request_addr = addr;
    request_data = wdata;
    request_trans = trans;
    serve(OP_TRANS);
    error = result_error;
    waits = result_waits;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output logic error,
                       output int waits);
    logic [31:0] unused;
    transfer(1'b1, addr, data, 3'd2, unused, error, waits);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic error,
                      output int waits);
    transfer(1'b0, addr, 32'h0, 3'd2, data, error, waits);
  endtask

  task automatic write_burst(input logic [11:0] addrs[$], input logic [31:0] datas[$],
                             output int error_count);
    burst_addrs = addrs;
    burst_datas = datas;
    serve(OP_BURST);
    error_count = result_waits;
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input int limit, output logic found, output realtime found_time,
                      output logic [31:0] data, output int samples);
    request_addr = addr;
    request_mask = mask;
    request_data = value;
    request_limit = limit;
    serve(OP_POLL);
    found = result_found;
    found_time = result_time;
    data = result_data;
    samples = result_waits;
  endtask

endmodule
