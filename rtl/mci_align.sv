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
  logic       capture_row_odd;
  logic       capture_col_odd;
  logic       capture_half;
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
    capture_row_odd <= r_row_odd;
    capture_col_odd <= r_col_odd;
    capture_half    <= r_half;
    capture_shift   <= r_shift;
    capture_fx      <= r_fx;
    capture_fy      <= r_fy;
    capture_odd     <= r_odd;
  end

  // A1 BANK ORDERING

  logic [239:0] even_west;
  logic [239:0] even_east;
  logic [239:0] odd_west;
  logic [239:0] odd_east;
  logic [239:0] upper_west;
  logic [239:0] upper_east;
  logic [239:0] lower_west;
  logic [239:0] lower_east;

  assign even_west  = capture_col_odd ? bank_word[1] : bank_word[0];
  assign even_east  = capture_col_odd ? bank_word[0] : bank_word[1];
  assign odd_west   = capture_col_odd ? bank_word[3] : bank_word[2];
  assign odd_east   = capture_col_odd ? bank_word[2] : bank_word[3];

  assign upper_west = capture_row_odd ? odd_west  : even_west;
  assign upper_east = capture_row_odd ? odd_east  : even_east;
  assign lower_west = capture_row_odd ? even_west : odd_west;
  assign lower_east = capture_row_odd ? even_east : odd_east;

  // A1 ROW SELECTION

  logic [3:0][239:0] stack;          // upper top, upper bottom, lower top, lower bottom
  logic [2:0][239:0] region_row;
  logic [2:0][109:0] region_luma;
  logic [1:0][119:0] region_chroma;

  assign stack[0] = {upper_east[119:0],   upper_west[119:0]};
  assign stack[1] = {upper_east[239:120], upper_west[239:120]};
  assign stack[2] = {lower_east[119:0],   lower_west[119:0]};
  assign stack[3] = {lower_east[239:120], lower_west[239:120]};

  assign region_row[0] = capture_half ? stack[1] : stack[0];
  assign region_row[1] = capture_half ? stack[2] : stack[1];
  assign region_row[2] = capture_half ? stack[3] : stack[2];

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
  logic [2:0]        a1_shift;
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
    a1_shift  <= capture_shift;
    a1_fx     <= capture_fx;
    a1_fy     <= capture_fy;
    a1_odd    <= capture_odd;
  end

  // A2 COLUMN SHIFT

  logic [2:0][109:0] luma_by1;
  logic [2:0][109:0] luma_by2;
  logic [2:0][109:0] luma_by4;
  logic [1:0][119:0] chroma_by1;
  logic [1:0][119:0] chroma_by2;
  logic [1:0][119:0] chroma_by4;

  for (genvar r = 0; r < 3; r++) begin : g_luma_shift
    assign luma_by1[r] = a1_shift[0] ? a1_luma[r] >> 10  : a1_luma[r];
    assign luma_by2[r] = a1_shift[1] ? luma_by1[r] >> 20 : luma_by1[r];
    assign luma_by4[r] = a1_shift[2] ? luma_by2[r] >> 40 : luma_by2[r];
  end

  for (genvar r = 0; r < 2; r++) begin : g_chroma_shift
    assign chroma_by1[r] = a1_shift[0] ? a1_chroma[r] >> 10  : a1_chroma[r];
    assign chroma_by2[r] = a1_shift[1] ? chroma_by1[r] >> 20 : chroma_by1[r];
    assign chroma_by4[r] = a1_shift[2] ? chroma_by2[r] >> 40 : chroma_by2[r];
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
    a2_luma   <= {luma_by4[2][59:0], luma_by4[1][59:0], luma_by4[0][59:0]};
    a2_chroma <= {chroma_by4[1][69:0], chroma_by4[0][69:0]};
    d_fx      <= a1_fx;
    d_fy      <= a1_fy;
    d_odd     <= a1_odd;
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
