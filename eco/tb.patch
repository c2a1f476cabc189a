--- a/tb/isfahan_bb_tb.sv
+++ b/tb/isfahan_bb_tb.sv
@@ -2242,6 +2242,7 @@
 
 `include "isfahan_bb_tb_band.svh"
 `include "isfahan_bb_tb_refill.svh"
+`include "isfahan_bb_tb_eco.svh"
 
   // watchdog
   initial begin
@@ -2289,6 +2290,7 @@
       "saturation": test_saturation();
       "registers": test_registers();
       "refills": test_refills();
+      "eco": test_eco();
       default: sb.error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- /dev/null
+++ b/tb/isfahan_bb_tb_eco.svh
@@ -0,0 +1,142 @@
+  // eco revision pulses
+  localparam int ECO_LEVEL = 1800;
+  localparam int ECO_THRESHOLD = 3000;
+
+  // generator indices whose sample is a pulse, for each band
+  bit eco_pulse [4][int];
+  int eco_pulses [4];
+
+  // a pulse is the sample that make_sample gives with a pulse length of one
+  task automatic eco_pulse_driver();
+    forever begin
+      @(negedge clk_adc);
+      for (int b = 0; b < 4; b++)
+        signal_shape[b].pulse_length = eco_pulse[b].exists(signal_index[b] + 1);
+    end
+  endtask
+
+  function automatic void eco_plan(int band, int index);
+    if (!eco_pulse[band].exists(index))
+      eco_pulses[band]++;
+    eco_pulse[band][index] = 1'b1;
+  endfunction
+
+  // the filter adapts fast and the requantizer shift sits close to the noise,
+  // so that an update applied or suppressed against the model soon shows in
+  // the dumps
+  task automatic eco_bands();
+    signal_shape[0] = make_signal(100, 700, 1311, 1, 0, ECO_LEVEL);
+    signal_shape[1] = make_signal(120, 600, 9830, 1, 0, ECO_LEVEL);
+    signal_shape[2] = make_signal(90, 800, 22937, 1, 0, ECO_LEVEL);
+    signal_shape[3] = make_signal(110, 500, 40000, 1, 0, ECO_LEVEL);
+    set_band_config(0, make_config(ECO_THRESHOLD, 0, 16 + 1, 5));
+    set_band_config(1, make_config(ECO_THRESHOLD, 0, 16 + 0, 5));
+    set_band_config(2, make_config(ECO_THRESHOLD, 2, 16 + 2, 5));
+    set_band_config(3, make_config(ECO_THRESHOLD, 0, 16 + 1, 5));
+  endtask
+
+  // band 0 isolated pulses, band 1 pairs closer than 13 samples and either
+  // side of the window's end, band 2 pulses stretched by BLANK_HOLD, band 3
+  // pulses at random gaps
+  task automatic eco_traffic_plan(int from, int span);
+    int gaps [7] = '{1, 2, 5, 11, 12, 13, 14};
+    int index;
+    for (int k = 0; 40 * k < span; k++)
+      eco_plan(0, from + 40 * k);
+    for (int k = 0; 50 * k < span; k++) begin
+      eco_plan(1, from + 50 * k);
+      eco_plan(1, from + 50 * k + gaps[k % 7]);
+    end
+    for (int k = 0; 45 * k < span; k++) begin
+      eco_plan(2, from + 45 * k);
+      eco_plan(2, from + 45 * k + 8 + (k % 3) * 5);
+    end
+    index = from;
+    while (index < from + span) begin
+      eco_plan(3, index);
+      index += 1 + $urandom % 40;
+    end
+  endtask
+
+  task automatic test_eco();
+    bit [63:0] words [$];
+    longint first;
+    int last;
+    int before_reset [4];
+    int first_blanked [4];
+
+    bring_up();
+    write_short_profiles();
+    write_short_memory_codes();
+    eco_bands();
+    settle();
+    fork
+      eco_pulse_driver();
+    join_none
+    start_streams();
+    run_samples(40);
+    start_all_short(channels / 2);
+    host_idle();
+    eco_traffic_plan(signal_index[0] + 60, 500);
+    run_samples(560);
+
+    // bands 0 and 2 stop with a pulse three samples before their last, so a
+    // window is open when the core reset comes
+    last = signal_index[0] + 20;
+    eco_plan(0, last - 3);
+    eco_plan(2, last - 3);
+    while (signal_index[0] < last)
+      @(posedge clk_adc);
+    stop_streams();
+    for (int b = 0; b < 4; b++) begin
+      before_reset[b] = sb.stream[b].blanked_to(sb.stream[b].count());
+      $display("bench: band %0d before the core reset: %0d of %0d samples blanked, %0d updates paused, %0d left",
+               b, before_reset[b], sb.stream[b].count(), sb.stream[b].front.paused_count,
+               sb.stream[b].front.pause_count);
+    end
+    if (sb.stream[0].front.pause_count == 0 || sb.stream[2].front.pause_count == 0)
+      sb.error("no pause window open at the core reset on bands 0 and 2");
+    wait_cycles(100);
+
+    core_reset_assert();
+    wait_cycles(24);
+    @(posedge clk_core);
+    #0.3;
+    core_reset_release(RESYNC_WORD);
+    for (int b = 0; b < 4; b++)
+      marker_request[b]--;
+    words.push_back(RESYNC_WORD);
+    manual_send(words, first);
+    expect_notice_arrival();
+
+    // channels wait for the first batch, whose first sample is a pulse on
+    // bands 1 to 3, and band 3 has another on the window's last sample
+    write_short_profiles();
+    eco_bands();
+    settle();
+    start_all_short(channels / 2);
+    host_idle();
+    for (int b = 1; b < 4; b++)
+      eco_plan(b, signal_index[b] + 1);
+    eco_plan(3, signal_index[3] + 13);
+    eco_traffic_plan(signal_index[0] + 80, 400);
+    start_streams();
+    while (sb.stream[0].count() == 0)
+      @(posedge clk_adc);
+    for (int b = 0; b < 4; b++)
+      first_blanked[b] = sb.stream[b].blanked_to(1);
+    run_samples(520);
+    final_checks();
+
+    for (int b = 0; b < 4; b++) begin
+      sb.stream[b].compute_to(sb.stream[b].count());
+      $display("bench: band %0d after the core reset: %0d of %0d samples blanked, %0d updates paused, %0d pulses in the run",
+               b, sb.stream[b].front.blanked_count, sb.stream[b].count(), sb.stream[b].front.paused_count,
+               eco_pulses[b]);
+    end
+    if (first_blanked[0] != 0)
+      sb.error("band 0 blanked its first sample after the core reset");
+    for (int b = 1; b < 4; b++)
+      if (first_blanked[b] != 1)
+        sb.error($sformatf("band %0d did not blank its first sample after the core reset", b));
+  endtask
