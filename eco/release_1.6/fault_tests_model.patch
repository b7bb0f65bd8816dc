diff -ru a/model/osf_model_pkg.sv b/model/osf_model_pkg.sv
--- a/model/osf_model_pkg.sv
+++ b/model/osf_model_pkg.sv
@@ -343,6 +343,7 @@
     arm_window_t windows[$];
     longint ts_base[$];
     string errors[$];
+    string retired_errors[$];
     int stream[16];
     bit rx_valid_low[16];
     bit after_eios[16];
@@ -786,9 +787,13 @@
       end
     endfunction
 
-    // Blocks and records that a pass has checked can be dropped once capture is idle, so that later passes of a
-    // long run cover only what follows. The windows stay, because the blocks still to come refer to them by index.
+    // Blocks and records can be dropped once capture is idle, so that later passes of a long run cover only what
+    // follows. The windows stay, because the blocks still to come refer to them by index. A last pass runs first and
+    // its errors are kept apart, because the next pass clears errors.
     function void retire();
+      check_all();
+      foreach (errors[i]) retired_errors.push_back(errors[i]);
+      errors.delete();
       for (int lane = 0; lane < 16; lane++) begin
         offered[lane].delete();
         got[lane].delete();
