// Bank addresses and alignment controls of both frames for the next group.
module mci_address (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   group,            // next group's index in its stripe row
  input  logic         row_odd,          // next group's row is odd
  input  logic [3:0]   first_slot,       // slot of the first row pair the next group needs
  input  logic [89:0]  offsets,          // candidates 1 to 3 of the next group
  input  logic         offsets_valid,
  input  logic         change,           // the inputs above change at the coming edge
  input  logic [1:0]   candidate,        // candidate read in this cycle once a group has issued
  output logic         ready,            // addresses of the next group are complete
  output logic [23:0]  prev_address,     // bank b at [6b +: 6]
  output logic [23:0]  next_address,
  output logic         prev_row_odd,
  output logic         prev_col_odd,
  output logic         prev_half,
  output logic [2:0]   prev_shift,
  output logic [1:0]   prev_fx,
  output logic [1:0]   prev_fy,
  output logic         prev_odd,
  output logic         next_row_odd,
  output logic         next_col_odd,
  output logic         next_half,
  output logic [2:0]   next_shift,
  output logic [1:0]   next_fx,
  output logic [1:0]   next_fy,
  output logic         next_odd
);

  // Index k = 2c + f runs over candidates c and frames f (0 previous, 1 next).

  // STAGE VALIDS
  logic stage0_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage2_load;
  logic stage2_hold;

  // Candidates 1 to 3 of the issued group are still read from stage 2 in the cycles after the issue.
  assign stage2_hold = candidate == 2'd1 || candidate == 2'd2;
  assign stage2_load = stage1_valid & ~stage2_valid & ~stage2_hold;
  assign ready       = stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage0_valid <= ~change & offsets_valid;
      stage1_valid <= ~change & stage0_valid;
      stage2_valid <= ~change & (stage2_load | stage2_valid);
    end
  end

  // STAGE 0: TABLE READ
  // The candidate table read is registered before the region start is added. The stage fits in the
  // cycles in which the issued group still reads its later candidates from stage 2.
  logic [89:0] stage0_offsets;
  logic        stage0_clk;

  mci_clock_gate stage0_gate (
    .clk         (clk),
    .enable      (~stage0_valid & offsets_valid),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_offsets <= offsets;
  end

  // STAGE 1: REGION START AND ROW PAIR
  logic [7:0][7:0]  offset_x;
  logic [7:0][6:0]  offset_y;
  logic [7:0][6:0]  start;
  logic [7:0][3:0]  pair_step;
  logic [7:0][5:0]  half_fraction;    // {odd, fy, fx, half}
  logic        stage1_clk;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k < 2) begin
        offset_x[k] = 8'd0;
        offset_y[k] = 7'd0;
      end else begin
        offset_x[k] = stage0_offsets[30*(k/2 - 1) + 15*(k%2) +: 8];
        offset_y[k] = stage0_offsets[30*(k/2 - 1) + 15*(k%2) + 8 +: 7];
      end
    end
  end

  mci_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (~stage1_valid & stage0_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  // Region start in window columns is 4g + ix + 17, and the upper row pair is (y + iy + 13) >> 1 less the first one.
  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [6:0] integer_x;
      logic [4:0] integer_y;
      logic [4:0] pair_sum;
      integer_x = {{1{offset_x[k][7]}}, offset_x[k][7:2]};
      integer_y = offset_y[k][6:2];
      pair_sum  = integer_y + 5'd13 + {4'b0, row_odd};
      start[k]         <= {1'b0, group, 2'b0} + 7'd17 + integer_x;
      pair_step[k]     <= pair_sum[4:1] - {3'b0, row_odd};
      half_fraction[k] <= {offset_x[k][2], offset_y[k][1:0], offset_x[k][1:0], pair_sum[0]};
    end
  end

  // STAGE 2: BANK ADDRESSES
  logic [7:0][23:0] bank_address;
  logic [7:0][10:0] control;          // {odd, fy, fx, shift, half, col_odd, row_odd}
  logic        stage2_clk;

  mci_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [3:0] word;
      logic [2:0] shift;
      logic [3:0] upper;
      logic [2:0] lower_high;
      logic [2:0] east_high;
      word  = 4'(start[k] / 7'd6);
      shift = 3'(start[k] % 7'd6);
      upper = first_slot + pair_step[k];
      lower_high = upper[3:1] + {2'b0, upper[0]};
      east_high  = word[3:1] + {2'b0, word[0]};
      for (int b = 0; b < 4; b++) begin
        logic [2:0] slot_high;
        logic [2:0] column_high;
        slot_high   = (upper[0] == b[1]) ? upper[3:1] : lower_high;
        column_high = (word[0] == b[0]) ? word[3:1] : east_high;
        bank_address[k][6*b +: 6] <= {slot_high, column_high};
      end
      control[k] <= {half_fraction[k][5:1], shift, half_fraction[k][0], word[0], upper[0]};
    end
  end

  // READ SELECT
  logic [10:0] prev_control;
  logic [10:0] next_control;
  logic [10:0] prev_control_read;
  logic [10:0] next_control_read;

  assign prev_address = bank_address[2*candidate];
  assign next_address = bank_address[2*candidate + 1];

  always_ff @(posedge clk) begin
    prev_control      <= control[2*candidate];
    next_control      <= control[2*candidate + 1];
    prev_control_read <= prev_control;
    next_control_read <= next_control;
  end

  assign {prev_odd, prev_fy, prev_fx, prev_shift, prev_half, prev_col_odd, prev_row_odd} = prev_control_read;
  assign {next_odd, next_fy, next_fx, next_shift, next_half, next_col_odd, next_row_odd} = next_control_read;

endmodule
