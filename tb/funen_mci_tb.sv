`timescale 1ns/1ps

module funen_mci_tb;

  import mci_reference_pkg::*;
  import mci_tb_scene_pkg::*;

  localparam int CAND = 2;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00C;
  localparam logic [11:0] GEOMETRY = 12'h010;
  localparam logic [11:0] PHASE = 12'h014;
  localparam logic [11:0] THRESHOLD = 12'h018;
  localparam logic [11:0] PENALTY0 = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4D434901;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0870_0F40;

  // CLOCKS AND RESETS

  real pix_period = 0.84175;
  logic pix_clk = 0;
  logic fab_clk = 0;
  logic pix_rst_n = 0;
  logic fab_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 0.84175;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // The fabric clock starts at an odd offset so that its edges drift against pix_clk.
  initial begin
    #0.317;
    forever #1.0 fab_clk = ~fab_clk;
  end

  int edge_count = 0;
  always @(posedge pix_clk) edge_count++;

  // DUT

  logic         fill_prev_valid = 0;
  logic         fill_prev_ready;
  logic [255:0] fill_prev_data = '0;
  logic         fill_next_valid = 0;
  logic         fill_next_ready;
  logic [255:0] fill_next_data = '0;
  logic         cand_valid = 0;
  logic         cand_ready;
  logic [127:0] cand_data = '0;
  logic         out_valid;
  logic         out_ready = 0;
  logic [79:0]  out_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  funen_mci dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .fill_prev_valid (fill_prev_valid),
    .fill_prev_ready (fill_prev_ready),
    .fill_prev_data  (fill_prev_data),
    .fill_next_valid (fill_next_valid),
    .fill_next_ready (fill_next_ready),
    .fill_next_data  (fill_next_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  mci_tb_ahb ahb (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // RESULTS

  int errors = 0;
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 20) $display("ERROR: %t ns %s", $realtime, message);
    reported++;
  endtask

  task automatic finish_run();
    int total;
    total = errors + ahb.errors;
    $display("FIGURE cycles %0d", edge_count);
    $display("transfers: prev %0d, next %0d, cand %0d, beats %0d, AHB %0d", port_accepted[PREV],
             port_accepted[NEXT], port_accepted[CAND], beats_checked, ahb.transfers);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 80;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog at %t ns: prev %0d/%0d next %0d/%0d cand %0d/%0d beats %0d/%0d", $realtime,
             port_index[PREV], fill_stream[PREV].size(), port_index[NEXT], fill_stream[NEXT].size(),
             port_index[CAND], cand_stream.size(), beat_index, expected_stream.size());
    errors++;
    finish_run();
  end

  // STIMULUS AND EXPECTED STREAMS

  picture_t pictures [$];
  logic [255:0] fill_stream [2][$];
  logic [127:0] cand_stream [$];
  logic [79:0] expected_stream [$];
  int expected_tag [$];          // {picture, stripe, row, group}
  int expected_note [$];         // winner and fallback of each pixel
  int picture_fill_start [$];
  int picture_cand_start [$];
  int picture_out_start [$];
  logic [79:0] model_stream [$];
  int model_tag [$];
  int model_note [$];

  mci_reference reference = new();
  mci_tb_scene scene = new();

  function automatic int words_per_stripe(picture_t p);
    return (p.rows / 2 + 14) * 16;
  endfunction

  // Words of each stripe sent, where a picture sent in part has only its first row pairs
  function automatic int words_sent(picture_t p);
    return p.cut_rows > 0 ? 16 * ((p.cut_rows + 28) / 2) : words_per_stripe(p);
  endfunction

  function automatic int first_block(picture_t p, int stripe);
    return (4 * p.groups * stripe) / 32;
  endfunction

  function automatic int last_block(picture_t p, int stripe);
    return (4 * p.groups * stripe + 4 * p.groups - 1) / 32;
  endfunction

  function automatic int beats_per_picture(picture_t p);
    int count;
    count = 0;
    for (int s = 0; s < p.stripes; s++) count += ((p.rows + 31) / 32) * (last_block(p, s) - first_block(p, s) + 1);
    return count;
  endfunction

  // REFERENCE MODEL

  // Expected beats of one picture, from the words and beats that the ports are given, with
  // the configuration of settings. A picture sent in part is modelled for its first rows.
  task automatic model_picture(int number, picture_t settings);
    picture_t p;
    int fill_base;
    int cand_offset;
    int stripes_modelled;
    int rows_modelled;
    p = pictures[number];
    reference.phase = settings.phase;
    reference.threshold = settings.threshold;
    reference.penalty[0] = settings.penalty0;
    reference.penalty[1] = settings.penalty1;
    reference.penalty[2] = settings.penalty2;
    reference.penalty[3] = settings.penalty3;
    reference.rows = p.rows;
    fill_base = picture_fill_start[number];
    cand_offset = picture_cand_start[number];
    stripes_modelled = p.cut_rows > 0 ? 1 : p.stripes;
    rows_modelled = p.cut_rows > 0 ? p.cut_rows : p.rows;
    for (int s = 0; s < stripes_modelled; s++) begin
      int blocks;
      reference.x0 = 4 * p.groups * s;
      for (int i = 0; i < words_sent(p); i++) begin
        reference.load_word(PREV, i / 16, i % 16, fill_stream[PREV][fill_base + i]);
        reference.load_word(NEXT, i / 16, i % 16, fill_stream[NEXT][fill_base + i]);
      end
      fill_base += words_sent(p);
      blocks = last_block(p, s) - first_block(p, s) + 1;
      for (int y = 0; y < rows_modelled; y++) begin
        for (int g = 0; g < p.groups; g++) begin
          logic [79:0] beat;
          int note;
          note = 0;
          for (int i = 0; i < 4; i++) begin
            int x;
            logic [127:0] set;
            x = reference.x0 + 4 * g + i;
            set = cand_stream[cand_offset + (y / 32) * blocks + (x / 32 - first_block(p, s))];
            beat[20 * i +: 20] = reference.pixel(x, y, set);
            note |= (reference.last_winner | (reference.last_fallback ? 4 : 0)) << (4 * i);
          end
          model_stream.push_back(beat);
          model_tag.push_back((number << 24) | (s << 16) | (y << 4) | g);
          model_note.push_back(note);
        end
      end
      cand_offset += ((p.rows + 31) / 32) * blocks;
    end
    if (reference.range_errors != 0) begin
      fail($sformatf("reference model read %0d pixels outside the window", reference.range_errors));
      reference.range_errors = 0;
    end
  endtask

  // Pictures are generated by one process, so that callers stay small after inlining.
  picture_t picture_request;
  bit picture_request_pending = 0;
  int alternate_request = -1;    // picture to model again with the settings of the request

  task automatic add_picture(picture_t p);
    picture_request = p;
    picture_request_pending = 1;
    wait (!picture_request_pending);
  endtask

  // Beats of a picture that may run with either of two configurations. The first beat
  // decides which, and the rest of the picture is held to it.
  int alternate_picture = -1;
  int alternate_choice = -1;     // 0 as generated, 1 the alternate, 2 neither
  logic [79:0] alternate_beats [$];
  int alternate_notes [$];

  task automatic add_alternate(int number, picture_t settings);
    picture_request = settings;
    alternate_request = number;
    picture_request_pending = 1;
    wait (!picture_request_pending);
  endtask

  initial begin
    forever begin
      wait (picture_request_pending);
      if (alternate_request >= 0) begin
        model_picture(alternate_request, picture_request);
        alternate_picture = alternate_request;
        alternate_choice = -1;
        alternate_beats.delete();
        alternate_notes.delete();
        while (model_stream.size() > 0) begin
          alternate_beats.push_back(model_stream.pop_front());
          alternate_notes.push_back(model_note.pop_front());
          void'(model_tag.pop_front());
        end
        alternate_request = -1;
      end
      else generate_picture(picture_request);
      picture_request_pending = 0;
    end
  end

  // A picture with cut_rows set is sent only as far as its stripe 0 needs for those rows.
  task automatic generate_picture(picture_t p);
    int number;
    int stripes_sent;
    int block_rows_sent;
    number = pictures.size();
    p.number = number % 16;
    pictures.push_back(p);
    picture_fill_start.push_back(fill_stream[PREV].size());
    picture_cand_start.push_back(cand_stream.size());
    picture_out_start.push_back(expected_stream.size());
    stripes_sent = p.cut_rows > 0 ? 1 : p.stripes;
    block_rows_sent = p.cut_rows > 0 ? (p.cut_rows + 31) / 32 : (p.rows + 31) / 32;
    for (int s = 0; s < stripes_sent; s++)
      for (int i = 0; i < words_sent(p); i++)
        for (int f = 0; f < 2; f++)
          fill_stream[f].push_back(scene.fill_word(p, f, s, i / 16, i % 16, s == 0 && i == 0));
    for (int s = 0; s < stripes_sent; s++)
      for (int by = 0; by < block_rows_sent; by++)
        for (int bx = first_block(p, s); bx <= last_block(p, s); bx++)
          cand_stream.push_back(scene.candidate_beat(p, bx, by, s == 0 && by == 0 && bx == first_block(p, s)));
    model_picture(number, p);
    while (model_stream.size() > 0) begin
      expected_stream.push_back(model_stream.pop_front());
      expected_tag.push_back(model_tag.pop_front());
      expected_note.push_back(model_note.pop_front());
    end
  endtask

  function automatic int fill_index(int number, int stripe, int row_pair, int word_column);
    return picture_fill_start[number] + stripe * words_per_stripe(pictures[number]) + row_pair * 16 + word_column;
  endfunction

  function automatic int beat_of(int number, int stripe, int row, int group);
    picture_t p;
    p = pictures[number];
    return picture_out_start[number] + (stripe * p.rows + row) * p.groups + group;
  endfunction

  function automatic picture_t make_picture(int stripes, int groups, int rows, int phase, int threshold,
                                            int content, int vectors, int seed);
    picture_t p;
    p.stripes = stripes;
    p.groups = groups;
    p.rows = rows;
    p.phase = phase;
    p.threshold = threshold;
    p.penalty0 = 0;
    p.penalty1 = 0;
    p.penalty2 = 0;
    p.penalty3 = 0;
    p.content = content;
    p.vectors = vectors;
    p.seed = seed;
    p.delta = 0;
    p.noise = 1;
    p.number = 0;
    p.cut_rows = 0;
    return p;
  endfunction

  function automatic picture_t with_penalties(picture_t p, int p0, int p1, int p2, int p3);
    picture_t q;
    q = p;
    q.penalty0 = p0;
    q.penalty1 = p1;
    q.penalty2 = p2;
    q.penalty3 = p3;
    return q;
  endfunction

  // PIXEL PORT DRIVERS AND OUTPUT MONITOR
  // Everything on the pixel side acts at the falling edge of pix_clk. Ready and valid
  // from the block are flip-flop outputs, so the transfer at the next rising edge is known
  // here, and the bench drives its own side half a cycle ahead of it.

  int port_index [3];
  bit port_valid [3];
  bit port_fired [3];
  bit port_suppress [3];         // offer nothing
  bit port_force [3];            // offer in the next cycle whatever the random valid says
  int port_valid_percent [3];
  int port_hold_at [3];          // do not offer this entry
  int port_jump_after [3];       // transfers left before the jump, -1 with none pending
  int port_jump_target [3];
  int port_pace_rate [3];        // entries a cycle in units of 1/65536, 0 for no pacing
  int port_pace_credit [3];
  bit port_offer_paced [3];
  int port_accepted [3];
  int port_fire_edge [3];
  int port_fire_index [3];

  bit out_force_ready = 0;       // out_ready high in the next cycle
  int out_ready_percent = 100;
  int out_block_every = 0;       // mean cycles between long out_ready pauses, 0 for none
  int out_block_length = 0;
  int out_block_left = 0;
  bit out_stalled = 0;
  logic [79:0] out_stalled_data;
  bit out_head_seen = 0;
  int out_head_edge = 0;
  int beat_index = 0;
  int beats_checked = 0;
  int beat_accept_edge [int];
  int beat_valid_edge [int];
  real beat_time [int];
  int sb_jump_target = -1;
  bit out_quiet_expected = 0;    // out_valid must stay low
  int mismatches_shown = 0;

  int pixel_fall_edge = 0;
  int pixel_rise_edge = -1;

  // Beats seen since a test cleared the record
  bit capture_first_beat = 0;
  logic [79:0] captured_beat;
  int captured_index = -1;
  int window_mismatches = 0;
  int window_first = -1;
  logic [79:0] window_first_data;

  event step_done;

  initial begin
    for (int p = 0; p < 3; p++) begin
      port_index[p] = 0;
      port_valid[p] = 0;
      port_fired[p] = 0;
      port_suppress[p] = 0;
      port_force[p] = 0;
      port_valid_percent[p] = 100;
      port_hold_at[p] = -1;
      port_jump_after[p] = -1;
      port_jump_target[p] = 0;
      port_pace_rate[p] = 0;
      port_pace_credit[p] = 0;
      port_offer_paced[p] = 0;
      port_accepted[p] = 0;
      port_fire_edge[p] = 0;
      port_fire_index[p] = -1;
    end
  end

  function automatic int stream_size(int p);
    return p == CAND ? cand_stream.size() : fill_stream[p].size();
  endfunction

  function automatic bit port_ready(int p);
    return p == PREV ? fill_prev_ready : p == NEXT ? fill_next_ready : cand_ready;
  endfunction

  // A paced fill port runs freely through the 14 preload row pairs of each stripe.
  function automatic bit paced(int p);
    if (port_pace_rate[p] == 0) return 0;
    if (p == CAND) return 1;
    return fill_stream[p][port_index[p]][254:244] >= 14;
  endfunction

  task automatic drive_port(int p);
    if (port_fired[p]) begin
      port_fired[p] = 0;
      port_valid[p] = 0;
      port_fire_edge[p] = edge_count;
      port_fire_index[p] = port_index[p];
      if (port_offer_paced[p]) port_pace_credit[p] -= 65536;
      port_index[p]++;
      port_accepted[p]++;
      if (port_jump_after[p] > 0) port_jump_after[p]--;
    end
    if (port_suppress[p]) port_valid[p] = 0;
    if (port_jump_after[p] == 0 && !port_valid[p]) begin
      port_index[p] = port_jump_target[p];
      port_jump_after[p] = -1;
    end

    if (port_pace_rate[p] != 0 && port_pace_credit[p] < 65536) port_pace_credit[p] += port_pace_rate[p];

    if (!port_valid[p] && !port_suppress[p] && port_index[p] < stream_size(p) && port_index[p] != port_hold_at[p]) begin
      if (!paced(p) || port_pace_credit[p] >= 65536) begin
        if (port_force[p] || $urandom_range(99) < port_valid_percent[p]) begin
          port_valid[p] = 1;
          port_offer_paced[p] = paced(p);
        end
      end
    end
    port_force[p] = 0;

    case (p)
      PREV: begin
        fill_prev_valid = port_valid[p];
        if (port_valid[p]) fill_prev_data = fill_stream[PREV][port_index[p]];
      end
      NEXT: begin
        fill_next_valid = port_valid[p];
        if (port_valid[p]) fill_next_data = fill_stream[NEXT][port_index[p]];
      end
      default: begin
        cand_valid = port_valid[p];
        if (port_valid[p]) cand_data = cand_stream[port_index[p]];
      end
    endcase
    port_fired[p] = port_valid[p] && port_ready(p);
  endtask

  function automatic string describe_beat(int index);
    int tag;
    tag = expected_tag[index];
    return $sformatf("picture %0d stripe %0d row %0d group %0d", tag >> 24, (tag >> 16) & 8'hFF, (tag >> 4) & 12'hFFF,
                     tag & 4'hF);
  endfunction

  task automatic check_beat();
    if (beat_index >= expected_stream.size()) begin
      fail($sformatf("unexpected beat 0x%020h", out_data));
    end
    else begin
      logic [79:0] expected;
      if (alternate_picture >= 0 && beat_index == picture_out_start[alternate_picture]) begin
        if (out_data === expected_stream[beat_index]) alternate_choice = 0;
        else if (out_data === alternate_beats[0]) begin
          alternate_choice = 1;
          foreach (alternate_beats[i]) begin
            expected_stream[beat_index + i] = alternate_beats[i];
            expected_note[beat_index + i] = alternate_notes[i];
          end
        end
        else alternate_choice = 2;
      end
      if (capture_first_beat) begin
        captured_beat = out_data;
        captured_index = beat_index;
        capture_first_beat = 0;
      end
      expected = expected_stream[beat_index];
      if (out_data !== expected) begin
        if (window_first < 0) begin
          window_first = beat_index;
          window_first_data = out_data;
        end
        window_mismatches++;
        fail($sformatf("beat %0d (%s): got 0x%020h, expected 0x%020h", beat_index, describe_beat(beat_index),
                       out_data, expected));
        if (mismatches_shown < 6) begin
          for (int i = 0; i < 4; i++) begin
            int note;
            note = (expected_note[beat_index] >> (4 * i)) & 15;
            if (out_data[20 * i +: 20] !== expected[20 * i +: 20])
              $display("  pixel %0d: got luma %0d chroma %0d, expected luma %0d chroma %0d (winner %0d, fallback %0d)",
                       i, out_data[20 * i +: 10], out_data[20 * i + 10 +: 10], expected[20 * i +: 10],
                       expected[20 * i + 10 +: 10], note & 3, (note >> 2) & 1);
          end
        end
        mismatches_shown++;
      end
    end
    beat_accept_edge[beat_index] = edge_count + 1;
    beat_valid_edge[beat_index] = out_head_edge;
    beat_time[beat_index] = $realtime;
    beat_index++;
    beats_checked++;
  endtask

  task automatic drive_output();
    bit ready;
    bit settled;

    // Beats in flight at a pixel reset are lost, so hold checks pause around it.
    settled = pix_rst_n && edge_count - pixel_rise_edge > 4;
    if (out_stalled && settled && (!out_valid || out_data !== out_stalled_data))
      fail($sformatf("out_valid %0b, out_data 0x%020h changed while stalled (was 0x%020h)", out_valid, out_data,
                     out_stalled_data));

    if (sb_jump_target >= 0 && !pix_rst_n && edge_count - pixel_fall_edge >= 3) begin
      beat_index = sb_jump_target;
      sb_jump_target = -1;
    end

    if (out_block_left > 0) begin
      ready = 0;
      out_block_left--;
    end
    else if (out_block_every > 0 && $urandom_range(out_block_every - 1) == 0) begin
      ready = 0;
      out_block_left = out_block_length;
    end
    else ready = $urandom_range(99) < out_ready_percent;
    if (out_force_ready) ready = 1;
    out_force_ready = 0;
    if (!pix_rst_n) ready = 0;
    out_ready = ready;

    if (!out_valid) out_head_seen = 0;
    else if (!out_head_seen) begin
      out_head_seen = 1;
      out_head_edge = edge_count;
    end
    if (out_valid && out_quiet_expected) fail("out_valid high while the block should be quiet");
    if (out_valid && ready) begin
      check_beat();
      out_head_seen = 0;
    end
    out_stalled = out_valid && !ready;
    out_stalled_data = out_data;
  endtask

  // Ready and out_valid must be low from the third edge after pix_rst_n falls until the
  // pixel domain has left reset.
  task automatic check_pixel_reset_outputs();
    bit quiet;
    quiet = (!pix_rst_n && edge_count - pixel_fall_edge >= 3)
         || (pix_rst_n && pixel_rise_edge >= 0 && edge_count - pixel_rise_edge <= 2);
    if (quiet && (fill_prev_ready || fill_next_ready || cand_ready || out_valid))
      fail($sformatf("pixel reset: ready %0b%0b%0b out_valid %0b, %0d edges after the pin %s", fill_prev_ready,
                     fill_next_ready, cand_ready, out_valid, pix_rst_n ? edge_count - pixel_rise_edge :
                     edge_count - pixel_fall_edge, pix_rst_n ? "rose" : "fell"));
  endtask

  always @(negedge pix_clk) begin
    check_pixel_reset_outputs();
    drive_port(PREV);
    drive_port(NEXT);
    drive_port(CAND);
    drive_output();
    -> step_done;
  end

  // SEQUENCE HELPERS

  task automatic pixel_cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic wait_beats(int count);
    while (beat_index < count) @(step_done);
  endtask

  task automatic wait_all_beats();
    while (beat_index < expected_stream.size() || port_index[PREV] < fill_stream[PREV].size()
           || port_index[NEXT] < fill_stream[NEXT].size() || port_index[CAND] < cand_stream.size()) @(step_done);
  endtask

  task automatic set_valid_percent(int fill, int cand, int ready);
    port_valid_percent[PREV] = fill;
    port_valid_percent[NEXT] = fill;
    port_valid_percent[CAND] = cand;
    out_ready_percent = ready;
  endtask

  task automatic read_plusargs();
    int value;
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("fill_valid=%d", value)) begin
      port_valid_percent[PREV] = value;
      port_valid_percent[NEXT] = value;
    end
    if ($value$plusargs("cand_valid=%d", value)) port_valid_percent[CAND] = value;
    if ($value$plusargs("out_ready=%d", value)) out_ready_percent = value;
  endtask

  function automatic logic [31:0] geometry_of(picture_t p);
    return (32'(p.rows) << 16) | (32'(p.groups) << 8) | 32'(p.stripes);
  endfunction

  task automatic configure(picture_t p);
    ahb.write(GEOMETRY, geometry_of(p));
    ahb.write(PHASE, 32'(p.phase));
    ahb.write(THRESHOLD, 32'(p.threshold));
    ahb.write(PENALTY0, 32'(p.penalty0));
    ahb.write(PENALTY0 + 4, 32'(p.penalty1));
    ahb.write(PENALTY0 + 8, 32'(p.penalty2));
    ahb.write(PENALTY0 + 12, 32'(p.penalty3));
  endtask

  task automatic commit();
    ahb.write(COMMIT, 32'd1);
  endtask

  // A commit must reach the pixel side before the data of the picture that it targets,
  // because the pixel side may start that picture as soon as its first beat is queued.
  // The crossing takes a few cycles, so 50 ns is ample.
  task automatic commit_before_traffic();
    commit();
    fabric_cycles(25);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb.read(STATUS, status);
  endtask

  task automatic wait_pending_clear(input string where);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (!status[0]) return;
      fabric_cycles(4);
    end
    fail($sformatf("PENDING did not fall %s", where));
  endtask

  task automatic check_status(input string where, input int pending, input int pixel_reset, input int pictures_started);
    logic [31:0] status;
    read_status(status);
    if ((pending >= 0 && status[0] != pending[0]) || (pixel_reset >= 0 && status[1] != pixel_reset[0])
        || (pictures_started >= 0 && status[31:16] != 16'(pictures_started)) || status[15:2] != 0)
      fail($sformatf("STATUS %s: 0x%08h, expected PENDING %0d PIXEL_RESET %0d PICTURES %0d", where, status, pending,
                     pixel_reset, pictures_started));
  endtask

  task automatic check_errors(input logic [31:0] expected);
    fabric_cycles(40);
    ahb.check(ERRORS, expected, 32'hFFFF_FFFF);
  endtask

  task automatic reset_both();
    pix_rst_n = 0;
    pixel_fall_edge = edge_count;
    fab_rst_n = 0;
    #40;
    @(negedge fab_clk);
    fab_rst_n = 1;
    @(step_done);
    pix_rst_n = 1;
    pixel_rise_edge = edge_count;
    fabric_cycles(4);
  endtask

  // Resets both domains, waits for the pixel side to take its first copy, then commits p.
  // Whether an idle pixel side takes a commit at once or only when the next picture's
  // data arrives is left open, so PENDING is checked only once traffic runs.
  task automatic start_up(picture_t p);
    reset_both();
    wait_pending_clear("after the power-on reset");
    configure(p);
    commit_before_traffic();
  endtask

  // Pixel reset with the pin low for hold_cycles. The drivers go quiet, and from the first
  // cycle after the pin rises they offer the last stale transfers of the interrupted
  // picture (none for stale 0), which the block must drop, then the next picture.
  task automatic pixel_reset(int hold_cycles, int stale, int next_picture);
    int stale_beats;
    pix_rst_n = 0;
    pixel_fall_edge = edge_count;
    sb_jump_target = picture_out_start[next_picture];
    for (int p = 0; p < 3; p++) port_suppress[p] = 1;
    pixel_cycles(hold_cycles);
    pix_rst_n = 1;
    pixel_rise_edge = edge_count;
    stale_beats = stale < beats_per_picture(pictures[next_picture - 1]) ? stale :
                  beats_per_picture(pictures[next_picture - 1]) - 1;
    for (int p = 0; p < 3; p++) begin
      port_suppress[p] = 0;
      port_force[p] = 1;
      port_jump_target[p] = p == CAND ? picture_cand_start[next_picture] : picture_fill_start[next_picture];
      port_jump_after[p] = p == CAND ? stale_beats : stale;
      port_index[p] = port_jump_target[p] - port_jump_after[p];
    end
    out_force_ready = 1;
  endtask

  // Pixel reset with the upstream running on: a word or beat not yet accepted stays
  // offered. Beats are expected from restart_picture on, none for -1.
  task automatic pixel_reset_alone(int hold_cycles, int restart_picture);
    pix_rst_n = 0;
    pixel_fall_edge = edge_count;
    if (restart_picture >= 0) sb_jump_target = picture_out_start[restart_picture];
    pixel_cycles(hold_cycles);
    pix_rst_n = 1;
    pixel_rise_edge = edge_count;
    capture_first_beat = 1;
  endtask

  function automatic int picture_of(int port, int index);
    int number;
    number = 0;
    foreach (pictures[n]) if ((port == CAND ? picture_cand_start[n] : picture_fill_start[n]) <= index) number = n;
    return number;
  endfunction

  // Port position from the last transfer taken
  function automatic string port_position(int port);
    string name;
    int index;
    int number;
    name = "cand";
    if (port == PREV) name = "fill_prev";
    if (port == NEXT) name = "fill_next";
    index = port_fire_index[port];
    number = picture_of(port, index);
    return $sformatf("%s at picture %0d %s %0d", name, number,
                     port == CAND ? "beat" : "word", index - (port == CAND ? picture_cand_start[number] :
                     picture_fill_start[number]));
  endfunction

  // Pairings of frames and vectors of pictures low to high that give this first beat of a
  // picture. Every picture in the range has the same geometry and configuration.
  function automatic string pairings_of_first_beat(logic [79:0] beat, int low, int high);
    string found;
    picture_t p;
    found = "";
    p = pictures[low];
    reference.x0 = 0;
    reference.rows = p.rows;
    reference.phase = p.phase;
    reference.threshold = p.threshold;
    reference.penalty[0] = p.penalty0;
    reference.penalty[1] = p.penalty1;
    reference.penalty[2] = p.penalty2;
    reference.penalty[3] = p.penalty3;
    for (int a = low; a <= high; a++) begin
      for (int b = low; b <= high; b++) begin
        for (int i = 0; i < words_per_stripe(p); i++) begin
          reference.load_word(PREV, i / 16, i % 16, fill_stream[PREV][picture_fill_start[a] + i]);
          reference.load_word(NEXT, i / 16, i % 16, fill_stream[NEXT][picture_fill_start[b] + i]);
        end
        for (int c = low; c <= high; c++) begin
          logic [79:0] model;
          for (int i = 0; i < 4; i++) model[20 * i +: 20] = reference.pixel(i, 0, cand_stream[picture_cand_start[c]]);
          if (model === beat) found = {found, $sformatf(" [fill_prev %0d, fill_next %0d, cand %0d]", a, b, c)};
        end
      end
    end
    reference.range_errors = 0;
    return found == "" ? $sformatf(" none of pictures %0d to %0d", low, high) : found;
  endfunction

  task automatic wait_beats_within(int count, int cycles);
    for (int i = 0; i < cycles && beat_index < count; i++) @(step_done);
  endtask

  // Fabric reset, released at a falling edge of fab_clk so that the next rising edge is
  // the first after the release.
  task automatic fabric_reset_pulse(int hold_cycles);
    @(negedge fab_clk);
    fab_rst_n = 0;
    fabric_cycles(hold_cycles);
    fab_rst_n = 1;
  endtask

  task automatic check_register_reset_values();
    ahb.check(ID, ID_VALUE, 32'hFFFF_FFFF);
    ahb.check(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF);
    ahb.check(PHASE, 32'h20, 32'hFFFF_FFFF);
    ahb.check(THRESHOLD, 32'h3FFF, 32'hFFFF_FFFF);
    for (int c = 0; c < 4; c++) ahb.check(PENALTY0 + 12'(4 * c), 32'd0, 32'hFFFF_FFFF);
  endtask

  // TESTS

  // Sustained full rate, throughput and the read-to-beat latency at a stripe start.
  task automatic test_workload();
    picture_t p;
    int held;
    int t1;
    int t2;
    int first;
    int accepted_edge;
    real rate;
    p = with_penalties(make_picture(2, 15, 64, 24, 1500, CONTENT_MOTION, VECTORS_MOTION, 11), 0, 30, 45, 60);
    start_up(p);
    add_picture(p);

    // Hold back the last word of the stripe 1 preload on fill_next, and fill_prev after it.
    held = fill_index(0, 1, 13, 15);
    port_hold_at[NEXT] = held;
    port_hold_at[PREV] = fill_index(0, 1, 14, 0);
    wait_beats(beat_of(0, 1, 0, 0));
    while (port_index[NEXT] != held || port_index[PREV] != held + 1) @(step_done);
    pixel_cycles(40);
    if (beat_index != beat_of(0, 1, 0, 0)) fail("stripe 1 started before its preload was complete");
    port_hold_at[NEXT] = held + 1;
    while (port_fire_index[NEXT] != held) @(step_done);
    accepted_edge = port_fire_edge[NEXT];
    wait_beats(beat_of(0, 1, 0, 0) + 1);
    port_hold_at[NEXT] = -1;
    port_hold_at[PREV] = -1;
    first = beat_valid_edge[beat_of(0, 1, 0, 0)];
    $display("FIGURE read_to_beat_cycles %0d", first - accepted_edge - 3);
    if (first - accepted_edge - 3 > 18)
      fail($sformatf("first beat of stripe 1 valid %0d edges after its last fill word", first - accepted_edge));

    wait_all_beats();
    t1 = beat_accept_edge[beat_of(0, 0, 16, 0)];
    t2 = beat_accept_edge[beat_of(0, 0, 48, 0)];
    rate = 4.0 * 32 * 15 / real'(t2 - t1);
    $display("FIGURE pixels_per_cycle %.4f", rate);
    $display("FIGURE power_start_ns %.1f", beat_time[beat_of(0, 0, 16, 0)]);
    $display("FIGURE power_end_ns %.1f", beat_time[beat_of(0, 0, 48, 0)]);
    check_errors(0);
  endtask

  // Fills paced to the 4K59.94 rate after each stripe's preload.
  task automatic test_halfload();
    picture_t p;
    int t1;
    int t2;
    p = with_penalties(make_picture(1, 15, 32, 40, 2000, CONTENT_MOTION, VECTORS_MOTION, 12), 0, 20, 20, 40);
    start_up(p);
    add_picture(p);
    port_pace_rate[PREV] = int'(0.419 * 16.0 / 120.0 * 65536.0);
    port_pace_rate[NEXT] = port_pace_rate[PREV];
    port_valid_percent[CAND] = 5;
    wait_all_beats();
    t1 = beat_accept_edge[beat_of(0, 0, 4, 0)];
    t2 = beat_accept_edge[beat_of(0, 0, 28, 0)];
    $display("FIGURE halfload_pixels_per_cycle %.4f", 4.0 * 24 * 15 / real'(t2 - t1));
    $display("FIGURE power_start_ns %.1f", beat_time[beat_of(0, 0, 4, 0)]);
    $display("FIGURE power_end_ns %.1f", beat_time[beat_of(0, 0, 28, 0)]);
    check_errors(0);
  endtask

  // Configured and idle with both clocks running, then one small picture.
  task automatic test_idle();
    picture_t p;
    real start_ns;
    p = make_picture(1, 2, 4, 20, 16383, CONTENT_RANDOM, VECTORS_RANDOM, 13);
    start_up(p);
    out_quiet_expected = 1;
    pixel_cycles(50);
    start_ns = $realtime;
    pixel_cycles(4000);
    $display("FIGURE power_start_ns %.1f", start_ns);
    $display("FIGURE power_end_ns %.1f", $realtime);
    out_quiet_expected = 0;
    ahb.check(ID, ID_VALUE, 32'hFFFF_FFFF);
    ahb.check(GEOMETRY, geometry_of(p), 32'hFFFF_FFFF);
    check_status("after idle", -1, 0, 0);
    add_picture(p);
    wait_all_beats();
    check_errors(0);
  endtask

  // Random valid on every input, random out_ready with pauses long enough to fill the buffer.
  task automatic test_handshake();
    picture_t p;
    p = make_picture(2, 9, 32, 37, 2500, CONTENT_RANDOM, VECTORS_RANDOM, 14);
    start_up(p);
    set_valid_percent(70, 40, 55);
    out_block_every = 250;
    out_block_length = 60;
    read_plusargs();
    add_picture(p);
    p.content = CONTENT_MOTION;
    p.vectors = VECTORS_MOTION;
    p.seed = 15;
    add_picture(p);
    wait_all_beats();
    check_errors(0);
  endtask

  // One picture at a time, each with its own configuration committed between pictures.
  task automatic run_sequence(picture_t list [$]);
    for (int i = 0; i < list.size(); i++) begin
      if (i == 0) start_up(list[i]);
      else begin
        configure(list[i]);
        commit_before_traffic();
      end
      add_picture(list[i]);
      wait_pending_clear($sformatf("in picture %0d", i));
      wait_all_beats();
    end
  endtask

  // Flat and textured content, thresholds at the best score, ties, phases 0 and 63 and
  // vectors at and beyond the clamp.
  task automatic test_corners();
    picture_t list [$];
    picture_t p;
    // Flat luma: every SAD is 0, candidate 0 wins the tie, T equal to the best score
    p = make_picture(1, 6, 16, 0, 0, CONTENT_FLAT, VECTORS_RANDOM, 21);
    list.push_back(p);
    // SAD 27 everywhere, candidates 1 and 2 tie, best equal to T
    p = with_penalties(make_picture(1, 6, 16, 63, 31, CONTENT_FLAT, VECTORS_EXTREME, 22), 9, 4, 4, 11);
    p.delta = 3;
    list.push_back(p);
    // Same scores with T one below the best, so the pixel falls back
    p.threshold = 30;
    p.seed = 23;
    list.push_back(p);
    // Equal penalties and a winner that is not candidate 0, T one below and at the best
    p = with_penalties(make_picture(1, 6, 16, 17, 29, CONTENT_FLAT, VECTORS_LARGE, 24), 20, 3, 3, 3);
    p.delta = 3;
    list.push_back(p);
    p.threshold = 30;
    p.seed = 25;
    list.push_back(p);
    // Extreme vectors over a whole stripe width, both window edges
    p = with_penalties(make_picture(1, 15, 16, 63, 16383, CONTENT_FLAT, VECTORS_EXTREME, 26), 1023, 0, 1, 2);
    p.delta = 5;
    list.push_back(p);
    p = make_picture(1, 15, 16, 0, 6000, CONTENT_RANDOM, VECTORS_WIDE, 27);
    list.push_back(p);
    // Values near the clipping levels
    p = with_penalties(make_picture(1, 6, 16, 1, 3000, CONTENT_EXTREME, VECTORS_EXTREME, 28), 0, 5, 10, 15);
    list.push_back(p);
    p = make_picture(1, 6, 16, 32, 400, CONTENT_RAMP, VECTORS_RANDOM, 29);
    list.push_back(p);
    run_sequence(list);
    check_errors(0);
  endtask

  // Commits during a picture, a second commit while one is pending, and a phase change
  // with the next picture's beats taken early. Then a commit in the middle stripe of a
  // picture of three, for a picture whose first beats are taken before the commit.
  task automatic test_config();
    picture_t a;
    picture_t b;
    picture_t c;
    picture_t d;
    picture_t e;
    int beats;
    int early;
    a = with_penalties(make_picture(2, 4, 32, 16, 3000, CONTENT_MOTION, VECTORS_LARGE, 31), 0, 10, 20, 30);
    b = with_penalties(make_picture(2, 4, 32, 48, 2000, CONTENT_MOTION, VECTORS_LARGE, 32), 40, 0, 30, 10);
    c = with_penalties(make_picture(2, 4, 32, 5, 900, CONTENT_MOTION, VECTORS_LARGE, 33), 5, 5, 0, 0);
    d = with_penalties(make_picture(3, 4, 64, 40, 2500, CONTENT_MOTION, VECTORS_LARGE, 34), 0, 20, 10, 30);
    e = with_penalties(make_picture(3, 4, 64, 11, 1100, CONTENT_MOTION, VECTORS_LARGE, 35), 25, 0, 15, 5);
    start_up(a);
    read_plusargs();
    add_picture(a);
    add_picture(b);
    add_picture(c);
    add_picture(d);
    add_picture(e);
    beats = picture_out_start[1];

    wait_beats(beats / 3);
    check_status("in picture 0", 0, 0, 1);
    configure(b);
    commit();
    check_status("after a commit in picture 0", 1, 0, 1);
    configure(c);
    ahb.expect_error(1, COMMIT, 3'd2, 32'd1, 0);
    wait_beats(2 * beats / 3);
    check_status("late in picture 0", 1, 0, 1);
    ahb.check(PHASE, 32'(c.phase), 32'hFFFF_FFFF);

    wait_beats(picture_out_start[1] - 1);
    if (port_index[CAND] <= picture_cand_start[1])
      fail("no beat of picture 1 was taken before the end of picture 0");
    wait_beats(picture_out_start[1] + beats / 3);
    check_status("in picture 1", 0, 0, 2);
    commit();
    wait_beats(picture_out_start[2] + beats / 3);
    check_status("in picture 2", 0, 0, 3);
    configure(d);
    commit();

    // e committed in stripe 1 of d and still pending after the start of stripe 2
    wait_beats(beat_of(3, 1, 20, 0));
    check_status("in stripe 1 of picture 3", 0, 0, 4);
    configure(e);
    commit();
    early = port_index[CAND] - picture_cand_start[4];
    check_status("after a commit in stripe 1 of picture 3", 1, 0, 4);
    wait_beats(beat_of(3, 2, 4, 0));
    check_status("in stripe 2 of picture 3", 1, 0, 4);
    wait_beats(picture_out_start[4] - 1);
    $display("picture 4: %0d beats taken before its commit, %0d before the end of picture 3", early,
             port_index[CAND] - picture_cand_start[4]);
    if (port_index[CAND] <= picture_cand_start[4]) fail("no beat of picture 4 was taken before the end of picture 3");
    wait_beats(picture_out_start[4] + 40);
    check_status("in picture 4", 0, 0, 5);
    wait_all_beats();
    check_errors(0);
  endtask

  // Checks, during a pixel reset, that STATUS shows it and that a commit is refused.
  task automatic pixel_reset_status(picture_t refused);
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_status(status);
      if (status[1]) break;
    end
    check_status("during a pixel reset", 1, 1, -1);
    ahb.expect_error(1, COMMIT, 3'd2, 32'd1, 0);
    configure(refused);
    ahb.check(GEOMETRY, geometry_of(refused), 32'hFFFF_FFFF);
  endtask

  // Pixel reset alone in mid-stripe, after an odd and after an even number of commits.
  task automatic test_pixel_reset();
    picture_t a;
    picture_t b;
    picture_t c;
    a = with_penalties(make_picture(2, 4, 32, 20, 2500, CONTENT_MOTION, VECTORS_MOTION, 41), 0, 15, 15, 30);
    b = with_penalties(make_picture(2, 4, 32, 50, 1200, CONTENT_RANDOM, VECTORS_LARGE, 42), 30, 0, 10, 20);
    c = make_picture(2, 4, 32, 3, 0, CONTENT_FLAT, VECTORS_RANDOM, 43);
    start_up(a);
    set_valid_percent(85, 60, 90);
    read_plusargs();
    add_picture(a);
    a.seed = 44;
    add_picture(a);
    add_picture(b);
    b.seed = 45;
    add_picture(b);

    // After one commit, with stale transfers offered after the reset
    wait_beats(beat_of(0, 1, 9, 2));
    fork
      pixel_reset(200, 3, 1);
      pixel_reset_status(c);
    join
    wait_beats(picture_out_start[1] + 40);
    check_status("after the first pixel reset", 0, 0, 1);
    configure(b);
    commit();

    // After two commits, with the new picture offered in the first cycle after the reset
    wait_beats(beat_of(2, 1, 20, 1));
    fork
      pixel_reset(200, 0, 3);
      pixel_reset_status(c);
    join
    wait_beats(picture_out_start[3] + 40);
    check_status("after the second pixel reset", 0, 0, 1);
    wait_all_beats();
    check_errors(0);
  endtask

  // Fabric reset alone during traffic, after consecutive numbers of commits so that both
  // toggle parities are met. The pixel side keeps its configuration, and a commit still
  // pending at the reset is withdrawn.
  task automatic test_fabric_reset();
    picture_t a;
    picture_t b;
    picture_t d;
    picture_t e;
    int span;
    a = with_penalties(make_picture(1, 4, 32, 12, 2000, CONTENT_MOTION, VECTORS_MOTION, 51), 0, 10, 10, 10);
    b = with_penalties(make_picture(2, 4, 32, 44, 1000, CONTENT_MOTION, VECTORS_LARGE, 52), 10, 0, 20, 30);
    d = make_picture(1, 4, 32, 7, 100, CONTENT_RANDOM, VECTORS_RANDOM, 54);
    e = with_penalties(make_picture(1, 4, 32, 33, 800, CONTENT_MOTION, VECTORS_MOTION, 55), 3, 2, 1, 0);
    start_up(a);
    read_plusargs();
    add_picture(a);
    a.seed = 56;
    add_picture(a);
    add_picture(b);
    b.seed = 57;
    add_picture(b);
    b.seed = 58;
    add_picture(b);
    add_picture(e);
    span = picture_out_start[1];

    // After one commit: read and write in the reset, read in the first cycle after it
    wait_beats(span / 3);
    fork
      fabric_reset_pulse(30);
      begin
        ahb.idle_check(6);
        ahb.expect_error(0, ID, 3'd2, 32'd0, 0);
        ahb.expect_error(1, PHASE, 3'd2, 32'd5, 0);
      end
    join
    fabric_cycles(2);
    ahb.check(ID, ID_VALUE, 32'hFFFF_FFFF);
    check_register_reset_values();
    check_status("after a fabric reset", 0, 0, -1);

    // After two commits: write in the reset, transfer at the third edge after it
    wait_beats(picture_out_start[1] + span / 3);
    configure(b);
    commit();
    wait_beats(picture_out_start[2] + 1);
    wait_pending_clear("in picture 2");
    fork
      fabric_reset_pulse(24);
      begin
        fabric_cycles(5);
        ahb.expect_error(1, GEOMETRY, 3'd2, 32'h0001_0101, 0);
      end
    join
    fabric_cycles(2);
    ahb.expect_error(0, PHASE, 3'd2, 32'd0, 1);
    ahb.check(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF);

    // Commit d, then reset while it is pending so that it is withdrawn
    wait_beats(picture_out_start[3] + 1);
    configure(d);
    commit();
    check_status("with d pending", 1, 0, -1);
    ahb.expect_error(1, COMMIT, 3'd2, 32'd1, 0);
    fork
      fabric_reset_pulse(20);
      begin
        fabric_cycles(4);
        ahb.expect_error(0, STATUS, 3'd2, 32'd0, 0);
      end
    join
    fabric_cycles(2);
    ahb.write_then_read(PHASE, 32'h15, 32'h15);
    check_status("after d was withdrawn", 0, 0, -1);

    wait_beats(picture_out_start[4] + span / 3);
    configure(e);
    commit();
    wait_all_beats();
    check_errors(0);
  endtask

  // Register port: reset values, fields, unused bits, unlisted offsets and error responses.
  task automatic test_registers();
    picture_t p;
    logic [11:0] rw_address [7] = '{GEOMETRY, PHASE, THRESHOLD, PENALTY0, PENALTY0 + 4, PENALTY0 + 8, PENALTY0 + 12};
    logic [31:0] rw_mask [7] = '{32'h0FFF_0F7F, 32'h3F, 32'h3FFF, 32'h3FF, 32'h3FF, 32'h3FF, 32'h3FF};
    logic [11:0] unlisted [8] = '{12'h01C, 12'h030, 12'h034, 12'h100, 12'h3FC, 12'h800, 12'hFF0, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    reset_both();

    // Reset values
    check_register_reset_values();
    ahb.check(ERRORS, 32'd0, 32'hFFFF_FFFF);
    ahb.check(COMMIT, 32'd0, 32'hFFFF_FFFF);
    foreach (unlisted[i]) ahb.check(unlisted[i], 32'd0, 32'hFFFF_FFFF);
    wait_pending_clear("after reset");
    check_status("after reset", 0, 0, 0);

    // Every RW field, read in the transfer after the write
    foreach (rw_address[r])
      foreach (patterns[k]) ahb.write_then_read(rw_address[r], patterns[k], patterns[k] & rw_mask[r]);
    foreach (rw_address[r]) ahb.write(rw_address[r], 32'h1234_5678 + 32'(r));
    foreach (rw_address[r]) ahb.check(rw_address[r], (32'h1234_5678 + 32'(r)) & rw_mask[r], 32'hFFFF_FFFF);

    // Read-only and unlisted offsets ignore writes
    ahb.write(ID, 32'h0);
    ahb.write(STATUS, 32'hFFFF_FFFF);
    ahb.write(ERRORS, 32'hFFFF_FFFF);
    foreach (unlisted[i]) ahb.write(unlisted[i], 32'hFFFF_FFFF);
    ahb.check(ID, ID_VALUE, 32'hFFFF_FFFF);
    ahb.check(ERRORS, 32'd0, 32'hFFFF_FFFF);
    foreach (unlisted[i]) ahb.check(unlisted[i], 32'd0, 32'hFFFF_FFFF);
    foreach (rw_address[r]) ahb.check(rw_address[r], (32'h1234_5678 + 32'(r)) & rw_mask[r], 32'hFFFF_FFFF);

    // Size and alignment errors change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb.expect_error(1, PHASE, 3'(size), 32'h3F, 0);
      ahb.expect_error(0, PHASE, 3'(size), 32'h0, 0);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb.expect_error(1, THRESHOLD + 12'(offset), 3'd2, 32'h0, 0);
      ahb.expect_error(0, GEOMETRY + 12'(offset), 3'd2, 32'h0, 0);
    end
    ahb.expect_error(1, COMMIT + 12'd2, 3'd1, 32'h1, 0);
    ahb.check(PHASE, (32'h1234_5678 + 32'd1) & 32'h3F, 32'hFFFF_FFFF);
    ahb.check(THRESHOLD, (32'h1234_5678 + 32'd2) & 32'h3FFF, 32'hFFFF_FFFF);
    check_status("after an unaligned write to COMMIT", 0, 0, 0);

    // IDLE, BUSY and unselected transfers do nothing
    ahb.idle_transfer(2'b00, PHASE, 32'h01);
    ahb.idle_transfer(2'b01, PHASE, 32'h02);
    ahb.check(PHASE, (32'h1234_5678 + 32'd1) & 32'h3F, 32'hFFFF_FFFF);

    // A transfer behind another slave's wait state
    ahb.read_behind_wait(ID, 3, ID_VALUE);

    // Commit a small picture and run it
    p = with_penalties(make_picture(1, 3, 6, 45, 1500, CONTENT_MOTION, VECTORS_MOTION, 91), 1, 2, 3, 4);
    configure(p);
    commit();
    check_status("after a commit", 1, 0, 0);
    fabric_cycles(25);
    add_picture(p);
    wait_pending_clear("after a commit");
    wait_all_beats();
    fabric_cycles(40);
    check_status("after one picture", 0, 0, 1);
    ahb.check(ERRORS, 32'd0, 32'hFFFF_FFFF);
    ahb.check(ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // Cases written by the Python model: DUT and this bench's model against their outputs.
  // Each picture has its own group of register writes, ending in a commit. +case takes a
  // list of files separated by commas, read one after the other as one stream of pictures.
  task automatic test_case_file();
    string names;
    string paths [$];
    string sources [$];
    string path;
    int file;
    string line;
    picture_t p;
    bit in_group;
    logic [79:0] file_beats [$];
    logic [11:0] write_address [$];
    logic [31:0] write_data [$];
    int write_group [$];
    int disagreements;
    int fill_count;
    int cand_count;
    int out_count;
    int first;

    if (!$value$plusargs("case=%s", names)) names = "picture_small.txt";
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        bit folder_given;
        path = names.substr(first, i - 1);
        first = i + 1;
        folder_given = 0;
        for (int k = 0; k < path.len(); k++) folder_given |= path[k] == "/";
        paths.push_back(folder_given ? path : {"tests/cases/", path});
      end
    end
    for (int port = 0; port < 3; port++) port_hold_at[port] = 0;
    p = make_picture(64, 15, 2160, 32, 16383, CONTENT_FILE, 0, 0);
    in_group = 0;
    foreach (paths[f]) begin
      file = $fopen(paths[f], "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", paths[f]));
        return;
      end
      while ($fgets(line, file) > 0) begin
        logic [255:0] word;
        logic [31:0] address;
        logic [31:0] data;
        if (line.len() < 2 || line[0] == "#") continue;
        if (line[0] != "R" && in_group) begin
          in_group = 0;
          pictures.push_back(p);
          sources.push_back(paths[f]);
        end
        case (line[0])
          "R": begin
            in_group = 1;
            void'($sscanf(line.substr(2, line.len() - 1), "%h %h", address, data));
            write_address.push_back(address[11:0]);
            write_data.push_back(data);
            write_group.push_back(pictures.size());
            case (address[11:0])
              GEOMETRY: begin
                p.stripes = int'(data[6:0]);
                p.groups = int'(data[11:8]);
                p.rows = int'(data[27:16]);
              end
              PHASE: p.phase = int'(data[5:0]);
              THRESHOLD: p.threshold = int'(data[13:0]);
              PENALTY0: p.penalty0 = int'(data[9:0]);
              PENALTY0 + 4: p.penalty1 = int'(data[9:0]);
              PENALTY0 + 8: p.penalty2 = int'(data[9:0]);
              PENALTY0 + 12: p.penalty3 = int'(data[9:0]);
              default: ;
            endcase
          end
          "P": begin
            void'($sscanf(line.substr(2, line.len() - 1), "%h", word));
            fill_stream[PREV].push_back(word);
          end
          "N": begin
            void'($sscanf(line.substr(2, line.len() - 1), "%h", word));
            fill_stream[NEXT].push_back(word);
          end
          "V": begin
            void'($sscanf(line.substr(2, line.len() - 1), "%h", word));
            cand_stream.push_back(word[127:0]);
          end
          "O": begin
            void'($sscanf(line.substr(2, line.len() - 1), "%h", word));
            file_beats.push_back(word[79:0]);
          end
          default: fail($sformatf("case file line not understood: %s", line));
        endcase
      end
      $fclose(file);
    end

    // Picture boundaries follow from each picture's geometry
    fill_count = 0;
    cand_count = 0;
    out_count = 0;
    foreach (pictures[n]) begin
      picture_fill_start.push_back(fill_count);
      picture_cand_start.push_back(cand_count);
      picture_out_start.push_back(out_count);
      fill_count += pictures[n].stripes * words_per_stripe(pictures[n]);
      cand_count += beats_per_picture(pictures[n]);
      out_count += pictures[n].stripes * pictures[n].rows * pictures[n].groups;
      $display("case %s picture %0d: %0d stripes, %0d groups, %0d rows, phase %0d, threshold %0d", sources[n], n,
               pictures[n].stripes, pictures[n].groups, pictures[n].rows, pictures[n].phase, pictures[n].threshold);
    end
    if (pictures.size() == 0 || fill_stream[PREV].size() != fill_count || fill_stream[NEXT].size() != fill_count
        || cand_stream.size() != cand_count || file_beats.size() != out_count) begin
      fail($sformatf("case file sizes do not match its geometry: %0d P, %0d N, %0d V, %0d O", fill_stream[PREV].size(),
                     fill_stream[NEXT].size(), cand_stream.size(), file_beats.size()));
      return;
    end

    // The files number every picture 0, so the upstream puts in its own count
    foreach (pictures[n]) begin
      pictures[n].number = n % 16;
      fill_stream[PREV][picture_fill_start[n]][243:240] = 4'(n % 16);
      fill_stream[NEXT][picture_fill_start[n]][243:240] = 4'(n % 16);
      cand_stream[picture_cand_start[n]][26:23] = 4'(n % 16);
    end

    // This bench's model against the files
    foreach (pictures[n]) model_picture(n, pictures[n]);
    disagreements = 0;
    for (int i = 0; i < file_beats.size(); i++) begin
      expected_stream.push_back(file_beats[i]);
      expected_tag.push_back(model_tag[i]);
      expected_note.push_back(model_note[i]);
      if (model_stream[i] !== file_beats[i]) begin
        if (disagreements < 5)
          $display("ERROR: case beat %0d (%s): file 0x%020h, bench model 0x%020h", i, describe_beat(i), file_beats[i],
                   model_stream[i]);
        disagreements++;
      end
    end
    if (disagreements != 0) fail($sformatf("bench model disagrees with the case file on %0d beats", disagreements));
    else $display("bench model agrees with the case file on %0d beats", file_beats.size());

    // Each later group is written while the picture before it runs
    reset_both();
    wait_pending_clear("after reset");
    read_plusargs();
    foreach (pictures[n]) begin
      if (n > 0) begin
        wait_beats(picture_out_start[n - 1] + (picture_out_start[n] - picture_out_start[n - 1]) / 4);
        wait_pending_clear($sformatf("before the registers of picture %0d", n));
      end
      foreach (write_address[i])
        if (write_group[i] == n) ahb.write(write_address[i], write_data[i]);
      if (n == 0) begin
        fabric_cycles(25);
        for (int port = 0; port < 3; port++) port_hold_at[port] = -1;
      end
    end
    wait_all_beats();
    check_errors(0);
  endtask

  // Three stripes of three groups over three block rows, a wide and short picture, then two
  // pictures with wrong position fields on some fill words and candidate beats, which are
  // counted in ERRORS and otherwise used as usual.
  task automatic test_geometry();
    picture_t list [$];
    picture_t p;
    p = with_penalties(make_picture(3, 3, 66, 28, 1800, CONTENT_MOTION, VECTORS_MOTION, 61), 0, 0, 0, 0);
    list.push_back(p);
    p = with_penalties(make_picture(2, 13, 6, 52, 2200, CONTENT_MOTION, VECTORS_MOTION, 62), 8, 0, 4, 2);
    list.push_back(p);
    run_sequence(list);
    check_errors(0);

    p = with_penalties(make_picture(2, 4, 16, 36, 2000, CONTENT_MOTION, VECTORS_MOTION, 71), 0, 4, 8, 12);
    configure(p);
    commit_before_traffic();
    add_picture(p);
    p.seed = 72;
    add_picture(p);
    fill_stream[PREV][fill_index(2, 0, 3, 5)][243:240] = 4'd6;
    fill_stream[PREV][fill_index(2, 1, 2, 0)][254:244] = 11'd5;
    fill_stream[PREV][fill_index(3, 0, 0, 0)][255] = 1'b0;
    fill_stream[NEXT][fill_index(2, 0, 10, 15)][255] = 1'b1;
    fill_stream[NEXT][fill_index(2, 1, 0, 0)][243:240] = 4'd15;
    cand_stream[picture_cand_start[2] + 1][22:16] = 7'd3;
    cand_stream[picture_cand_start[3]][31] = 1'b0;
    cand_stream[picture_cand_start[3] + 1][22:16] = 7'd1;
    wait_all_beats();
    check_errors({8'd0, 8'd3, 8'd2, 8'd3});
  endtask

  // FABRIC RESET WITH A COMMIT PENDING

  // Fabric reset alone while a commit is pending and the next picture is about to start,
  // at offsets across the synchronizers from the acceptance of the picture's first beat,
  // which starts the picture. Each picture must be bit exact with the committed
  // configuration or with the active one. Well before the beat the commit must be withdrawn,
  // and well after it taken. Then a pixel reset alone with no commit since, which makes the
  // pixel side take the held copy, now the reset values.
  task automatic test_fabric_reset_commit();
    picture_t settings [2];
    picture_t p;
    int offsets [17] = '{-30, -24, -20, -17, -14, -12, -10, -8, -6, -4, -2, 0, 2, 4, 8, 12, 24};
    int active;
    int committed;
    int first;
    int number;
    int accept_edge;
    int reset_edge;
    string outcomes;
    string taken;
    logic [31:0] status;

    settings[0] = make_picture(1, 5, 16, 10, 16383, CONTENT_MOTION, VECTORS_MOTION, 0);
    settings[1] = with_penalties(make_picture(1, 5, 16, 50, 600, CONTENT_MOTION, VECTORS_MOTION, 0), 0, 40, 80, 120);
    if (pictures.size() == 0) start_up(settings[0]);
    else begin
      configure(settings[0]);
      commit_before_traffic();
    end
    active = 0;
    read_plusargs();
    first = pictures.size();
    for (int i = 0; i <= $size(offsets); i++) begin
      p = settings[0];
      p.seed = 131 + i;
      add_picture(p);
    end
    port_hold_at[CAND] = picture_cand_start[first + 1];
    wait_beats(picture_out_start[first] + 10);
    wait_pending_clear("before the sweep");

    // Sweep
    outcomes = "";
    foreach (offsets[i]) begin
      number = first + 1 + i;
      committed = 1 - active;
      configure(settings[committed]);
      commit();
      check_status("with a commit pending", 1, 0, -1);
      wait_beats(picture_out_start[number]);
      pixel_cycles(30);
      add_alternate(number, settings[1]);
      fork
        begin
          if (offsets[i] < 0) pixel_cycles(-offsets[i]);
          port_hold_at[CAND] = number + 1 < pictures.size() ? picture_cand_start[number + 1] : -1;
          port_force[CAND] = 1;
        end
        begin
          if (offsets[i] > 0) pixel_cycles(offsets[i]);
          fab_rst_n = 0;
          reset_edge = edge_count;
          fabric_cycles(24);
          fab_rst_n = 1;
        end
      join
      accept_edge = port_fire_edge[CAND];
      fabric_cycles(10);
      check_status("after a fabric reset with a commit pending", 0, 0, -1);
      wait_beats_within(number + 1 < pictures.size() ? picture_out_start[number + 1] : expected_stream.size(), 4000);
      if (alternate_choice < 0 || alternate_choice > 1)
        fail($sformatf("picture %0d, fabric reset at %0d: neither configuration", number, offsets[i]));
      else begin
        taken = alternate_choice == committed ? "committed" : "previous";
        $display("fabric reset %0d edges after the first beat of picture %0d: %s configuration", reset_edge - accept_edge,
                 number, taken);
        outcomes = {outcomes, $sformatf(" %0d %s", reset_edge - accept_edge, alternate_choice == committed ? "C" : "P")};
        if (i == 0 && alternate_choice != active) fail("a commit was taken from a fabric domain long in reset");
        if (i == $size(offsets) - 1 && alternate_choice != committed) fail("a commit taken before the reset was lost");
        active = alternate_choice;
      end
      alternate_picture = -1;
    end
    $display("configuration by edges from the first beat to the fabric reset, committed (C) or previous (P):%s",
             outcomes);
    wait_all_beats();
    check_register_reset_values();
    check_errors(0);

    // Pixel reset alone after the fabric reset. The held copy now holds the reset values:
    // 64 stripes of 15 groups and 2160 rows, phase 32, no fallback and no penalties. Only the
    // first five rows of stripe 0 are sent, as far as 16 row pairs reach.
    fork
      pixel_reset_alone(48, -1);
      begin
        for (int i = 0; i < 20; i++) begin
          read_status(status);
          if (status[1]) break;
        end
        check_status("during the pixel reset", 1, 1, -1);
      end
    join
    wait_pending_clear("after the pixel reset, with no traffic");
    check_status("after the pixel reset", 0, 0, 0);
    p = make_picture(64, 15, 2160, 32, 16383, CONTENT_MOTION, VECTORS_MOTION, 150);
    p.cut_rows = 5;
    add_picture(p);
    wait_all_beats();
    check_status("in the picture with the reset values", 0, 0, 1);
  endtask

  // PIXEL RESET AT A PICTURE BOUNDARY

  // Checks the restart after a pixel reset that came while the ports stood in different
  // pictures. Output must resume at restart, bit exact with its own frames and vectors.
  task automatic check_restart(string name, int restart);
    int end_beat;
    end_beat = picture_out_start[restart + 1];
    wait_beats_within(picture_out_start[restart] + 40, 20000);
    check_status({"after the reset of variant ", name}, 0, 0, 1);
    wait_beats_within(end_beat, 20000);
    if (beat_index < end_beat)
      fail($sformatf("variant %s: %0d of %0d beats of picture %0d came out", name,
                     beat_index - picture_out_start[restart], end_beat - picture_out_start[restart], restart));
    $display("variant %s: %0d beats of picture %0d differ", name, window_mismatches, restart);
    if (window_first >= 0) begin
      $display("variant %s: first difference at beat %0d (%s): got 0x%020h, expected 0x%020h", name, window_first,
               describe_beat(window_first), window_first_data, expected_stream[window_first]);
      if (captured_index >= 0)
        $display("variant %s: first beat after the reset, 0x%020h, is the first beat of%s", name, captured_beat,
                 pairings_of_first_beat(captured_beat, restart - 2, restart + 1));
    end
  endtask

  task automatic clear_beat_record();
    window_mismatches = 0;
    window_first = -1;
    captured_index = -1;
    reported = 0;
  endtask

  // Pixel reset alone while the three ports stand in different pictures, with the upstream
  // running on. (a) The candidate port has taken the start of picture 2 in the last block
  // row of picture 1, and the fill ports are still in picture 1, so picture 3 is the first
  // that all three offer. (b) fill_prev has taken the start of picture 5 and fill_next and
  // the candidate port have not, so the latter two drop picture 5 and restart with fill_prev
  // at picture 6. (c) Reset in mid-picture 7, restart at picture 8. After (a) and (b) the
  // upstream restarts too, at the picture after the restart, so that each variant begins in
  // step whatever the one before did.
  task automatic test_pixel_reset_boundary();
    picture_t p;
    p = with_penalties(make_picture(2, 6, 48, 24, 3000, CONTENT_MOTION, VECTORS_MOTION, 101), 0, 10, 20, 30);
    start_up(p);
    set_valid_percent(95, 90, 95);
    read_plusargs();
    for (int i = 0; i < 10; i++) begin
      p.seed = 101 + i;
      add_picture(p);
    end

    // (a) Candidate port one picture ahead of the fill ports
    port_hold_at[CAND] = picture_cand_start[2];
    wait_beats(beat_of(1, 1, 32, 0));
    port_hold_at[CAND] = -1;
    while (port_fire_index[CAND] < picture_cand_start[2]) @(step_done);
    pixel_cycles(2);
    clear_beat_record();
    fork
      pixel_reset_alone(48, 3);
      begin
        pixel_cycles(4);
        $display("variant a: reset at edge %0d, %s, %s, %s", pixel_fall_edge, port_position(PREV), port_position(NEXT),
                 port_position(CAND));
        if (picture_of(CAND, port_fire_index[CAND]) != 2 || picture_of(PREV, port_fire_index[PREV]) != 1
            || picture_of(NEXT, port_fire_index[NEXT]) != 1)
          fail("variant a: the ports did not stand in pictures 1, 1 and 2 at the reset");
      end
    join
    check_restart("a", 3);
    pixel_reset(48, 0, 4);

    // (b) fill_prev one picture ahead of fill_next and the candidate port
    port_hold_at[NEXT] = picture_fill_start[5];
    port_hold_at[CAND] = picture_cand_start[5];
    while (port_fire_index[PREV] < picture_fill_start[5]) @(step_done);
    pixel_cycles(2);
    clear_beat_record();
    fork
      pixel_reset_alone(48, 6);
      begin
        pixel_cycles(4);
        $display("variant b: reset at edge %0d, %s, %s, %s", pixel_fall_edge, port_position(PREV), port_position(NEXT),
                 port_position(CAND));
        if (picture_of(PREV, port_fire_index[PREV]) != 5 || picture_of(NEXT, port_fire_index[NEXT]) != 4
            || picture_of(CAND, port_fire_index[CAND]) != 4)
          fail("variant b: the ports did not stand in pictures 5, 4 and 4 at the reset");
        port_hold_at[NEXT] = -1;
        port_hold_at[CAND] = -1;
      end
    join
    check_restart("b", 6);
    pixel_reset(48, 0, 7);

    // (c) All three ports in mid-picture. The queue and the two tables hold more than this
    // picture's six beats, so the candidate upstream holds back the next start until the reset.
    port_hold_at[CAND] = picture_cand_start[8];
    wait_beats(beat_of(7, 1, 20, 3));
    clear_beat_record();
    fork
      pixel_reset_alone(48, 8);
      begin
        pixel_cycles(4);
        $display("variant c: reset at edge %0d, %s, %s, %s", pixel_fall_edge, port_position(PREV), port_position(NEXT),
                 port_position(CAND));
        if (picture_of(PREV, port_fire_index[PREV]) != 7 || picture_of(NEXT, port_fire_index[NEXT]) != 7
            || picture_of(CAND, port_fire_index[CAND]) != 7)
          fail("variant c: the ports did not all stand in picture 7 at the reset");
        port_hold_at[CAND] = -1;
      end
    join
    check_restart("c", 8);
    wait_all_beats();
    check_errors(0);
  endtask

  // MAIN

  initial begin
    string test;
    $timeformat(-9, 3, "", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("test %s, pix_clk period %.5f ns", test, pix_period);
    case (test)
      "workload": test_workload();
      "halfload": test_halfload();
      "idle": test_idle();
      "handshake": test_handshake();
      "corners": test_corners();
      "config": test_config();
      "pixel_reset": test_pixel_reset();
      "fabric_reset": begin
        test_fabric_reset();
        test_fabric_reset_commit();
      end
      "fabric_reset_commit": test_fabric_reset_commit();
      "registers": test_registers();
      "case": test_case_file();
      "geometry": test_geometry();
      "pixel_reset_boundary": test_pixel_reset_boundary();
      default: fail($sformatf("unknown test %s", test));
    endcase
    pixel_cycles(30);
    if (out_valid || beat_index != expected_stream.size())
      fail($sformatf("%0d of %0d beats seen at the end, out_valid %0b", beat_index, expected_stream.size(), out_valid));
    finish_run();
  end

endmodule
