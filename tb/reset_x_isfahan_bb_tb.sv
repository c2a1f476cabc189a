`timescale 1ns/1ps

module reset_x_isfahan_bb_tb;

  localparam real CORE_PERIOD = 0.9775;
  localparam real ADC_PERIOD = 19.55;
  localparam int RESET_ADC_CYCLES = 4;
  localparam int READY_LIMIT = 2000;
  localparam int RUN_CYCLES = 3000;
  localparam int STALL_LIMIT = 400;
  localparam bit [3:0] TOP_WRITE = 4'h2;
  localparam bit [3:0] TOP_READ = 4'h3;
  localparam bit [3:0] BAND_WRITE = 4'hA;
  localparam bit [3:0] BAND_READ = 4'hB;
  localparam logic [63:0] RESYNC = 64'hF0A5_5A0F_F0A5_5A0F;
  localparam logic [63:0] RESET_NOTICE = 64'hF000_0000_0000_0000;
  localparam bit [7:0] TOP_REGISTERS [12] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
                                               8'h08, 8'h09, 8'h0A, 8'h0B};
  localparam bit [7:0] BAND_REGISTERS [10] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13,
                                                8'h14, 8'h15};
  // blanking threshold and hold, adaptation on with a step shift of 4, and
  // the reset requantizer shift
  localparam logic [63:0] BAND_SETTINGS [4] = '{64'h800, 64'd3, 64'h14, 64'd6};
  // short epochs, so that the bands see ticks within the run
  localparam logic [63:0] EPOCH_PERIOD = 64'd400;

  logic        clk_core = 1'b0;
  logic        clk_adc = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [23:0] sample_data [4] = '{default: '0};
  logic        sample_valid [4] = '{default: 1'b0};
  logic [63:0] host_in_data = '0;
  logic        host_in_valid = 1'b0;
  wire         host_in_ready;
  wire  [63:0] host_out_data;
  wire         host_out_valid;
  logic        host_out_ready = 1'b1;
  wire  [36:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #(ADC_PERIOD / 2) clk_adc = ~clk_adc;
  end

  isfahan_bb dut (
    .clk_core      (clk_core),
    .clk_adc       (clk_adc),
    .rst_core_n    (rst_core_n),
    .rst_adc_n     (rst_adc_n),
    .sample0_data  (sample_data[0]),
    .sample1_data  (sample_data[1]),
    .sample2_data  (sample_data[2]),
    .sample3_data  (sample_data[3]),
    .sample0_valid (sample_valid[0]),
    .sample1_valid (sample_valid[1]),
    .sample2_valid (sample_valid[2]),
    .sample3_valid (sample_valid[3]),
    .host_in_data  (host_in_data),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .host_out_data (host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_ready(host_out_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  int cycle = 0;
  bit checking = 1'b0;
  int faults = 0;
  int words_out = 0;
  int notices = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // control outputs are known in every cycle of the check, and so is the
  // output word whenever it is valid
  `include "reset_x_unknown.svh"

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(host_in_ready))
        unknown("host_in_ready");
      if ($isunknown(host_out_valid))
        unknown("host_out_valid");
      if ($isunknown(scan_out))
        unknown("scan_out");
      if (host_out_valid === 1'b1 && $isunknown(host_out_data))
        unknown("host_out_data while host_out_valid is high");
    end
  end

  // the output starts with one or more reset notices
  always @(posedge clk_core)
    if (host_out_valid === 1'b1 && host_out_ready) begin
      if (words_out == notices && host_out_data === RESET_NOTICE)
        notices <= notices + 1;
      words_out <= words_out + 1;
    end

  // a sample on every band at each ADC edge, and short stalls of host_out
  always @(negedge clk_adc)
    for (int band = 0; band < 4; band++) begin
      sample_valid[band] <= 1'b1;
      sample_data[band] <= $urandom();
    end

  always @(negedge clk_core)
    host_out_ready <= ($urandom() % 8) != 0;

  // a word moves at the rising edge after a falling one that sees ready
  // high. a link that stalls for longer than any legal hold ends the stimulus.
  bit stalled = 1'b0;

  task automatic send(logic [63:0] word);
    bit moved;
    int waited;
    if (stalled)
      return;
    host_in_data = word;
    host_in_valid = 1'b1;
    waited = 0;
    do begin
      moved = host_in_ready === 1'b1;
      @(negedge clk_core);
      waited++;
    end while (!moved && waited < STALL_LIMIT);
    host_in_valid = 1'b0;
    host_in_data = '0;
    if (!moved) begin
      stalled = 1'b1;
      faults++;
      $display("fault: host_in_ready low for %0d cycles after cycle %0d", STALL_LIMIT, cycle);
    end
  endtask

  function automatic logic [63:0] header(bit [3:0] kind, bit [3:0] length, bit [1:0] band, bit [7:0] address);
    return {kind, length, band, 54'(address)};
  endfunction

  initial begin
    int reads;
    int waited;

    // both resets for four ADC cycles, clocks running and every input known
    repeat (RESET_ADC_CYCLES) @(posedge clk_adc);
    @(negedge clk_core);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    checking = 1'b1;
    $display("resets released after cycle %0d", cycle);

    // the core reset hold and every band's sweep keep host_in_ready low
    waited = 0;
    while (host_in_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (host_in_ready !== 1'b1) begin
      faults++;
      $display("fault: host_in_ready is %b %0d cycles after the resets", host_in_ready, waited);
    end else
      $display("host_in_ready high %0d cycles after the resets", waited);

    // register traffic only; channels are never started, so no LFSR word or
    // code is read
    reads = 0;
    send(RESYNC);
    foreach (TOP_REGISTERS[index]) begin
      send(header(TOP_READ, 4'd0, 2'd0, TOP_REGISTERS[index]));
      reads += !stalled;
    end
    send(header(TOP_WRITE, 4'd1, 2'd0, 8'h01));
    send(EPOCH_PERIOD);
    for (int band = 0; band < 4; band++) begin
      foreach (BAND_SETTINGS[index]) begin
        send(header(BAND_WRITE, 4'd1, 2'(band), 8'(index)));
        send(BAND_SETTINGS[index]);
      end
      foreach (BAND_REGISTERS[index]) begin
        send(header(BAND_READ, 4'd0, 2'(band), BAND_REGISTERS[index]));
        reads += !stalled;
      end
    end
    foreach (TOP_REGISTERS[index]) begin
      send(header(TOP_READ, 4'd0, 2'd0, TOP_REGISTERS[index]));
      reads += !stalled;
    end
    $display("%0d reads sent by cycle %0d", reads, cycle);

    while (cycle < RUN_CYCLES)
      @(negedge clk_core);
    if (notices != 4 || words_out != notices + 2 * reads) begin
      faults++;
      $display("fault: %0d words on host_out, %0d reset notices first (4 expected), for %0d reads", words_out, notices, reads);
    end
    report_unknown(faults);
    $display("RESET X %s, %0d cycles, %0d reads, %0d reset notices, %0d faults", faults ? "FAIL" : "PASS", cycle, reads,
             notices, faults);
    if (faults)
      $error("control outputs unknown or stalled after the reset");
    $finish;
  end

endmodule
