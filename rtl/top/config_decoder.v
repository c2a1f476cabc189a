module config_decoder #(
  parameter LANES = 3
) (
  input  wire            clk_core,
  input  wire            reset,
  input  wire            reset_request,
  input  wire            scan_en,
  input  wire [63:0]     host_in_data,
  input  wire            host_in_valid,
  output wire            host_in_ready,
  output wire [4*64-1:0] cmd_data,
  output wire [3:0]      cmd_valid,
  input  wire [3:0]      cmd_ready,
  input  wire            refill_valid,
  input  wire [63:0]     refill_word,
  output wire [3:0]      refill_sent,
  output reg             register_write,
  output reg             register_read,
  output reg  [7:0]      register_address,
  output reg  [63:0]     register_data,
  input  wire            read_done,
  input  wire            reserve_ok,
  output reg             read_reserve,
  output reg             lfsr_write_valid,
  output reg             code_write_valid,
  output reg  [9:0]      write_address,
  output reg  [63:0]     code_write_low,
  input  wire            lfsr_write_taken,
  input  wire            code_write_taken,
  output reg             decoder_error
);

  localparam [63:0] RESYNC = 64'hF0A5_5A0F_F0A5_5A0F;

  localparam [1:0] KIND_TOP_WRITE = 2'd0;
  localparam [1:0] KIND_LFSR = 2'd1;
  localparam [1:0] KIND_CODE = 2'd2;
  localparam [1:0] KIND_BAND = 2'd3;

  reg reset_q;

  always @(posedge clk_core)
    reset_q <= reset | reset_request;

  // bands finish their reset sweep
  reg [3:0] band_done;

  always @(posedge clk_core) begin
    if (reset_q)
      band_done <= 4'b0000;
    else
      band_done <= band_done | cmd_ready;
  end

  // input queue, which also holds a band packet until it is whole
  reg  [1:0] queue_write;
  reg  [1:0] queue_read;
  reg  [2:0] queue_count;
  wire       push = host_in_valid & host_in_ready;
  wire       pop;
  wire [2:0] queue_count_next = queue_count + {2'd0, push} - {2'd0, pop};
  wire [4*64-1:0] queue_words;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : queue_entry
      wire       entry_clk;
      reg [63:0] word;

      clock_gate u_gate (
        .clk        (clk_core),
        .enable     (push & (queue_write == i)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk)
        word <= host_in_data;

      assign queue_words[i*64 +: 64] = word;
    end
  endgenerate

  always @(posedge clk_core) begin
    if (reset_q) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count_next;
    end
  end

  // input acceptance
  // The synchronized request cuts ready directly, a cycle before any register
  // could, so that no word is taken after a two-cycle pulse has ended.
  reg accepting;

  always @(posedge clk_core) begin
    if (reset_request | reset | reset_q)
      accepting <= 1'b0;
    else
      accepting <= (&band_done) & (queue_count_next != 3'd4);
  end

  assign host_in_ready = accepting & ~reset_request;

  // header decode of the next word
  wire [63:0] queue_head = queue_words[queue_read*64 +: 64];
  wire [3:0]  next_type = queue_head[63:60];
  reg         next_known;
  reg  [3:0]  next_length;

  always @* begin
    next_known = 1'b1;
    next_length = 4'd0;
    case (next_type)
      4'h0: next_length = 4'd0;
      4'h2: next_length = 4'd1;
      4'h3: next_length = 4'd0;
      4'h4: next_length = 4'd1;
      4'h6: next_length = 4'd2;
      4'h8: next_length = 4'd3;
      4'h9: next_length = 4'd0;
      4'hA: next_length = 4'd1;
      4'hB: next_length = 4'd0;
      4'hF: next_known = queue_head == RESYNC;
      default: next_known = 1'b0;
    endcase
  end

  // head word, decoded as it is loaded
  reg        head_valid;
  reg [63:0] head;
  reg        head_bad;
  reg        head_resync;
  reg        head_band_packet;
  reg        head_top_read;
  reg        head_band_read;
  reg        head_write;
  reg [1:0]  head_kind;
  reg [1:0]  head_length;
  reg [1:0]  head_band;

  wire take;
  wire load_head = (~head_valid | take) & (queue_count != 3'd0);
  wire head_clk;

  assign pop = load_head;

  clock_gate u_head_gate (
    .clk        (clk_core),
    .enable     (load_head),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always @(posedge head_clk) begin
    head <= queue_head;
    head_bad <= ~next_known | (queue_head[59:56] != next_length);
    head_resync <= queue_head == RESYNC;
    head_band_packet <= next_type[3:2] == 2'b10;
    head_top_read <= next_type == 4'h3;
    head_band_read <= next_type == 4'hB;
    head_write <= (next_type == 4'h2) | (next_type == 4'h4) | (next_type == 4'h6);
    head_kind <= (next_type[3:2] == 2'b10) ? KIND_BAND : next_type[2:1] - 2'd1;
    head_length <= queue_head[57:56];
    head_band <= queue_head[55:54];
  end

  always @(posedge clk_core) begin
    if (reset_q)
      head_valid <= 1'b0;
    else if (load_head)
      head_valid <= 1'b1;
    else if (take)
      head_valid <= 1'b0;
  end

  // decoder state
  reg        discarding;
  reg        in_packet;
  reg [1:0]  packet_kind;
  reg [1:0]  packet_band;
  reg [1:0]  payload_index;
  reg [1:0]  payload_last;
  reg [9:0]  header_address;
  reg        read_outstanding;

  wire header_state = head_valid & ~discarding & ~in_packet;
  wire payload_state = head_valid & ~discarding & in_packet;
  wire band_header = ~head_bad & head_band_packet;
  wire last_payload = payload_index == payload_last;

  // band packets go out from the head word once all of their words are queued
  wire       read_blocked = read_outstanding | ~reserve_ok;
  wire       band_header_ready = header_state & band_header & (queue_count >= {1'b0, head_length}) &
                                 ~(head_band_read & read_blocked);
  wire       band_payload_ready = payload_state & (packet_kind == KIND_BAND);
  wire [3:0] packet_offer;
  wire [3:0] packet_take;
  wire       packet_last = in_packet ? last_payload : (head_length == 2'd0);

  generate
    for (i = 0; i < 4; i = i + 1) begin : offer_line
      assign packet_offer[i] = (band_header_ready & (head_band == i)) |
                               (band_payload_ready & (packet_band == i));
    end
  endgenerate

  // writes wait while the code server still holds the write register
  wire payload_can = (packet_kind != KIND_BAND) & ~lfsr_write_valid & ~code_write_valid;

  wire header_take = header_state & ~band_header & ~(head_top_read & ~head_bad & read_blocked);
  wire payload_take = payload_state & payload_can;

  assign take = (head_valid & discarding) | header_take | payload_take | (|packet_take);

  wire take_header = take & header_state;
  wire take_payload = take & payload_state;
  wire top_write_load = take_payload & (packet_kind == KIND_TOP_WRITE);
  wire lfsr_load = take_payload & (packet_kind == KIND_LFSR);
  wire code_low_load = take_payload & (packet_kind == KIND_CODE) & (payload_index == 2'd0);
  wire code_load = take_payload & (packet_kind == KIND_CODE) & (payload_index == 2'd1);

  always @(posedge clk_core) begin
    if (reset_q) begin
      discarding <= 1'b1;
      in_packet <= 1'b0;
      packet_kind <= KIND_TOP_WRITE;
      packet_band <= 2'd0;
      payload_index <= 2'd0;
      payload_last <= 2'd0;
      header_address <= 10'd0;
      read_outstanding <= 1'b0;
      decoder_error <= 1'b0;
      register_write <= 1'b0;
      register_read <= 1'b0;
      read_reserve <= 1'b0;
    end else begin
      read_reserve <= take_header & ~head_bad & (head_top_read | head_band_read);
      decoder_error <= take_header & head_bad;
      register_write <= top_write_load;
      register_read <= take_header & ~head_bad & head_top_read;

      if (head_valid & discarding & head_resync)
        discarding <= 1'b0;

      if (take_header & head_bad)
        discarding <= 1'b1;

      if (take_header & ~head_bad & (head_write | (head_band_packet & (head_length != 2'd0)))) begin
        in_packet <= 1'b1;
        packet_kind <= head_kind;
        packet_band <= head_band;
        payload_index <= 2'd0;
        payload_last <= head_length - 2'd1;
        header_address <= head[9:0];
      end

      if (take_payload) begin
        payload_index <= payload_index + 2'd1;
        if (last_payload)
          in_packet <= 1'b0;
      end

      if (take_header & ~head_bad & (head_top_read | head_band_read))
        read_outstanding <= 1'b1;
      else if (read_done)
        read_outstanding <= 1'b0;
    end
  end

  // starts forwarded to each channel, counted as its band counts them. a count is written a
  // cycle late, off the cmd_ready path, and the next header that reads it comes at least
  // four cycles later, behind the start's payload.
  wire [7:0]   count_address = head_band_packet ? head[55:48] : head[7:0];
  wire [767:0] start_counts;
  wire [2:0]   count_next = start_counts[3 * count_address +: 3] + 3'd1;
  reg          count_write;
  reg  [7:0]   count_write_address;
  reg  [2:0]   count_write_value;
  reg  [2:0]   lfsr_tag;

  always @(posedge clk_core) begin
    if (reset_q)
      count_write <= 1'b0;
    else
      count_write <= take_header & band_header & (head[63:60] == 4'h8);
    count_write_address <= count_address;
    count_write_value <= count_next;
  end

  generate
    for (i = 0; i < 256; i = i + 1) begin : start_count
      if (i % 64 < 16 * LANES) begin : kept
        reg [2:0] count;

        always @(posedge clk_core) begin
          if (reset_q)
            count <= 3'd0;
          else if (count_write & (count_write_address == i))
            count <= count_write_value;
        end

        assign start_counts[3 * i +: 3] = count;
      end else begin : absent
        assign start_counts[3 * i +: 3] = 3'd0;
      end
    end
  endgenerate

  // an lfsr word takes the run tag of the channel's next start
  always @(posedge clk_core) begin
    if (take_header & (head_kind == KIND_LFSR))
      lfsr_tag <= count_next;
  end

  // register bus, whose data register also carries lfsr and code words to the code server
  wire data_clk;
  wire code_low_clk;

  clock_gate u_data_gate (
    .clk        (clk_core),
    .enable     (top_write_load | lfsr_load | code_load),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  clock_gate u_code_low_gate (
    .clk        (clk_core),
    .enable     (code_low_load),
    .test_enable(scan_en),
    .gated_clk  (code_low_clk)
  );

  always @(posedge data_clk)
    register_data <= lfsr_load ? {1'b0, lfsr_tag, head[59:0]} : head;

  always @(posedge code_low_clk)
    code_write_low <= head;

  always @(posedge clk_core) begin
    if (take_header & head_top_read)
      register_address <= head[7:0];
    if (top_write_load)
      register_address <= header_address[7:0];
    if (lfsr_load | code_load)
      write_address <= header_address;
  end

  always @(posedge clk_core) begin
    if (reset_q) begin
      lfsr_write_valid <= 1'b0;
      code_write_valid <= 1'b0;
    end else begin
      if (lfsr_load)
        lfsr_write_valid <= 1'b1;
      else if (lfsr_write_taken)
        lfsr_write_valid <= 1'b0;
      if (code_load)
        code_write_valid <= 1'b1;
      else if (code_write_taken)
        code_write_valid <= 1'b0;
    end
  end

  // band command links
  generate
    for (i = 0; i < 4; i = i + 1) begin : link
      command_sender u_sender (
        .clk_core    (clk_core),
        .reset       (reset_q),
        .scan_en     (scan_en),
        .packet_offer(packet_offer[i]),
        .packet_last (packet_last),
        .packet_word (head),
        .packet_take (packet_take[i]),
        .refill_push (refill_valid & (refill_word[55:54] == i)),
        .refill_word (refill_word),
        .refill_sent (refill_sent[i]),
        .cmd_data    (cmd_data[i*64 +: 64]),
        .cmd_valid   (cmd_valid[i]),
        .cmd_ready   (cmd_ready[i])
      );
    end
  endgenerate

endmodule
