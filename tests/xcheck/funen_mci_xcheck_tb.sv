`timescale 1ns/1fs

module funen_mci_xcheck_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00C;
  localparam logic [11:0] GEOMETRY = 12'h010;

  // One stripe of one group and two rows, so that a whole picture is 15 row pairs a frame
  localparam logic [31:0] SMALL_GEOMETRY = 32'h0002_0101;
  localparam int FILL_WORDS = 15 * 16;
  localparam int PICTURE_BEATS = 2;

  // CLOCKS AND RESETS

  logic pix_clk = 0;
  logic fab_clk = 0;
  logic pix_rst_n = 0;
  logic fab_rst_n = 0;

  always #0.420875 pix_clk = ~pix_clk;

  initial begin
    #0.317;
    forever #1.0 fab_clk = ~fab_clk;
  end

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
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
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
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // UNKNOWN CHECKS
  // Each domain is checked from the fourth edge of its own clock after its reset pin rises,
  // which is the first edge at which the domain works again.

  bit pixel_checking = 0;
  bit fabric_checking = 0;
  int failures = 0;

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= 10) $display("unknown %s = %s at %t ns", name, value, $realtime);
  endtask

  task automatic check_pixel_outputs();
    if ($isunknown(fill_prev_ready)) report("fill_prev_ready", $sformatf("%b", fill_prev_ready));
    if ($isunknown(fill_next_ready)) report("fill_next_ready", $sformatf("%b", fill_next_ready));
    if ($isunknown(cand_ready)) report("cand_ready", $sformatf("%b", cand_ready));
    if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid));
    if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
  endtask

  task automatic check_fabric_outputs();
    if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
    if ($isunknown(ahb_hresp)) report("ahb_hresp", $sformatf("%b", ahb_hresp));
  endtask

  always @(negedge pix_clk) if (pixel_checking) check_pixel_outputs();
  always @(negedge fab_clk) if (fabric_checking) check_fabric_outputs();

  // Changes between the samples, glitches included
  always @(fill_prev_ready or fill_next_ready or cand_ready or out_valid or scan_out)
    if (pixel_checking) check_pixel_outputs();
  always @(ahb_hreadyout or ahb_hresp)
    if (fabric_checking) check_fabric_outputs();

  // AHB-LITE MASTER

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;
    @(negedge fab_clk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 8) begin
      waits++;
      @(negedge fab_clk);
    end
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(0, address, 32'd0, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1, address, data, ignored);
  endtask

  // PIXEL PORT DRIVERS
  // The drivers act at the falling edge, where ready is settled for the next rising edge.

  bit pixel_running = 0;
  int prev_index = 0;
  int next_index = 0;
  int cand_index = 0;
  int beats = 0;
  bit prev_fired = 0;
  bit next_fired = 0;
  bit cand_fired = 0;

  function automatic logic [255:0] fill_word(input int index);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
    word[243:240] = 4'(index % 16);
    word[254:244] = 11'(index / 16);
    word[255] = index == 0;
    return word;
  endfunction

  function automatic logic [127:0] candidate_beat();
    logic [127:0] beat;
    for (int i = 0; i < 4; i++) beat[32 * i +: 32] = $urandom;
    beat[22:16] = 7'd0;
    beat[26:23] = 4'd0;
    beat[31] = 1'b1;
    return beat;
  endfunction

  always @(negedge pix_clk) begin
    if (prev_fired) prev_index++;
    if (next_fired) next_index++;
    if (cand_fired) cand_index++;
    if (prev_fired || !fill_prev_valid) fill_prev_data = fill_word(prev_index);
    if (next_fired || !fill_next_valid) fill_next_data = fill_word(next_index);
    if (cand_fired || !cand_valid) cand_data = candidate_beat();
    fill_prev_valid = pixel_running && prev_index < FILL_WORDS;
    fill_next_valid = pixel_running && next_index < FILL_WORDS;
    cand_valid = pixel_running && cand_index < 1;
    out_ready = pixel_running;
    if (out_valid === 1'b1 && out_ready) beats++;
    prev_fired = fill_prev_valid && fill_prev_ready === 1'b1;
    next_fired = fill_next_valid && fill_next_ready === 1'b1;
    cand_fired = cand_valid && cand_ready === 1'b1;
  end

  // SEQUENCE

  initial begin
    logic [31:0] value;
    int limit;

    $timeformat(-9, 3, "", 0);
    #40;
    pix_rst_n = 1;
    fab_rst_n = 1;
    fork
      begin
        repeat (4) @(posedge pix_clk);
        pixel_checking = 1;
      end
      begin
        repeat (4) @(posedge fab_clk);
        fabric_checking = 1;
      end
    join

    // Registers
    ahb_read(ID, value);
    $display("ID 0x%08h", value);
    ahb_read(ERRORS, value);
    limit = 0;
    do begin
      ahb_read(STATUS, value);
      limit++;
    end while (value[0] !== 1'b0 && limit < 50);
    $display("STATUS 0x%08h after %0d reads", value, limit);
    ahb_write(GEOMETRY, SMALL_GEOMETRY);
    ahb_read(GEOMETRY, value);
    ahb_write(COMMIT, 32'd1);
    repeat (25) @(negedge fab_clk);

    // One small picture
    pixel_running = 1;
    limit = 0;
    while ((beats < PICTURE_BEATS || prev_index < FILL_WORDS || next_index < FILL_WORDS) && limit < 2000) begin
      @(negedge pix_clk);
      limit++;
    end
    repeat (20) @(negedge pix_clk);
    ahb_read(STATUS, value);
    ahb_read(ERRORS, value);
    repeat (10) @(negedge pix_clk);

    $display("fill words %0d and %0d, candidate beats %0d, output beats %0d", prev_index, next_index, cand_index,
             beats);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("%0d unknown samples", failures);
    $display("XCHECK FAIL");
    $fatal(1, "control outputs unknown after reset");
  end

endmodule
