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
  input  logic         picture_start,   // a picture starts, with its configuration active
  output logic         head_valid,      // a word waits for a write cycle
  output logic         head_opens,      // that word starts a row pair
  output logic         head_closes,     // that word ends a row pair
  input  logic         write_grant,
  output logic [1:0]   write_bank,
  output logic [5:0]   write_address,
  output logic [239:0] write_word,
  output logic         held,            // the port counts a picture that waits for the restart compare
  output logic         blocked,         // a start of a later picture waits at the head while held
  output logic         starved,         // dropping, and offered no word for a while
  output logic [3:0]   picture,         // picture number of the held picture, then of the current picture
  input  logic         restart_take,
  input  logic         restart_drop,
  input  logic         restart_waiting, // a port holds a start for the restart compare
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
  logic         settle;
  logic         picture_first;
  logic         port_valid;
  logic         head_present;
  logic         discard;
  logic         consume;
  logic         skid_valid;
  logic         skid_load;
  logic         skid_clk;
  logic [255:0] skid_word;
  logic [255:0] head_word;
  logic         skid_valid_next;
  logic         port_hold_next;
  logic [1:0]   occupancy_next;

  // The valid pin reaches only a plain flip-flop. An accept is seen one cycle later as valid_pin & ready_last.
  assign port_valid   = (valid_pin & ready_last) | port_hold;
  assign head_present = skid_valid | port_valid;
  assign head_word    = skid_valid ? skid_word : port_word;
  assign blocked      = held & head_present & head_word[255] & ~picture_first;
  assign head_valid   = ~dropping & head_present & ~picture_start & ~settle & ~blocked;

  // The head leaves by a write or by a discard.
  assign consume         = write_grant | discard;
  assign skid_load       = port_valid & (skid_valid ? consume : ~consume);
  assign skid_valid_next = skid_load | (skid_valid & ~consume);
  assign port_hold_next  = port_valid & skid_valid & ~consume;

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
    end else begin
      ready_last <= in_ready;
      port_hold  <= port_hold_next;
      skid_valid <= skid_valid_next;
    end
  end

  // RESTART
  // After a reset the port discards words at its head up to a start of picture. It then counts and
  // writes that picture while the sequencer waits for the other ports, and stops at a start of a later
  // picture, which a drop must keep. A fill picture can be a single start word ahead of the next one
  // in the buffer, so words are judged at the head. A drop discards the held start if it has not been
  // written, and the rest of the dropped picture as it reaches the head.
  logic        start_seen;
  logic        picture_end;
  logic        idle_enable;
  logic        idle_clk;
  logic [12:0] idle_cycles;
  logic        discarded;         // a word was discarded since the reset

  assign start_seen = dropping && head_present && head_word[255];
  assign discard    = (dropping && !head_word[255]) || (restart_drop && picture_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      held     <= 1'b0;
    end else begin
      if (start_seen) begin
        dropping <= 1'b0;
        held     <= 1'b1;
      end
      if (restart_take) begin
        held <= 1'b0;
      end
      if (restart_drop) begin
        held     <= 1'b0;
        dropping <= 1'b1;
      end
    end
  end

  // IDLE COUNT
  // A port counts as starved after 255 cycles without an offer once it has discarded a word since the
  // reset, and after 8,191 cycles before that, because such a port more often waits for a start that
  // the engine can still send. Only cycles in which another port holds a start count, so the count's
  // clock is gated off at idle and in normal operation.
  assign idle_enable = !rst_n || start_seen || (dropping && (restart_waiting || valid_pin));
  assign starved     = dropping && (discarded ? idle_cycles >= 13'd255 : idle_cycles == 13'd8191);

  mci_clock_gate idle_gate (
    .clk         (clk),
    .enable      (idle_enable),
    .test_enable (test_enable),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (!rst_n || valid_pin || start_seen) begin
      idle_cycles <= 13'd0;
    end else if (idle_cycles != 13'd8191) begin
      idle_cycles <= idle_cycles + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded <= 1'b0;
    end else if (dropping && head_present && !head_word[255]) begin
      discarded <= 1'b1;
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
  logic [3:0]  field;
  logic        mismatch;
  logic        advance;
  logic        pair_last_after;
  logic        stripe_last_after;
  logic        pair_last_now;
  logic        stripe_last_now;
  (* keep *) logic [10:0] pair_after;
  (* keep *) logic [6:0]  stripe_after;
  logic        mismatch_written;
  logic        started;         // the counted picture has started
  logic        ahead;           // row pair 15 of a picture that has not started
  logic        pair_zero;
  logic        stripe_mismatch;
  logic        picture_mismatch;
  logic [4:0]  ahead_same;      // mismatches of row pair 15 as row pair 15 of stripe 0
  logic [4:0]  ahead_stripe;    // as row pair 0 of stripe 1
  logic [4:0]  ahead_picture;   // as row pair 0 of the next picture
  logic [4:0]  ahead_mismatches;
  logic        two_rows;
  logic        four_rows;
  logic        wrap;
  logic        wrap_picture;
  logic [10:0] wrap_pair;

  // The start word carries the picture number where the other words carry the word column.
  assign field            = picture_first ? picture : column;
  assign mismatch         = head_word[255] != picture_first || head_word[254:244] != pair || head_word[243:240] != field;
  assign pair_zero        = head_word[254:244] == 11'd0;
  assign stripe_mismatch  = head_word[255] || !pair_zero || head_word[243:240] != column;
  assign picture_mismatch = head_word[255] != (column == 4'd0) || !pair_zero
                         || head_word[243:240] != (column == 4'd0 ? picture + 4'd1 : column);

  assign head_opens    = column == 4'd0;
  assign head_closes   = column == 4'd15;
  assign write_bank    = {slot[0], column[0]};
  assign write_address = {slot[3:1], column[3:1]};

  // The write grant arrives late, so it only selects finished values. The end flags are registered for
  // both outcomes and follow the geometry one cycle late, the advanced counts are kept nets that
  // synthesis cannot merge the grant into, and a mismatch is counted one cycle after its write.
  assign ahead             = !started && pair == 11'd15;
  assign advance           = write_grant & head_closes;
  assign picture_end       = advance & pair_last & stripe_last;
  assign pair_after        = pair_last ? 11'd0 : pair + 11'd1;
  assign stripe_after      = !pair_last ? stripe : stripe_last ? 7'd0 : stripe + 7'd1;
  assign pair_last_now     = pair == row_pairs + 11'd13;
  assign stripe_last_now   = stripe == stripes - 7'd1;
  assign pair_last_after   = !pair_last && pair == row_pairs + 11'd12;
  assign stripe_last_after = !pair_last ? stripe_last_now : stripe_last ? stripes == 7'd1 : stripe == stripes - 7'd2;

  // AHEAD OF THE START
  // Words of a picture can be written before it starts, while the configuration still holds the
  // previous picture's geometry. Until the start the count runs on in stripe 0 without an end. Row
  // pairs 0 to 14 are the same for every geometry, and the window takes 16 row pairs, so only the
  // words of row pair 15 are judged three ways and counted when the start decides which way holds.
  // At the start the position moves to where the new geometry puts it, and writes wait for two
  // cycles, until the end flags follow.
  assign two_rows         = row_pairs == 11'd1;
  assign four_rows        = row_pairs == 11'd2;
  assign wrap             = (two_rows && pair >= 11'd15) || (four_rows && pair == 11'd16);
  assign wrap_picture     = wrap && stripes == 7'd1;
  assign wrap_pair        = {10'b0, two_rows & pair[4]};
  assign ahead_mismatches = !two_rows ? ahead_same : stripes == 7'd1 ? ahead_picture : ahead_stripe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started       <= 1'b0;
      settle        <= 1'b0;
      ahead_same    <= 5'd0;
      ahead_stripe  <= 5'd0;
      ahead_picture <= 5'd0;
    end else begin
      settle <= picture_start;
      if (picture_start) begin
        started <= !wrap_picture;
      end else if (picture_end) begin
        started <= 1'b0;
      end
      if (settle || restart_drop) begin
        ahead_same    <= 5'd0;
        ahead_stripe  <= 5'd0;
        ahead_picture <= 5'd0;
      end else if (write_grant && ahead) begin
        ahead_same    <= ahead_same + {4'b0, mismatch};
        ahead_stripe  <= ahead_stripe + {4'b0, stripe_mismatch};
        ahead_picture <= ahead_picture + {4'b0, picture_mismatch};
      end
    end
  end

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
      picture_first    <= 1'b1;
      picture          <= 4'd0;
    end else begin
      pair_last        <= (started | picture_start) & (advance ? pair_last_after : pair_last_now);
      stripe_last      <= advance ? stripe_last_after : stripe_last_now;
      mismatch_written <= write_grant & mismatch & ~ahead;
      if (settle) begin
        mismatches <= mismatches + {3'b0, ahead_mismatches};
      end else if (mismatch_written) begin
        mismatches <= mismatches + 8'd1;
      end
      if (restart_drop) begin
        column        <= 4'd0;
        picture_first <= 1'b1;
      end else if (write_grant) begin
        column        <= column + 4'd1;
        picture_first <= head_closes & pair_last & stripe_last;
      end else if (picture_start && wrap_picture) begin
        picture_first <= wrap_pair == 11'd0 && column == 4'd0;
      end
      if (start_seen) begin
        picture <= head_word[243:240];
      end else if (picture_end || (picture_start && wrap_picture)) begin
        picture <= picture + 4'd1;
      end
      if (restart_drop) begin
        slot   <= 4'd0;
        pair   <= 11'd0;
        stripe <= 7'd0;
      end else if (advance) begin
        slot   <= slot + 4'd1;
        pair   <= pair_after;
        stripe <= stripe_after;
      end else if (picture_start && wrap) begin
        pair   <= wrap_pair;
        stripe <= {6'b0, !wrap_picture};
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
