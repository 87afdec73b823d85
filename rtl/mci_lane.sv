// Matching lane: SAD, penalty, compare-select and winner capture of one pixel.
module mci_lane (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         en_d,
  input  logic         en_s,
  input  logic         en_c,
  input  logic [1:0]   cand_s,
  input  logic [1:0]   cand_c,
  input  logic [39:0]  penalty,          // PENALTYc at [10c +: 10]
  input  logic [239:0] d_patch_prev,
  input  logic [239:0] d_patch_next,
  input  logic [1:0]   d_fx_prev,
  input  logic [1:0]   d_fy_prev,
  input  logic         d_odd_prev,
  input  logic [1:0]   d_fx_next,
  input  logic [1:0]   d_fy_next,
  input  logic         d_odd_next,
  output logic [157:0] winner
);

  // 3:2 carry-save adder, carry in the upper half
  function automatic logic [27:0] compress(
    input logic [13:0] a,
    input logic [13:0] b,
    input logic [13:0] c
  );
    logic [13:0] sum;
    logic [13:0] carry;
    sum   = a ^ b ^ c;
    carry = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Samples of one frame: luma [39:0] and chroma [79:40] as (Z, X), (Z, X+1), (Z+1, X), (Z+1, X+1),
  // then fy [81:80]. Chroma comes from patch columns 1 and 3 for an even integer offset and from
  // columns 0 and 2 for an odd one.
  function automatic logic [81:0] sample_set(
    input logic [239:0] patch,
    input logic [1:0]   fy,
    input logic         odd
  );
    logic [81:0] set;
    for (int s = 0; s < 4; s++) begin
      set[10*s +: 10]      = patch[20*(4*(1 + s/2) + 1 + s%2) +: 10];
      set[40 + 10*s +: 10] = patch[20*(4*(1 + s/2) + 2*(s%2) + (odd ? 0 : 1)) + 10 +: 10];
    end
    set[81:80] = fy;
    return set;
  endfunction

  // (4 - fx) a + fx b as a + 1 and 2 parts steered by the bits of fx
  function automatic logic [11:0] luma_row(
    input logic [9:0] west,
    input logic [9:0] east,
    input logic [1:0] fx
  );
    logic [1:0][13:0] pair;
    pair = compress(14'(west), 14'(fx[0] ? east : west), 14'({fx[1] ? east : west, 1'b0}));
    return 12'(pair[0] + pair[1]);
  endfunction

  // (8 - gx) a + gx b with parts 1, 2 and 4
  function automatic logic [12:0] chroma_row(
    input logic [9:0] west,
    input logic [9:0] east,
    input logic [2:0] gx
  );
    logic [1:0][13:0] first_pair;
    logic [1:0][13:0] pair;
    first_pair = compress(14'(west), 14'(gx[0] ? east : west), 14'({gx[1] ? east : west, 1'b0}));
    pair       = compress(first_pair[0], first_pair[1], 14'({gx[2] ? east : west, 2'b0}));
    return 13'(pair[0] + pair[1]);
  endfunction

  // Horizontal step of one frame: luma rows [11:0] and [23:12] (weight 4), chroma rows [36:24] and
  // [49:37] (weight 8), fy [51:50]. Each row takes {odd, fx} from its own copy.
  function automatic logic [51:0] horizontal(input logic [81:0] set, input logic [3:0][2:0] step);
    return {set[81:80],
            chroma_row(set[69:60], set[79:70], step[3]),
            chroma_row(set[49:40], set[59:50], step[2]),
            luma_row(set[29:20], set[39:30], step[1][1:0]),
            luma_row(set[9:0], set[19:10], step[0][1:0])};
  endfunction

  // D ABSOLUTE DIFFERENCES

  logic [8:0][13:0] difference;

  for (genvar j = 0; j < 9; j++) begin : g_difference
    logic [9:0]  prev_luma;
    logic [9:0]  next_luma;
    logic [10:0] forward;
    logic [9:0]  backward;

    assign prev_luma     = d_patch_prev[20*(4*(j/3) + j%3) +: 10];
    assign next_luma     = d_patch_next[20*(4*(j/3) + j%3) +: 10];
    assign forward       = {1'b0, prev_luma} - {1'b0, next_luma};
    assign backward      = next_luma - prev_luma;
    assign difference[j] = {4'b0, forward[10] ? backward : forward[9:0]};
  end

  // D FIRST TWO ADDER LEVELS
  // The nine differences leave D as four carry-save terms, which keeps the S tree at three levels.

  logic [5:0][13:0] level1;
  logic [3:0][13:0] level2;

  assign {level1[1], level1[0]} = compress(difference[0], difference[1], difference[2]);
  assign {level1[3], level1[2]} = compress(difference[3], difference[4], difference[5]);
  assign {level1[5], level1[4]} = compress(difference[6], difference[7], difference[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

  // D REGISTERS

  logic             d_clk;
  logic [3:0][11:0] partial_d;
  logic [81:0]      prev_d;
  logic [81:0]      next_d;
  logic [9:0]       penalty_d;
  logic [1:0]       cand_d;

  // The candidate in D follows the one in S, or is candidate 0 when S is empty. Its penalty is selected
  // here, so that the S adder tree starts from a register.
  assign cand_d = en_s ? cand_s + 2'd1 : 2'd0;

  mci_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (en_d),
    .test_enable (test_enable),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    partial_d <= {level2[3][11:0], level2[2][11:0], level2[1][11:0], level2[0][11:0]};
    prev_d    <= sample_set(d_patch_prev, d_fy_prev, d_odd_prev);
    next_d    <= sample_set(d_patch_next, d_fy_next, d_odd_next);
    penalty_d <= penalty[10*cand_d +: 10];
  end

  // D STEP COPIES
  // Each row of the horizontal step gets its own copy of {odd, fx}, because one flip-flop cannot drive
  // the selects of all four rows in time. The keep processes stop synthesis from merging the copies.

  logic [3:0][2:0] prev_step;
  logic [3:0][2:0] next_step;

  for (genvar r = 0; r < 4; r++) begin : g_step_copy
    (* keep *) always_ff @(posedge d_clk) begin
      prev_step[r] <= {d_odd_prev, d_fx_prev};
    end

    (* keep *) always_ff @(posedge d_clk) begin
      next_step[r] <= {d_odd_next, d_fx_next};
    end
  end

  // S SCORE

  logic [13:0]      penalty_s;
  logic [5:0][13:0] level3;
  logic [13:0]      score;

  assign penalty_s = {4'b0, penalty_d};

  assign {level3[1], level3[0]} = compress({2'b0, partial_d[0]}, {2'b0, partial_d[1]}, {2'b0, partial_d[2]});
  assign {level3[3], level3[2]} = compress(level3[0], level3[1], {2'b0, partial_d[3]});
  assign {level3[5], level3[4]} = compress(level3[2], level3[3], penalty_s);
  assign score = level3[4] + level3[5];

  // S REGISTERS
  // The horizontal bilinear step runs here for every candidate. The capture then holds two rows a
  // component instead of four samples, and the interpolator needs one adder level less.

  logic        s_clk;
  logic [13:0] score_s;
  logic [51:0] prev_s;
  logic [51:0] next_s;

  mci_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (en_s),
    .test_enable (test_enable),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge s_clk) begin
    score_s <= score;
    prev_s  <= horizontal(prev_d, prev_step);
    next_s  <= horizontal(next_d, next_step);
  end

  // C COMPARE-SELECT
  // The load closes the one loop of the pipeline and drives only best and this lane's capture gate.

  logic [13:0] best;
  logic        lower;
  logic        load;
  logic        first;

  assign lower = score_s < best;
  assign first = en_c & (cand_c == 2'd0);
  assign load  = first | (en_c & lower);

  always_ff @(posedge clk) begin
    if (load) begin
      best <= score_s;
    end
  end

  // C WINNER CAPTURE

  logic        capture_clk;
  logic [51:0] prev_w;
  logic [51:0] next_w;

  mci_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    prev_w <= prev_s;
    next_w <= next_s;
  end

  // C CENTRE CAPTURE
  // With the zero offset of candidate 0, its top rows are 4 and 8 times the centre pixel.

  logic        centre_clk;
  logic [19:0] centre_prev;
  logic [19:0] centre_next;

  mci_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (first),
    .test_enable (test_enable),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_prev <= {prev_s[36:27], prev_s[11:2]};
    centre_next <= {next_s[36:27], next_s[11:2]};
  end

  // WINNER BUNDLE

  assign winner = {centre_next, centre_prev, next_w, prev_w, best};

endmodule
