`timescale 1ns/1ps

module reset_x_bb_band_tb;

  localparam real PERIOD = 0.9775;
  localparam int RESET_CYCLES = 20;
  localparam int SWEEP_LIMIT = 300;
  localparam int RUN_CYCLES = 3000;
  localparam int STALL_LIMIT = 200;
  localparam bit [3:0] BAND_WRITE = 4'hA;
  localparam bit [3:0] BAND_READ = 4'hB;
  localparam bit [7:0] REGISTERS [10] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15};
  // blanking threshold and hold, adaptation on with a step shift of 4, and
  // the reset requantizer shift
  localparam logic [63:0] SETTINGS [4] = '{64'h800, 64'd3, 64'h14, 64'd6};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  wire         cmd_ready;
  wire  [63:0] dump_data;
  wire         dump_valid;
  logic        dump_ready = 1'b1;
  logic        epoch_tick = 1'b0;
  wire  [7:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  bb_band dut (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .sample_data (sample_data),
    .sample_valid(sample_valid),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .dump_data   (dump_data),
    .dump_valid  (dump_valid),
    .dump_ready  (dump_ready),
    .epoch_tick  (epoch_tick),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int cycle = 0;
  bit checking = 1'b0;
  int faults = 0;
  int words_out = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // control outputs are known in every cycle of the check, and so is the dump
  // word whenever it is valid
  `include "reset_x_unknown.svh"

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(cmd_ready))
        unknown("cmd_ready");
      if ($isunknown(dump_valid))
        unknown("dump_valid");
      if ($isunknown(scan_out))
        unknown("scan_out");
      if (dump_valid === 1'b1 && $isunknown(dump_data))
        unknown("dump_data while dump_valid is high");
    end
  end

  always @(posedge clk)
    if (dump_valid === 1'b1 && dump_ready)
      words_out <= words_out + 1;

  // samples every 20 cycles, an epoch tick every 1,000 and short stalls of
  // the dump link, as the top gives them
  always @(negedge clk) begin
    sample_valid <= cycle % 20 == 0 && rst_n;
    sample_data <= $urandom();
    epoch_tick <= cycle % 1000 == 500;
    dump_ready <= ($urandom() % 8) != 0;
  end

  // a word moves at the rising edge after a falling one that sees ready
  // high. a link that stalls for longer than any legal hold ends the stimulus.
  bit stalled = 1'b0;

  task automatic send(logic [63:0] word);
    bit moved;
    int waited;
    if (stalled)
      return;
    cmd_data = word;
    cmd_valid = 1'b1;
    waited = 0;
    do begin
      moved = cmd_ready === 1'b1;
      @(negedge clk);
      waited++;
    end while (!moved && waited < STALL_LIMIT);
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (!moved) begin
      stalled = 1'b1;
      faults++;
      $display("fault: cmd_ready low for %0d cycles after cycle %0d", STALL_LIMIT, cycle);
    end
  endtask

  function automatic logic [63:0] header(bit [3:0] kind, bit [3:0] length, bit [7:0] address);
    return {kind, length, 56'(address)};
  endfunction

  initial begin
    int reads;
    int swept;

    // reset, with every input known
    repeat (RESET_CYCLES) @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    $display("reset released after cycle %0d", cycle);

    // the sweep holds cmd_ready low for at least 64 cycles
    swept = 0;
    while (cmd_ready !== 1'b1 && swept < SWEEP_LIMIT) begin
      @(negedge clk);
      swept++;
    end
    if (cmd_ready !== 1'b1) begin
      faults++;
      $display("fault: cmd_ready is %b %0d cycles after the reset", cmd_ready, swept);
    end else
      $display("cmd_ready high %0d cycles after the reset", swept);

    // register traffic only; channels are never started, so no LFSR word or
    // code is read
    reads = 0;
    foreach (REGISTERS[index]) begin
      send(header(BAND_READ, 4'd0, REGISTERS[index]));
      reads += !stalled;
    end
    foreach (SETTINGS[index]) begin
      send(header(BAND_WRITE, 4'd1, 8'(index)));
      send(SETTINGS[index]);
    end
    foreach (REGISTERS[index]) begin
      send(header(BAND_READ, 4'd0, REGISTERS[index]));
      reads += !stalled;
    end

    while (cycle < RUN_CYCLES)
      @(negedge clk);
    if (words_out != 2 * reads) begin
      faults++;
      $display("fault: %0d dump words for %0d reads", words_out, reads);
    end
    report_unknown(faults);
    $display("RESET X %s, %0d cycles, %0d reads, %0d faults", faults ? "FAIL" : "PASS", cycle, reads, faults);
    if (faults)
      $error("control outputs unknown or stalled after the reset");
    $finish;
  end

endmodule
