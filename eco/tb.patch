--- a/tb/funen_mci_tb.sv
+++ b/tb/funen_mci_tb.sv
@@ -1751,6 +1751,186 @@
     check_errors(0);
   endtask
 
+  // COUNTS THROUGH A PIXEL RESET
+
+  int fabric_edge_count = 0;
+  real fabric_edge_time = 0.0;
+  real fabric_period_seen = 2.0;
+  real pixel_edge_time = 0.0;
+  real pixel_period_seen = 0.84175;
+
+  always @(posedge fab_clk) begin
+    fabric_period_seen = $realtime - fabric_edge_time;
+    fabric_edge_time = $realtime;
+    fabric_edge_count++;
+  end
+
+  always @(posedge pix_clk) begin
+    pixel_period_seen = $realtime - pixel_edge_time;
+    pixel_edge_time = $realtime;
+  end
+
+  int poll_reads = 0;
+  int poll_edge = 0;             // fab_clk edge that ended the last read's wait state
+  bit poll_reset_started = 0;
+
+  // Pixel reset at the first pix_clk falling edge whose clear, at the fourth pix_clk edge after
+  // it, is followed by a fab_clk edge of the given parity against the poll's read edges.
+  // Returns the index of that fab_clk edge.
+  task automatic pixel_reset_at_parity(int parity, int restart_picture, output int cleared_edge);
+    int predicted;
+    int fall_edge;
+    forever begin
+      real cleared;
+      real after;
+      int steps;
+      @(step_done);
+      cleared = pixel_edge_time + 4.0 * pixel_period_seen;
+      steps = int'($floor((cleared - fabric_edge_time) / fabric_period_seen)) + 1;
+      after = fabric_edge_time + steps * fabric_period_seen;
+      predicted = fabric_edge_count + steps;
+
+      // Edges closer than 0.1 ns would leave the order to the simulator
+      if (after - cleared > 0.1 && cleared - (after - fabric_period_seen) > 0.1 && (predicted + poll_edge) % 2 == parity)
+        break;
+    end
+    fall_edge = edge_count;
+    poll_reset_started = 1;
+    fork
+      pixel_reset_alone(48, restart_picture);
+      begin
+        wait (edge_count == fall_edge + 4);
+        @(posedge fab_clk);
+        #0.1;
+        cleared_edge = fabric_edge_count;
+      end
+    join
+    if (cleared_edge != predicted)
+      fail($sformatf("pixel reset placed before fab_clk edge %0d, aimed at %0d", cleared_edge, predicted));
+  endtask
+
+  // STATUS read back to back through a pixel reset, with ERRORS read right after the first
+  // read that shows PIXEL_RESET and after the first that no longer shows it. From the first
+  // read that shows it, the counts must be those since the reset. The candidate port holds
+  // back the restart picture, so none has started since the reset.
+  task automatic poll_counts(int trial, logic [15:0] pictures_before, output int first_edge);
+    logic [31:0] status;
+    logic [31:0] errors_read;
+    bit in_reset;
+    bit reported;
+    first_edge = -1;
+    in_reset = 0;
+    reported = 0;
+    fabric_cycles(1);
+    for (int i = 0; i < 200; i++) begin
+      ahb.transfer(0, STATUS, 3'd2, 32'd0, 0, 1);
+      status = ahb.response_data;
+      poll_edge = fabric_edge_count;
+      poll_reads++;
+      if (!poll_reset_started) begin
+        if ((status[1] || status[31:16] != pictures_before) && !reported) begin
+          fail($sformatf("pixel reset %0d: STATUS 0x%08h before the reset, expected PIXEL_RESET 0 PICTURES %0d", trial,
+                         status, pictures_before));
+          reported = 1;
+        end
+      end
+      else if (status[1] && !in_reset) begin
+        in_reset = 1;
+        first_edge = poll_edge;
+        if (status[31:16] != 0)
+          fail($sformatf("pixel reset %0d: STATUS 0x%08h in the first read that shows PIXEL_RESET, expected PICTURES 0 (%0d before the reset)",
+                         trial, status, pictures_before));
+        ahb.transfer(0, ERRORS, 3'd2, 32'd0, 0, 1);
+        errors_read = ahb.response_data;
+        poll_edge = fabric_edge_count;
+        if (errors_read != 0)
+          fail($sformatf("pixel reset %0d: ERRORS 0x%08h in the read after the first that shows PIXEL_RESET, expected 0",
+                         trial, errors_read));
+      end
+      else if (status[1]) begin
+        if (status[31:16] != 0 && !reported) begin
+          fail($sformatf("pixel reset %0d: STATUS 0x%08h while PIXEL_RESET is shown, expected PICTURES 0", trial, status));
+          reported = 1;
+        end
+      end
+      else if (in_reset) begin
+        if (status[31:16] != 0)
+          fail($sformatf("pixel reset %0d: STATUS 0x%08h in the first read after PIXEL_RESET fell, expected PICTURES 0",
+                         trial, status));
+        ahb.transfer(0, ERRORS, 3'd2, 32'd0, 0, 1);
+        errors_read = ahb.response_data;
+        if (errors_read != 0)
+          fail($sformatf("pixel reset %0d: ERRORS 0x%08h in the read after the first without PIXEL_RESET, expected 0",
+                         trial, errors_read));
+        return;
+      end
+    end
+    fail($sformatf("pixel reset %0d: PIXEL_RESET %s in 200 reads", trial, in_reset ? "did not fall" : "was not seen"));
+  endtask
+
+  // Pixel reset in mid-picture, with the candidate port holding the next picture's first beat
+  // until the poll is done. The parity sets the phase of the poll's read edges against the
+  // reset, and the returned offset counts the fab_clk edges from the pixel domain's clear to
+  // the end of the first read that shows PIXEL_RESET.
+  task automatic counts_trial(int trial, int number, int parity, output int offset);
+    logic [31:0] status;
+    int first_edge;
+    int cleared_edge;
+    wait_beats(beat_of(number, 1, 2, 0));
+    fabric_cycles(40);
+    read_status(status);
+    if (status[1] || status[31:16] == 0)
+      fail($sformatf("pixel reset %0d: STATUS 0x%08h before the reset, expected PICTURES at least 1", trial, status));
+    ahb.check(ERRORS, 32'h0001_0101, 32'hFFFF_FFFF);
+    wait_beats(beat_of(number, 1, 9, 2));
+    poll_reads = 0;
+    poll_reset_started = 0;
+    fork
+      poll_counts(trial, status[31:16], first_edge);
+      begin
+        wait (poll_reads >= 3);
+        pixel_reset_at_parity(parity, number + 1, cleared_edge);
+      end
+    join
+    port_hold_at[CAND] = number + 2 < pictures.size() ? picture_cand_start[number + 2] : -1;
+    offset = first_edge - cleared_edge + 1;
+    $display("pixel reset %0d: the first read that shows PIXEL_RESET ends its wait state at fab_clk edge %0d after the clear",
+             trial, offset);
+  endtask
+
+  // Two pixel resets in mid-picture, each after a mismatch on every port, with the reset moved
+  // by one fab_clk edge against the poll from the first to the second.
+  task automatic test_pixel_reset_counts();
+    picture_t p;
+    int first;
+    int offset [2];
+    p = with_penalties(make_picture(2, 4, 32, 27, 2200, CONTENT_MOTION, VECTORS_MOTION, 81), 0, 10, 20, 30);
+    if (pictures.size() == 0) start_up(p);
+    else begin
+      configure(p);
+      commit_before_traffic();
+    end
+    first = pictures.size();
+    for (int i = 0; i < 3; i++) begin
+      p.seed = 81 + i;
+      add_picture(p);
+    end
+    port_hold_at[CAND] = picture_cand_start[first + 1];
+    for (int i = 0; i < 2; i++) begin
+      fill_stream[PREV][fill_index(first + i, 0, 1, 1)][243:240] = 4'd9;
+      fill_stream[NEXT][fill_index(first + i, 0, 2, 2)][243:240] = 4'd0;
+      cand_stream[picture_cand_start[first + i] + 1][22:16] = 7'd5;
+    end
+
+    for (int i = 0; i < 2; i++) counts_trial(i + 1, first + i, i, offset[i]);
+    if (offset[0] % 2 == offset[1] % 2)
+      fail($sformatf("both pixel resets met the poll at the same phase (edges %0d and %0d)", offset[0], offset[1]));
+    wait_all_beats();
+    fabric_cycles(40);
+    check_status("after the restart", 0, 0, 1);
+    check_errors(0);
+  endtask
+
   // PIXEL RESET AT A PICTURE BOUNDARY
 
   // Checks the restart after a pixel reset that came while the ports stood in different
@@ -1934,7 +2114,11 @@
       "handshake": test_handshake();
       "corners": test_corners();
       "config": test_config();
-      "pixel_reset": test_pixel_reset();
+      "pixel_reset": begin
+        test_pixel_reset();
+        test_pixel_reset_counts();
+      end
+      "pixel_reset_counts": test_pixel_reset_counts();
       "fabric_reset": begin
         test_fabric_reset();
         test_fabric_reset_commit();
