// Group issue, fill arbitration, window slots, output credits, picture control and the restart compare.
module mci_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  stripes,
  input  logic [3:0]  groups,
  input  logic [11:0] rows,
  input  logic        cfg_have,
  input  logic        cfg_offer,
  output logic        cfg_take,
  input  logic        prev_head_valid,
  input  logic        prev_head_opens,
  input  logic        prev_head_closes,
  input  logic        next_head_valid,
  input  logic        next_head_opens,
  input  logic        next_head_closes,
  output logic        prev_grant,
  output logic        next_grant,
  input  logic        address_ready,
  input  logic        table_written,    // the next group's table entry is being written
  output logic        change,           // next group's position changes at the coming edge
  output logic [3:0]  group,
  output logic        row_odd,
  output logic [3:0]  first_slot,
  output logic [1:0]  entry,
  output logic        release_table,
  output logic        picture_tag,
  output logic        picture_start,
  input  logic        picture_waiting,  // the next picture's first beat is queued
  output logic [1:0]  candidate,
  output logic        issue,
  output logic        read,
  input  logic [3:0]  out_free,
  input  logic        out_write,
  output logic [15:0] pictures,
  input  logic        prev_held,
  input  logic        prev_blocked,
  input  logic        prev_starved,
  input  logic [3:0]  prev_picture,
  input  logic        next_held,
  input  logic        next_blocked,
  input  logic        next_starved,
  input  logic [3:0]  next_picture,
  input  logic        cand_held,
  input  logic        cand_full,
  input  logic        cand_starved,
  input  logic [3:0]  cand_picture,
  output logic        restart_take,
  output logic        prev_drop,
  output logic        next_drop,
  output logic        cand_drop
);

  // RESTART COMPARE
  // The aim is the earliest picture that the restart can be on: the latest start held since the reset,
  // or the picture after one dropped for idle time. A port whose held start is behind the aim drops its
  // picture at once, and the restart comes when all three ports hold the aim. Ports stay within seven
  // pictures of each other and an idle drop leads the latest start by one, so a held start is at most
  // eight pictures behind the aim and at most seven ahead of it.
  //
  // A port that holds the aim and can take no more of it (a full window or queue, or a later start at
  // its head) drops it when the ports that show no start wait: a fill port when the other fill port
  // waits, or when the other fill port holds a start and the candidate port waits, and the candidate
  // port when each fill port holds a start or waits and one of them waits. A port waits when it has
  // been offered nothing for 255 cycles after discarding a transfer since the reset, or for 8,191
  // cycles without one. A reset can clear the rest of a picture that an upstream had already sent, so
  // a port that has discarded nothing may still wait for the ports that hold the aim. An upstream can
  // hold its ports back until a held port moves on, by its bound on pictures ahead or by keeping its
  // fill ports together. The aim then moves on and the other ports follow it. Each port makes that drop
  // once at most after a reset, because an upstream that pauses its fill ports in turn would otherwise
  // move the aim on forever.
  // A decision is registered and blocks the next one, because the ports leave their held state only
  // at the edge after it.
  function automatic logic ahead(input logic [3:0] own, input logic [3:0] other);
    logic [3:0] distance;
    distance = own - other;
    return distance != 4'd0 && !distance[3];
  endfunction

  function automatic logic late(input logic [3:0] own, input logic [3:0] aim);
    logic [3:0] distance;
    distance = aim - own;
    return distance != 4'd0 && (!distance[3] || distance[2:0] == 3'd0);
  endfunction

  logic       deciding;
  logic       aim_valid;
  logic [3:0] aim;
  logic       front_valid;
  logic [3:0] front;
  logic       prev_front;
  logic       next_front;
  logic       cand_front;
  logic       prev_late;
  logic       next_late;
  logic       cand_late;
  logic       prev_full;
  logic       next_full;
  logic       prev_room;
  logic       next_room;
  logic       prev_waits;
  logic       next_waits;
  logic       cand_waits;
  logic       prev_idle_drop;
  logic       next_idle_drop;
  logic       cand_idle_drop;
  logic       prev_idle_spent;
  logic       next_idle_spent;
  logic       cand_idle_spent;

  // Every pair is compared at once, which keeps the decisions a few gates deep. An equal number
  // leaves the front with the aim or the earlier port in the order prev, next, cand.
  assign cand_front  = cand_held && (!aim_valid || ahead(cand_picture, aim))
                    && (!prev_held || ahead(cand_picture, prev_picture))
                    && (!next_held || ahead(cand_picture, next_picture));
  assign next_front  = !cand_front && next_held && (!aim_valid || ahead(next_picture, aim))
                    && (!prev_held || ahead(next_picture, prev_picture));
  assign prev_front  = !cand_front && !next_front && prev_held && (!aim_valid || ahead(prev_picture, aim));
  assign front       = cand_front ? cand_picture : next_front ? next_picture : prev_front ? prev_picture : aim;
  assign front_valid = aim_valid || prev_held || next_held || cand_held;

  assign prev_late = prev_held && ((aim_valid && late(prev_picture, aim)) || (next_held && ahead(next_picture, prev_picture))
                                || (cand_held && ahead(cand_picture, prev_picture)));
  assign next_late = next_held && ((aim_valid && late(next_picture, aim)) || (prev_held && ahead(prev_picture, next_picture))
                                || (cand_held && ahead(cand_picture, next_picture)));
  assign cand_late = cand_held && ((aim_valid && late(cand_picture, aim)) || (prev_held && ahead(prev_picture, cand_picture))
                                || (next_held && ahead(next_picture, cand_picture)));

  assign deciding  = !(restart_take || prev_drop || next_drop || cand_drop);
  assign prev_full = prev_held && (prev_blocked || !prev_room);
  assign next_full = next_held && (next_blocked || !next_room);

  assign prev_waits = !prev_held && prev_starved;
  assign next_waits = !next_held && next_starved;
  assign cand_waits = !cand_held && cand_starved;

  assign prev_idle_drop = deciding && prev_full && !prev_late && !prev_idle_spent
                       && (next_waits || (next_held && cand_waits));
  assign next_idle_drop = deciding && next_full && !next_late && !next_idle_spent
                       && (prev_waits || (prev_held && cand_waits));
  assign cand_idle_drop = deciding && cand_full && !cand_late && !cand_idle_spent
                       && (prev_held || prev_waits) && (next_held || next_waits) && (prev_waits || next_waits);

  // A port that is not late holds the front, so the aim after its idle drop is its own number plus one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_take    <= 1'b0;
      prev_drop       <= 1'b0;
      next_drop       <= 1'b0;
      cand_drop       <= 1'b0;
      aim_valid       <= 1'b0;
      aim             <= 4'd0;
      prev_idle_spent <= 1'b0;
      next_idle_spent <= 1'b0;
      cand_idle_spent <= 1'b0;
    end else begin
      restart_take    <= deciding && prev_held && next_held && cand_held && !prev_late && !next_late && !cand_late;
      prev_drop       <= (deciding && prev_late) || prev_idle_drop;
      next_drop       <= (deciding && next_late) || next_idle_drop;
      cand_drop       <= (deciding && cand_late) || cand_idle_drop;
      aim_valid       <= front_valid;
      aim             <= prev_idle_drop ? prev_picture + 4'd1
                       : next_idle_drop ? next_picture + 4'd1
                       : cand_idle_drop ? cand_picture + 4'd1
                       : front;
      prev_idle_spent <= prev_idle_spent || prev_idle_drop;
      next_idle_spent <= next_idle_spent || next_idle_drop;
      cand_idle_spent <= cand_idle_spent || cand_idle_drop;
    end
  end

  // PICTURE CONTROL
  // A picture starts once the previous one has drained and its own first candidate beat is queued, so that
  // software can commit the configuration for it after a reset. A copy offered after a pixel reset is taken at once.
  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    START = 2'd1,
    RUN   = 2'd2
  } picture_state_t;

  picture_state_t state;
  logic [3:0]     in_flight;
  logic           drained;
  logic           last_issue;

  assign drained       = state == WAIT && in_flight == 4'd0 && candidate == 2'd0;
  assign picture_start = state == START;
  assign cfg_take      = drained && cfg_offer && (!cfg_have || picture_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= WAIT;
      pictures    <= 16'd0;
      picture_tag <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (drained && !cfg_offer && cfg_have && picture_waiting) begin
            state <= START;
          end
        end
        START: begin
          state       <= RUN;
          pictures    <= pictures + 16'd1;
          picture_tag <= ~picture_tag;
        end
        default: begin
          if (issue && last_issue) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // WINDOW ACCOUNT
  // Complete row pairs held in each window, counted from the first one that the next group needs. A
  // drop, which only a restart makes, empties the port's window.
  logic [4:0] prev_complete;
  logic [4:0] next_complete;
  logic [4:0] prev_complete_next;
  logic [4:0] next_complete_next;
  logic [4:0] advance;
  logic       rows_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_complete <= 5'd0;
      next_complete <= 5'd0;
      prev_room     <= 1'b1;
      next_room     <= 1'b1;
      rows_held     <= 1'b0;
    end else begin
      prev_complete <= prev_drop ? 5'd0 : prev_complete_next;
      next_complete <= next_drop ? 5'd0 : next_complete_next;
      prev_room     <= prev_drop || prev_complete_next < 5'd16;
      next_room     <= next_drop || next_complete_next < 5'd16;
      rows_held     <= prev_complete_next >= 5'd14 && next_complete_next >= 5'd14;
    end
  end

  assign prev_complete_next = prev_complete + {4'b0, prev_grant & prev_head_closes} - advance;
  assign next_complete_next = next_complete + {4'b0, next_grant & next_head_closes} - advance;

  // ISSUE DECISION
  logic busy;
  logic credit;
  logic can_issue;
  logic prev_writable;
  logic next_writable;
  logic grant;

  assign busy          = candidate != 2'd0;
  assign can_issue     = state == RUN && address_ready && rows_held && credit;
  assign prev_writable = prev_head_valid && (!prev_head_opens || prev_room);
  assign next_writable = next_head_valid && (!next_head_opens || next_room);
  assign grant         = !busy && ((prev_writable && next_writable) || (!can_issue && (prev_writable || next_writable)));
  assign prev_grant    = grant && prev_writable;
  assign next_grant    = grant && next_writable;
  assign issue         = !busy && can_issue && !(prev_writable && next_writable);
  assign read          = issue || busy;

  // The output credit is registered. It counts the issue of this cycle but not a beat taken at the
  // output in this cycle, which returns its entry one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 2'd0;
      in_flight <= 4'd0;
      credit    <= 1'b0;
    end else begin
      candidate <= issue ? 2'd1 : candidate + {1'b0, busy};
      in_flight <= in_flight + {3'b0, issue} - {3'b0, out_write};
      credit    <= issue ? out_free > in_flight + 4'd1 : out_free > in_flight;
    end
  end

  // POSITION
  logic [6:0]  stripe;
  logic [11:0] row;
  logic [11:0] column;
  logic [11:0] stripe_column;
  logic [11:0] width;
  logic        last_group;
  logic        last_row;
  logic        last_stripe;
  logic        block_row_last;
  logic        last_group_after;
  logic        last_row_after;
  logic        last_stripe_after;

  assign width          = {6'b0, groups, 2'b0};
  assign block_row_last = row[4:0] == 5'd31;
  assign last_issue     = last_group && last_row && last_stripe;
  assign row_odd        = row[0];
  assign change         = issue || state == START || table_written;
  assign release_table  = issue && last_group && (last_row || block_row_last);
  assign advance        = !(issue && last_group) ? 5'd0 : last_row ? 5'd14 : row[0] ? 5'd0 : 5'd1;

  // End flags after an advance are compared from registered state. The issue only selects them.
  assign last_group_after  = last_group ? groups == 4'd1 : group == groups - 4'd2;
  assign last_row_after    = last_row ? rows == 12'd1 : row == rows - 12'd2;
  assign last_stripe_after = last_stripe ? stripes == 7'd1 : stripe == stripes - 7'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group         <= 4'd0;
      row           <= 12'd0;
      stripe        <= 7'd0;
      column        <= 12'd0;
      stripe_column <= 12'd0;
      entry         <= 2'd0;
      first_slot    <= 4'd0;
      last_group    <= 1'b0;
      last_row      <= 1'b0;
      last_stripe   <= 1'b0;
    end else if (state == START) begin
      group         <= 4'd0;
      row           <= 12'd0;
      stripe        <= 7'd0;
      column        <= 12'd0;
      stripe_column <= 12'd0;
      entry         <= 2'd0;
      last_group    <= groups == 4'd1;
      last_row      <= rows == 12'd1;
      last_stripe   <= stripes == 7'd1;
    end else if (issue) begin
      first_slot <= first_slot + advance[3:0];
      last_group <= last_group_after;
      if (!last_group) begin
        group  <= group + 4'd1;
        column <= column + 12'd4;
        entry  <= entry + {1'b0, column[4:2] == 3'd7};
      end else begin
        group    <= 4'd0;
        entry    <= 2'd0;
        last_row <= last_row_after;
        if (!last_row) begin
          row    <= row + 12'd1;
          column <= stripe_column;
        end else begin
          row           <= 12'd0;
          stripe        <= stripe + 7'd1;
          column        <= stripe_column + width;
          stripe_column <= stripe_column + width;
          last_stripe   <= last_stripe_after;
        end
      end
    end
  end

endmodule
