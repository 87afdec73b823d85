`timescale 1ns/1ps

module funen_mci_reset_tb;

  import mci_reference_pkg::*;
  import mci_tb_scene_pkg::*;

  localparam int CAND = 2;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00C;
  localparam logic [11:0] GEOMETRY = 12'h010;
  localparam logic [11:0] PHASE = 12'h014;
  localparam logic [11:0] THRESHOLD = 12'h018;
  localparam logic [11:0] PENALTY0 = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4D434901;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0870_0F40;

  // CLOCKS AND RESETS

  real pix_period = 0.84175;
  logic pix_clk = 0;
  logic fab_clk = 0;
  logic pix_rst_n = 0;
  logic fab_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 0.84175;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // An odd start offset lets the fabric edges drift against pix_clk.
  initial begin
    #0.317;
    forever #1.0 fab_clk = ~fab_clk;
  end

  int edge_count = 0;
  always @(posedge pix_clk) edge_count++;

  // DUT

  logic         fill_prev_valid = 0;
  logic         fill_prev_ready;
  logic [255:0] fill_prev_data = '0;
  logic         fill_next_valid = 0;
  logic         fill_next_ready;
  logic [255:0] fill_next_data = '0;
  logic         cand_valid = 0;
  logic         cand_ready;
  logic [127:0] cand_data = '0;
  logic         out_valid;
  logic         out_ready = 0;
  logic [79:0]  out_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  funen_mci dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .fill_prev_valid (fill_prev_valid),
    .fill_prev_ready (fill_prev_ready),
    .fill_prev_data  (fill_prev_data),
    .fill_next_valid (fill_next_valid),
    .fill_next_ready (fill_next_ready),
    .fill_next_data  (fill_next_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  mci_tb_ahb ahb (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // RESULTS

  int errors = 0;
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 20) $display("ERROR: %t ns %s", $realtime, message);
    reported++;
  endtask

  task automatic finish_run();
    int total;
    total = errors + ahb.errors;
    $display("pixel cycles %0d", edge_count);
    $display("transfers: prev %0d, next %0d, cand %0d, beats %0d, AHB %0d", port_index[PREV], port_index[NEXT],
             port_index[CAND], beat_index, ahb.transfers);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 30;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog at %t ns: prev %0d/%0d next %0d/%0d cand %0d/%0d beats %0d/%0d", $realtime,
             port_index[PREV], fill_stream[PREV].size(), port_index[NEXT], fill_stream[NEXT].size(),
             port_index[CAND], cand_stream.size(), beat_index, expected_stream.size());
    errors++;
    finish_run();
  end

  // STIMULUS AND EXPECTED BEATS

  logic [255:0] fill_stream [2][$];
  logic [127:0] cand_stream [$];
  logic [79:0] expected_stream [$];
  string expected_place [$];

  mci_reference reference = new();
  mci_tb_scene scene = new();

  function automatic picture_t make_picture(int stripes, int groups, int rows, int phase, int threshold, int seed);
    picture_t p;
    p.stripes = stripes;
    p.groups = groups;
    p.rows = rows;
    p.phase = phase;
    p.threshold = threshold;
    p.penalty0 = 0;
    p.penalty1 = 0;
    p.penalty2 = 0;
    p.penalty3 = 0;
    p.content = CONTENT_MOTION;
    p.vectors = VECTORS_MOTION;
    p.seed = seed;
    p.delta = 0;
    p.noise = 1;
    p.number = 0;
    p.cut_rows = 0;
    return p;
  endfunction

  function automatic int first_block(picture_t p, int stripe);
    return (4 * p.groups * stripe) / 32;
  endfunction

  function automatic int last_block(picture_t p, int stripe);
    return (4 * p.groups * stripe + 4 * p.groups - 1) / 32;
  endfunction

  function automatic logic [31:0] geometry_of(picture_t p);
    return (32'(p.rows) << 16) | (32'(p.groups) << 8) | 32'(p.stripes);
  endfunction

  // Queues the words and beats of picture p and the beats expected from them. With
  // row_pairs above 0, only the first row pairs of stripe 0 are sent, and only the rows
  // that those row pairs complete are expected.
  task automatic queue_picture(picture_t p, int row_pairs);
    int fill_base;
    int cand_base;
    int stripes_sent;
    int pairs_sent;
    int rows_expected;
    int block_rows;
    fill_base = fill_stream[PREV].size();
    cand_base = cand_stream.size();
    stripes_sent = row_pairs > 0 ? 1 : p.stripes;
    pairs_sent = row_pairs > 0 ? row_pairs : p.rows / 2 + 14;
    rows_expected = row_pairs > 0 ? 2 * row_pairs - 27 : p.rows;
    block_rows = (rows_expected + 31) / 32;

    for (int s = 0; s < stripes_sent; s++)
      for (int i = 0; i < 16 * pairs_sent; i++)
        for (int f = 0; f < 2; f++)
          fill_stream[f].push_back(scene.fill_word(p, f, s, i / 16, i % 16, s == 0 && i == 0));
    for (int s = 0; s < stripes_sent; s++)
      for (int by = 0; by < block_rows; by++)
        for (int bx = first_block(p, s); bx <= last_block(p, s); bx++)
          cand_stream.push_back(scene.candidate_beat(p, bx, by, s == 0 && by == 0 && bx == first_block(p, s)));

    reference.phase = p.phase;
    reference.threshold = p.threshold;
    reference.penalty[0] = p.penalty0;
    reference.penalty[1] = p.penalty1;
    reference.penalty[2] = p.penalty2;
    reference.penalty[3] = p.penalty3;
    reference.rows = p.rows;
    for (int s = 0; s < stripes_sent; s++) begin
      int blocks;
      reference.x0 = 4 * p.groups * s;
      for (int i = 0; i < 16 * pairs_sent; i++) begin
        reference.load_word(PREV, i / 16, i % 16, fill_stream[PREV][fill_base + s * 16 * pairs_sent + i]);
        reference.load_word(NEXT, i / 16, i % 16, fill_stream[NEXT][fill_base + s * 16 * pairs_sent + i]);
      end
      blocks = last_block(p, s) - first_block(p, s) + 1;
      for (int y = 0; y < rows_expected; y++) begin
        for (int g = 0; g < p.groups; g++) begin
          logic [79:0] beat;
          for (int i = 0; i < 4; i++) begin
            int x;
            x = reference.x0 + 4 * g + i;
            beat[20 * i +: 20] = reference.pixel(x, y, cand_stream[cand_base + (y / 32) * blocks + x / 32
                                                                   - first_block(p, s)]);
          end
          expected_stream.push_back(beat);
          expected_place.push_back($sformatf("picture %0d stripe %0d row %0d group %0d", p.number, s, y, g));
        end
      end
      cand_base += block_rows * blocks;
    end
    if (reference.range_errors != 0) begin
      fail($sformatf("reference model read %0d pixels outside the window", reference.range_errors));
      reference.range_errors = 0;
    end
  endtask

  // PIXEL PORT DRIVERS AND OUTPUT MONITOR
  // The bench acts at the falling edge of pix_clk. Ready and out_valid come from
  // flip-flops, so the transfer at the next rising edge is already known there.

  int port_index [3] = '{0, 0, 0};
  bit port_valid [3] = '{0, 0, 0};
  bit port_fired [3] = '{0, 0, 0};
  int beat_index = 0;
  bit out_quiet_expected = 0;

  function automatic bit port_ready(int p);
    return p == PREV ? fill_prev_ready : p == NEXT ? fill_next_ready : cand_ready;
  endfunction

  function automatic int stream_size(int p);
    return p == CAND ? cand_stream.size() : fill_stream[p].size();
  endfunction

  task automatic drive_port(int p);
    if (port_fired[p]) port_index[p]++;
    port_valid[p] = pix_rst_n && port_index[p] < stream_size(p);
    case (p)
      PREV: begin
        fill_prev_valid = port_valid[p];
        if (port_valid[p]) fill_prev_data = fill_stream[PREV][port_index[p]];
      end
      NEXT: begin
        fill_next_valid = port_valid[p];
        if (port_valid[p]) fill_next_data = fill_stream[NEXT][port_index[p]];
      end
      default: begin
        cand_valid = port_valid[p];
        if (port_valid[p]) cand_data = cand_stream[port_index[p]];
      end
    endcase
    port_fired[p] = port_valid[p] && port_ready(p);
  endtask

  task automatic check_output();
    out_ready = pix_rst_n;
    if (out_valid && out_quiet_expected) fail("out_valid high before the pixel side has a configuration");
    if (!out_valid || !out_ready) return;
    if (beat_index >= expected_stream.size()) fail($sformatf("unexpected beat 0x%020h", out_data));
    else if (out_data !== expected_stream[beat_index])
      fail($sformatf("beat %0d (%s): got 0x%020h, expected 0x%020h", beat_index, expected_place[beat_index], out_data,
                     expected_stream[beat_index]));
    beat_index++;
  endtask

  always @(negedge pix_clk) begin
    drive_port(PREV);
    drive_port(NEXT);
    drive_port(CAND);
    check_output();
  end

  // READ DATA THROUGH A FABRIC RESET
  // From the fourth fab_clk edge after fab_rst_n falls, hrdata must read 0 until a read
  // ends its wait state. The sequence lowers hrdata_cleared before its next read.

  int fabric_low_edges = 0;
  bit hrdata_cleared = 0;
  bit hrdata_reported = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) fabric_low_edges++;
    else fabric_low_edges = 0;
  end

  always @(negedge fab_clk) begin
    string when;
    when = fab_rst_n ? "after" : "in";
    if (fabric_low_edges >= 4 && !hrdata_cleared) begin
      hrdata_cleared = 1;
      hrdata_reported = 0;
    end
    if (hrdata_cleared && ahb_hrdata !== 32'd0 && !hrdata_reported) begin
      fail($sformatf("hrdata reads 0x%08h %s the fabric reset, expected 0", ahb_hrdata, when));
      hrdata_reported = 1;
    end
  end

  // SEQUENCE HELPERS

  task automatic pixel_cycles(int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic wait_all_beats(int limit_cycles);
    for (int i = 0; i < limit_cycles && beat_index < expected_stream.size(); i++) @(negedge pix_clk);
    if (beat_index != expected_stream.size())
      fail($sformatf("%0d of %0d beats seen after %0d cycles", beat_index, expected_stream.size(), limit_cycles));
  endtask

  task automatic configure(picture_t p);
    ahb.write(GEOMETRY, geometry_of(p));
    ahb.write(PHASE, 32'(p.phase));
    ahb.write(THRESHOLD, 32'(p.threshold));
    ahb.write(PENALTY0, 32'(p.penalty0));
    ahb.write(PENALTY0 + 4, 32'(p.penalty1));
    ahb.write(PENALTY0 + 8, 32'(p.penalty2));
    ahb.write(PENALTY0 + 12, 32'(p.penalty3));
  endtask

  // The commit must reach the pixel side before the picture's first candidate beat.
  task automatic commit_before_traffic();
    ahb.write(COMMIT, 32'd1);
    fabric_cycles(25);
  endtask

  task automatic wait_pending_clear(input string where);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      ahb.read(STATUS, status);
      if (!status[0]) return;
      fabric_cycles(4);
    end
    fail($sformatf("PENDING did not fall %s", where));
  endtask

  // Sampled status lags the pixel side by about 10 ns, so wait well past that.
  task automatic check_sampled(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    fabric_cycles(30);
    ahb.check(address, expected, mask);
  endtask

  task automatic power_on();
    pix_rst_n = 0;
    fab_rst_n = 0;
    #40;
    @(negedge fab_clk);
    fab_rst_n = 1;
    @(negedge pix_clk);
    pix_rst_n = 1;
    fabric_cycles(4);
    hrdata_cleared = 0;
    wait_pending_clear("after the power-on reset");
  endtask

  // Released at a falling edge of fab_clk, so that the next rising edge is the first
  // after the release.
  task automatic fabric_reset_pulse(int hold_cycles);
    @(negedge fab_clk);
    fab_rst_n = 0;
    fabric_cycles(hold_cycles);
    fab_rst_n = 1;
  endtask

  // TESTS

  // Fabric resets in mid-picture, with a mismatch count on every port and two pictures
  // started. The first read after a fabric reset must see the cleared status and error
  // copies, and hrdata must read 0 from the reset until the next read.
  task automatic test_fabric_clear();
    picture_t a;
    picture_t b;
    logic [31:0] planted;
    a = make_picture(1, 2, 40, 21, 2500, 61);
    b = make_picture(1, 4, 96, 45, 1800, 62);
    b.penalty1 = 12;
    b.penalty3 = 30;
    b.number = 1;
    power_on();
    configure(a);
    commit_before_traffic();

    // One position error on each port
    queue_picture(a, 0);
    fill_stream[PREV][17][243:240] = 4'd9;
    fill_stream[NEXT][34][243:240] = 4'd0;
    cand_stream[1][22:16] = 7'd5;
    planted = 32'h0001_0101;
    wait_all_beats(4000);
    check_sampled(ERRORS, planted, 32'hFFFF_FFFF);
    configure(b);
    commit_before_traffic();
    queue_picture(b, 0);
    while (beat_index < 100) pixel_cycles(1);
    check_sampled(STATUS, 32'h0002_0000, 32'hFFFF_FFFF);

    // Reset with ID last read: a read and a write in the reset, then a write and an
    // ERROR response before the next read
    ahb.check(ID, ID_VALUE, 32'hFFFF_FFFF);
    if (ahb_hrdata !== ID_VALUE) fail($sformatf("hrdata 0x%08h after a read of ID", ahb_hrdata));
    fork
      fabric_reset_pulse(20);
      begin
        fabric_cycles(6);
        ahb.expect_error(0, ID, 3'd2, 32'd0, 0);
        ahb.expect_error(1, PHASE, 3'd2, 32'd7, 0);
      end
    join
    if (!hrdata_cleared) fail("hrdata check did not start in the fabric reset");
    fabric_cycles(2);
    ahb.write(PHASE, 32'd7);
    ahb.expect_error(0, GEOMETRY, 3'd1, 32'd0, 0);
    fabric_cycles(6);
    hrdata_cleared = 0;
    ahb.check(PHASE, 32'd7, 32'hFFFF_FFFF);
    ahb.check(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF);
    check_sampled(STATUS, 32'h0002_0000, 32'hFFFF_FFFF);
    check_sampled(ERRORS, planted, 32'hFFFF_FFFF);

    // STATUS and ERRORS in turn, each in the first cycle after a reset. Hold times and
    // gaps differ from reset to reset, so that the status handshake is caught in several
    // states.
    for (int k = 0; k < 6; k++) begin
      logic [11:0] address;
      address = k % 2 == 0 ? STATUS : ERRORS;
      fabric_reset_pulse(16 + k % 3);
      fabric_cycles(2);
      hrdata_cleared = 0;
      ahb.check(address, 32'd0, 32'hFFFF_FFFF);
      check_sampled(address, address == STATUS ? 32'h0002_0000 : planted, 32'hFFFF_FFFF);
      fabric_cycles(k);
    end

    if (beat_index >= expected_stream.size()) fail("picture 1 ended before the last fabric reset");
    wait_all_beats(6000);
    check_sampled(STATUS, 32'h0002_0000, 32'hFFFF_FFFF);
  endtask

  // A pixel reset inside a long fabric reset, after a picture with a narrow geometry. The
  // pixel side must wait for the fabric side's copy, which then holds the reset values,
  // and count the fill words of a UHD stripe without a mismatch meanwhile.
  task automatic test_nested_reset();
    picture_t narrow;
    picture_t uhd;
    int base;
    int taken;
    narrow = make_picture(1, 2, 2, 9, 200, 71);
    narrow.penalty0 = 7;
    narrow.penalty2 = 3;
    uhd = make_picture(64, 15, 2160, 32, 16383, 72);
    uhd.number = 5;
    power_on();
    configure(narrow);
    commit_before_traffic();
    queue_picture(narrow, 0);
    wait_all_beats(2000);
    check_sampled(STATUS, 32'h0001_0000, 32'hFFFF_FFFF);
    check_sampled(ERRORS, 32'd0, 32'hFFFF_FFFF);

    // Both resets, the pixel one released 400 ns ahead of the fabric one
    @(negedge fab_clk);
    fab_rst_n = 0;
    @(negedge pix_clk);
    pix_rst_n = 0;
    #48;
    @(negedge pix_clk);
    pix_rst_n = 1;
    out_quiet_expected = 1;
    base = fill_stream[PREV].size();
    queue_picture(uhd, 17);
    #400;
    taken = port_index[PREV] - base;
    $display("fill_prev words taken in the fabric reset: %0d", taken);
    if (taken < 16 * 16)
      fail($sformatf("%0d fill_prev words taken while waiting for the configuration, expected at least 256", taken));
    @(negedge fab_clk);
    fab_rst_n = 1;
    out_quiet_expected = 0;
    fabric_cycles(4);
    hrdata_cleared = 0;
    wait_pending_clear("after the fabric reset");
    ahb.check(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF);
    wait_all_beats(3000);
    pixel_cycles(200);
    check_sampled(STATUS, 32'h0001_0000, 32'hFFFF_FFFF);
    check_sampled(ERRORS, 32'd0, 32'hFFFF_FFFF);
  endtask

  // MAIN

  initial begin
    string test;
    $timeformat(-9, 3, "", 0);
    if (!$value$plusargs("test=%s", test)) test = "fabric_clear";
    $display("test %s, pix_clk period %.5f ns", test, pix_period);
    case (test)
      "fabric_clear": test_fabric_clear();
      "nested_reset": test_nested_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    pixel_cycles(30);
    if (beat_index != expected_stream.size())
      fail($sformatf("%0d of %0d beats seen at the end", beat_index, expected_stream.size()));
    finish_run();
  end

endmodule
