module bb_dump_link #(
  parameter LANES = 4
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,

  output wire [63:0]              dump_data,
  output wire                     dump_valid,
  input  wire                     dump_ready,

  input  wire [LANES-1:0]         dump_full,
  input  wire [LANES*184-1:0]     dump_fields,
  output wire [LANES-1:0]         dump_clear,

  input  wire                     response_valid,
  input  wire [63:0]              response_header,
  input  wire [63:0]              response_value,
  output wire                     response_clear,

  input  wire [2*LANES+1:0]       request_valid,
  input  wire [(2*LANES+2)*20-1:0] request_data,
  output wire [2*LANES+1:0]       request_clear
);

  // sources: dumps, the read response, then refill requests
  localparam REQUESTS = 2 * LANES + 2;
  localparam SOURCES = LANES + 1 + REQUESTS;

  wire [SOURCES-1:0] pending = {request_valid, response_valid, dump_full};

  reg  [SOURCES-1:0] grant;
  reg  [SOURCES-1:0] next_grant;
  reg                sending;
  reg  [1:0]         word_index;
  reg  [1:0]         word_last;
  reg                skid_valid;

  wire push = sending & ~skid_valid;
  wire packet_end = push & (word_index == word_last);
  wire choose = ~sending | packet_end;

  // round robin from the last grant, one cycle ahead of its use
  function [SOURCES-1:0] round_robin;
    input [SOURCES-1:0] requests;
    input [SOURCES-1:0] last;
    reg   [SOURCES-1:0] upper;
    reg   [SOURCES-1:0] pool;
    begin
      upper = requests & ~(last - {{(SOURCES-1){1'b0}}, 1'b1}) & ~last;
      pool = (|upper) ? upper : requests;
      round_robin = pool & ~(pool - {{(SOURCES-1){1'b0}}, 1'b1});
    end
  endfunction

  // the sources being sent and being granted now are left out; both cases are
  // arbitrated in parallel to keep the choice off the critical path
  wire [SOURCES-1:0] candidates = pending & ~(sending ? grant : {SOURCES{1'b0}});
  wire [SOURCES-1:0] winner_held = round_robin(candidates, grant);
  wire [SOURCES-1:0] winner_taken = round_robin(candidates & ~next_grant, grant);
  wire [SOURCES-1:0] winner = choose ? winner_taken : winner_held;
  wire               next_dump = |next_grant[LANES-1:0];
  wire               next_response = next_grant[LANES];

  always @(posedge clk) begin
    if (!rst_n)
      next_grant <= {SOURCES{1'b0}};
    else
      next_grant <= winner;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      grant <= {SOURCES{1'b0}};
      word_index <= 2'd0;
      word_last <= 2'd0;
    end else if (choose) begin
      sending <= |next_grant;
      if (|next_grant)
        grant <= next_grant;
      word_index <= 2'd0;
      word_last <= next_dump ? 2'd3 : (next_response ? 2'd1 : 2'd0);
    end else if (push) begin
      word_index <= word_index + 2'd1;
    end
  end

  // selected dump
  reg [183:0] dump_selected;
  reg [19:0]  request_selected;

  integer source;

  always @(*) begin
    dump_selected = 184'd0;
    for (source = 0; source < LANES; source = source + 1)
      dump_selected = dump_selected | (grant[source] ? dump_fields[184 * source +: 184] : 184'd0);
    request_selected = 20'd0;
    for (source = 0; source < REQUESTS; source = source + 1)
      request_selected = request_selected | (grant[LANES + 1 + source] ? request_data[20 * source +: 20] : 20'd0);
  end

  wire [5:0]  dump_channel = dump_selected[183:178];
  wire [1:0]  dump_generation = dump_selected[177:176];
  wire        dump_starved = dump_selected[175];
  wire        dump_saturated = dump_selected[174];
  wire [15:0] dump_epoch = dump_selected[173:158];
  wire [31:0] dump_end = dump_selected[157:126];

  reg [63:0] dump_word;

  always @(*) begin
    case (word_index)
      2'd0: dump_word = {4'h1, 4'h3, 2'b00, dump_channel, dump_generation, dump_starved, dump_saturated, 28'd0, dump_epoch};
      2'd1: dump_word = {32'd0, dump_end};
      2'd2: dump_word = {1'b0, dump_selected[62:0]};
      default: dump_word = {1'b0, dump_selected[125:63]};
    endcase
  end

  wire [63:0] response_word = (word_index == 2'd0) ? response_header : response_value;
  wire [63:0] request_word = {4'hE, 4'h0, 2'b00, request_selected[7:2], request_selected[1:0], 2'd0, request_selected[19:17], 32'd0, request_selected[16:8]};

  wire grant_dump = |grant[LANES-1:0];
  wire grant_response = grant[LANES];
  wire [63:0] word = grant_dump ? dump_word : (grant_response ? response_word : request_word);

  assign dump_clear = packet_end ? grant[LANES-1:0] : {LANES{1'b0}};
  assign response_clear = packet_end & grant[LANES];
  assign request_clear = packet_end ? grant[SOURCES-1:LANES+1] : {REQUESTS{1'b0}};

  // output register with a skid word, so the pushing side sees only registered state
  reg        out_valid;
  reg [63:0] out_data;
  reg [63:0] skid_data;

  wire take = ~out_valid | dump_ready;
  wire out_load = take & (skid_valid | push);
  wire skid_load = ~take & push;

  wire out_clock;
  wire skid_clock;

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clock)
  );

  always @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : word;
  end

  always @(posedge skid_clock) begin
    skid_data <= word;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      out_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  assign dump_data = out_data;
  assign dump_valid = out_valid;

endmodule
