// Read capture and alignment network of one frame.
module mci_align (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         en_capture,
  input  logic         en_a1,
  input  logic         en_a2,
  input  logic [959:0] r_data,       // bank b at [240b +: 240]
  input  logic         r_row_odd,    // slot bit 0 of the upper row pair
  input  logic         r_col_odd,    // bank_word column bit 0 of the west bank_word
  input  logic         r_half,       // region starts at the upper pair's bottom row
  input  logic [2:0]   r_shift,      // region's first column in the west bank_word
  input  logic [1:0]   r_fx,
  input  logic [1:0]   r_fy,
  input  logic         r_odd,
  output logic [959:0] d_patch,      // lane i at [240i +: 240]
  output logic [1:0]   d_fx,
  output logic [1:0]   d_fy,
  output logic         d_odd
);

  // READ CAPTURE

  logic [3:0]        capture_clk;
  logic [3:0][239:0] bank_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mci_clock_gate u_gate (
      .clk         (clk),
      .enable      (en_capture),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[b])
    );

    always_ff @(posedge capture_clk[b]) begin
      bank_word[b] <= r_data[240*b +: 240];
    end
  end

  logic       control_clk;
  logic [2:0] capture_shift;
  logic [1:0] capture_fx;
  logic [1:0] capture_fy;
  logic       capture_odd;

  mci_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (en_capture),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    capture_shift <= r_shift;
    capture_fx    <= r_fx;
    capture_fy    <= r_fy;
    capture_odd   <= r_odd;
  end

  // A1 SELECT COPIES
  // The bank order and row selects are captured in copies that each steer one 60-bit slice, because a
  // single flip-flop cannot drive the several hundred multiplexers of the network within the cycle.
  // Each copy has its own keep process so that synthesis does not merge them.

  logic [1:0][1:0][3:0] column_select;   // pair parity, side, slice
  logic [1:0][1:0][3:0] pair_select;     // upper or lower pair, side, slice
  logic [2:0][3:0]      half_select;     // region row, column group

  for (genvar p = 0; p < 2; p++) begin : g_pair_copy
    for (genvar w = 0; w < 2; w++) begin : g_side_copy
      for (genvar q = 0; q < 4; q++) begin : g_slice_copy
        (* keep *) always_ff @(posedge control_clk) begin
          column_select[p][w][q] <= r_col_odd;
        end

        (* keep *) always_ff @(posedge control_clk) begin
          pair_select[p][w][q] <= r_row_odd;
        end
      end
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_row_copy
    for (genvar g = 0; g < 4; g++) begin : g_group_copy
      (* keep *) always_ff @(posedge control_clk) begin
        half_select[r][g] <= r_half;
      end
    end
  end

  // A1 BANK ORDERING
  // Slice q holds pixels 3q to 3q + 2 of the top row for q < 2 and of the bottom row otherwise.

  logic [1:0][1:0][239:0] ordered;       // even or odd pair, west or east word
  logic [1:0][1:0][239:0] placed;        // upper or lower pair, west or east word

  for (genvar p = 0; p < 2; p++) begin : g_order
    for (genvar w = 0; w < 2; w++) begin : g_side
      for (genvar q = 0; q < 4; q++) begin : g_slice
        assign ordered[p][w][60*q +: 60] = column_select[p][w][q] ? bank_word[2*p + 1 - w][60*q +: 60]
                                                                  : bank_word[2*p + w][60*q +: 60];
        assign placed[p][w][60*q +: 60]  = pair_select[p][w][q] ? ordered[1 - p][w][60*q +: 60]
                                                                : ordered[p][w][60*q +: 60];
      end
    end
  end

  // A1 ROW SELECTION

  logic [3:0][239:0] stack;          // upper top, upper bottom, lower top, lower bottom
  logic [2:0][239:0] region_row;
  logic [2:0][109:0] region_luma;
  logic [1:0][119:0] region_chroma;

  assign stack[0] = {placed[0][1][119:0],   placed[0][0][119:0]};
  assign stack[1] = {placed[0][1][239:120], placed[0][0][239:120]};
  assign stack[2] = {placed[1][1][119:0],   placed[1][0][119:0]};
  assign stack[3] = {placed[1][1][239:120], placed[1][0][239:120]};

  for (genvar r = 0; r < 3; r++) begin : g_region
    for (genvar g = 0; g < 4; g++) begin : g_group
      assign region_row[r][60*g +: 60] = half_select[r][g] ? stack[r + 1][60*g +: 60] : stack[r][60*g +: 60];
    end
  end

  // Chroma of row 0 and luma of column 11 never reach a lane and are not kept.
  for (genvar c = 0; c < 12; c++) begin : g_split
    for (genvar r = 0; r < 3; r++) begin : g_row
      if (c < 11) begin : g_luma
        assign region_luma[r][10*c +: 10] = region_row[r][20*c +: 10];
      end
      if (r > 0) begin : g_chroma
        assign region_chroma[r-1][10*c +: 10] = region_row[r][20*c + 10 +: 10];
      end
    end
  end

  // A1 REGISTERS

  logic              a1_clk;
  logic [2:0][109:0] a1_luma;
  logic [1:0][119:0] a1_chroma;
  logic [1:0]        a1_fx;
  logic [1:0]        a1_fy;
  logic              a1_odd;

  mci_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (en_a1),
    .test_enable (test_enable),
    .gated_clk   (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_luma   <= region_luma;
    a1_chroma <= region_chroma;
    a1_fx     <= capture_fx;
    a1_fy     <= capture_fy;
    a1_odd    <= capture_odd;
  end

  // A2 SHIFT COPIES
  // One copy of the column shift for each half of each row, kept apart for the same fan-out reason as
  // the A1 selects.

  logic [2:0][1:0][2:0] luma_shift;      // row, half
  logic [1:0][1:0][2:0] chroma_shift;

  for (genvar r = 0; r < 3; r++) begin : g_luma_copy
    for (genvar h = 0; h < 2; h++) begin : g_half_copy
      (* keep *) always_ff @(posedge a1_clk) begin
        luma_shift[r][h] <= capture_shift;
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_chroma_copy
    for (genvar h = 0; h < 2; h++) begin : g_half_copy
      (* keep *) always_ff @(posedge a1_clk) begin
        chroma_shift[r][h] <= capture_shift;
      end
    end
  end

  // A2 COLUMN SHIFT
  // The widest step comes first, which keeps the fan-out of each shift bit within one half row.

  function automatic logic [119:0] shift_columns(input logic [119:0] row, input logic [2:0] shift);
    logic [119:0] value;
    value = shift[2] ? row >> 40 : row;
    value = shift[1] ? value >> 20 : value;
    value = shift[0] ? value >> 10 : value;
    return value;
  endfunction

  logic [2:0][119:0] luma_west;
  logic [2:0][119:0] luma_east;
  logic [1:0][119:0] chroma_west;
  logic [1:0][119:0] chroma_east;

  for (genvar r = 0; r < 3; r++) begin : g_luma_shift
    assign luma_west[r] = shift_columns({10'b0, a1_luma[r]}, luma_shift[r][0]);
    assign luma_east[r] = shift_columns({10'b0, a1_luma[r]}, luma_shift[r][1]);
  end

  for (genvar r = 0; r < 2; r++) begin : g_chroma_shift
    assign chroma_west[r] = shift_columns(a1_chroma[r], chroma_shift[r][0]);
    assign chroma_east[r] = shift_columns(a1_chroma[r], chroma_shift[r][1]);
  end

  // A2 REGISTERS

  logic             a2_clk;
  logic [2:0][59:0] a2_luma;     // region columns 0 to 5
  logic [1:0][69:0] a2_chroma;   // rows 1 and 2, region columns 0 to 6

  mci_clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (en_a2),
    .test_enable (test_enable),
    .gated_clk   (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    for (int r = 0; r < 3; r++) begin
      a2_luma[r] <= {luma_east[r][59:30], luma_west[r][29:0]};
    end
    for (int r = 0; r < 2; r++) begin
      a2_chroma[r] <= {chroma_east[r][69:40], chroma_west[r][39:0]};
    end
    d_fx <= a1_fx;
    d_fy <= a1_fy;
    d_odd <= a1_odd;
  end

  // LANE PATCHES
  // Luma of patch column 3 and chroma of patch row 0 are unused by the lanes and read as zero.

  for (genvar i = 0; i < 4; i++) begin : g_lane
    for (genvar r = 0; r < 3; r++) begin : g_row
      for (genvar c = 0; c < 4; c++) begin : g_column
        if (c < 3) begin : g_luma
          assign d_patch[240*i + 20*(4*r + c) +: 10] = a2_luma[r][10*(i + c) +: 10];
        end else begin : g_no_luma
          assign d_patch[240*i + 20*(4*r + c) +: 10] = '0;
        end
        if (r > 0) begin : g_chroma
          assign d_patch[240*i + 20*(4*r + c) + 10 +: 10] = a2_chroma[r-1][10*(i + c) +: 10];
        end else begin : g_no_chroma
          assign d_patch[240*i + 20*(4*r + c) + 10 +: 10] = '0;
        end
      end
    end
  end

endmodule
