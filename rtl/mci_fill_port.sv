// Fill port of one frame: port register, skid buffer, position count and write word.
module mci_fill_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         test_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [6:0]   stripes,
  input  logic [10:0]  row_pairs,       // ROWS / 2
  output logic         head_valid,      // a word waits for a write cycle
  output logic         head_opens,      // that word starts a row pair
  output logic         head_closes,     // that word ends a row pair
  input  logic         write_grant,
  output logic [1:0]   write_bank,
  output logic [5:0]   write_address,
  output logic [239:0] write_word,
  output logic [7:0]   mismatches
);

  // PORT REGISTER
  logic         valid_pin;
  logic         ready_last;
  logic         port_hold;
  logic         port_enable;
  logic         port_clk;
  logic [255:0] port_word;

  assign port_enable = in_valid & in_ready;

  mci_clock_gate port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= in_data;
  end

  always_ff @(posedge clk) begin
    valid_pin <= in_valid;
  end

  // SKID BUFFER
  logic         dropping;
  logic         port_valid;
  logic         port_keep;
  logic         skid_valid;
  logic         skid_load;
  logic         skid_clk;
  logic [255:0] skid_word;
  logic [255:0] head_word;
  logic         skid_valid_next;
  logic         port_hold_next;
  logic [1:0]   occupancy_next;

  // The valid pin reaches only a plain flip-flop. An accept is seen one cycle later as valid_pin & ready_last.
  assign port_valid = (valid_pin & ready_last) | port_hold;
  assign port_keep  = port_valid & (~dropping | port_word[255]);
  assign head_valid = skid_valid | port_keep;
  assign head_word  = skid_valid ? skid_word : port_word;

  assign skid_load       = port_keep & (skid_valid ? write_grant : ~write_grant);
  assign skid_valid_next = skid_load | (skid_valid & ~write_grant);
  assign port_hold_next  = port_keep & skid_valid & ~write_grant;

  // Ready assumes that a word arrives whenever ready is high, which keeps the valid pin out of it.
  assign occupancy_next = {1'b0, skid_valid_next} + {1'b0, port_hold_next} + {1'b0, in_ready};

  mci_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= port_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
      port_hold  <= 1'b0;
      skid_valid <= 1'b0;
      dropping   <= 1'b1;
    end else begin
      ready_last <= in_ready;
      port_hold  <= port_hold_next;
      skid_valid <= skid_valid_next;
      if (port_valid && port_word[255]) begin
        dropping <= 1'b0;
      end
    end
  end

  // Ready falls with the early reset so that no word is taken by logic in reset.
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      in_ready <= 1'b0;
    end else if (!rst_n) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= (occupancy_next <= 2'd1);
    end
  end

  // POSITION COUNT
  logic [6:0]  stripe;
  logic [10:0] pair;
  logic [3:0]  column;
  logic [3:0]  slot;
  logic        pair_last;
  logic        stripe_last;
  logic        picture_first;
  logic        mismatch;
  logic        advance;
  logic        pair_last_after;
  logic        stripe_last_after;
  logic        pair_last_now;
  logic        stripe_last_now;
  (* keep *) logic [10:0] pair_after;
  (* keep *) logic [6:0]  stripe_after;
  logic        mismatch_written;

  assign picture_first = stripe == 7'd0 && pair == 11'd0 && column == 4'd0;
  assign mismatch      = head_word[255] != picture_first || head_word[254:244] != pair || head_word[243:240] != column;

  assign head_opens    = column == 4'd0;
  assign head_closes   = column == 4'd15;
  assign write_bank    = {slot[0], column[0]};
  assign write_address = {slot[3:1], column[3:1]};

  // The write grant arrives late, so it only selects finished values. The end flags are registered for
  // both outcomes and follow the geometry one cycle late, the advanced counts are kept nets that
  // synthesis cannot merge the grant into, and a mismatch is counted one cycle after its write.
  assign advance           = write_grant & head_closes;
  assign pair_after        = pair_last ? 11'd0 : pair + 11'd1;
  assign stripe_after      = !pair_last ? stripe : stripe_last ? 7'd0 : stripe + 7'd1;
  assign pair_last_now     = pair == row_pairs + 11'd13;
  assign stripe_last_now   = stripe == stripes - 7'd1;
  assign pair_last_after   = !pair_last && pair == row_pairs + 11'd12;
  assign stripe_last_after = !pair_last ? stripe_last_now : stripe_last ? stripes == 7'd1 : stripe == stripes - 7'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe           <= 7'd0;
      pair             <= 11'd0;
      column           <= 4'd0;
      slot             <= 4'd0;
      mismatches       <= 8'd0;
      mismatch_written <= 1'b0;
      pair_last        <= 1'b0;
      stripe_last      <= stripes == 7'd1;
    end else begin
      pair_last        <= advance ? pair_last_after : pair_last_now;
      stripe_last      <= advance ? stripe_last_after : stripe_last_now;
      mismatch_written <= write_grant & mismatch;
      if (mismatch_written) begin
        mismatches <= mismatches + 8'd1;
      end
      if (write_grant) begin
        column <= column + 4'd1;
      end
      if (advance) begin
        slot   <= slot + 4'd1;
        pair   <= pair_after;
        stripe <= stripe_after;
      end
    end
  end

  // WRITE WORD
  logic write_clk;

  mci_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= head_word[239:0];
  end

endmodule
