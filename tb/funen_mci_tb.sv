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
  int watchdog_us;

  initial begin
    if (!$value$plusargs("timeout_us=%d", watchdog_us)) watchdog_us = 80;
    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime);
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
  bit fill_lockstep = 0;         // a fill port offers only while at most 16 words ahead of the other
  bit cand_after_fill = 0;       // a picture's first beat waits for its start word on both fill ports
  bit cand_after_previous = 0;   // a picture's first beat waits for the last word before it on both fill ports
  int fill_pause_period = 0;     // fill ports pause in turn, fill_prev first, 0 for never
  int fill_pause_length = 0;     // cycles offered nothing at the start of each period
  int fill_pause_origin = 0;
  int picture_lead = -1;         // pictures a port may be offered past another port's, -1 for any
  int fill_cand_lead = -1;       // pictures a fill port may be offered past the candidate port's, -1 for any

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
  int restart_low = -1;          // the first beat picks the restart picture from restart_low to restart_high
  int restart_high = -1;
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

  // Fill words accepted up to the last edge since the lockstep began, booked before either
  // driver acts
  int fill_taken [2];
  int fill_origin [2] = '{0, 0};

  task automatic start_lockstep();
    for (int f = 0; f < 2; f++) fill_origin[f] = port_accepted[f] + int'(port_fired[f]);
    fill_lockstep = 1;
  endtask

  function automatic int fill_lead(int p);
    return fill_taken[p] - fill_taken[1 - p];
  endfunction

  // Candidate upstream in step with the fill engine
  function automatic bit cand_waits(int index);
    int number;
    int reached;
    if (!(cand_after_fill || cand_after_previous) || !cand_stream[index][31]) return 0;
    number = picture_of(CAND, index);
    reached = picture_fill_start[number] + int'(cand_after_fill);
    return port_index[PREV] < reached || port_index[NEXT] < reached;
  endfunction

  // Fill ports paused in turn
  function automatic bit fill_paused(int p);
    int cycle;
    if (fill_pause_period == 0 || p == CAND) return 0;
    cycle = edge_count - fill_pause_origin;
    return (cycle / fill_pause_period) % 2 == p && cycle % fill_pause_period < fill_pause_length;
  endfunction

  // Upstream that keeps every port within picture_lead pictures of the others, and each fill
  // port within fill_cand_lead pictures of the candidate port
  function automatic bit too_far_ahead(int p);
    int own;
    if (picture_lead < 0 && (fill_cand_lead < 0 || p == CAND)) return 0;
    own = picture_of(p, port_index[p]);
    if (fill_cand_lead >= 0 && p != CAND && own > picture_of(CAND, port_index[CAND]) + fill_cand_lead) return 1;
    if (picture_lead < 0) return 0;
    for (int q = 0; q < 3; q++) if (q != p && own > picture_of(q, port_index[q]) + picture_lead) return 1;
    return 0;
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

    if (!port_valid[p] && !port_suppress[p] && port_index[p] < stream_size(p) && port_index[p] != port_hold_at[p]
        && (p == CAND ? !cand_waits(port_index[p]) : !fill_lockstep || fill_lead(p) <= 16) && !fill_paused(p)
        && !too_far_ahead(p)) begin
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
    if (restart_low >= 0) begin
      for (int n = restart_low; n <= restart_high; n++) begin
        if (out_data === expected_stream[picture_out_start[n]]) begin
          beat_index = picture_out_start[n];
          break;
        end
      end
      restart_low = -1;
    end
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
    for (int f = 0; f < 2; f++) fill_taken[f] = port_accepted[f] + int'(port_fired[f]) - fill_origin[f];
    drive_port(PREV);
    drive_port(NEXT);
    drive_port(CAND);
    drive_output();
    -> step_done;
  end

  // READ DATA THROUGH A FABRIC RESET
  // From the fourth fab_clk edge after fab_rst_n falls, hrdata must read 0 until an edge
  // ends the wait state of a read. Writes and ERROR responses leave it at 0.

  int fabric_low_edges = 0;
  bit read_in_data_phase = 0;
  bit hrdata_cleared = 0;
  bit hrdata_reported = 0;

  always @(posedge fab_clk) begin
    if (read_in_data_phase && !ahb_hreadyout && !ahb_hresp) hrdata_cleared = 0;
    if (ahb_hready) read_in_data_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    fabric_low_edges = fab_rst_n ? 0 : fabric_low_edges + 1;
  end

  always @(negedge fab_clk) begin
    string when;
    when = fab_rst_n ? "after" : "in";
    if (fabric_low_edges >= 4 && !hrdata_cleared) begin
      hrdata_cleared = 1;
      hrdata_reported = 0;
    end
    if (hrdata_cleared && ahb_hrdata !== 32'd0 && !hrdata_reported) begin
      fail($sformatf("hrdata reads 0x%08h %s the fabric reset, expected 0", ahb_hrdata, when));
      hrdata_reported = 1;
    end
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
    int number;
    logic [31:0] base;
    logic [31:0] counts;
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

    // A start flag in mid-picture on fill_prev, long after the restart that followed the
    // power-on reset. The word is counted once and written where the count puts it, and bit 255 holds
    // no pixel, so every beat stays exact.
    ahb.read(ERRORS, base);
    number = pictures.size();
    p.seed = 73;
    add_picture(p);
    fill_stream[PREV][fill_index(number, 1, 9, 6)][255] = 1'b1;
    wait_beats_within(expected_stream.size(), 20000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("start flag in mid-picture on fill_prev: %0d of %0d beats of picture %0d within 20000 cycles; %s, %s",
                     beat_index - picture_out_start[number], expected_stream.size() - picture_out_start[number], number,
                     port_position(PREV), port_position(NEXT)));
      finish_run();
    end
    fabric_cycles(40);
    ahb.read(ERRORS, counts);
    if (counts_since(base, counts) != 32'h0000_0001)
      fail($sformatf("start flag in mid-picture on fill_prev: ERRORS 0x%08h, 0x%06h added, expected 0x000001", counts,
                     counts_since(base, counts)));
  endtask

  // FILL WORDS AHEAD OF THEIR PICTURE

  // Pictures of changing geometry with both fill ports offering a word in every cycle, so that
  // the window takes the next picture's words while the one before it runs. Each picture's
  // configuration is committed during the picture before it, once STATUS shows that picture
  // started with PENDING clear, or with drained set, in the gap after its last beat. The
  // candidate upstream offers a picture's first beat 0.2 to 2.2 us after the last beat of the
  // picture before has left. Every word and beat is correct, so ERRORS must stay 0.
  // Mismatch counts added since base, each modulo 256
  function automatic logic [31:0] counts_since(logic [31:0] base, logic [31:0] now);
    logic [31:0] added;
    added = 0;
    for (int f = 0; f < 3; f++) added[8 * f +: 8] = now[8 * f +: 8] - base[8 * f +: 8];
    return added;
  endfunction

  task automatic run_early_fill(string name, picture_t list [$], bit drained);
    int first;
    int number;
    int gap;
    int gap_start;
    int taken;
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] base;
    if (pictures.size() == 0) start_up(list[0]);
    else begin
      pixel_reset_alone(48, -1);
      wait_pending_clear({name, ", after the pixel reset"});
      configure(list[0]);
      commit_before_traffic();
    end
    fabric_cycles(10);
    ahb.read(ERRORS, base);
    first = pictures.size();
    foreach (list[i]) add_picture(list[i]);
    port_hold_at[CAND] = picture_cand_start[first + 1];
    for (int i = 1; i < list.size(); i++) begin
      number = first + i;
      gap = $urandom_range(2613, 238);
      if (!drained) begin
        status = 0;
        for (int k = 0; k < 2000; k++) begin
          read_status(status);
          if (status[31:16] == 16'(i) && !status[0]) break;
        end
        if (status[31:16] != 16'(i) || status[0]) begin
          fail($sformatf("%s: STATUS 0x%08h, picture %0d did not start", name, status, number - 1));
          finish_run();
        end
        configure(list[i]);
        commit();
      end
      wait_beats_within(picture_out_start[number], 20000);
      if (beat_index < picture_out_start[number]) begin
        fail($sformatf("%s: picture %0d did not come out", name, number - 1));
        finish_run();
      end
      gap_start = edge_count;
      if (drained) begin
        configure(list[i]);
        commit_before_traffic();
      end
      while (edge_count - gap_start < gap) @(step_done);
      ahb.read(ERRORS, counts);
      taken = port_index[PREV] - picture_fill_start[number];
      $display("%s: picture %0d, %0d stripes %0d groups %0d rows after %0d rows, %0d of its fill words taken before its first beat",
               name, number, list[i].stripes, list[i].groups, list[i].rows, list[i - 1].rows, taken);
      if (counts != base)
        fail($sformatf("%s: ERRORS 0x%08h before the first beat of picture %0d, 0x%06h added, expected none", name,
                       counts, number, counts_since(base, counts)));
      if (taken < 14 * 16) fail($sformatf("%s: only %0d fill words of picture %0d were taken early", name, taken, number));
      port_hold_at[CAND] = number + 1 < pictures.size() ? picture_cand_start[number + 1] : -1;
    end
    wait_beats_within(expected_stream.size(), 20000);
    fabric_cycles(40);
    ahb.read(ERRORS, counts);
    if (counts != base)
      fail($sformatf("%s: ERRORS 0x%08h after the last picture, 0x%06h added, expected none", name, counts,
                     counts_since(base, counts)));
  endtask

  task automatic test_early_fill();
    picture_t list [$];
    picture_t p;
    int stripes [8] = '{1, 3, 2, 1, 3, 2, 1, 3};
    int groups [8] = '{5, 6, 4, 7, 3, 5, 6, 2};
    int rows [8] = '{64, 2, 4, 2, 6, 4, 30, 2};
    set_valid_percent(100, 100, 100);

    // ROWS 64 to 2, then through eight geometries
    foreach (rows[i]) begin
      p = with_penalties(make_picture(stripes[i], groups[i], rows[i], 8 * i + 5, 2000 + 100 * i, CONTENT_MOTION,
                                      VECTORS_MOTION, 161 + i), 0, 5 * i, 10, 20);
      list.push_back(p);
    end
    run_early_fill("early fill", list, 0);

    // Commit in the gap after the last beat
    list.delete();
    list.push_back(make_picture(1, 5, 64, 12, 2500, CONTENT_MOTION, VECTORS_MOTION, 171));
    list.push_back(make_picture(3, 6, 2, 50, 2500, CONTENT_MOTION, VECTORS_MOTION, 172));
    run_early_fill("early fill, drained commit", list, 1);

    // ROWS 2 throughout, STRIPES 3 to 1
    list.delete();
    list.push_back(make_picture(3, 4, 2, 20, 2500, CONTENT_MOTION, VECTORS_MOTION, 173));
    list.push_back(make_picture(1, 4, 2, 40, 2500, CONTENT_MOTION, VECTORS_MOTION, 174));
    list.push_back(make_picture(3, 4, 2, 60, 2500, CONTENT_MOTION, VECTORS_MOTION, 175));
    run_early_fill("early fill, ROWS 2", list, 0);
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

  // STATUS AND READ DATA THROUGH A FABRIC RESET

  // Fabric resets in mid-picture, with a mismatch on every port and two pictures started
  // since a pixel reset. The first read after each fabric reset must see the cleared status
  // and error copies, and the counts must come back once the pixel side is sampled again.
  task automatic test_fabric_clear();
    picture_t a;
    picture_t b;
    int first;
    logic [31:0] planted;
    a = make_picture(1, 2, 40, 21, 2500, CONTENT_MOTION, VECTORS_MOTION, 61);
    b = with_penalties(make_picture(1, 4, 96, 45, 1800, CONTENT_MOTION, VECTORS_MOTION, 62), 0, 12, 0, 30);

    // A pixel reset ends a picture sent in part and clears the counts
    if (pictures.size() == 0) reset_both();
    else pixel_reset_alone(48, -1);
    wait_pending_clear("before the fabric resets");
    configure(a);
    commit_before_traffic();
    first = pictures.size();
    add_picture(a);

    // One position error on each port
    fill_stream[PREV][fill_index(first, 0, 1, 1)][243:240] = 4'd9;
    fill_stream[NEXT][fill_index(first, 0, 2, 2)][243:240] = 4'd0;
    cand_stream[picture_cand_start[first] + 1][22:16] = 7'd5;
    planted = 32'h0001_0101;
    wait_all_beats();
    check_errors(planted);
    configure(b);
    commit_before_traffic();
    add_picture(b);
    wait_beats(picture_out_start[first + 1] + 100);
    fabric_cycles(30);
    check_status("in the second picture", 0, 0, 2);

    // Reset with ID last read: a read and a write in the reset, then a write and an ERROR
    // response before the next read
    ahb.check(ID, ID_VALUE, 32'hFFFF_FFFF);
    if (ahb_hrdata !== ID_VALUE) fail($sformatf("hrdata 0x%08h after a read of ID", ahb_hrdata));
    fork
      fabric_reset_pulse(20);
      begin
        fabric_cycles(6);
        ahb.expect_error(0, ID, 3'd2, 32'd0, 0);
        ahb.expect_error(1, PHASE, 3'd2, 32'd7, 0);
      end
    join
    if (!hrdata_cleared) fail("hrdata check did not start in the fabric reset");
    fabric_cycles(2);
    ahb.write(PHASE, 32'd7);
    ahb.expect_error(0, GEOMETRY, 3'd1, 32'd0, 0);
    fabric_cycles(6);
    ahb.check(PHASE, 32'd7, 32'hFFFF_FFFF);
    ahb.check(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF);
    fabric_cycles(30);
    check_status("after a fabric reset", 0, 0, 2);
    check_errors(planted);

    // STATUS and ERRORS in turn, each in the first cycle after a reset. Hold times and gaps
    // differ from reset to reset, so that the status handshake is caught in several states.
    for (int k = 0; k < 6; k++) begin
      fabric_reset_pulse(16 + k % 3);
      fabric_cycles(2);
      if (k % 2 == 0) begin
        check_status("in the first cycle after a fabric reset", 0, 0, 0);
        fabric_cycles(30);
        check_status("after a fabric reset", 0, 0, 2);
      end
      else begin
        ahb.check(ERRORS, 32'd0, 32'hFFFF_FFFF);
        check_errors(planted);
      end
      fabric_cycles(k);
    end

    if (beat_index >= expected_stream.size()) fail("the second picture ended before the last fabric reset");
    wait_all_beats();
    fabric_cycles(30);
    check_status("after the second picture", 0, 0, 2);
  endtask

  // NESTED RESETS

  // A pixel reset inside a long fabric reset, after a picture with a narrow geometry. The
  // pixel side must wait for the fabric side's copy, which then holds the reset values, and
  // meanwhile count the fill words of a UHD stripe without a mismatch.
  task automatic test_nested_reset();
    picture_t narrow;
    picture_t uhd;
    int base;
    int taken;
    narrow = with_penalties(make_picture(1, 2, 2, 9, 200, CONTENT_MOTION, VECTORS_MOTION, 71), 7, 0, 3, 0);
    uhd = make_picture(64, 15, 2160, 32, 16383, CONTENT_MOTION, VECTORS_MOTION, 72);
    uhd.cut_rows = 7;
    if (pictures.size() == 0) start_up(narrow);
    else begin
      configure(narrow);
      commit_before_traffic();
    end
    add_picture(narrow);
    wait_all_beats();
    fabric_cycles(30);
    check_status("after the narrow picture", 0, 0, pictures.size());
    check_errors(0);

    // Both resets, the pixel one inside the fabric one and released 400 ns ahead of it. The
    // pixel reset starts 40 ns into the fabric reset, once no copy can be on offer, since a
    // copy taken in the pixel reset would reload the configuration whatever its reset does.
    @(negedge fab_clk);
    fab_rst_n = 0;
    fabric_cycles(20);
    @(step_done);
    pix_rst_n = 0;
    pixel_fall_edge = edge_count;
    #48;
    @(step_done);
    pix_rst_n = 1;
    pixel_rise_edge = edge_count;
    out_quiet_expected = 1;
    base = port_accepted[PREV];
    add_picture(uhd);
    #400;
    taken = port_accepted[PREV] - base;
    $display("fill_prev words taken in the fabric reset: %0d", taken);
    if (taken < 16 * 16)
      fail($sformatf("%0d fill_prev words taken while waiting for the configuration, expected at least 256", taken));
    @(negedge fab_clk);
    fab_rst_n = 1;
    out_quiet_expected = 0;
    fabric_cycles(4);
    wait_pending_clear("after the fabric reset");
    ahb.check(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF);
    wait_all_beats();
    pixel_cycles(200);
    fabric_cycles(30);
    check_status("in the picture with the reset values", 0, 0, 1);
    check_errors(0);
  endtask

  // COUNTS THROUGH A PIXEL RESET

  int fabric_edge_count = 0;
  real fabric_edge_time = 0.0;
  real fabric_period_seen = 2.0;
  real pixel_edge_time = 0.0;
  real pixel_period_seen = 0.84175;

  always @(posedge fab_clk) begin
    fabric_period_seen = $realtime - fabric_edge_time;
    fabric_edge_time = $realtime;
    fabric_edge_count++;
  end

  always @(posedge pix_clk) begin
    pixel_period_seen = $realtime - pixel_edge_time;
    pixel_edge_time = $realtime;
  end

  int poll_reads = 0;
  int poll_edge = 0;             // fab_clk edge that ended the last read's wait state
  bit poll_reset_started = 0;

  // Pixel reset at the first pix_clk falling edge whose clear, at the fourth pix_clk edge after
  // it, is followed by a fab_clk edge of the given parity against the poll's read edges.
  // Returns the index of that fab_clk edge.
  task automatic pixel_reset_at_parity(int parity, int restart_picture, output int cleared_edge);
    int predicted;
    int fall_edge;
    forever begin
      real cleared;
      real after;
      int steps;
      @(step_done);
      cleared = pixel_edge_time + 4.0 * pixel_period_seen;
      steps = int'($floor((cleared - fabric_edge_time) / fabric_period_seen)) + 1;
      after = fabric_edge_time + steps * fabric_period_seen;
      predicted = fabric_edge_count + steps;

      // Edges closer than 0.1 ns would leave the order to the simulator
      if (after - cleared > 0.1 && cleared - (after - fabric_period_seen) > 0.1 && (predicted + poll_edge) % 2 == parity)
        break;
    end
    fall_edge = edge_count;
    poll_reset_started = 1;
    fork
      pixel_reset_alone(48, restart_picture);
      begin
        wait (edge_count == fall_edge + 4);
        @(posedge fab_clk);
        #0.1;
        cleared_edge = fabric_edge_count;
      end
    join
    if (cleared_edge != predicted)
      fail($sformatf("pixel reset placed before fab_clk edge %0d, aimed at %0d", cleared_edge, predicted));
  endtask

  // STATUS read back to back through a pixel reset, with ERRORS read right after the first
  // read that shows PIXEL_RESET and after the first that no longer shows it. From the first
  // read that shows it, the counts must be those since the reset. The candidate port holds
  // back the restart picture, so none has started since the reset.
  task automatic poll_counts(int trial, logic [15:0] pictures_before, output int first_edge);
    logic [31:0] status;
    logic [31:0] errors_read;
    bit in_reset;
    bit reported;
    first_edge = -1;
    in_reset = 0;
    reported = 0;
    fabric_cycles(1);
    for (int i = 0; i < 200; i++) begin
      ahb.transfer(0, STATUS, 3'd2, 32'd0, 0, 1);
      status = ahb.response_data;
      poll_edge = fabric_edge_count;
      poll_reads++;
      if (!poll_reset_started) begin
        if ((status[1] || status[31:16] != pictures_before) && !reported) begin
          fail($sformatf("pixel reset %0d: STATUS 0x%08h before the reset, expected PIXEL_RESET 0 PICTURES %0d", trial,
                         status, pictures_before));
          reported = 1;
        end
      end
      else if (status[1] && !in_reset) begin
        in_reset = 1;
        first_edge = poll_edge;
        if (status[31:16] != 0)
          fail($sformatf("pixel reset %0d: STATUS 0x%08h in the first read that shows PIXEL_RESET, expected PICTURES 0 (%0d before the reset)",
                         trial, status, pictures_before));
        ahb.transfer(0, ERRORS, 3'd2, 32'd0, 0, 1);
        errors_read = ahb.response_data;
        poll_edge = fabric_edge_count;
        if (errors_read != 0)
          fail($sformatf("pixel reset %0d: ERRORS 0x%08h in the read after the first that shows PIXEL_RESET, expected 0",
                         trial, errors_read));
      end
      else if (status[1]) begin
        if (status[31:16] != 0 && !reported) begin
          fail($sformatf("pixel reset %0d: STATUS 0x%08h while PIXEL_RESET is shown, expected PICTURES 0", trial, status));
          reported = 1;
        end
      end
      else if (in_reset) begin
        if (status[31:16] != 0)
          fail($sformatf("pixel reset %0d: STATUS 0x%08h in the first read after PIXEL_RESET fell, expected PICTURES 0",
                         trial, status));
        ahb.transfer(0, ERRORS, 3'd2, 32'd0, 0, 1);
        errors_read = ahb.response_data;
        if (errors_read != 0)
          fail($sformatf("pixel reset %0d: ERRORS 0x%08h in the read after the first without PIXEL_RESET, expected 0",
                         trial, errors_read));
        return;
      end
    end
    fail($sformatf("pixel reset %0d: PIXEL_RESET %s in 200 reads", trial, in_reset ? "did not fall" : "was not seen"));
  endtask

  // Pixel reset in mid-picture, with the candidate port holding the next picture's first beat
  // until the poll is done. The parity sets the phase of the poll's read edges against the
  // reset, and the returned offset counts the fab_clk edges from the pixel domain's clear to
  // the end of the first read that shows PIXEL_RESET.
  task automatic counts_trial(int trial, int number, int parity, output int offset);
    logic [31:0] status;
    int first_edge;
    int cleared_edge;
    wait_beats(beat_of(number, 1, 2, 0));
    fabric_cycles(40);
    read_status(status);
    if (status[1] || status[31:16] == 0)
      fail($sformatf("pixel reset %0d: STATUS 0x%08h before the reset, expected PICTURES at least 1", trial, status));
    ahb.check(ERRORS, 32'h0001_0101, 32'hFFFF_FFFF);
    wait_beats(beat_of(number, 1, 9, 2));
    poll_reads = 0;
    poll_reset_started = 0;
    fork
      poll_counts(trial, status[31:16], first_edge);
      begin
        wait (poll_reads >= 3);
        pixel_reset_at_parity(parity, number + 1, cleared_edge);
      end
    join
    port_hold_at[CAND] = number + 2 < pictures.size() ? picture_cand_start[number + 2] : -1;
    offset = first_edge - cleared_edge + 1;
    $display("pixel reset %0d: the first read that shows PIXEL_RESET ends its wait state at fab_clk edge %0d after the clear",
             trial, offset);
  endtask

  // Two pixel resets in mid-picture, each after a mismatch on every port, with the reset moved
  // by one fab_clk edge against the poll from the first to the second.
  task automatic test_pixel_reset_counts();
    picture_t p;
    int first;
    int offset [2];
    p = with_penalties(make_picture(2, 4, 32, 27, 2200, CONTENT_MOTION, VECTORS_MOTION, 81), 0, 10, 20, 30);
    if (pictures.size() == 0) start_up(p);
    else begin
      configure(p);
      commit_before_traffic();
    end
    first = pictures.size();
    for (int i = 0; i < 3; i++) begin
      p.seed = 81 + i;
      add_picture(p);
    end
    port_hold_at[CAND] = picture_cand_start[first + 1];
    for (int i = 0; i < 2; i++) begin
      fill_stream[PREV][fill_index(first + i, 0, 1, 1)][243:240] = 4'd9;
      fill_stream[NEXT][fill_index(first + i, 0, 2, 2)][243:240] = 4'd0;
      cand_stream[picture_cand_start[first + i] + 1][22:16] = 7'd5;
    end

    for (int i = 0; i < 2; i++) counts_trial(i + 1, first + i, i, offset[i]);
    if (offset[0] % 2 == offset[1] % 2)
      fail($sformatf("both pixel resets met the poll at the same phase (edges %0d and %0d)", offset[0], offset[1]));
    wait_all_beats();
    fabric_cycles(40);
    check_status("after the restart", 0, 0, 1);
    check_errors(0);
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
  // at picture 6. (c) Reset in mid-picture 7, restart at picture 8. (d) Reset in mid-picture
  // 10 with the output stopped and both windows full, so that each fill port holds the word
  // that it took as its ready fell, restart at picture 11. After (a) and (b) the upstream
  // restarts too, at the picture after the restart, so that each variant begins in step
  // whatever the one before did.
  task automatic test_pixel_reset_boundary();
    picture_t p;
    int fill_percent [2];
    int ready_percent;
    int ready_fall [2];
    bit ready_before [2];
    int stalled;
    p = with_penalties(make_picture(2, 6, 48, 24, 3000, CONTENT_MOTION, VECTORS_MOTION, 101), 0, 10, 20, 30);
    start_up(p);
    set_valid_percent(95, 90, 95);
    read_plusargs();
    for (int i = 0; i < 13; i++) begin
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
    port_hold_at[CAND] = picture_cand_start[11];
    wait_beats(picture_out_start[10]);
    check_errors(0);

    // (d) Fill words offered in every cycle and the output stopped in mid-picture 10. Once the
    // windows are full, a port whose last word came at the edge where its ready fell, with
    // ready low since, still holds that word.
    fill_percent[PREV] = port_valid_percent[PREV];
    fill_percent[NEXT] = port_valid_percent[NEXT];
    ready_percent = out_ready_percent;
    port_valid_percent[PREV] = 100;
    port_valid_percent[NEXT] = 100;
    wait_beats(beat_of(10, 0, 16, 0));
    out_ready_percent = 0;
    for (int f = 0; f < 2; f++) begin
      ready_fall[f] = -1;
      ready_before[f] = port_ready(f);
    end
    stalled = 0;
    for (int i = 0; i < 3000 && stalled < 32; i++) begin
      @(step_done);
      for (int f = 0; f < 2; f++) begin
        if (ready_before[f] && !port_ready(f)) ready_fall[f] = edge_count;
        ready_before[f] = port_ready(f);
      end
      stalled = fill_prev_ready || fill_next_ready ? 0 : stalled + 1;
    end
    clear_beat_record();
    out_ready_percent = ready_percent;
    fork
      pixel_reset_alone(48, 11);
      begin
        pixel_cycles(4);
        $display("variant d: reset at edge %0d, ready fell at edges %0d and %0d, %s, %s, %s", pixel_fall_edge,
                 ready_fall[PREV], ready_fall[NEXT], port_position(PREV), port_position(NEXT), port_position(CAND));
        if (stalled < 32) fail("variant d: the fill ports did not stall with the output stopped");
        if (ready_fall[PREV] < 0 || port_fire_edge[PREV] != ready_fall[PREV] || ready_fall[NEXT] < 0
            || port_fire_edge[NEXT] != ready_fall[NEXT])
          fail("variant d: a fill port took no word at the edge where its ready fell");
        if (picture_of(PREV, port_fire_index[PREV]) != 10 || picture_of(NEXT, port_fire_index[NEXT]) != 10
            || picture_of(CAND, port_fire_index[CAND]) != 10)
          fail("variant d: the ports did not all stand in picture 10 at the reset");
        port_hold_at[CAND] = -1;
        port_valid_percent[PREV] = fill_percent[PREV];
        port_valid_percent[NEXT] = fill_percent[NEXT];
      end
    join
    check_restart("d", 11);
    wait_all_beats();
    check_errors(0);
  endtask

  // PIXEL RESET WITH THE FILL ENGINE BEHIND THE CANDIDATE PORT

  // Fill engine bound
  // No fill port is offered a word of a picture past the candidate port's current picture.
  // The holds are set after the drivers have acted, so they apply one cycle late, which only
  // makes the bound stricter because the candidate port never steps back.
  bit fill_behind_cand = 0;
  int fill_behind_stop [2] = '{-1, -1};  // entry that the test holds back as well, -1 for none

  always @(step_done) begin
    if (fill_behind_cand) begin
      int number;
      int bound;
      number = picture_of(CAND, port_index[CAND]) + 1;
      bound = number < pictures.size() ? picture_fill_start[number] : -1;
      for (int f = 0; f < 2; f++) begin
        port_hold_at[f] = bound;
        if (fill_behind_stop[f] >= port_index[f] && (bound < 0 || fill_behind_stop[f] < bound))
          port_hold_at[f] = fill_behind_stop[f];
      end
    end
  end

  // Pixel reset with the candidate port about to be offered the start of picture c and both
  // fill ports 40 words into c. The candidate upstream is free. After the reset the fill ports
  // drop the rest of c and wait for the start of c + 1, which they are offered only once the
  // candidate port has left c, so c + 1 is the first picture that all three ports show. The
  // restart must come on c + 1, or on up to two pictures later, and every beat from there on
  // must be exact.
  task automatic test_pixel_reset_fill_behind();
    picture_t p;
    int first;
    int c;
    int restart;
    int checked;

    p = with_penalties(make_picture(4, 15, 2, 28, 2500, CONTENT_MOTION, VECTORS_MOTION, 301), 0, 10, 20, 30);
    set_valid_percent(100, 100, 100);
    picture_lead = 7;
    fill_behind_cand = 1;
    start_up(p);

    // Pictures and holds
    // Eleven beats a picture is more than the candidate queue takes behind a held start, so the
    // candidate port cannot reach c + 1 by filling its queue alone.
    first = pictures.size();
    for (int i = 0; i < 7; i++) begin
      p.seed = 301 + i;
      add_picture(p);
    end
    c = first + 2;
    port_hold_at[CAND] = picture_cand_start[c];
    for (int f = 0; f < 2; f++) fill_behind_stop[f] = picture_fill_start[c] + 40;

    // Picture c - 1 out
    for (int i = 0; i < 20000 && (port_fire_index[PREV] < fill_behind_stop[PREV] - 1
                                  || port_fire_index[NEXT] < fill_behind_stop[NEXT] - 1
                                  || beat_index < picture_out_start[c]); i++) @(step_done);
    if (beat_index < picture_out_start[c]) begin
      fail($sformatf("fill_behind: picture %0d did not come out before the reset; %s, %s, %s", c - 1,
                     port_position(PREV), port_position(NEXT), port_position(CAND)));
      finish_run();
      return;
    end
    pixel_cycles(2);

    // Reset and release
    clear_beat_record();
    fork
      pixel_reset_running(48, restart);
      begin
        pixel_cycles(4);
        $display("fill_behind: reset at edge %0d, first picture %0d, c %0d, %s, %s, %s", pixel_fall_edge, first, c,
                 port_position(PREV), port_position(NEXT), port_position(CAND));
        if (port_fire_index[PREV] != fill_behind_stop[PREV] - 1 || port_fire_index[NEXT] != fill_behind_stop[NEXT] - 1
            || port_index[CAND] != picture_cand_start[c] || port_fire_index[CAND] != picture_cand_start[c] - 1)
          fail("fill_behind: the ports did not stand as intended at the reset");
        restart_low = c + 1;
        restart_high = c + 3;
        port_hold_at[CAND] = -1;
        fill_behind_stop[PREV] = -1;
        fill_behind_stop[NEXT] = -1;
      end
    join
    if (restart != c + 1) fail($sformatf("fill_behind: restart picture %0d at the reset, expected %0d", restart, c + 1));

    // First beat, or a hang
    checked = beats_checked;
    for (int i = 0; i < 12000 && beats_checked == checked; i++) @(step_done);
    if (beats_checked == checked) begin
      fail($sformatf("fill_behind: restart hung, no beat %0d cycles after the reset pin rose, last transfer at edge %0d; %s, %s, %s (reset with the candidate port at the start of picture %0d)",
                     edge_count - pixel_rise_edge, last_transfer_edge(), port_position(PREV), port_position(NEXT),
                     port_position(CAND), c));
      finish_run();
      return;
    end
    restart = c + 1;
    foreach (pictures[n]) if (n > c + 1 && picture_out_start[n] < beat_index) restart = n;
    $display("fill_behind: first beat %0d edges after the reset pin rose, restart on picture %0d", edge_count - pixel_rise_edge,
             restart);

    // Pictures after the restart
    wait_restart_out("fill_behind", restart, 8000);
    wait_beats_within(expected_stream.size(), 20000);
    if (beat_index < expected_stream.size()) begin
      fail("fill_behind: the pictures after the restart did not all come out");
      finish_run();
      return;
    end
    check_status("after the restart of fill_behind", 0, 0, pictures.size() - restart);
    check_errors(0);
    fill_behind_cand = 0;
    port_hold_at[PREV] = -1;
    port_hold_at[NEXT] = -1;
    picture_lead = -1;
  endtask

  // PIXEL RESET WITH FILL PORTS IN LOCKSTEP

  // First picture whose start a port meets at or after the entry at index
  function automatic int next_start(int port, int index);
    foreach (pictures[n]) if ((port == CAND ? picture_cand_start[n] : picture_fill_start[n]) >= index) return n;
    return pictures.size();
  endfunction

  function automatic int last_transfer_edge();
    int last;
    last = beat_index > 0 ? beat_accept_edge[beat_index - 1] : 0;
    for (int p = 0; p < 3; p++) if (port_fire_edge[p] > last) last = port_fire_edge[p];
    return last;
  endfunction

  // The last transfer that a port took starts a picture
  function automatic bit took_start(int port);
    if (port_fire_index[port] < 0) return 0;
    return port == CAND ? cand_stream[port_fire_index[port]][31] : fill_stream[port][port_fire_index[port]][255];
  endfunction

  // Edge at which a port first took a start after the edge origin, -1 while none has. Only the
  // last transfer of each port is recorded, so this must be called at every step with the edge
  // found so far.
  function automatic int first_start_edge(int origin, int found);
    if (found >= 0) return found;
    for (int p = 0; p < 3; p++) if (port_fire_edge[p] > origin && took_start(p)) return port_fire_edge[p];
    return -1;
  endfunction

  // Pixel reset with the upstream running on. Once the ports have stopped, the restart picture
  // is the latest of the three next starts, since the ports that are behind drop up to it.
  task automatic pixel_reset_running(int hold_cycles, output int restart);
    pix_rst_n = 0;
    pixel_fall_edge = edge_count;
    pixel_cycles(4);
    restart = 0;
    for (int p = 0; p < 3; p++) if (next_start(p, port_index[p]) > restart) restart = next_start(p, port_index[p]);
    if (restart + 1 >= pictures.size()) fail($sformatf("restart picture %0d is beyond the stream", restart));
    else sb_jump_target = picture_out_start[restart];
    pixel_cycles(hold_cycles - 4);
    pix_rst_n = 1;
    pixel_rise_edge = edge_count;
  endtask

  // Bounded wait for every beat of the restart picture. A hang ends the run here.
  task automatic wait_restart_out(string name, int restart, int cycles);
    int end_beat;
    end_beat = picture_out_start[restart + 1];
    wait_beats_within(end_beat, cycles);
    if (beat_index < end_beat) begin
      fail($sformatf("%s: %0d of %0d beats of restart picture %0d within %0d cycles, last transfer at edge %0d, now %0d; %s, %s, %s",
                     name, beat_index - picture_out_start[restart], end_beat - picture_out_start[restart], restart, cycles,
                     last_transfer_edge(), edge_count, port_position(PREV), port_position(NEXT), port_position(CAND)));
      finish_run();
    end
    $display("%s: picture %0d out by edge %0d, %0d edges after the reset pin rose", name, restart, edge_count,
             edge_count - pixel_rise_edge);
  endtask

  // Pixel reset two edges after fill_prev took the start word of a picture u whose start word
  // fill_next has not yet been offered. The candidate upstream has either been held back to
  // picture u + 1 or has run ahead freely. Ten one-group pictures of ROWS 2 from power-up.
  task automatic lockstep_split(string name, bit cand_free);
    picture_t p;
    int first;
    int u;
    int restart;
    int accept_edge;
    p = with_penalties(make_picture(1, 1, 2, 30, 2500, CONTENT_MOTION, VECTORS_MOTION, 181), 0, 10, 20, 30);
    start_up(p);
    start_lockstep();
    first = pictures.size();
    for (int i = 0; i < 10; i++) begin
      p.seed = 181 + 10 * cand_free + i;
      add_picture(p);
    end
    if (!cand_free) port_hold_at[CAND] = picture_cand_start[first + 4];
    wait_beats_within(picture_out_start[first + 2], 8000);
    if (beat_index < picture_out_start[first + 2]) begin
      fail($sformatf("%s: the first two pictures did not come out", name));
      finish_run();
    end
    u = next_start(NEXT, port_index[NEXT] + 1);
    if (next_start(PREV, port_index[PREV] + 1) > u) u = next_start(PREV, port_index[PREV] + 1);
    port_hold_at[NEXT] = picture_fill_start[u];
    if (!cand_free) port_hold_at[CAND] = picture_cand_start[u + 1];
    for (int i = 0; i < 8000 && port_fire_index[PREV] < picture_fill_start[u]; i++) @(step_done);
    if (port_fire_index[PREV] != picture_fill_start[u]) begin
      fail($sformatf("%s: fill_prev did not take the start word of picture %0d alone", name, u));
      finish_run();
    end
    accept_edge = port_fire_edge[PREV];
    @(step_done);
    clear_beat_record();
    fork
      pixel_reset_running(48, restart);
      begin
        pixel_cycles(4);
        port_hold_at[NEXT] = -1;
        port_hold_at[CAND] = -1;
      end
    join
    $display("%s: start of picture %0d on fill_prev at edge %0d, reset at edge %0d, restart on picture %0d, %s, %s, %s",
             name, u, accept_edge, pixel_fall_edge, restart, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (pixel_fall_edge != accept_edge + 1 || port_index[NEXT] != picture_fill_start[u]
        || (!cand_free && restart != u + 1))
      fail($sformatf("%s: the ports did not stand as intended at the reset", name));
    wait_restart_out(name, restart, 6000);
    wait_beats_within(expected_stream.size(), 12000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("%s: the pictures after the restart did not all come out", name));
      finish_run();
    end
    check_status({"after ", name}, 0, 0, pictures.size() - restart);
  endtask

  // A fill engine that keeps fill_prev and fill_next within 16 accepted words of each other.
  // (e) Resets between the start words of the two fill ports, each from power-up. (f) Resets
  // at random times in ordinary traffic, every second one near the start word of a picture.
  // fill_next is offered words less often, so that it trails fill_prev by up to 16 words, and
  // the candidate upstream keeps in step with the fill engine.
  task automatic test_pixel_reset_lockstep();
    picture_t p;
    int first;
    int restart;
    int seed;
    int span;
    int target;

    // (e) Between the start words of the two fill ports
    set_valid_percent(100, 100, 100);
    lockstep_split("variant e1", 0);
    lockstep_split("variant e2", 1);

    // (f) Resets at random times in ordinary traffic
    if (!$value$plusargs("seed=%d", seed)) seed = 191;
    void'($urandom(seed));
    p = with_penalties(make_picture(1, 10, 20, 44, 2200, CONTENT_MOTION, VECTORS_MOTION, 191), 0, 15, 10, 25);
    configure(p);
    commit_before_traffic();
    first = pictures.size();
    for (int i = 0; i < 20; i++) begin
      p.seed = 191 + i;
      add_picture(p);
    end
    port_valid_percent[NEXT] = 80;
    cand_after_fill = 1;
    span = 24 * 16 + 4 * 20 * 10;
    wait_beats(picture_out_start[first + 1]);
    for (int k = 0; k < 6; k++) begin
      string name;
      name = $sformatf("variant f%0d", k);
      if (k % 2 == 0) pixel_cycles($urandom_range(span - 1));
      else begin
        target = picture_fill_start[next_start(PREV, port_index[PREV] + 1)];
        for (int i = 0; i < 4000 && port_index[PREV] < target - 4; i++) @(step_done);
        pixel_cycles($urandom_range(24));
      end
      clear_beat_record();
      pixel_reset_running(48, restart);
      $display("%s: reset at edge %0d, restart on picture %0d, %s, %s, %s", name, pixel_fall_edge, restart,
               port_position(PREV), port_position(NEXT), port_position(CAND));
      wait_restart_out(name, restart, 8000);
    end
    wait_beats_within(expected_stream.size(), 30000);
    if (beat_index < expected_stream.size()) begin
      fail("variant f: the pictures after the last reset did not all come out");
      finish_run();
    end
    check_errors(0);
    fill_lockstep = 0;
    cand_after_fill = 0;
  endtask

  // Pixel reset with fill_next far behind fill_prev: fill_next is held 300 words before the
  // start of picture 2 while fill_prev runs until its window is full, and the candidate port
  // waits at picture 2. After the reset fill_next stalls for 200 cycles more. Picture 2 is the
  // first that all three ports show, so the restart must be on it.
  task automatic test_pixel_reset_skew();
    picture_t p;
    int restart;
    int first;
    p = make_picture(1, 10, 20, 44, 2200, CONTENT_MOTION, VECTORS_MOTION, 221);
    start_up(p);
    first = pictures.size();
    for (int i = 0; i < 24; i++) begin
      p.seed = 221 + i;
      add_picture(p);
    end
    port_hold_at[NEXT] = picture_fill_start[first + 2] - 300;
    port_hold_at[CAND] = picture_cand_start[first + 2];
    for (int i = 0; i < 20000 && port_index[NEXT] < port_hold_at[NEXT]; i++) @(step_done);
    pixel_cycles(3000);
    fork
      pixel_reset_running(48, restart);
      begin
        pixel_cycles(4);
        port_hold_at[CAND] = -1;
      end
    join
    $display("skew: reset at edge %0d, restart on picture %0d, %s, %s, %s", pixel_fall_edge, restart,
             port_position(PREV), port_position(NEXT), port_position(CAND));
    if (restart != first + 2) fail("skew: the ports did not stand as intended at the reset");
    pixel_cycles(200);
    port_hold_at[NEXT] = -1;
    wait_restart_out("skew", restart, 30000);
    wait_beats_within(expected_stream.size(), 60000);
    if (beat_index < expected_stream.size()) fail("skew: the pictures after the restart did not all come out");
  endtask

  // Pixel reset with both fill ports and the candidate port waiting at the start of picture
  // u. After the reset fill_prev takes the start and four more words of u and fill_next is
  // offered nothing, both for 600 cycles. fill_prev still has room for u, so it must keep
  // the picture through fill_next's long pause, and the restart must be on u.
  task automatic test_pixel_reset_starve();
    picture_t p;
    int first;
    int u;
    int restart;
    int taken;
    p = make_picture(1, 10, 20, 36, 2400, CONTENT_MOTION, VECTORS_MOTION, 251);
    configure(p);
    commit_before_traffic();
    first = pictures.size();
    for (int i = 0; i < 4; i++) begin
      p.seed = 251 + i;
      add_picture(p);
    end
    u = first + 1;
    port_hold_at[PREV] = picture_fill_start[u];
    port_hold_at[NEXT] = picture_fill_start[u];
    port_hold_at[CAND] = picture_cand_start[u];
    for (int i = 0; i < 20000 && (port_index[PREV] < picture_fill_start[u] || port_index[NEXT] < picture_fill_start[u]
                                  || beat_index < picture_out_start[first] + 40); i++) @(step_done);
    if (port_index[PREV] != picture_fill_start[u] || port_index[NEXT] != picture_fill_start[u]) begin
      fail($sformatf("starve: the fill ports did not reach the start of picture %0d; %s, %s", u, port_position(PREV),
                     port_position(NEXT)));
      finish_run();
    end
    clear_beat_record();
    fork
      pixel_reset_running(48, restart);
      begin
        pixel_cycles(4);
        port_hold_at[PREV] = picture_fill_start[u] + 5;
        port_hold_at[CAND] = -1;
      end
    join
    if (restart != u) fail($sformatf("starve: restart picture %0d at the reset, expected %0d", restart, u));
    capture_first_beat = 1;
    taken = port_accepted[NEXT];
    for (int i = 0; i < 2000 && port_fire_index[PREV] < picture_fill_start[u] + 4; i++) @(step_done);
    pixel_cycles(600);
    $display("starve: reset at edge %0d, fill_next offered nothing for 600 cycles, %s, %s, %s", pixel_fall_edge,
             port_position(PREV), port_position(NEXT), port_position(CAND));
    if (port_fire_index[PREV] != picture_fill_start[u] + 4 || port_accepted[NEXT] != taken)
      fail("starve: the fill ports did not stand as intended in the pause");
    port_hold_at[PREV] = -1;
    port_hold_at[NEXT] = -1;
    wait_beats_within(picture_out_start[u] + 1, 8000);
    if (captured_index >= 0 && captured_beat !== expected_stream[picture_out_start[u]]) begin
      if (captured_beat === expected_stream[picture_out_start[u + 1]])
        fail($sformatf("starve: restart on picture %0d, expected %0d, the first that all three ports show", u + 1, u));
      else fail($sformatf("starve: the first beat after the reset is not that of picture %0d", u));
    end
    wait_restart_out("starve", u, 8000);
    wait_beats_within(expected_stream.size(), 12000);
    if (beat_index < expected_stream.size()) fail("starve: the pictures after the restart did not all come out");
  endtask

  // LATER START BEHIND A HELD PICTURE

  // Pixel reset with both fill ports at the start of picture u and the candidate port past
  // it, at the start of u + 1. A picture of ROWS 2 in one stripe is 15 row pairs, less than
  // the window, so after the reset the held fill port takes all of u and then the start word
  // of u + 1, which must wait at its head. The other fill port takes one row pair of u, and
  // the candidate port is offered nothing until the held port has stopped. The candidate port
  // then shows u + 1, both fill ports drop u, and the restart must come on u + 1, the first
  // picture that all three ports show, with every beat exact and no mismatch.
  task automatic later_start(string name, int held, picture_t p);
    int other;
    int first;
    int u;
    int restart;
    int checked;
    int stopped;
    string held_name;

    other = 1 - held;
    held_name = held == PREV ? "fill_prev" : "fill_next";
    first = pictures.size();
    for (int i = 0; i < 5; i++) begin
      p.seed = 321 + 10 * held + i;
      add_picture(p);
    end
    u = first + 1;

    // Ports placed for the reset
    port_hold_at[PREV] = picture_fill_start[u];
    port_hold_at[NEXT] = picture_fill_start[u];
    port_hold_at[CAND] = picture_cand_start[u + 1];
    for (int i = 0; i < 8000 && (beat_index < picture_out_start[u] || port_index[CAND] < picture_cand_start[u + 1]); i++)
      @(step_done);
    if (beat_index < picture_out_start[u] || port_index[CAND] < picture_cand_start[u + 1]) begin
      fail($sformatf("%s: picture %0d did not come out before the reset; %s, %s, %s", name, first, port_position(PREV),
                     port_position(NEXT), port_position(CAND)));
      finish_run();
    end
    pixel_cycles(20);

    // Reset
    clear_beat_record();
    fork
      pixel_reset_running(48, restart);
      begin
        pixel_cycles(4);
        port_hold_at[held] = -1;
        port_hold_at[other] = picture_fill_start[u] + 16;
        restart_low = u + 1;
        restart_high = u + 3;
        capture_first_beat = 1;
      end
    join
    if (restart != u + 1) fail($sformatf("%s: restart picture %0d at the reset, expected %0d", name, restart, u + 1));

    // Held port stopped with the start of u + 1 taken
    stopped = 0;
    for (int i = 0; i < 2000 && stopped < 64; i++) begin
      @(step_done);
      stopped = port_ready(held) || port_fire_index[held] < picture_fill_start[u + 1] ? 0 : stopped + 1;
    end
    $display("%s: reset at edge %0d, %s took all of picture %0d and %0d words of %0d; %s, %s, %s", name,
             pixel_fall_edge, held_name, u, port_fire_index[held] - picture_fill_start[u + 1] + 1, u + 1,
             port_position(PREV), port_position(NEXT), port_position(CAND));
    if (stopped < 64 || port_fire_index[other] != picture_fill_start[u] + 15
        || port_fire_index[CAND] != picture_cand_start[u + 1] - 1)
      fail($sformatf("%s: the ports did not stand as intended before the candidate port moved on", name));
    port_hold_at[other] = -1;
    port_hold_at[CAND] = -1;

    // First beat, or a hang
    checked = beats_checked;
    for (int i = 0; i < 8000 && beats_checked == checked; i++) @(step_done);
    restart = -1;
    for (int n = u + 1; n <= u + 3; n++)
      if (beats_checked > checked && captured_beat === expected_stream[picture_out_start[n]]) restart = n;
    if (restart < 0) begin
      fail($sformatf("%s: no beat of picture %0d, %0d or %0d within 8000 cycles; %s, %s, %s", name, u + 1, u + 2,
                     u + 3, port_position(PREV), port_position(NEXT), port_position(CAND)));
      finish_run();
      return;
    end
    $display("%s: first beat %0d edges after the reset pin rose, restart on picture %0d", name,
             edge_count - pixel_rise_edge, restart);
    if (restart != u + 1)
      fail($sformatf("%s: restart on picture %0d, expected %0d, the first that all three ports show, since the start word of %0d must wait at the head of %s while it holds %0d",
                     name, restart, u + 1, u + 1, held_name, u));

    // Rest of the pictures
    wait_restart_out(name, restart, 8000);
    wait_beats_within(expected_stream.size(), 8000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("%s: the pictures after the restart did not all come out", name));
      finish_run();
      return;
    end
    check_status({"after the restart of ", name}, 0, 0, pictures.size() - restart);
    check_errors(0);
  endtask

  task automatic test_pixel_reset_later_start();
    picture_t p;

    // The group already takes most of the watchdog's time, and every wait below is bounded.
    watchdog_us += 10;

    p = with_penalties(make_picture(1, 4, 2, 44, 2500, CONTENT_MOTION, VECTORS_MOTION, 321), 0, 10, 20, 30);
    set_valid_percent(100, 100, 100);
    if (pictures.size() == 0) start_up(p);
    else begin
      configure(p);
      commit_before_traffic();
    end
    later_start("later start prev", PREV, p);
    later_start("later start next", NEXT, p);
  endtask

  // CANDIDATE PORT WITHOUT A START AFTER THE RESET

  // Power-up, then six pictures numbered from 13 with every port offered a transfer in every
  // cycle, except that the candidate upstream offers no beat of a picture until the fill engine
  // has sent the last word of the picture before it, and the fill engine holds the start word of
  // the third picture u until the reset. The reset falls in the cycle after the candidate port
  // took beat 2 of u, before the last stripe of u - 1 has come out, and stays low for 41 ns. The
  // candidate port takes beats up to the third edge after the fall, so its upstream has sent all
  // of u, or all but the last beat of a picture of six beats, and the reset loses them. Both fill
  // ports then take the start of u and hold it with full windows, while the candidate port sees
  // no start until they have taken the rest of u. The fill ports must drop u after that wait, and
  // the restart must come on u + 1, the first picture that all three ports show after the reset,
  // with every beat exact.
  task automatic cand_without_start(string name, picture_t p);
    int first;
    int u;
    int restart;
    int checked;
    int first_beat_edge;
    int clear_beats;
    int stopped;
    real fall_time;

    start_up(p);

    // Pictures numbered from 13, with the ports quiet until the numbers are in place
    for (int port = 0; port < 3; port++) port_suppress[port] = 1;
    first = pictures.size();
    for (int i = 0; i < 6; i++) begin
      p.seed = p.seed + 1;
      add_picture(p);
    end
    renumber_pictures(first, 13);
    u = first + 2;
    port_hold_at[PREV] = picture_fill_start[u];
    port_hold_at[NEXT] = picture_fill_start[u];
    cand_after_previous = 1;
    for (int port = 0; port < 3; port++) port_suppress[port] = 0;

    // Beats 1 and 2 of u
    first_beat_edge = -1;
    for (int i = 0; i < 12000 && port_fire_index[CAND] < picture_cand_start[u] + 1; i++) begin
      @(step_done);
      if (port_fire_index[CAND] == picture_cand_start[u]) first_beat_edge = port_fire_edge[CAND];
    end
    if (port_fire_index[CAND] != picture_cand_start[u] + 1 || port_fire_edge[CAND] != edge_count
        || first_beat_edge != edge_count - 1) begin
      fail($sformatf("%s: the candidate port did not take beats 1 and 2 of picture %0d at consecutive edges; %s, %s, %s",
                     name, u, port_position(PREV), port_position(NEXT), port_position(CAND)));
      finish_run();
      return;
    end
    $display("%s: beats 1 and 2 of picture %0d (number %0d) taken at edges %0d and %0d, %0d of %0d beats of pictures %0d and %0d out",
             name, u, pictures[u].number, first_beat_edge, edge_count, beat_index - picture_out_start[first],
             picture_out_start[u] - picture_out_start[first], first, first + 1);

    // Reset
    clear_beat_record();
    pix_rst_n = 0;
    pixel_fall_edge = edge_count;
    fall_time = $realtime;
    sb_jump_target = picture_out_start[u + 1];
    pixel_cycles(2);

    // The fill engine offers u from the fourth edge after the fall, when the readies are low, so
    // that its start word is the first word taken after the reset and not lost with it.
    port_hold_at[PREV] = -1;
    port_hold_at[NEXT] = -1;
    pixel_cycles(2);
    restart_low = u + 1;
    restart_high = u + 3;
    capture_first_beat = 1;
    clear_beats = beats_per_picture(p) < 5 ? beats_per_picture(p) : 5;
    $display("%s: reset at edge %0d, %s, %s, %s", name, pixel_fall_edge, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (port_index[PREV] != picture_fill_start[u] || port_index[NEXT] != picture_fill_start[u]
        || port_fire_index[CAND] != picture_cand_start[u] + clear_beats - 1
        || port_fire_edge[CAND] != pixel_fall_edge + clear_beats - 2)
      fail($sformatf("%s: the ports did not stand as intended at the reset", name));
    #(41.0 - ($realtime - fall_time));
    pix_rst_n = 1;
    pixel_rise_edge = edge_count;

    // Fill ports stopped in u
    stopped = 0;
    for (int i = 0; i < 2000 && stopped < 64 && port_index[PREV] < picture_fill_start[u + 1]
                    && port_index[NEXT] < picture_fill_start[u + 1]; i++) begin
      @(step_done);
      stopped = fill_prev_ready || fill_next_ready || port_index[PREV] == picture_fill_start[u] ? 0 : stopped + 1;
    end
    $display("%s: after the reset fill_prev took %0d and fill_next %0d words of picture %0d, ready %0b%0b%0b; %s, %s, %s",
             name, port_index[PREV] - picture_fill_start[u], port_index[NEXT] - picture_fill_start[u], u, fill_prev_ready,
             fill_next_ready, cand_ready, port_position(PREV), port_position(NEXT), port_position(CAND));
    if (stopped == 64 && (port_index[CAND] != picture_cand_start[u + 1]
                          || port_fire_index[CAND] != picture_cand_start[u + 1] - 1))
      fail($sformatf("%s: the candidate port did not stand at the start of picture %0d", name, u + 1));

    // First beat, or a hang
    checked = beats_checked;
    while (beats_checked == checked && edge_count - pixel_rise_edge < 25000) @(step_done);
    if (beats_checked == checked) begin
      fail($sformatf("%s: restart hung, no beat %0d cycles after the reset pin rose, last transfer at edge %0d, ready %0b%0b%0b; %s, %s, %s (candidate port without a start since the reset)",
                     name, edge_count - pixel_rise_edge, last_transfer_edge(), fill_prev_ready, fill_next_ready,
                     cand_ready, port_position(PREV), port_position(NEXT), port_position(CAND)));
      finish_run();
      return;
    end
    restart = -1;
    for (int n = u + 1; n <= u + 3; n++) if (captured_beat === expected_stream[picture_out_start[n]]) restart = n;
    if (restart < 0) begin
      fail($sformatf("%s: the first beat, 0x%020h, is not the first beat of picture %0d, %0d or %0d", name,
                     captured_beat, u + 1, u + 2, u + 3));
      finish_run();
      return;
    end
    $display("%s: first beat %0d edges after the reset pin rose, restart on picture %0d (number %0d); %s, %s, %s", name,
             edge_count - pixel_rise_edge, restart, pictures[restart].number, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (restart != u + 1)
      fail($sformatf("%s: restart on picture %0d (number %0d), expected %0d (number %0d), the first that all three ports show",
                     name, restart, pictures[restart].number, u + 1, pictures[u + 1].number));

    // Rest of the pictures
    wait_restart_out(name, restart, 8000);
    wait_beats_within(expected_stream.size(), 12000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("%s: the pictures after the restart did not all come out", name));
      finish_run();
      return;
    end
    check_status({"after the restart of ", name}, 0, 0, pictures.size() - restart);
    check_errors(0);
    cand_after_previous = 0;
  endtask

  task automatic test_pixel_reset_cand_waits();
    picture_t p;

    // Every wait below is bounded, by about 50 us a variant.
    watchdog_us += 100;

    set_valid_percent(100, 100, 100);
    p = with_penalties(make_picture(2, 11, 8, 38, 2400, CONTENT_MOTION, VECTORS_MOTION, 331), 0, 10, 20, 30);
    cand_without_start("cand waits, 4 beats", p);
    p = with_penalties(make_picture(3, 12, 22, 46, 2600, CONTENT_MOTION, VECTORS_MOTION, 341), 0, 10, 20, 30);
    cand_without_start("cand waits, 6 beats", p);
  endtask

  // IDLE DROP OF A FULL FILL PORT

  // Pixel reset with the held fill port and the candidate port at the start of picture u and
  // the waiting fill port 16 words before it. After the reset the waiting port discards 8
  // words of u - 1 and is then offered nothing, the held port takes the start and 249 more
  // words of u, and the candidate port takes only the start, so its queue never fills. Once
  // the waiting port has been offered nothing for 350 cycles, the held port is given the rest
  // of row pair 15. Its window is then full while the waiting port has waited inside a picture
  // for more than 255 cycles, so it must drop u at once, and the restart must come on u + 1.
  // The waiting port is offered words again 100 cycles after the window filled. Both moments
  // fall between the ends of the waiting port's first and second 256 idle cycles, so a drop
  // made only at the end of such a period would be missed and the restart would fall on u.
  task automatic idle_drop(string name, int held, picture_t p);
    int waiting;
    int first;
    int u;
    int restart;
    int idle_edge;
    int full_edge;
    int checked;
    string held_name;
    string waiting_name;

    waiting = 1 - held;
    held_name = held == PREV ? "fill_prev" : "fill_next";
    waiting_name = waiting == PREV ? "fill_prev" : "fill_next";
    first = pictures.size();
    for (int i = 0; i < 4; i++) begin
      p.seed = 311 + 10 * held + i;
      add_picture(p);
    end
    u = first + 1;

    // Ports placed for the reset
    port_hold_at[held] = picture_fill_start[u];
    port_hold_at[waiting] = picture_fill_start[u] - 16;
    port_hold_at[CAND] = picture_cand_start[u];
    for (int i = 0; i < 20000 && (port_index[held] < port_hold_at[held] || port_index[waiting] < port_hold_at[waiting]
                                  || port_index[CAND] < port_hold_at[CAND]); i++) @(step_done);
    pixel_cycles(20);

    // Reset
    clear_beat_record();
    fork
      pixel_reset_running(48, restart);
      begin
        pixel_cycles(4);
        port_hold_at[held] = picture_fill_start[u] + 250;
        port_hold_at[waiting] = picture_fill_start[u] - 8;
        port_hold_at[CAND] = picture_cand_start[u] + 1;
        restart_low = u;
        restart_high = u + 2;
        capture_first_beat = 1;
      end
    join
    $display("%s: reset at edge %0d, %s, %s, %s", name, pixel_fall_edge, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (restart != u) fail($sformatf("%s: the ports did not stand at picture %0d at the reset", name, u));

    // Waiting port idle, held port short of full
    for (int i = 0; i < 2000 && (port_fire_index[waiting] != picture_fill_start[u] - 9
                                 || port_fire_index[held] != picture_fill_start[u] + 249); i++) @(step_done);
    idle_edge = port_fire_edge[waiting];
    while (edge_count - idle_edge < 350) @(step_done);
    if (port_fire_index[waiting] != picture_fill_start[u] - 9 || port_fire_index[held] != picture_fill_start[u] + 249
        || port_fire_index[CAND] != picture_cand_start[u])
      fail($sformatf("%s: the ports did not stand as intended before the window filled; %s, %s, %s", name,
                     port_position(PREV), port_position(NEXT), port_position(CAND)));

    // Held port full
    // The window is taken as full from the accept of the last word of row pair 15, a few
    // cycles before that word is written.
    port_hold_at[held] = -1;
    for (int i = 0; i < 200 && port_fire_index[held] < picture_fill_start[u] + 255; i++) @(step_done);
    full_edge = port_fire_edge[held];
    while (edge_count - full_edge < 100) @(step_done);
    $display("%s: %s offered nothing from edge %0d, %s full at edge %0d, %s offered words again at edge %0d", name,
             waiting_name, idle_edge, held_name, full_edge, waiting_name, edge_count);
    if (port_fire_index[held] < picture_fill_start[u] + 255 || full_edge - idle_edge > 400
        || edge_count - idle_edge > 480)
      fail($sformatf("%s: the window did not fill between the ends of the first and second 256 idle cycles", name));
    port_hold_at[waiting] = -1;
    port_hold_at[CAND] = -1;

    // First beat, or a hang
    checked = beats_checked;
    for (int i = 0; i < 8000 && beats_checked == checked; i++) @(step_done);
    restart = -1;
    for (int n = u; n <= u + 2; n++)
      if (beats_checked > checked && captured_beat === expected_stream[picture_out_start[n]]) restart = n;
    if (restart < 0) begin
      fail($sformatf("%s: no beat of picture %0d, %0d or %0d within 8000 cycles; %s, %s, %s", name, u, u + 1, u + 2,
                     port_position(PREV), port_position(NEXT), port_position(CAND)));
      finish_run();
      return;
    end
    $display("%s: first beat %0d edges after the reset pin rose, restart on picture %0d", name,
             edge_count - pixel_rise_edge, restart);
    if (restart != u + 1)
      fail($sformatf("%s: restart on picture %0d, expected %0d, because %s must drop %0d once its window is full",
                     name, restart, u + 1, held_name, u));

    // Rest of the pictures
    wait_restart_out(name, restart, 8000);
    wait_beats_within(expected_stream.size(), 12000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("%s: the pictures after the restart did not all come out", name));
      finish_run();
      return;
    end
    check_status({"after the restart of ", name}, 0, 0, pictures.size() - restart);
    check_errors(0);
  endtask

  task automatic test_pixel_reset_idle_drop();
    picture_t p;

    // Every wait below is bounded, and the run would otherwise reach the watchdog.
    watchdog_us += 20;

    p = with_penalties(make_picture(1, 10, 20, 52, 2300, CONTENT_MOTION, VECTORS_MOTION, 311), 0, 10, 20, 30);
    set_valid_percent(100, 100, 100);
    start_up(p);
    idle_drop("idle drop prev", PREV, p);
    idle_drop("idle drop next", NEXT, p);
  endtask

  // FILL PORTS PAUSED IN TURN

  // Power-up with a fill engine that offers nothing on fill_prev for the first 800 cycles of a
  // 1400-cycle period, then nothing on fill_next for the first 800 cycles of the next period,
  // and so on, and never offers a word of a picture more than five pictures past another port's
  // picture. The candidate port holds the start of the first picture with its queue full. The
  // restart must come on that picture, or on a later one after a fill port's idle drop, and
  // every beat from there must be exact.
  task automatic test_pixel_reset_turns();
    picture_t p;
    int first;
    int restart;
    int checked;
    int quiet;
    p = with_penalties(make_picture(7, 6, 2, 40, 2600, CONTENT_MOTION, VECTORS_MOTION, 271), 0, 10, 20, 30);
    set_valid_percent(100, 100, 100);
    start_up(p);

    // The pause outlasts the 255 idle cycles that let the running fill port drop its picture,
    // and the period is shorter than the 1680 words of a picture. With no bound on those drops,
    // the two fill ports drop their pictures in turn and never hold a start together.
    first = pictures.size();
    fill_pause_period = 1400;
    fill_pause_length = 800;
    fill_pause_origin = edge_count;
    picture_lead = 5;
    restart_low = first;
    restart_high = first + 5;
    for (int i = 0; i < 7; i++) begin
      p.seed = 271 + i;
      add_picture(p);
    end

    // First beat, or a hang
    checked = beats_checked;
    quiet = 0;
    while (beats_checked == checked && quiet < 3000 && edge_count - fill_pause_origin < 30000) begin
      @(step_done);
      quiet = edge_count - (last_transfer_edge() > fill_pause_origin ? last_transfer_edge() : fill_pause_origin);
    end
    if (beats_checked == checked) begin
      fail($sformatf("turns: restart hung, no beat %0d cycles after the traffic began, last transfer at edge %0d; %s, %s, %s (first picture %0d)",
                     edge_count - fill_pause_origin, last_transfer_edge(), port_position(PREV), port_position(NEXT),
                     port_position(CAND), first));
      finish_run();
      return;
    end
    restart = first;
    foreach (pictures[n]) if (n > first && picture_out_start[n] < beat_index) restart = n;
    $display("turns: first beat %0d edges after the traffic began, restart on picture %0d (first picture %0d)",
             edge_count - fill_pause_origin, restart, first);

    // Rest at full rate
    fill_pause_period = 0;
    wait_restart_out("turns", restart, 8000);
    wait_beats_within(expected_stream.size(), 20000);
    if (beat_index < expected_stream.size()) begin
      fail("turns: the pictures after the restart did not all come out");
      finish_run();
      return;
    end
    check_status("after the restart of turns", 0, 0, pictures.size() - restart);
    check_errors(0);
    picture_lead = -1;
  endtask

  // FILL PORT LATE AFTER POWER-UP

  // Start words and first beats of the pictures from first on, numbered from number
  task automatic renumber_pictures(int first, int number);
    for (int n = first; n < pictures.size(); n++) begin
      pictures[n].number = (number + n - first) % 16;
      fill_stream[PREV][picture_fill_start[n]][243:240] = 4'(pictures[n].number);
      fill_stream[NEXT][picture_fill_start[n]][243:240] = 4'(pictures[n].number);
      cand_stream[picture_cand_start[n]][26:23] = 4'(pictures[n].number);
    end
  endtask

  // Power-up with every port offered a transfer in every cycle, except that the fill port
  // late is offered nothing for the first hold_cycles after the resets are released. The
  // candidate stream begins with picture 15. With cand_behind set, the fill engine never offers
  // that picture and begins on picture 0, and no port is offered a picture more than one past
  // another port's. Otherwise the fill ports begin on picture 15 too and are never offered a
  // picture past the candidate port's. The late port has discarded nothing, so it counts as
  // waiting only after 8,191 cycles without an offer. Only cycles in which some port holds a
  // start are counted, so its count begins when the first port takes a start after the traffic
  // begins, not at the reset. Until the late port counts as waiting, the other fill port keeps
  // its full window, and the restart must come exactly on the first picture that the fill ports
  // offer. A longer wait lets that port drop its picture, and dropped gives the pictures by
  // which the restart must then come later. Every beat from the restart must be exact.
  task automatic late_fill(string name, int late, int hold_cycles, bit cand_behind, int dropped);
    picture_t p;
    int first;
    int fill_first;
    int restart;
    int checked;
    int quiet;
    int traffic_edge;
    int release_edge;
    int quiet_start;
    int other_edge;
    int resume_edge;
    int start_edge;
    string late_name;
    string other_name;

    // The pixel_reset run already takes most of the watchdog's time, and every wait below
    // is bounded, so the variant adds the sum of its bounds.
    watchdog_us += 40;

    late_name = late == PREV ? "fill_prev" : "fill_next";
    other_name = late == PREV ? "fill_next" : "fill_prev";
    p = with_penalties(make_picture(7, 2, 2, 36, 2400, CONTENT_MOTION, VECTORS_MOTION, 291), 0, 10, 20, 30);
    set_valid_percent(100, 100, 100);
    start_up(p);

    // Streams numbered from 15. The ports stay quiet meanwhile, so that no start goes out
    // with its old number.
    for (int port = 0; port < 3; port++) port_suppress[port] = 1;
    first = pictures.size();
    fill_first = cand_behind ? first + 1 : first;
    for (int i = 0; i < fill_first - first + 4; i++) begin
      p.seed = 291 + 10 * cand_behind + i;
      add_picture(p);
    end
    renumber_pictures(first, 15);
    port_index[PREV] = picture_fill_start[fill_first];
    port_index[NEXT] = picture_fill_start[fill_first];
    port_hold_at[late] = picture_fill_start[fill_first];
    picture_lead = cand_behind ? 1 : -1;
    fill_cand_lead = cand_behind ? -1 : 0;
    restart_low = fill_first;
    restart_high = fill_first + 2;
    clear_beat_record();
    capture_first_beat = 1;
    release_edge = pixel_rise_edge + hold_cycles;
    traffic_edge = edge_count;
    for (int port = 0; port < 3; port++) port_suppress[port] = 0;

    // First beat, or a hang
    checked = beats_checked;
    quiet = 0;
    other_edge = edge_count;
    resume_edge = -1;
    start_edge = -1;
    while (beats_checked == checked && quiet < 3000 && edge_count - traffic_edge < 20000) begin
      @(step_done);
      start_edge = first_start_edge(traffic_edge, start_edge);
      if (edge_count >= release_edge) port_hold_at[late] = -1;
      quiet_start = last_transfer_edge() > release_edge ? last_transfer_edge() : release_edge;
      quiet = edge_count - quiet_start;
      if (port_fire_edge[1 - late] > other_edge) begin
        if (port_fire_edge[1 - late] - other_edge > 1000 && resume_edge < 0) resume_edge = port_fire_edge[1 - late];
        other_edge = port_fire_edge[1 - late];
      end
    end
    port_hold_at[late] = -1;
    if (beats_checked == checked) begin
      fail($sformatf("%s: restart hung, no beat %0d cycles after the traffic began, last transfer at edge %0d; %s, %s, %s (pictures from %0d numbered from 15)",
                     name, edge_count - traffic_edge, last_transfer_edge(), port_position(PREV), port_position(NEXT),
                     port_position(CAND), first));
      finish_run();
      return;
    end
    restart = -1;
    for (int n = fill_first; n <= fill_first + 2; n++)
      if (captured_beat === expected_stream[picture_out_start[n]]) restart = n;
    if (restart < 0) begin
      fail($sformatf("%s: the first beat, 0x%020h, is not the first beat of picture %0d, %0d or %0d", name,
                     captured_beat, pictures[fill_first].number, pictures[fill_first + 1].number,
                     pictures[fill_first + 2].number));
      finish_run();
      return;
    end
    $display("%s: first beat %0d edges after the traffic began, restart on picture %0d (number %0d), %s, %s, %s", name,
             edge_count - traffic_edge, restart, pictures[restart].number, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (restart != fill_first + dropped) begin
      string reason;
      reason = "the first that all three ports show";
      if (dropped > 0)
        reason = $sformatf("because %s must drop picture %0d once %s has been offered nothing for 8,191 cycles with a start held",
                           other_name, fill_first, late_name);
      fail($sformatf("%s: restart on picture %0d (number %0d), expected %0d (number %0d), %s", name, restart,
                     pictures[restart].number, fill_first + dropped, pictures[fill_first + dropped].number, reason));
    end

    // Idle drop of the other fill port
    if (dropped > 0 && resume_edge < 0)
      fail($sformatf("%s: %s took no word after its window filled, expected its idle drop once %s had been offered nothing for 8,191 cycles with a start held",
                     name, other_name, late_name));
    if (dropped > 0 && resume_edge >= 0 && start_edge < 0)
      fail($sformatf("%s: %s took words again %0d edges after the reset pin rose, but no port took a start after the traffic began",
                     name, other_name, resume_edge - pixel_rise_edge));
    if (dropped > 0 && resume_edge >= 0 && start_edge >= 0) begin
      $display("%s: first start taken %0d edges after the reset pin rose, %s took words again %0d edges after that",
               name, start_edge - pixel_rise_edge, other_name, resume_edge - start_edge);
      if (resume_edge - start_edge < 8191 || resume_edge - start_edge > 8211)
        fail($sformatf("%s: %s took words again %0d edges after the first start was taken, %0d after the reset pin rose, expected 8,191 to 8,211, after its idle drop once %s had been offered nothing for 8,191 cycles with a start held",
                       name, other_name, resume_edge - start_edge, start_edge - pixel_rise_edge, late_name));
    end

    // Rest of the pictures
    wait_restart_out(name, restart, 8000);
    wait_beats_within(expected_stream.size(), 12000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("%s: the pictures after the restart did not all come out", name));
      finish_run();
      return;
    end
    check_status({"after the restart of ", name}, 0, 0, pictures.size() - restart);
    check_errors(0);
    picture_lead = -1;
    fill_cand_lead = -1;
  endtask

  task automatic test_pixel_reset_late_fill();
    late_fill("late next 1800", NEXT, 1800, 1, 0);
    late_fill("late prev 4500", PREV, 4500, 0, 0);
  endtask

  // PORTS WAITING SINCE THE RESET

  // Power-up with a fill engine that offers no word of a picture until the candidate port has
  // taken the last beat of the picture before it. A picture of three stripes of 12 groups and
  // ROWS 22 has six candidate beats. The candidate upstream holds back the third picture u, so
  // the fill ports take u only up to a full window. A first pixel reset makes them discard the
  // rest of u, and the fill engine then waits at the start of u + 1. A second pixel reset clears
  // the record of those discards, and the candidate upstream then offers u from its start. The
  // candidate port holds that start with four beats behind it, and the fill ports are offered
  // nothing. Having discarded nothing since the reset, they count as waiting 8,191 cycles after
  // the candidate port took that start, so the candidate port must then drop u, and the restart
  // must come on u + 1 with every beat exact. Two resets are needed because a window holds less
  // than a picture and the groups of u need its candidate beats, so the fill ports can be past
  // all of u while the candidate port has taken none of it only by discarding the rest of u
  // after a reset.
  task automatic candidate_held_full(string name);
    picture_t p;
    int first;
    int u;
    int restart;
    int checked;
    int taken;
    int resume_edge;
    int start_edge;

    // Every wait below is bounded, and the run would otherwise reach the watchdog.
    watchdog_us += 60;

    p = with_penalties(make_picture(3, 12, 22, 28, 2500, CONTENT_MOTION, VECTORS_MOTION, 331), 0, 10, 20, 30);
    set_valid_percent(100, 100, 100);
    start_up(p);
    first = pictures.size();
    fill_cand_lead = 0;
    for (int i = 0; i < 6; i++) begin
      p.seed = 331 + i;
      add_picture(p);
    end
    u = first + 2;
    port_hold_at[CAND] = picture_cand_start[u];

    // Fill ports stopped in u with full windows
    for (int i = 0; i < 20000 && (beat_index < picture_out_start[u] || port_index[PREV] <= picture_fill_start[u]
                                  || port_index[NEXT] <= picture_fill_start[u] || edge_count - port_fire_edge[PREV] < 100
                                  || edge_count - port_fire_edge[NEXT] < 100); i++) @(step_done);
    $display("%s: before the first reset, %s, %s, %s", name, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (beat_index != picture_out_start[u] || port_fire_index[CAND] != picture_cand_start[u] - 1
        || edge_count - port_fire_edge[PREV] < 100 || edge_count - port_fire_edge[NEXT] < 100)
      fail($sformatf("%s: the ports did not stand as intended before the first reset", name));

    // Rest of u discarded
    clear_beat_record();
    checked = beats_checked;
    pixel_reset_alone(48, -1);
    for (int i = 0; i < 4000 && (port_index[PREV] < picture_fill_start[u + 1] || port_index[NEXT] < picture_fill_start[u + 1]);
         i++) @(step_done);
    pixel_cycles(300);
    $display("%s: before the second reset, %s, %s, %s", name, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (port_index[PREV] != picture_fill_start[u + 1] || port_index[NEXT] != picture_fill_start[u + 1]
        || port_index[CAND] != picture_cand_start[u] || beats_checked != checked)
      fail($sformatf("%s: the ports did not stand as intended before the second reset", name));

    // Candidate port held and full
    pixel_reset_alone(48, -1);
    port_hold_at[CAND] = -1;
    restart_low = u;
    restart_high = u + 2;
    start_edge = -1;
    for (int i = 0; i < 200 && port_fire_index[CAND] < picture_cand_start[u] + 4; i++) begin
      @(step_done);
      start_edge = first_start_edge(pixel_rise_edge, start_edge);
    end
    taken = port_accepted[CAND];
    pixel_cycles(100);
    $display("%s: after the second reset, %s, %s, %s", name, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (port_fire_index[CAND] != picture_cand_start[u] + 4 || port_accepted[CAND] != taken
        || port_index[PREV] != picture_fill_start[u + 1] || port_index[NEXT] != picture_fill_start[u + 1]
        || start_edge < 0)
      fail($sformatf("%s: the ports did not stand as intended after the second reset", name));

    // First beat, or a hang
    resume_edge = -1;
    for (int i = 0; i < 12000 && beats_checked == checked; i++) begin
      @(step_done);
      if (resume_edge < 0 && port_accepted[CAND] > taken) resume_edge = port_fire_edge[CAND];
    end
    if (beats_checked == checked) begin
      fail($sformatf("%s: restart hung, no beat %0d cycles after the second reset, last transfer at edge %0d; %s, %s, %s; the candidate port must drop picture %0d once both fill ports have been offered nothing for 8,191 cycles",
                     name, edge_count - pixel_rise_edge, last_transfer_edge(), port_position(PREV),
                     port_position(NEXT), port_position(CAND), u));
      finish_run();
      return;
    end
    restart = -1;
    for (int n = u; n <= u + 2; n++) if (captured_beat === expected_stream[picture_out_start[n]]) restart = n;
    if (restart < 0) begin
      fail($sformatf("%s: the first beat, 0x%020h, is not the first beat of picture %0d, %0d or %0d", name, captured_beat,
                     u, u + 1, u + 2));
      finish_run();
      return;
    end
    $display("%s: candidate port took the start %0d edges after the reset pin rose and beats again %0d edges after that, first beat %0d edges after the reset pin rose, restart on picture %0d",
             name, start_edge - pixel_rise_edge, resume_edge - start_edge, edge_count - pixel_rise_edge, restart);
    if (resume_edge - start_edge < 8191 || resume_edge - start_edge > 8211)
      fail($sformatf("%s: the candidate port took beats again %0d edges after it took the start of picture %0d, expected 8,191 to 8,211, after its idle drop",
                     name, resume_edge - start_edge, u));
    if (restart != u + 1)
      fail($sformatf("%s: restart on picture %0d, expected %0d, because the candidate port must drop picture %0d once both fill ports have been offered nothing for 8,191 cycles",
                     name, restart, u + 1, u));

    // Rest of the pictures
    wait_restart_out(name, restart, 8000);
    wait_beats_within(expected_stream.size(), 20000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("%s: the pictures after the restart did not all come out", name));
      finish_run();
      return;
    end
    check_status({"after the restart of ", name}, 0, 0, pictures.size() - restart);
    check_errors(0);
    fill_cand_lead = -1;
  endtask

  task automatic test_pixel_reset_long_wait();
    late_fill("late next 10000", NEXT, 10000, 0, 1);
    candidate_held_full("candidate held full");
  endtask

  // WINDOW FILLED AFTER A LONG WAIT

  // Power-up with the port late, fill_next or the candidate port, offered nothing for the first
  // hold_cycles after the resets are released. fill_prev is offered the first picture one word
  // every spacing cycles until its window of 16 row pairs is full, and a word in every cycle after
  // that. The third port is held once it has its start. The candidate port then has only that
  // beat, so its queue never fills, and fill_next has one row pair. No fill port is offered a
  // picture past the candidate port's. The late port has discarded nothing, so it counts as
  // waiting 8,191 cycles after the first start is taken, since only cycles in which some port
  // holds a start are counted, and the window fills after that. fill_prev must then drop the
  // picture at once and take words again, and the restart must come on the picture after the
  // first, with every beat exact. The late port returns before its idle count could reach 8,191
  // a second time, so a count that wraps there instead of holding lets the full window wait and
  // the restart fall on the first picture.
  task automatic slow_fill(string name, int late, int spacing, int hold_cycles);
    picture_t p;
    int first;
    int restart;
    int checked;
    int traffic_edge;
    int release_edge;
    int full_edge;
    int resume_edge;
    int start_edge;
    int taken;
    string late_name;

    // Every wait below is bounded, and the run would otherwise reach the watchdog.
    watchdog_us += 30;

    late_name = late == NEXT ? "fill_next" : "the candidate port";
    p = with_penalties(make_picture(3, 2, 2, 36, 2400, CONTENT_MOTION, VECTORS_MOTION, 351), 0, 10, 20, 30);
    set_valid_percent(100, 100, 100);
    start_up(p);

    // Pictures, with the ports quiet until the holds are set
    for (int port = 0; port < 3; port++) port_suppress[port] = 1;
    first = pictures.size();
    for (int i = 0; i < 4; i++) begin
      p.seed = 351 + 10 * late + i;
      add_picture(p);
    end
    port_hold_at[PREV] = picture_fill_start[first] + 1;
    port_hold_at[NEXT] = late == NEXT ? picture_fill_start[first] : picture_fill_start[first] + 16;
    port_hold_at[CAND] = late == CAND ? picture_cand_start[first] : picture_cand_start[first] + 1;
    fill_cand_lead = 0;
    restart_low = first;
    restart_high = first + 2;
    clear_beat_record();
    capture_first_beat = 1;
    taken = port_accepted[late];
    release_edge = pixel_rise_edge + hold_cycles;
    traffic_edge = edge_count;
    for (int port = 0; port < 3; port++) port_suppress[port] = 0;

    // Slow fill up to a full window
    // The window is taken as full from the accept of the last word of row pair 15. The 16th
    // word after it is more than the port register and skid buffer can hold without a drop.
    full_edge = -1;
    resume_edge = -1;
    start_edge = -1;
    while (edge_count < release_edge) begin
      @(step_done);
      start_edge = first_start_edge(traffic_edge, start_edge);
      if (full_edge < 0 && port_fire_index[PREV] >= picture_fill_start[first] + 255) begin
        full_edge = port_fire_edge[PREV];
        port_hold_at[PREV] = -1;
      end
      if (full_edge < 0) port_hold_at[PREV] = picture_fill_start[first] + 1 + (edge_count - traffic_edge) / spacing;
      if (resume_edge < 0 && port_fire_index[PREV] >= picture_fill_start[first] + 271) resume_edge = port_fire_edge[PREV];
    end
    $display("%s: traffic from edge %0d, first start taken at edge %0d, fill_prev full at edge %0d, %s offered nothing until edge %0d (%0d, %0d and %0d edges after the reset pin rose); %s, %s, %s",
             name, traffic_edge, start_edge, full_edge, late_name, edge_count, start_edge - pixel_rise_edge,
             full_edge - pixel_rise_edge, edge_count - pixel_rise_edge, port_position(PREV), port_position(NEXT),
             port_position(CAND));
    if (full_edge < 0 || start_edge < 0 || full_edge - start_edge <= 8211 || port_accepted[late] != taken
        || (late == NEXT && port_fire_index[CAND] != picture_cand_start[first])
        || (late == CAND && port_fire_index[NEXT] != picture_fill_start[first] + 15))
      fail($sformatf("%s: the ports did not stand as intended when %s returned", name, late_name));
    port_hold_at[NEXT] = -1;
    port_hold_at[CAND] = -1;

    // First beat, or a hang
    checked = beats_checked;
    for (int i = 0; i < 8000 && beats_checked == checked; i++) begin
      @(step_done);
      if (resume_edge < 0 && port_fire_index[PREV] >= picture_fill_start[first] + 271) resume_edge = port_fire_edge[PREV];
    end
    if (beats_checked == checked) begin
      fail($sformatf("%s: restart hung, no beat %0d cycles after %s returned, last transfer at edge %0d; %s, %s, %s",
                     name, edge_count - release_edge, late_name, last_transfer_edge(), port_position(PREV),
                     port_position(NEXT), port_position(CAND)));
      finish_run();
      return;
    end
    restart = -1;
    for (int n = first; n <= first + 2; n++) if (captured_beat === expected_stream[picture_out_start[n]]) restart = n;
    if (restart < 0) begin
      fail($sformatf("%s: the first beat, 0x%020h, is not the first beat of picture %0d, %0d or %0d", name, captured_beat,
                     first, first + 1, first + 2));
      finish_run();
      return;
    end
    $display("%s: first beat %0d edges after the reset pin rose, restart on picture %0d", name,
             edge_count - pixel_rise_edge, restart);
    if (restart != first + 1)
      fail($sformatf("%s: restart on picture %0d, expected %0d, because fill_prev must drop picture %0d once its window is full, %0d edges after the reset pin rose, while %s has been offered nothing since the reset",
                     name, restart, first + 1, first, full_edge - pixel_rise_edge, late_name));

    // Idle drop of fill_prev
    if (resume_edge < 0)
      fail($sformatf("%s: fill_prev took no more than 15 words past its window in the %0d edges after it filled, %0d edges after the reset pin rose, expected its idle drop at once while %s has been offered nothing since the reset",
                     name, edge_count - full_edge, full_edge - pixel_rise_edge, late_name));
    else begin
      $display("%s: fill_prev full %0d edges after the reset pin rose, 16th word past the window taken %0d edges later",
               name, full_edge - pixel_rise_edge, resume_edge - full_edge);
      if (resume_edge - full_edge > 40)
        fail($sformatf("%s: fill_prev took the 16th word past its window %0d edges after it filled, %0d edges after the reset pin rose, expected within 40 after its idle drop while %s has been offered nothing since the reset",
                       name, resume_edge - full_edge, full_edge - pixel_rise_edge, late_name));
    end

    // Rest of the pictures
    wait_restart_out(name, restart, 8000);
    wait_beats_within(expected_stream.size(), 12000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("%s: the pictures after the restart did not all come out", name));
      finish_run();
      return;
    end
    check_status({"after the restart of ", name}, 0, 0, pictures.size() - restart);
    check_errors(0);
    fill_cand_lead = -1;
  endtask

  task automatic test_pixel_reset_slow_fill();
    // A word every 41 cycles fills the window about 10,600 cycles after the reset, well between
    // the late port's 8,191st and 16,383rd idle cycles.
    slow_fill("slow fill, next late", NEXT, 41, 14000);
    slow_fill("slow fill, cand late", CAND, 41, 14000);
  endtask

  // OFFER BETWEEN TWO HELD STARTS

  function automatic string port_name(int port);
    return port == PREV ? "fill_prev" : port == NEXT ? "fill_next" : "the candidate port";
  endfunction

  function automatic int start_index(int port, int number);
    return port == CAND ? picture_cand_start[number] : picture_fill_start[number];
  endfunction

  // Power-up with the first full port, a fill port, and the second full port at the start of
  // picture u and the waiting port five transfers before it. The second full port is the other
  // fill port when the candidate port waits, and the candidate port otherwise. A picture of three
  // stripes of 12 groups and ROWS 22 has six candidate beats. The waiting port discards four
  // transfers and is offered nothing, the first full port takes a full window of u, and the
  // second full port takes only the start, so the first full port must make its idle drop, and
  // the second full port then drops u as late. While no port holds a start, the waiting port
  // discards one more transfer, and its upstream then moves on to the start of u + 2. That offer
  // must clear its idle count, and the count must stay still until a port holds a start again.
  // The two full ports are then given u + 1. The candidate port fills its queue with it, and a
  // fill port as the second full port is offered only its start word and then u + 2, which
  // blocks it. The second full port must make its idle drop exactly 255 cycles after the first
  // start of u + 1, the waiting port is offered u + 2 after that, and the restart must come on
  // u + 2 with every beat exact.
  task automatic offer_between_holds(string name, int waiting);
    picture_t p;
    int first_full;
    int second_full;
    int first;
    int u;
    int restart;
    int checked;
    int traffic_edge;
    int start_edge;
    int resume_edge;
    int resume_index;
    int offer_edge;

    // Every wait below is bounded, and the run would otherwise reach the watchdog.
    watchdog_us += 20;

    first_full = waiting == PREV ? NEXT : PREV;
    second_full = waiting == CAND ? NEXT : CAND;
    p = with_penalties(make_picture(3, 12, 22, 44, 2500, CONTENT_MOTION, VECTORS_MOTION, 361), 0, 10, 20, 30);
    set_valid_percent(100, 100, 100);
    start_up(p);

    // Pictures, with the ports quiet until the holds are set
    for (int port = 0; port < 3; port++) port_suppress[port] = 1;
    first = pictures.size();
    for (int i = 0; i < 5; i++) begin
      p.seed = 361 + 10 * waiting + i;
      add_picture(p);
    end
    u = first + 1;
    port_index[first_full] = picture_fill_start[u];
    port_index[second_full] = start_index(second_full, u);
    port_index[waiting] = start_index(waiting, u) - 5;
    port_hold_at[first_full] = picture_fill_start[u + 1];
    port_hold_at[second_full] = start_index(second_full, u) + 1;
    port_hold_at[waiting] = start_index(waiting, u) - 1;
    restart_low = u + 1;
    restart_high = u + 3;
    clear_beat_record();
    capture_first_beat = 1;
    traffic_edge = edge_count;
    for (int port = 0; port < 3; port++) port_suppress[port] = 0;

    // First idle drop
    start_edge = -1;
    resume_edge = -1;
    for (int i = 0; i < 2000 && resume_edge < 0; i++) begin
      @(step_done);
      start_edge = first_start_edge(traffic_edge, start_edge);
      if (port_fire_index[first_full] >= picture_fill_start[u] + 271) resume_edge = port_fire_edge[first_full];
    end
    pixel_cycles(20);
    $display("%s: first start taken %0d edges after the traffic began, %s took words again %0d edges after that", name,
             start_edge - traffic_edge, port_name(first_full), resume_edge - start_edge);
    if (start_edge < 0 || resume_edge < 0 || port_fire_index[waiting] != start_index(waiting, u) - 2
        || port_fire_index[second_full] != start_index(second_full, u)) begin
      fail($sformatf("%s: the ports did not stand as intended after the idle drop of %s", name, port_name(first_full)));
      finish_run();
      return;
    end

    // Offer with no start held
    port_hold_at[second_full] = start_index(second_full, u + 1);
    port_hold_at[waiting] = start_index(waiting, u);
    for (int i = 0; i < 200 && port_fire_index[waiting] < start_index(waiting, u) - 1; i++) @(step_done);
    offer_edge = port_fire_edge[waiting];
    pixel_cycles(2);
    port_index[waiting] = start_index(waiting, u + 2);
    port_hold_at[waiting] = start_index(waiting, u + 2);
    for (int i = 0; i < 2000 && (port_index[first_full] < picture_fill_start[u + 1]
                                 || port_index[second_full] < start_index(second_full, u + 1)
                                 || edge_count - last_transfer_edge() < 50); i++) @(step_done);
    $display("%s: %s offered up to edge %0d, the ports quiet from edge %0d, %0d edges later", name, port_name(waiting),
             offer_edge, last_transfer_edge(), last_transfer_edge() - offer_edge);
    if (port_fire_index[waiting] != start_index(waiting, u) - 1
        || port_fire_index[first_full] != picture_fill_start[u + 1] - 1
        || port_fire_index[second_full] != start_index(second_full, u + 1) - 1
        || last_transfer_edge() - offer_edge < 300) begin
      fail($sformatf("%s: the ports did not stand as intended before picture %0d", name, u + 1));
      finish_run();
      return;
    end

    // Second idle drop
    // A fill port takes only the start word of u + 1, and then the start of u + 2 waits at its
    // head. The candidate port takes the start of u + 1 and four beats behind it. Either port
    // then takes no more until its drop.
    traffic_edge = edge_count;
    port_hold_at[first_full] = -1;
    port_hold_at[second_full] = -1;
    if (second_full != CAND) begin
      port_jump_after[second_full] = 1;
      port_jump_target[second_full] = picture_fill_start[u + 2];
    end
    resume_index = second_full == CAND ? picture_cand_start[u + 1] + 5 : picture_fill_start[u + 2] + 8;
    start_edge = -1;
    resume_edge = -1;
    for (int i = 0; i < 2000 && resume_edge < 0; i++) begin
      @(step_done);
      start_edge = first_start_edge(traffic_edge, start_edge);
      if (port_fire_index[second_full] >= resume_index) resume_edge = port_fire_edge[second_full];
    end
    if (start_edge < 0 || resume_edge < 0) begin
      fail($sformatf("%s: no idle drop of %s within 2000 cycles of the release of picture %0d; %s, %s, %s", name,
                     port_name(second_full), u + 1, port_position(PREV), port_position(NEXT), port_position(CAND)));
      finish_run();
      return;
    end
    $display("%s: first start of picture %0d taken %0d edges after the release, %s took transfers again %0d edges after that",
             name, u + 1, start_edge - traffic_edge, port_name(second_full), resume_edge - start_edge);
    if (resume_edge - start_edge < 255 || resume_edge - start_edge > 275)
      fail($sformatf("%s: %s took transfers again %0d edges after the first start of picture %0d was taken, expected 255 to 275, after its idle drop once %s had gone 255 cycles with a start held since its last offer",
                     name, port_name(second_full), resume_edge - start_edge, u + 1, port_name(waiting)));
    pixel_cycles(20);
    port_hold_at[waiting] = -1;

    // First beat, or a hang
    checked = beats_checked;
    for (int i = 0; i < 8000 && beats_checked == checked; i++) @(step_done);
    if (beats_checked == checked) begin
      fail($sformatf("%s: restart hung, no beat %0d cycles after %s was offered picture %0d, last transfer at edge %0d; %s, %s, %s",
                     name, 8000, port_name(waiting), u + 2, last_transfer_edge(), port_position(PREV),
                     port_position(NEXT), port_position(CAND)));
      finish_run();
      return;
    end
    restart = -1;
    for (int n = u + 1; n <= u + 3; n++) if (captured_beat === expected_stream[picture_out_start[n]]) restart = n;
    if (restart < 0) begin
      fail($sformatf("%s: the first beat, 0x%020h, is not the first beat of picture %0d, %0d or %0d", name, captured_beat,
                     u + 1, u + 2, u + 3));
      finish_run();
      return;
    end
    $display("%s: first beat %0d edges after the first start of picture %0d, restart on picture %0d", name,
             edge_count - start_edge, u + 1, restart);
    if (restart != u + 2)
      fail($sformatf("%s: restart on picture %0d, expected %0d, because %s must drop %0d once %s has gone 255 cycles with a start held since its last offer",
                     name, restart, u + 2, port_name(second_full), u + 1, port_name(waiting)));

    // Rest of the pictures
    wait_restart_out(name, restart, 8000);
    wait_beats_within(expected_stream.size(), 12000);
    if (beat_index < expected_stream.size()) begin
      fail($sformatf("%s: the pictures after the restart did not all come out", name));
      finish_run();
      return;
    end
    check_status({"after the restart of ", name}, 0, 0, pictures.size() - restart);
    check_errors(0);
  endtask

  // One call in a loop, so that the case is inlined once.
  task automatic test_pixel_reset_offer();
    string names [3];
    names[PREV] = "offer between holds, prev waits";
    names[NEXT] = "offer between holds, next waits";
    names[CAND] = "offer between holds, cand waits";
    for (int waiting = 0; waiting < 3; waiting++) offer_between_holds(names[waiting], waiting);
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
      "pixel_reset": begin
        test_pixel_reset();
        test_pixel_reset_counts();
        test_pixel_reset_skew();
        test_pixel_reset_starve();
        test_pixel_reset_idle_drop();
        test_pixel_reset_turns();
        test_pixel_reset_late_fill();
        test_pixel_reset_long_wait();
        test_pixel_reset_offer();
      end
      "pixel_reset_counts": test_pixel_reset_counts();
      "pixel_reset_idle_drop": test_pixel_reset_idle_drop();
      "pixel_reset_turns": test_pixel_reset_turns();
      "pixel_reset_late_fill": test_pixel_reset_late_fill();
      "pixel_reset_long_wait": test_pixel_reset_long_wait();
      "pixel_reset_offer": test_pixel_reset_offer();
      "fabric_reset": begin
        test_fabric_reset();
        test_fabric_reset_commit();
        test_fabric_clear();
      end
      "fabric_reset_commit": test_fabric_reset_commit();
      "fabric_clear": test_fabric_clear();
      "registers": begin
        test_registers();
        test_nested_reset();
      end
      "nested_reset": test_nested_reset();
      "case": test_case_file();
      "geometry": begin
        test_geometry();
        test_early_fill();
      end
      "early_fill": test_early_fill();
      "pixel_reset_boundary": begin
        test_pixel_reset_boundary();
        test_pixel_reset_lockstep();
        test_pixel_reset_fill_behind();
        test_pixel_reset_later_start();
        test_pixel_reset_cand_waits();
        test_pixel_reset_slow_fill();
      end
      "pixel_reset_lockstep": test_pixel_reset_lockstep();
      "pixel_reset_fill_behind": test_pixel_reset_fill_behind();
      "pixel_reset_later_start": test_pixel_reset_later_start();
      "pixel_reset_cand_waits": test_pixel_reset_cand_waits();
      "pixel_reset_slow_fill": test_pixel_reset_slow_fill();
      default: fail($sformatf("unknown test %s", test));
    endcase
    pixel_cycles(30);
    if (out_valid || beat_index != expected_stream.size())
      fail($sformatf("%0d of %0d beats seen at the end, out_valid %0b", beat_index, expected_stream.size(), out_valid));
    finish_run();
  end

endmodule
