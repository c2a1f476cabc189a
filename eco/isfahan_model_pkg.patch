--- a/model/isfahan_model_pkg.sv
+++ b/model/isfahan_model_pkg.sv
@@ -46,6 +46,9 @@
   localparam int EPOCH_PERIOD_RESET = 1023000;
 
   localparam int FILTER_TAPS = 12;
+  // eco revision: no tap update for a blanked sample and the 12 after it
+  localparam bit PAUSE_ON_BLANK = 1'b1;
+  localparam int PAUSE_SAMPLES = 12;
   localparam int CODE_ROWS = 1024;
 
   // profile kinds
@@ -591,6 +594,8 @@
     int tap_i[FILTER_TAPS];
     int tap_q[FILTER_TAPS];
     int blanked_count;
+    int pause_count;
+    int paused_count;
 
     function new();
       reset();
@@ -600,6 +605,8 @@
       settings = band_config_reset();
       hold_count = 0;
       blanked_count = 0;
+      pause_count = 0;
+      paused_count = 0;
       for (int k = 0; k < FILTER_TAPS; k++) begin
         line_i[k] = 0;
         line_q[k] = 0;
@@ -613,6 +620,7 @@
       int x_q;
       int mag;
       bit blank;
+      bit paused;
       longint p_i;
       longint p_q;
       longint e_i;
@@ -651,8 +659,11 @@
       e_i = saturate(longint'(x_i) - (p_i >>> 20), 16);
       e_q = saturate(longint'(x_q) - (p_q >>> 20), 16);
 
-      // sign-error update
-      if (settings.filter_ctrl & 32'h10) begin
+      // sign-error update, none while the delay line holds a blanked sample
+      paused = PAUSE_ON_BLANK && (blank || pause_count > 0);
+      if (paused)
+        paused_count++;
+      if ((settings.filter_ctrl & 32'h10) && !paused) begin
         s_i = e_i < 0 ? -1 : 1;
         s_q = e_q < 0 ? -1 : 1;
         mu = settings.filter_ctrl & 15;
@@ -663,6 +674,10 @@
           tap_q[k] = int'(saturate(longint'(tap_q[k]) + (d_q >>> mu), 23));
         end
       end
+      if (blank && PAUSE_ON_BLANK)
+        pause_count = PAUSE_SAMPLES;
+      else if (pause_count > 0)
+        pause_count--;
 
       for (int k = FILTER_TAPS - 1; k > 0; k--) begin
         line_i[k] = line_i[k - 1];
