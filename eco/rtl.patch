--- a/rtl/mci_config_sync.sv
+++ b/rtl/mci_config_sync.sv
@@ -258,7 +258,10 @@
     end
   end
 
-  assign status_pictures = status_pictures_fab;
-  assign status_errors = status_errors_fab;
+  // ECO 1 of release 1.2: the copy is masked in the same cycle as PIXEL_RESET is shown, since a
+  // copy cleared by the synchronised state would load one fabric edge after the first read that
+  // shows PIXEL_RESET. Snapshots arriving while it is shown were taken during the pixel reset.
+  assign status_pictures = pixel_running_fab ? status_pictures_fab : 16'd0;
+  assign status_errors = pixel_running_fab ? status_errors_fab : 24'd0;
 
 endmodule
