// Candidate queue, projection and the candidate tables of the current and next block row.
module mci_cand_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         test_enable,
  input  logic         in_valid,
  output logic         in_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] in_data,         // reserved fields are not registered
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6:0]   stripes,
  input  logic [3:0]   groups,
  input  logic [11:0]  rows,
  input  logic [5:0]   phase,
  input  logic         picture_tag,     // toggles at every picture start
  output logic         picture_waiting, // a beat of the next picture is queued
  input  logic [1:0]   read_entry,
  input  logic         read_release,    // the current table is used up
  output logic [89:0]  read_offsets,    // candidate c at [30(c-1) +: 30]
  output logic         read_valid,
  output logic         current_written,
  output logic         held,            // a start beat waits for the restart compare
  output logic         full,            // and the queue behind it is full
  output logic         starved,         // dropping, and offered no beat for a while
  output logic [3:0]   picture,         // picture number of that beat, then of the walked picture
  input  logic         restart_take,
  input  logic         restart_drop,
  input  logic         restart_waiting, // a port holds a start for the restart compare
  output logic [7:0]   mismatches
);

  // Beat fields as held: cand 1 to 3 at [15(c-1) +: 15] as {vy, vx}, block column [51:45], start of picture [52],
  // picture number [56:53].
  localparam int BEAT = 57;

  // PORT REGISTER
  logic            valid_pin;
  logic            ready_last;
  logic            port_hold;
  logic            port_enable;
  logic            port_clk;
  logic [BEAT-1:0] port_beat;

  assign port_enable = in_valid & in_ready;

  mci_clock_gate port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= {in_data[26:23], in_data[31], in_data[22:16], in_data[110:96], in_data[78:64], in_data[46:32]};
  end

  always_ff @(posedge clk) begin
    valid_pin <= in_valid;
  end

  // CLAMP
  function automatic logic [14:0] clamp(input logic [14:0] raw);
    logic signed [7:0] vx;
    logic signed [6:0] vy;
    vx = raw[7:0];
    vy = raw[14:8];
    if (vx > 8'sd64) begin
      vx = 8'sd64;
    end else if (vx < -8'sd64) begin
      vx = -8'sd64;
    end
    if (vy > 7'sd48) begin
      vy = 7'sd48;
    end else if (vy < -7'sd48) begin
      vy = -7'sd48;
    end
    return {vy, vx};
  endfunction

  logic [BEAT-1:0] clamped;

  assign clamped = {port_beat[56:45], clamp(port_beat[44:30]), clamp(port_beat[29:15]), clamp(port_beat[14:0])};

  // RAW QUEUE
  logic            dropping;
  logic            running;
  logic            port_valid;
  logic            push;
  logic            pop;
  logic            discard;
  logic            remove;
  logic [2:0]      count;
  logic [2:0]      count_next;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  wire  [3:0][BEAT-1:0] entry;
  logic [BEAT-1:0] head;
  logic            port_hold_next;
  logic [3:0]      occupancy_next;

  assign port_valid     = (valid_pin & ready_last) | port_hold;
  assign push           = port_valid & (count != 3'd4);
  assign port_hold_next = port_valid & ~push;
  assign remove         = pop | discard;
  assign count_next     = count + {2'b0, push} - {2'b0, remove};
  assign occupancy_next = {1'b0, count_next} + {3'b0, port_hold_next} + {3'b0, in_ready};
  assign head           = entry[read_pointer];

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && write_pointer == i;

    mci_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [BEAT-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= clamped;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_last    <= 1'b0;
      port_hold     <= 1'b0;
      count         <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      ready_last <= in_ready;
      port_hold  <= port_hold_next;
      count      <= count_next;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (remove) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // RESTART
  // After a reset the queue discards beats at its head up to a start of picture, then holds that beat
  // until the sequencer has compared the picture numbers of the three ports. Beats are judged at the
  // head and not at the port, because a picture of one block column and one block row is a single
  // beat, so the beat behind a dropped start can be the next start.
  logic start_seen;

  assign start_seen = dropping && count != 3'd0 && head[52];
  assign full       = held && count == 3'd4;
  assign discard    = (dropping && count != 3'd0 && !head[52]) || restart_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      held     <= 1'b0;
      running  <= 1'b0;
    end else begin
      if (start_seen) begin
        dropping <= 1'b0;
        held     <= 1'b1;
      end
      if (restart_take) begin
        held    <= 1'b0;
        running <= 1'b1;
      end
      if (restart_drop) begin
        held     <= 1'b0;
        dropping <= 1'b1;
      end
    end
  end

  // IDLE COUNT
  // As in the fill ports: starved after 255 cycles without an offer once a beat was discarded since
  // the reset, and after 8,191 cycles before that, counting only cycles in which another port holds
  // a start.
  logic        idle_enable;
  logic        idle_clk;
  logic [12:0] idle_cycles;
  logic        discarded;         // a beat was discarded since the reset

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
    end else if (dropping && count != 3'd0 && !head[52]) begin
      discarded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      in_ready <= 1'b0;
    end else if (!rst_n) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= (occupancy_next <= 4'd4);
    end
  end

  // TABLE WALK
  logic        walk_tag;
  logic        walk_table;
  logic [6:0]  walk_stripe;
  logic [7:0]  walk_row;
  logic [1:0]  walk_entry;
  logic [11:0] walk_x0;
  logic [11:0] walk_x_last;
  logic [6:0]  walk_column;
  logic [1:0]  walk_entry_last;
  logic [7:0]  walk_row_last;
  logic        walk_first;
  logic [1:0]  allocated;
  logic        target_free;
  logic        number_wrong;
  logic        mismatch;

  assign walk_x_last     = walk_x0 + {6'b0, groups, 2'b0} - 12'd1;
  assign walk_column     = walk_x0[11:5] + {5'b0, walk_entry};
  assign walk_entry_last = walk_x_last[6:5] - walk_x0[6:5];
  assign walk_row_last   = 8'((({1'b0, rows} + 13'd31) >> 5) - 13'd1);
  assign walk_first      = walk_stripe == 7'd0 && walk_row == 8'd0 && walk_entry == 2'd0;
  assign target_free     = walk_entry != 2'd0 || !allocated[walk_table];
  assign pop             = count != 3'd0 && walk_tag == picture_tag && target_free;
  assign picture_waiting = running && count != 3'd0 && walk_tag != picture_tag;
  assign number_wrong    = walk_first && head[56:53] != picture;
  assign mismatch        = head[52] != walk_first || head[51:45] != walk_column || number_wrong;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_tag    <= 1'b1;
      walk_table  <= 1'b0;
      walk_stripe <= 7'd0;
      walk_row    <= 8'd0;
      walk_entry  <= 2'd0;
      walk_x0     <= 12'd0;
      mismatches  <= 8'd0;
      picture     <= 4'd0;
    end else if (start_seen) begin
      picture <= head[56:53];
    end else if (pop) begin
      if (mismatch) begin
        mismatches <= mismatches + 8'd1;
      end
      if (walk_entry == walk_entry_last) begin
        walk_entry <= 2'd0;
        walk_table <= ~walk_table;
        if (walk_row == walk_row_last) begin
          walk_row <= 8'd0;
          if (walk_stripe == stripes - 7'd1) begin
            walk_stripe <= 7'd0;
            walk_x0     <= 12'd0;
            walk_tag    <= ~walk_tag;
            picture     <= picture + 4'd1;
          end else begin
            walk_stripe <= walk_stripe + 7'd1;
            walk_x0     <= walk_x_last + 12'd1;
          end
        end else begin
          walk_row <= walk_row + 8'd1;
        end
      end else begin
        walk_entry <= walk_entry + 2'd1;
      end
    end
  end

  // PROJECTION
  // p * v + 32 is the sum of v shifted by each set phase bit and the rounding constant. The seven terms
  // are reduced in carry-save form, which leaves one carry-propagate add.
  function automatic logic [27:0] compress(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] sum;
    logic [13:0] carry;
    sum   = a ^ b ^ c;
    carry = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [7:0] amount(input logic [5:0] p, input logic [7:0] v);
    logic [6:0][13:0] term;
    logic [1:0][13:0] first;
    logic [1:0][13:0] second;
    logic [1:0][13:0] third;
    logic [1:0][13:0] fourth;
    logic [1:0][13:0] last;
    for (int k = 0; k < 6; k++) begin
      term[k] = p[k] ? 14'({{6{v[7]}}, v} << k) : 14'd0;
    end
    term[6] = 14'd32;
    first   = compress(term[0], term[1], term[2]);
    second  = compress(term[3], term[4], term[5]);
    third   = compress(first[0], first[1], term[6]);
    fourth  = compress(second[0], second[1], third[0]);
    last    = compress(fourth[0], fourth[1], third[1]);
    return 8'((last[0] + last[1]) >> 6);
  endfunction

  logic        raw_valid;
  logic        raw_table;
  logic [1:0]  raw_entry;
  logic        raw_clk;
  logic [44:0] raw_vectors;       // candidates 1 to 3 as popped, before the projection
  logic        project_valid;
  logic        project_table;
  logic [1:0]  project_entry;
  logic        project_clk;
  logic [47:0] project_amount;    // candidates 1 to 3, 16 bits each as {ay, ax}
  logic [47:0] project_vector;
  logic [89:0] offsets;

  // The popped beat is registered before the multiply, which keeps the queue read off the projection path.
  mci_clock_gate raw_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_vectors <= head[44:0];
  end

  mci_clock_gate project_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (test_enable),
    .gated_clk   (project_clk)
  );

  always_ff @(posedge project_clk) begin
    for (int c = 0; c < 3; c++) begin
      project_amount[16*c +: 8]     <= amount(phase, raw_vectors[15*c +: 8]);
      project_amount[16*c + 8 +: 8] <= amount(phase, {raw_vectors[15*c + 14], raw_vectors[15*c + 8 +: 7]});
      project_vector[16*c +: 8]     <= raw_vectors[15*c +: 8];
      project_vector[16*c + 8 +: 8] <= {raw_vectors[15*c + 14], raw_vectors[15*c + 8 +: 7]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid     <= 1'b0;
      project_valid <= 1'b0;
    end else begin
      raw_valid     <= pop;
      project_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      raw_table <= walk_table;
      raw_entry <= walk_entry;
    end
    if (raw_valid) begin
      project_table <= raw_table;
      project_entry <= raw_entry;
    end
  end

  // Each candidate holds the previous-frame offset {oy, ox} in [14:0] and the next-frame offset in [29:15].
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [7:0] ax;
      logic [7:0] ay;
      logic [7:0] vx;
      logic [7:0] vy;
      ax = project_amount[16*c +: 8];
      ay = project_amount[16*c + 8 +: 8];
      vx = project_vector[16*c +: 8];
      vy = project_vector[16*c + 8 +: 8];
      offsets[30*c +: 8]      = -ax;
      offsets[30*c + 8 +: 7]  = 7'(-ay);
      offsets[30*c + 15 +: 8] = vx - ax;
      offsets[30*c + 23 +: 7] = 7'(vy - ay);
    end
  end

  // CANDIDATE TABLES
  logic        read_table;
  wire  [5:0][89:0] table_offsets;     // table t, entry e at 3t + e
  logic [5:0]  table_valid;
  logic [2:0]  read_index;

  for (genvar t = 0; t < 2; t++) begin : gen_table
    for (genvar e = 0; e < 3; e++) begin : gen_column
      logic table_load;
      logic table_clk;

      assign table_load = project_valid && project_table == t && project_entry == e;

      mci_clock_gate table_gate (
        .clk         (clk),
        .enable      (table_load),
        .test_enable (test_enable),
        .gated_clk   (table_clk)
      );

      logic [89:0] value;

      always_ff @(posedge table_clk) begin
        value <= offsets;
      end

      assign table_offsets[3*t + e] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_table     <= 1'b0;
      allocated      <= 2'b00;
      table_valid    <= 6'b0;
    end else begin
      if (pop && walk_entry == 2'd0) begin
        allocated[walk_table] <= 1'b1;
      end
      if (project_valid) begin
        table_valid[3*project_table + project_entry] <= 1'b1;
      end
      if (read_release) begin
        read_table              <= ~read_table;
        allocated[read_table]   <= 1'b0;
        table_valid[3*read_table +: 3] <= 3'b000;
      end
    end
  end

  assign read_index      = 3'(3 * read_table + read_entry);
  assign read_offsets    = table_offsets[read_index];
  assign read_valid      = read_entry != 2'd3 && table_valid[read_index];
  assign current_written = project_valid && project_table == read_table;

endmodule
