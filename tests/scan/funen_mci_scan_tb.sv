`timescale 1ns/1ps

module funen_mci_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 2048;

  // CHAINS UNDER TEST
  // The script passes each chain's length and whether the chain inverts overall.
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) length[chain] = 0;
      if (!$value$plusargs($sformatf("inverts%0d=%%d", chain), inverts[chain])) inverts[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // CLOCKS
  // Both clocks run at the shift period, rising together.
  logic pix_clk = 0;
  logic fab_clk = 0;
  always #5 pix_clk = ~pix_clk;
  always #5 fab_clk = ~fab_clk;

  // DUT
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  funen_mci dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (1'b1),
    .fab_clk         (fab_clk),
    .fab_rst_n       (1'b1),
    .fill_prev_valid (1'b0),
    .fill_prev_ready (),
    .fill_prev_data  (256'd0),
    .fill_next_valid (1'b0),
    .fill_next_ready (),
    .fill_next_data  (256'd0),
    .cand_valid      (1'b0),
    .cand_ready      (),
    .cand_data       (128'd0),
    .out_valid       (),
    .out_ready       (1'b0),
    .out_data        (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SHIFT AND COMPARE
  // The bit driven before edge k leaves the chain of length N after edge k + N - 1. Each
  // chain is checked over PATTERN_BITS bits, after the first N - 1 edges flush its old state.
  bit pattern [CHAINS][PATTERN_BITS + MAX_LENGTH];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int edges;
    int total;
    #1;
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("ERROR: no chain lengths given, or a chain longer than %0d", MAX_LENGTH);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS + MAX_LENGTH; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    edges = longest + PATTERN_BITS;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_index];
      @(posedge pix_clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_index - length[chain] + 1;
        if (length[chain] == 0 || first < 0 || first >= PATTERN_BITS) continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][first] ^ inverts[chain])) begin
          if (errors[chain] < 3)
            $display("ERROR: chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_index, scan_out[chain],
                     pattern[chain][first] ^ inverts[chain]);
          errors[chain]++;
        end
      end
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               inverts[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (length[chain] == 0 || checked[chain] != PATTERN_BITS) total++;
      total += errors[chain];
    end
    if (total == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
