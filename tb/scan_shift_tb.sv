`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 256;
  localparam real PERIOD = 10.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // shift mode: both clock pins carry the shift clock, every other input is
  // held at a known value
`ifdef SCAN_TOP
  isfahan_bb dut (
    .clk_core      (clk),
    .clk_adc       (clk),
    .rst_core_n    (1'b1),
    .rst_adc_n     (1'b1),
    .sample0_data  (24'd0),
    .sample1_data  (24'd0),
    .sample2_data  (24'd0),
    .sample3_data  (24'd0),
    .sample0_valid (1'b0),
    .sample1_valid (1'b0),
    .sample2_valid (1'b0),
    .sample3_valid (1'b0),
    .host_in_data  (64'd0),
    .host_in_valid (1'b0),
    .host_in_ready (),
    .host_out_data (),
    .host_out_valid(),
    .host_out_ready(1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  bb_band dut (
    .clk_core    (clk),
    .rst_n       (1'b1),
    .sample_data (24'd0),
    .sample_valid(1'b0),
    .cmd_data    (64'd0),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .dump_data   (),
    .dump_valid  (),
    .dump_ready  (1'b0),
    .epoch_tick  (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // bits pushed into each chain, by the rising edge that took them
  bit   sent [CHAINS][CYCLES];
  int   first_known [CHAINS];
  int   checked [CHAINS];
  int   wrong [CHAINS];
  int   unknown [CHAINS];
  int   first_wrong [CHAINS];

  initial begin
    int unsigned seed;
    int failures;

    failures = 0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (LENGTH[chain]) begin
      first_known[chain] = -1;
      first_wrong[chain] = -1;
    end

    // every register starts unknown, and so does scan_in up to the first
    // edge, so a chain's first known bit leaves after as many edges as it has
    // registers. the bit taken at edge k leaves after edge k + n - 1,
    // inverted once a register.
    @(negedge clk);
    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_count] = $urandom() & 1;
        scan_in[chain] = sent[chain][edge_count];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic value;
        source = edge_count - LENGTH[chain] + 1;
        value = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(value))
          first_known[chain] = edge_count;
        if (LENGTH[chain] == 0 || source < 0 || source >= PATTERN)
          continue;
        checked[chain]++;
        if ($isunknown(value)) begin
          unknown[chain]++;
          if (first_wrong[chain] < 0)
            first_wrong[chain] = edge_count;
        end else if (value !== (sent[chain][source] ^ INVERTS[chain])) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0)
            first_wrong[chain] = edge_count;
        end
      end
    end

    foreach (LENGTH[chain]) begin
      bit ok;
      ok = LENGTH[chain] > 0 && checked[chain] == PATTERN && wrong[chain] == 0 && unknown[chain] == 0 &&
           first_known[chain] + 1 == LENGTH[chain];
      if (!ok)
        failures++;
      $display("chain %0d: %s, %0d registers, %0d bits checked, %0d wrong, %0d X, first known bit after edge %0d%s",
               chain, ok ? "pass" : "fail", LENGTH[chain], checked[chain], wrong[chain], unknown[chain],
               first_known[chain] + 1,
               first_wrong[chain] >= 0 ? $sformatf(", first fault after edge %0d", first_wrong[chain] + 1) : "");
    end
    $display("SCAN SHIFT DONE, %0d edges, %0d chains failed", CYCLES, failures);
    if (failures > 0)
      $error("scan shift failed on %0d chains", failures);
    $finish;
  end

endmodule
