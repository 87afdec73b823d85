deliberate test bug: the status copy is cleared by the synchronised pixel running flag and read
unmasked, so it clears one fabric edge after the first read that shows PIXEL_RESET.

--- a/rtl/mci_config_sync.sv
+++ b/rtl/mci_config_sync.sv
@@ -243,13 +243,13 @@
   // The status copy loads in reset and on a primed round's acknowledge.
   mci_clock_gate u_status_gate (
     .clk         (fab_clk),
-    .enable      (!fab_rst_n || (status_acknowledge_sync_fab == status_request_fab && status_primed_fab)),
+    .enable      (!fab_rst_n || !pixel_running_fab || (status_acknowledge_sync_fab == status_request_fab && status_primed_fab)),
     .test_enable (test_enable),
     .gated_clk   (status_clk_fab)
   );
 
   always_ff @(posedge status_clk_fab) begin
-    if (!fab_rst_n) begin
+    if (!fab_rst_n || !pixel_running_fab) begin
       status_pictures_fab <= 16'd0;
       status_errors_fab <= 24'd0;
     end else begin
@@ -261,7 +261,7 @@
   // ECO 1 of release 1.2: the copy is masked in the same cycle as PIXEL_RESET is shown, since a
   // copy cleared by the synchronised state would load one fabric edge after the first read that
   // shows PIXEL_RESET. Snapshots arriving while it is shown were taken during the pixel reset.
-  assign status_pictures = pixel_running_fab ? status_pictures_fab : 16'd0;
-  assign status_errors = pixel_running_fab ? status_errors_fab : 24'd0;
+  assign status_pictures = status_pictures_fab;
+  assign status_errors = status_errors_fab;
 
 endmodule
