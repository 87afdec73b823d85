`timescale 1ns/1ps

module mci_tb_ahb (
  input  logic        clk,
  input  logic        rst_n,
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

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int TRANSFER = 0;
  localparam int WRITE_THEN_READ = 1;
  localparam int IDLE_TRANSFER = 2;
  localparam int READ_BEHIND_WAIT = 3;
  localparam int IDLE_CHECK = 4;

  int errors = 0;
  int transfers = 0;
  bit other_slave_wait = 0;      // another slave holds the bus in a wait state

  assign hready = hreadyout & !other_slave_wait;

  // Requests are served by one process, so that callers stay small after inlining.
  bit request_pending = 0;
  int request_kind;
  bit request_write;
  logic [11:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_data;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  bit request_check;
  bit request_expect_error;
  bit request_now;
  int request_count;
  logic [1:0] request_trans;
  logic [31:0] response_data;
  bit response_error;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %t ns AHB %s", $realtime, message);
  endtask

  task automatic release_bus();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
  endtask

  task automatic present(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [1:0] trans);
    hsel = 1;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
  endtask

  // Data phase of a transfer whose address phase has just been sampled. Checks the
  // response shape: a read has one wait state, a write none, and an ERROR has one
  // cycle with hreadyout low and hresp high, then one with both high.
  task automatic data_phase(input bit write, input bit expect_error);
    int waits;
    bit first_resp;
    waits = 0;
    first_resp = hresp;
    while (!hreadyout && waits <= 4) begin
      waits++;
      @(negedge clk);
    end
    response_data = hrdata;
    response_error = hresp;
    transfers++;
    if (waits > 4)
      fail("hreadyout stays low");
    else if (response_error != expect_error)
      fail($sformatf("%s of 0x%03h answered %s, expected %s", write ? "write" : "read", haddr,
                     response_error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    else if (response_error && (waits != 1 || !first_resp))
      fail($sformatf("ERROR response took %0d wait cycles (first hresp %0b)", waits, first_resp));
    else if (!response_error && write && waits != 0)
      fail($sformatf("write had %0d wait states", waits));
    else if (!response_error && !write && (waits != 1 || first_resp))
      fail($sformatf("read had %0d wait states (hresp %0b in the wait)", waits, first_resp));
  endtask

  task automatic check_idle_bus();
    if (!hreadyout || hresp) fail($sformatf("idle bus shows hreadyout %0b hresp %0b", hreadyout, hresp));
  endtask

  // READ DATA HOLD
  // Each edge is judged one edge later, from the values sampled before both edges. The
  // check stops while rst_n is low and resumes at the fourth edge after it rises, when
  // the fabric domain works again, because the reset itself clears hrdata.
  int reset_edges = 0;
  bit hold_checked = 0;
  bit read_data_phase = 0;
  bit read_wait_ends = 0;
  logic [31:0] hrdata_before;

  always @(posedge clk) begin
    if (!rst_n) reset_edges = 0;
    else if (reset_edges < 4) reset_edges++;

    if (hold_checked && reset_edges == 4 && hrdata !== hrdata_before && !read_wait_ends)
      fail($sformatf("hrdata changed from 0x%08h to 0x%08h at an edge that ends no read wait state",
                     hrdata_before, hrdata));

    hold_checked = reset_edges == 4;
    read_wait_ends = read_data_phase && !hreadyout && !hresp;
    if (hready) read_data_phase = hsel && htrans[1] && !hwrite;
    hrdata_before = hrdata;
  end

  // SERVER

  task automatic serve_transfer();
    if (!request_now) @(negedge clk);
    check_idle_bus();
    present(request_write, request_address, request_size, NONSEQ);
    @(negedge clk);
    release_bus();
    hwdata = request_data;
    data_phase(request_write, request_expect_error);
    if (request_check && (response_data & request_mask) !== (request_expected & request_mask))
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", request_address, response_data,
                     request_expected, request_mask));
  endtask

  task automatic serve_write_then_read();
    @(negedge clk);
    check_idle_bus();
    present(1, request_address, 3'd2, NONSEQ);
    @(negedge clk);
    hwdata = request_data;
    if (!hreadyout || hresp) fail($sformatf("write of 0x%03h not completed without wait", request_address));
    transfers++;
    hwrite = 0;
    @(negedge clk);
    release_bus();
    data_phase(0, 0);
    if (response_data !== request_expected)
      fail($sformatf("read after write of 0x%03h gave 0x%08h, expected 0x%08h", request_address, response_data,
                     request_expected));
  endtask

  task automatic serve_idle_transfer();
    @(negedge clk);
    present(1, request_address, 3'd2, request_trans);
    @(negedge clk);
    release_bus();
    hwdata = request_data;
    if (!hreadyout || hresp) fail($sformatf("htrans %0d got hreadyout %0b hresp %0b", request_trans, hreadyout, hresp));
  endtask

  // The slave must not start a data phase while another slave holds hready low.
  task automatic serve_read_behind_wait();
    @(negedge clk);
    other_slave_wait = 1;
    present(0, request_address, 3'd2, NONSEQ);
    for (int i = 0; i < request_count; i++) begin
      @(negedge clk);
      if (!hreadyout || hresp) fail("slave answered a transfer while hready was low");
    end
    other_slave_wait = 0;
    @(negedge clk);
    release_bus();
    data_phase(0, 0);
    if (response_data !== request_expected)
      fail($sformatf("read behind a wait state gave 0x%08h, expected 0x%08h", response_data, request_expected));
  endtask

  initial begin
    forever begin
      wait (request_pending);
      case (request_kind)
        TRANSFER: serve_transfer();
        WRITE_THEN_READ: serve_write_then_read();
        IDLE_TRANSFER: serve_idle_transfer();
        READ_BEHIND_WAIT: serve_read_behind_wait();
        default: begin
          repeat (request_count) begin
            @(negedge clk);
            check_idle_bus();
          end
        end
      endcase
      request_pending = 0;
    end
  end

  // REQUESTS

  task automatic request(input int kind);
    request_kind = kind;
    request_pending = 1;
    wait (!request_pending);
  endtask

  // One transfer. Unless now is set, the address phase is presented at the next falling edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, input bit expect_error, input bit now);
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = data;
    request_expect_error = expect_error;
    request_now = now;
    request_check = 0;
    request(TRANSFER);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    transfer(1, address, 3'd2, data, 0, 0);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    transfer(0, address, 3'd2, 32'd0, 0, 0);
    data = response_data;
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    request_write = 0;
    request_address = address;
    request_size = 3'd2;
    request_expect_error = 0;
    request_now = 0;
    request_check = 1;
    request_expected = expected;
    request_mask = mask;
    request(TRANSFER);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, input bit now);
    transfer(write, address, size, data, 1, now);
  endtask

  // A write followed by a read of the same register in the next transfer, pipelined.
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected);
    request_address = address;
    request_data = data;
    request_expected = expected;
    request(WRITE_THEN_READ);
  endtask

  // IDLE or BUSY transfer, which must get OKAY with no wait state and change nothing.
  task automatic idle_transfer(input logic [1:0] trans, input logic [11:0] address, input logic [31:0] data);
    request_trans = trans;
    request_address = address;
    request_data = data;
    request(IDLE_TRANSFER);
  endtask

  task automatic read_behind_wait(input logic [11:0] address, input int wait_cycles, input logic [31:0] expected);
    request_address = address;
    request_count = wait_cycles;
    request_expected = expected;
    request(READ_BEHIND_WAIT);
  endtask

  // Idle bus for some cycles, checking that the slave stays ready with OKAY.
  task automatic idle_check(input int cycles);
    request_count = cycles;
    request(IDLE_CHECK);
  endtask

endmodule
