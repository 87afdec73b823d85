// Bilinear and temporal interpolation of one output pixel, with fallback and clipping.
module mci_interp (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         en_i1,
  input  logic         en_i2,
  input  logic         en_i3,
  input  logic         en_i4,
  input  logic [5:0]   phase,
  input  logic [13:0]  threshold,
  input  logic [157:0] winner,
  output logic [19:0]  pixel
);

  // 3:2 carry-save adder, carry in the upper half
  function automatic logic [41:0] compress(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic [20:0] c
  );
    logic [20:0] sum;
    logic [20:0] carry;
    sum   = a ^ b ^ c;
    carry = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b0};
    return {carry, sum};
  endfunction

  // (4 - fy) t + fy b as t + 1 and 2 parts steered by the bits of fy
  function automatic logic [14:0] vertical(
    input logic [12:0] top,
    input logic [12:0] bottom,
    input logic [1:0]  fy
  );
    logic [1:0][20:0] pair;
    pair = compress(21'(top), 21'(fy[0] ? bottom : top), 21'({fy[1] ? bottom : top, 1'b0}));
    return 15'(pair[0] + pair[1]);
  endfunction

  // eight terms to two in four levels
  function automatic logic [41:0] reduce(input logic [7:0][20:0] term);
    logic [5:0][20:0] level;
    logic [3:0][20:0] next_level;
    {level[1], level[0]}           = compress(term[0], term[1], term[2]);
    {level[3], level[2]}           = compress(term[3], term[4], term[5]);
    {level[5], level[4]}           = compress(term[6], term[7], level[0]);
    {next_level[1], next_level[0]} = compress(level[1], level[2], level[3]);
    {next_level[3], next_level[2]} = compress(level[4], level[5], next_level[0]);
    return compress(next_level[1], next_level[2], next_level[3]);
  endfunction

  // I1 FALLBACK SELECT
  // A row set holds luma rows [11:0] and [23:12] (weight 4), chroma rows [36:24] and [49:37] (weight 8)
  // and fy [51:50]. A fallback replaces the top rows by candidate 0's centre pixel at full weight and
  // clears fy. The blend below then gives exactly the zero-vector cross-fade.

  logic        fallback;
  logic [51:0] prev_won;
  logic [51:0] next_won;
  logic [19:0] prev_centre;
  logic [19:0] next_centre;
  logic [51:0] prev_set;
  logic [51:0] next_set;

  assign prev_won    = winner[65:14];
  assign next_won    = winner[117:66];
  assign prev_centre = winner[137:118];
  assign next_centre = winner[157:138];

  assign fallback = winner[13:0] > threshold;
  assign prev_set = fallback ? {2'b0, prev_won[49:37], prev_centre[19:10], 3'b0, prev_won[23:12], prev_centre[9:0], 2'b0} : prev_won;
  assign next_set = fallback ? {2'b0, next_won[49:37], next_centre[19:10], 3'b0, next_won[23:12], next_centre[9:0], 2'b0} : next_won;

  logic        i1_clk;
  logic [51:0] prev_i1;
  logic [51:0] next_i1;
  logic [5:0]  phase_i1;     // local copy, keeps the blend select off the configuration wires

  mci_clock_gate u_i1_gate (
    .clk         (clk),
    .enable      (en_i1),
    .test_enable (test_enable),
    .gated_clk   (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    prev_i1  <= prev_set;
    next_i1  <= next_set;
    phase_i1 <= phase;
  end

  // I2 VERTICAL STEP

  logic        i2_clk;
  logic [13:0] luma_prev;     // weight 16
  logic [13:0] luma_next;
  logic [14:0] chroma_prev;   // weight 32
  logic [14:0] chroma_next;

  mci_clock_gate u_i2_gate (
    .clk         (clk),
    .enable      (en_i2),
    .test_enable (test_enable),
    .gated_clk   (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    luma_prev   <= 14'(vertical({1'b0, prev_i1[11:0]}, {1'b0, prev_i1[23:12]}, prev_i1[51:50]));
    luma_next   <= 14'(vertical({1'b0, next_i1[11:0]}, {1'b0, next_i1[23:12]}, next_i1[51:50]));
    chroma_prev <= vertical(prev_i1[36:24], prev_i1[49:37], prev_i1[51:50]);
    chroma_next <= vertical(next_i1[36:24], next_i1[49:37], next_i1[51:50]);
  end

  // I3 TEMPORAL BLEND
  // (64 - p) a + p b is a plus six terms 2^k a or 2^k b chosen by the phase bits, with the rounding
  // constant as an eighth term. The sum leaves I3 in carry-save form and is resolved in I4.

  logic [7:0][20:0] luma_term;
  logic [7:0][20:0] chroma_term;
  logic [1:0][20:0] luma_pair;
  logic [1:0][20:0] chroma_pair;

  always_comb begin
    luma_term[0]   = 21'd512;
    chroma_term[0] = 21'd1024;
    luma_term[1]   = 21'(luma_prev);
    chroma_term[1] = 21'(chroma_prev);
    for (int k = 0; k < 6; k++) begin
      luma_term[k+2]   = 21'(phase_i1[k] ? luma_next : luma_prev) << k;
      chroma_term[k+2] = 21'(phase_i1[k] ? chroma_next : chroma_prev) << k;
    end
  end

  assign luma_pair   = reduce(luma_term);
  assign chroma_pair = reduce(chroma_term);

  logic             i3_clk;
  logic [1:0][19:0] luma_pair_i3;
  logic [1:0][20:0] chroma_pair_i3;

  mci_clock_gate u_i3_gate (
    .clk         (clk),
    .enable      (en_i3),
    .test_enable (test_enable),
    .gated_clk   (i3_clk)
  );

  always_ff @(posedge i3_clk) begin
    luma_pair_i3   <= {luma_pair[1][19:0], luma_pair[0][19:0]};
    chroma_pair_i3 <= chroma_pair;
  end

  // I4 FINAL ADD AND CLIPPING

  logic [9:0] luma_blend;
  logic [9:0] chroma_blend;

  assign luma_blend   = 10'((luma_pair_i3[0] + luma_pair_i3[1]) >> 10);
  assign chroma_blend = 10'((chroma_pair_i3[0] + chroma_pair_i3[1]) >> 11);

  logic i4_clk;

  mci_clock_gate u_i4_gate (
    .clk         (clk),
    .enable      (en_i4),
    .test_enable (test_enable),
    .gated_clk   (i4_clk)
  );

  always_ff @(posedge i4_clk) begin
    if (luma_blend < 10'd64) begin
      pixel[9:0] <= 10'd64;
    end else if (luma_blend > 10'd940) begin
      pixel[9:0] <= 10'd940;
    end else begin
      pixel[9:0] <= luma_blend;
    end
    if (chroma_blend < 10'd64) begin
      pixel[19:10] <= 10'd64;
    end else if (chroma_blend > 10'd960) begin
      pixel[19:10] <= 10'd960;
    end else begin
      pixel[19:10] <= chroma_blend;
    end
  end

endmodule
