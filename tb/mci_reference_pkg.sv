`timescale 1ns/1ps

package mci_reference_pkg;

  localparam int WINDOW_ROWS = 2188;     // 2160 rows and 14 rows of margin on each side
  localparam int WINDOW_COLUMNS = 96;
  localparam int PREV = 0;
  localparam int NEXT = 1;

  // ARITHMETIC HELPERS

  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int signed_field(logic [7:0] bits, int width);
    int value;
    value = int'(bits) & ((1 << width) - 1);
    if (value >= (1 << (width - 1))) value -= (1 << width);
    return value;
  endfunction

  // Splits a quarter-pel offset into its integer part and fraction.
  function automatic void split(int offset, output int whole, output int fraction);
    whole = offset >>> 2;
    fraction = offset & 3;
  endfunction

  class mci_reference;

    int phase;
    int threshold;
    int penalty [4];
    int x0;
    int rows;
    int range_errors;
    logic [19:0] window [2][WINDOW_ROWS][WINDOW_COLUMNS];   // row y + 14, column x - x0 + 18

    // Outcome of the last pixel, for failure reports
    int last_winner;
    int last_best;
    bit last_fallback;

    function new();
      phase = 32;
      threshold = 16383;
      for (int c = 0; c < 4; c++) penalty[c] = 0;
      x0 = 0;
      rows = 0;
      range_errors = 0;
    endfunction

    // WINDOW LOADING

    function void load_word(int frame, int row_pair, int word_column, logic [255:0] word);
      for (int j = 0; j < 6; j++) begin
        window[frame][2 * row_pair][6 * word_column + j] = word[20 * j +: 20];
        window[frame][2 * row_pair + 1][6 * word_column + j] = word[120 + 20 * j +: 20];
      end
    endfunction

    function logic [19:0] sample(int frame, int x, int y);
      int row;
      int column;
      row = y + 14;
      column = x - x0 + 18;
      if (row < 0 || row >= rows + 28 || column < 0 || column >= WINDOW_COLUMNS) begin
        range_errors++;
        return 20'd0;
      end
      return window[frame][row][column];
    endfunction

    function int luma(int frame, int x, int y);
      logic [19:0] value;
      value = sample(frame, x, y);
      return int'(value[9:0]);
    endfunction

    function int chroma(int frame, int x, int y);
      logic [19:0] value;
      value = sample(frame, x, y);
      return int'(value[19:10]);
    endfunction

    // BILINEAR SAMPLES

    function int bilinear_luma(int frame, int x, int y, int ix, int fx, int iy, int fy);
      int column;
      int row;
      column = x + ix;
      row = y + iy;
      return (4 - fx) * (4 - fy) * luma(frame, column, row)
           + fx * (4 - fy) * luma(frame, column + 1, row)
           + (4 - fx) * fy * luma(frame, column, row + 1)
           + fx * fy * luma(frame, column + 1, row + 1);
    endfunction

    function int bilinear_chroma(int frame, int x, int y, int ix, int fx, int iy, int fy);
      int column;
      int row;
      int weight;
      row = y + iy;
      if ((ix & 1) == 0) begin
        column = x + ix;
        weight = fx;
      end
      else begin
        column = x + ix - 1;
        weight = fx + 4;
      end
      return (8 - weight) * (4 - fy) * chroma(frame, column, row)
           + weight * (4 - fy) * chroma(frame, column + 2, row)
           + (8 - weight) * fy * chroma(frame, column, row + 1)
           + weight * fy * chroma(frame, column + 2, row + 1);
    endfunction

    // OUTPUT PIXEL

    function logic [19:0] pixel(int x, int y, logic [127:0] set);
      int vx [4];
      int vy [4];
      int ix_prev [4];
      int fx_prev [4];
      int iy_prev [4];
      int fy_prev [4];
      int ix_next [4];
      int fx_next [4];
      int iy_next [4];
      int fy_next [4];
      int ax;
      int ay;
      int sad;
      int score;
      int best;
      int winner;
      int l_prev;
      int l_next;
      int c_prev;
      int c_next;
      int out_luma;
      int out_chroma;

      vx[0] = 0;
      vy[0] = 0;
      for (int c = 1; c < 4; c++) begin
        vx[c] = clip(signed_field(set[32 * c +: 8], 8), -64, 64);
        vy[c] = clip(signed_field({1'b0, set[32 * c + 8 +: 7]}, 7), -48, 48);
      end

      // Projection and score
      best = 0;
      winner = 0;
      for (int c = 0; c < 4; c++) begin
        ax = (phase * vx[c] + 32) >>> 6;
        ay = (phase * vy[c] + 32) >>> 6;
        split(-ax, ix_prev[c], fx_prev[c]);
        split(-ay, iy_prev[c], fy_prev[c]);
        split(vx[c] - ax, ix_next[c], fx_next[c]);
        split(vy[c] - ay, iy_next[c], fy_next[c]);
        sad = 0;
        for (int j = -1; j <= 1; j++) begin
          for (int i = -1; i <= 1; i++) begin
            sad += absolute(luma(PREV, x + ix_prev[c] + i, y + iy_prev[c] + j)
                          - luma(NEXT, x + ix_next[c] + i, y + iy_next[c] + j));
          end
        end
        score = sad + penalty[c];
        if (c == 0 || score < best) begin
          best = score;
          winner = c;
        end
      end

      // Blend or fallback
      last_winner = winner;
      last_best = best;
      last_fallback = best > threshold;
      if (best > threshold) begin
        out_luma = clip(((64 - phase) * luma(PREV, x, y) + phase * luma(NEXT, x, y) + 32) >>> 6, 64, 940);
        out_chroma = clip(((64 - phase) * chroma(PREV, x, y) + phase * chroma(NEXT, x, y) + 32) >>> 6, 64, 960);
      end
      else begin
        l_prev = bilinear_luma(PREV, x, y, ix_prev[winner], fx_prev[winner], iy_prev[winner], fy_prev[winner]);
        l_next = bilinear_luma(NEXT, x, y, ix_next[winner], fx_next[winner], iy_next[winner], fy_next[winner]);
        c_prev = bilinear_chroma(PREV, x, y, ix_prev[winner], fx_prev[winner], iy_prev[winner], fy_prev[winner]);
        c_next = bilinear_chroma(NEXT, x, y, ix_next[winner], fx_next[winner], iy_next[winner], fy_next[winner]);
        out_luma = clip((((64 - phase) * l_prev + phase * l_next) + 512) >>> 10, 64, 940);
        out_chroma = clip((((64 - phase) * c_prev + phase * c_next) + 1024) >>> 11, 64, 960);
      end
      return {out_chroma[9:0], out_luma[9:0]};
    endfunction

  endclass

endpackage
