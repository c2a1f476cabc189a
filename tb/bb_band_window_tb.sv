`timescale 1ns/1ps

module bb_band_window_tb;

  localparam real PERIOD = 0.9775;
  localparam int RESET_CYCLES = 20;
  localparam int STALL_LIMIT = 200;
  localparam int READ_LIMIT = 2000;
  localparam int SERVICE_DELAY = 40;
  localparam bit [3:0] TYPE_DUMP = 4'h1;
  localparam bit [3:0] TYPE_READ_RESP = 4'h2;
  localparam bit [3:0] TYPE_CHAN_START = 4'h8;
  localparam bit [3:0] TYPE_BAND_READ = 4'hB;
  localparam bit [3:0] TYPE_REFILL = 4'hC;
  localparam bit [3:0] TYPE_REFILL_REQ = 4'hE;
  localparam bit [7:0] REFILLS_DROPPED = 8'h13;
  localparam bit [7:0] REQUANT_SHIFT = 8'h03;

  // one channel whose window holds halves 0 and 1 for good
  localparam bit [5:0] CHANNEL = 6'd20;
  localparam bit [1:0] GENERATION = 2'd1;
  localparam int CODE_LENGTH = 192;
  localparam int START_CHIP = 10;
  localparam int SPACING = 256;
  localparam int PAIRS = 150;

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
  int faults = 0;
  string first_fault = "";

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fault(string text);
    if (faults == 0)
      first_fault = text;
    faults++;
    $display("fault: %s, cycle %0d", text, cycle);
  endtask

  // samples every 20 cycles, an epoch tick every 1,000 and short stalls of
  // the dump link, which can also be held
  bit hold_dump = 1'b0;

  always @(negedge clk) begin
    sample_valid <= cycle % 20 == 0 && rst_n;
    sample_data <= $urandom();
    epoch_tick <= cycle % 1000 == 500;
    dump_ready <= ($urandom() % 8) != 0 && !hold_dump;
  end

  function automatic logic [63:0] header(bit [3:0] kind, bit [3:0] length, bit [45:0] fields);
    return {kind, length, 2'd0, CHANNEL, GENERATION, fields};
  endfunction

  // command link. packets are queued whole and sent word after word, so a
  // refill never falls inside another packet. a word moves at the rising
  // edge after a falling one that sees ready high.
  logic [63:0] commands [$];
  bit stalled = 1'b0;

  initial begin
    bit moved;
    int waited;
    forever begin
      @(negedge clk);
      while (commands.size() != 0 && !stalled) begin
        cmd_data = commands.pop_front();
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
          fault($sformatf("cmd_ready low for %0d cycles", STALL_LIMIT));
        end
      end
    end
  end

  function automatic logic [63:0] refill(bit [2:0] tag, int half, bit [31:0] chips);
    return header(TYPE_REFILL, 4'd0, {2'd0, tag, 9'(half), chips});
  endfunction

  // code server
  bit [31:0] code [CODE_LENGTH / 32];
  int requests = 0;
  bit [2:0] run_tag = '0;

  task automatic serve(logic [63:0] request);
    int half;
    bit [2:0] tag;
    half = int'(request[8:0]);
    tag = request[43:41];
    requests++;
    if (request[53:48] != CHANNEL || request[47:46] != GENERATION || half > 1)
      fault($sformatf("request %h for another channel, generation or half", request));
    if (requests == 1)
      run_tag = tag;
    else if (tag != run_tag)
      fault($sformatf("request %h with another run tag", request));
    fork
      begin
        repeat (SERVICE_DELAY) @(posedge clk);
        commands.push_back(refill(tag, half, half < CODE_LENGTH / 32 ? code[half] : '0));
      end
    join_none
  endtask

  // dump link
  int payload = 0;
  bit [3:0] kind = '0;
  int responses = 0;
  bit [63:0] response_value;
  bit [63:0] response_values [$];
  int dumps = 0;

  always @(posedge clk) begin
    if (rst_n && dump_valid === 1'b1 && dump_ready) begin
      if (payload != 0) begin
        if (kind == TYPE_READ_RESP) begin
          response_value = dump_data;
          response_values.push_back(dump_data);
          responses++;
        end
        payload--;
      end else begin
        kind = dump_data[63:60];
        payload = int'(dump_data[59:56]);
        case (kind)
          TYPE_REFILL_REQ: serve(dump_data);
          TYPE_DUMP: dumps++;
          TYPE_READ_RESP: ;
          default: fault($sformatf("unknown header %h on the dump link", dump_data));
        endcase
      end
    end
  end

  task automatic band_read(bit [7:0] address, output bit [63:0] value);
    int earlier;
    int waited;
    earlier = responses;
    commands.push_back({TYPE_BAND_READ, 4'd0, 56'(address)});
    waited = 0;
    while (responses == earlier && waited < READ_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    value = response_value;
    if (responses == earlier) begin
      fault($sformatf("no response to the read of %h", address));
      value = '1;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    bit [63:0] dropped;

    foreach (code[half])
      code[half] = $urandom();

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // start at chip 10 with code rate 0
    commands.push_back(header(TYPE_CHAN_START, 4'd3, '0));
    commands.push_back('0);
    commands.push_back({4'd0, 14'(CODE_LENGTH), 14'(START_CHIP), 32'd0});
    commands.push_back({12'd0, 8'd1, 12'(SPACING), 32'd0});
    while (requests < 2 && cycle < 3000)
      @(posedge clk);
    if (requests < 2)
      fault($sformatf("%0d of the start's two requests", requests));

    // the start's own refills are expected and kept
    wait_cycles(3000 - cycle);
    band_read(REFILLS_DROPPED, dropped);
    if (dropped != 0)
      fault($sformatf("REFILLS_DROPPED %0d after the start's own refills", dropped));

    // halves 2 and 3 of the channel's generation and run tag, one pair at a time
    for (int pair = 0; pair < PAIRS; pair++) begin
      commands.push_back(refill(run_tag, 2, code[2]));
      commands.push_back(refill(run_tag, 3, code[3]));
      wait_cycles(20 + $urandom() % 41);
    end

    // the last pair leaves the pending register within a slot
    wait_cycles(1000);
    band_read(REFILLS_DROPPED, dropped);
    $display("REFILLS_DROPPED %0d for %0d unexpected refills", dropped, 2 * PAIRS);
    if (dropped != 2 * PAIRS)
      fault($sformatf("REFILLS_DROPPED %0d for %0d unexpected refills", dropped, 2 * PAIRS));
    if (requests != 2)
      fault($sformatf("%0d requests, the start's two expected", requests));
    if (dumps != 0)
      fault($sformatf("%0d dumps at code rate 0", dumps));

    // Two reads back to back while the dump link is held: the first response
    // waits in the band, and the second read must wait for it to leave, not
    // be taken as done. The top sends one read at a time, so only this bench
    // at the partition's ports can give the band a read behind a response.
    begin
      int earlier;
      int waited;
      earlier = responses;
      response_values.delete();
      hold_dump = 1'b1;
      commands.push_back({TYPE_BAND_READ, 4'd0, 56'(REFILLS_DROPPED)});
      commands.push_back({TYPE_BAND_READ, 4'd0, 56'(REQUANT_SHIFT)});
      wait_cycles(300);
      hold_dump = 1'b0;
      waited = 0;
      while (responses < earlier + 2 && waited < READ_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (responses != earlier + 2)
        fault($sformatf("%0d responses to two reads behind a held dump link", responses - earlier));
      else if (response_values[0] != 2 * PAIRS || response_values[1] != 6)
        fault($sformatf("reads behind a held dump link gave %0d and %0d, not %0d and 6", response_values[0],
                        response_values[1], 2 * PAIRS));
    end

    if (faults == 0) begin
      $display("WINDOW PASS, %0d cycles", cycle);
      $finish;
    end
    $display("WINDOW FAIL %s, %0d faults", first_fault, faults);
    $fatal(1);
  end

endmodule
