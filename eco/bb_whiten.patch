--- a/rtl/band/bb_whiten.v
+++ b/rtl/band/bb_whiten.v
@@ -126,10 +126,15 @@
   wire [45:0] tap_word;
   reg         update_active;
   reg         update_adapt;
+  reg         update_blank;
+  reg   [3:0] pause_count;
   reg   [3:0] write_addr;
   reg  [45:0] write_data;
 
-  wire tap_write_enable = update_active & update_adapt;
+  // no tap is written for a blanked sample, nor for the 12 after it, whose
+  // updates would still read it from the delay line
+  wire update_paused = update_blank | (pause_count != 4'd0);
+  wire tap_write_enable = update_active & update_adapt & ~update_paused;
 
   regfile_32x46 u_taps (
     .clk         (clk),
@@ -331,14 +336,12 @@
   end
 
   // update context
-  // update_blank is the blank flag of the sample under update. It is kept in
-  // this stage so that tap_write_enable can be gated by it, and in this
-  // revision it only feeds blanked_count.
+  // update_blank is the blank flag of the sample under update. It gates
+  // tap_write_enable and feeds blanked_count.
   reg       update_begin;
   reg       update_sign_i;
   reg       update_sign_q;
   reg [3:0] update_mu;
-  reg       update_blank;
 
   always @(posedge clk) begin
     if (!rst_n)
@@ -491,4 +494,17 @@
       update_active <= apply_valid;
   end
 
+  // pause window
+  // pause_count holds the number of samples still paused after the one under
+  // update. It moves in the last write cycle, so that all 12 writes of a
+  // sample see the same value, and a blank restarts the window.
+  wire update_last = update_active & ~apply_valid;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      pause_count <= 4'd0;
+    else if (update_last)
+      pause_count <= update_blank ? 4'd12 : pause_count - {3'd0, pause_count != 4'd0};
+  end
+
 endmodule
