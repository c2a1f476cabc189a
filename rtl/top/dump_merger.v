module dump_merger (
  input  wire            clk_core,
  input  wire            reset,
  input  wire            scan_en,
  input  wire [4*64-1:0] dump_data,
  input  wire [3:0]      dump_valid,
  output wire [3:0]      dump_ready,
  output wire [3:0]      request_valid,
  output wire [4*20-1:0] request,
  input  wire            register_response_valid,
  input  wire [7:0]      register_response_address,
  input  wire [63:0]     register_response_value,
  input  wire            profile_response_valid,
  input  wire [7:0]      profile_response_address,
  input  wire [63:0]     profile_response_value,
  input  wire            read_reserve,
  output reg             reserve_ok,
  output reg             read_done,
  output reg             dump_dropped,
  output wire [63:0]     host_out_data,
  output reg             host_out_valid,
  input  wire            host_out_ready
);

  localparam [63:0] RESET_NOTICE = 64'hF000_0000_0000_0000;

  // A host cut off in mid-packet by the reset takes notices as payload until it
  // meets one as a header, so one notice is sent for each word of a dump.
  localparam [2:0] NOTICES = 3'd4;

  reg reset_q;

  always @(posedge clk_core)
    reset_q <= reset;

  // band inputs
  // A lane can dump again 33 cycles after its last dump, at the first sample of
  // the next slot, so a band's three dumps must leave their lanes while the
  // other bands are moved. Refill requests and read responses are therefore
  // taken off the link as they arrive, and dumps alone use the input queue and
  // the staging register.
  localparam QUEUE_WORDS = 2;

  wire [3:0]      stage_full;
  wire [4*2-1:0]  stage_length;
  wire [4*64-1:0] stage_word;
  wire [4:0]      grant;
  reg  [1:0]      mover_index;
  wire [3:0]      band_response_head;
  wire [3:0]      band_response_value;
  wire [4*64-1:0] band_response_word;

  genvar i;
  genvar k;
  generate
    for (i = 0; i < 4; i = i + 1) begin : band
      wire [63:0] link_word = dump_data[i*64 +: 64];

      // input queue
      wire [QUEUE_WORDS*64-1:0] queue_words;
      reg  [2:0]                queue_count;
      reg                       queue_ready;
      wire                      stage_ready;
      wire                      queue_push;
      wire                      queue_pop = (queue_count != 3'd0) & stage_ready;
      wire [2:0]                queue_kept = queue_count - {2'd0, queue_pop};
      wire [2:0]                queue_count_next = queue_kept + {2'd0, queue_push};

      assign dump_ready[i] = queue_ready;

      // link framing
      reg  [1:0] link_left;
      reg        link_response;
      wire       accept = dump_valid[i] & queue_ready;
      wire       header = accept & (link_left == 2'd0);
      wire       refill_request = header & (link_word[63:60] == 4'hE);
      wire       response_head = header & (link_word[63:60] == 4'h2);
      wire       response_value = accept & link_response;

      assign queue_push = accept & ~refill_request & ~response_head & ~response_value;
      assign band_response_head[i] = response_head;
      assign band_response_value[i] = response_value;
      assign band_response_word[i*64 +: 64] = link_word & {64{response_head | response_value}};

      always @(posedge clk_core) begin
        if (reset_q) begin
          link_left <= 2'd0;
          link_response <= 1'b0;
        end else if (header) begin
          link_left <= (link_word[59:58] != 2'd0) ? 2'd3 : link_word[57:56];
          link_response <= response_head;
        end else if (accept) begin
          link_left <= link_left - 2'd1;
          link_response <= 1'b0;
        end
      end

      always @(posedge clk_core) begin
        if (reset_q) begin
          queue_count <= 3'd0;
          queue_ready <= 1'b0;
        end else begin
          queue_count <= queue_count_next;
          queue_ready <= queue_count_next != QUEUE_WORDS;
        end
      end

      for (k = 0; k < QUEUE_WORDS; k = k + 1) begin : entry
        wire        entry_clk;
        wire        shift = queue_pop & (k + 1 < queue_count);
        wire [63:0] above;
        reg  [63:0] word;

        if (k < QUEUE_WORDS - 1) begin : middle
          assign above = queue_words[(k+1)*64 +: 64];
        end else begin : last
          assign above = link_word;
        end

        clock_gate u_gate (
          .clk        (clk_core),
          .enable     (shift | (queue_push & (queue_kept == k))),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
        );

        always @(posedge entry_clk)
          word <= shift ? above : link_word;

        assign queue_words[k*64 +: 64] = word;
      end

      // refill requests go straight to the code server
      reg        request_flag;
      reg [19:0] request_fields;

      always @(posedge clk_core) begin
        if (reset_q)
          request_flag <= 1'b0;
        else
          request_flag <= refill_request;
      end

      always @(posedge clk_core) begin
        if (refill_request)
          request_fields <= {link_word[43:41], link_word[53:48], link_word[47:46], link_word[8:0]};
      end

      assign request_valid[i] = request_flag;
      assign request[i*20 +: 20] = request_fields;

      // staging register, which sees dumps only
      dump_stage u_stage (
        .clk_core       (clk_core),
        .reset          (reset_q),
        .scan_en        (scan_en),
        .dump_data      (queue_words[63:0]),
        .dump_valid     (queue_count != 3'd0),
        .dump_ready     (stage_ready),
        .packet_full    (stage_full[i]),
        .packet_length  (stage_length[i*2 +: 2]),
        .grant          (grant[i]),
        .read_index     (mover_index),
        .read_word      (stage_word[i*64 +: 64])
      );
    end
  endgenerate

  // read response staging, from the top or a band, one read is outstanding at a time
  reg         response_full;
  reg  [63:0] response_header;
  reg  [63:0] response_word;
  wire        top_response = register_response_valid | profile_response_valid;
  wire        band_head = |band_response_head;
  wire        band_value = |band_response_value;
  wire [1:0]  band_index = {band_response_head[3] | band_response_head[2],
                            band_response_head[3] | band_response_head[1]};
  wire [63:0] band_word = band_response_word[0*64 +: 64] | band_response_word[1*64 +: 64] |
                          band_response_word[2*64 +: 64] | band_response_word[3*64 +: 64];

  always @(posedge clk_core) begin
    if (reset_q)
      response_full <= 1'b0;
    else if (top_response | band_value)
      response_full <= 1'b1;
    else if (grant[4])
      response_full <= 1'b0;
  end

  always @(posedge clk_core) begin
    if (profile_response_valid) begin
      response_header <= {4'h3, 4'h1, 48'd0, profile_response_address};
      response_word <= profile_response_value;
    end else if (register_response_valid) begin
      response_header <= {4'h3, 4'h1, 48'd0, register_response_address};
      response_word <= register_response_value;
    end else begin
      if (band_head)
        response_header <= {band_word[63:56], band_index, band_word[53:0]};
      if (band_value)
        response_word <= band_word;
    end
  end

  // buffer occupancy, counting words reserved by the mover and for reads
  reg [8:0] used;
  reg [8:0] write_pointer;
  reg [8:0] read_pointer;

  // arbitration, whole packets in round-robin order among the bands, and the
  // read response once no dump is staged
  wire [8*2-1:0] source_length = {6'd0, 2'd1, stage_length};
  wire [7:0]     source_droppable = {4'b0000, 4'b1111};
  wire           buffer_short = used > 9'd252;
  wire [7:0]     eligible = {3'b000, response_full & ~(|stage_full), stage_full};

  reg  [2:0] round_pointer;
  reg  [2:0] chosen;
  reg        chosen_valid;
  integer    offset;
  integer    candidate;

  always @* begin
    chosen = 3'd0;
    chosen_valid = 1'b0;
    for (offset = 4; offset >= 0; offset = offset - 1) begin
      candidate = {29'd0, round_pointer} + offset;
      if (candidate >= 5)
        candidate = candidate - 5;
      if (eligible[candidate[2:0]]) begin
        chosen = candidate[2:0];
        chosen_valid = 1'b1;
      end
    end
  end

  reg        mover_busy;
  reg  [2:0] mover_source;
  reg  [1:0] mover_last;

  wire       mover_free = ~mover_busy | (mover_index == mover_last);
  wire       granted = mover_free & chosen_valid;
  wire       drop = granted & source_droppable[chosen] & buffer_short;
  wire       move = granted & ~drop;
  wire [1:0] chosen_length = source_length[chosen*2 +: 2];

  generate
    for (i = 0; i < 5; i = i + 1) begin : grant_line
      assign grant[i] = granted & (chosen == i);
    end
  endgenerate

  // output queue and reads
  reg  [2:0] out_count;
  reg  [1:0] read_pipe;
  reg  [2:0] notices_left;
  wire [1:0] in_flight = {1'b0, read_pipe[0]} + {1'b0, read_pipe[1]};
  wire       read_issue = ~mover_busy & (notices_left == 3'd0) & (write_pointer != read_pointer) &
                          ({1'b0, out_count} + {1'b0, in_flight} <= 4'd3);

  always @(posedge clk_core) begin
    if (reset_q) begin
      round_pointer <= 3'd0;
      mover_busy <= 1'b0;
      mover_source <= 3'd0;
      mover_index <= 2'd0;
      mover_last <= 2'd0;
      used <= 9'd0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_done <= 1'b0;
      dump_dropped <= 1'b0;
      reserve_ok <= 1'b0;
    end else begin
      // A read is booked two cycles after the decoder saw this flag, and the
      // dumps granted meanwhile add at most six words, hence the margin.
      reserve_ok <= used <= 9'd248;
      read_done <= granted & ~source_droppable[chosen];
      dump_dropped <= drop;

      if (granted) begin
        if (chosen == 3'd4)
          round_pointer <= 3'd0;
        else
          round_pointer <= chosen + 3'd1;
      end

      if (move) begin
        mover_busy <= 1'b1;
        mover_source <= chosen;
        mover_index <= 2'd0;
        mover_last <= chosen_length;
      end else if (mover_busy & (mover_index == mover_last)) begin
        mover_busy <= 1'b0;
      end else if (mover_busy) begin
        mover_index <= mover_index + 2'd1;
      end

      if (mover_busy)
        write_pointer <= write_pointer + 9'd1;
      if (read_issue)
        read_pointer <= read_pointer + 9'd1;

      // responses move into the two words reserved for their read
      used <= used + ((move & source_droppable[chosen]) ? {7'd0, chosen_length} + 9'd1 : 9'd0) +
              (read_reserve ? 9'd2 : 9'd0) - {8'd0, read_issue};
    end
  end

  // buffer writes, with the band filled into each header
  reg [63:0] mover_word;

  always @* begin
    case (mover_source)
      3'd0: mover_word = stage_word[0*64 +: 64];
      3'd1: mover_word = stage_word[1*64 +: 64];
      3'd2: mover_word = stage_word[2*64 +: 64];
      3'd3: mover_word = stage_word[3*64 +: 64];
      default: mover_word = (mover_index == 2'd0) ? response_header : response_word;
    endcase
    if ((mover_index == 2'd0) & ~mover_source[2])
      mover_word[55:54] = mover_source[1:0];
  end

  wire [63:0] buffer_rdata;

  ram_256x64 u_buffer (
    .clk  (clk_core),
    .ce   (mover_busy | read_issue),
    .we   (mover_busy),
    .addr (mover_busy ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata(mover_word),
    .rdata(buffer_rdata)
  );

  // output queue, head drives host_out
  wire [4*64-1:0] out_words;
  wire            pop = host_out_valid & host_out_ready;
  wire            push_notice = (notices_left != 3'd0) & (out_count != 3'd4);
  wire            push = push_notice | read_pipe[1];
  wire [63:0]     push_data = push_notice ? RESET_NOTICE : buffer_rdata;
  wire [2:0]      out_count_next = out_count + {2'd0, push} - {2'd0, pop};

  assign host_out_data = out_words[63:0];

  // packet release
  // The mover can hold the buffer for several packets in a row, so a header
  // is not offered until the rest of its packet is in the queue, or in the
  // read pipe close enough behind it to follow without a gap.
  reg  [1:0] push_left;
  reg  [1:0] held;
  wire       push_header = push & (push_left == 2'd0);
  wire [1:0] left_next = push_header ? push_data[57:56] : push_left - {1'b0, push};
  wire       push_last = push & (left_next == 2'd0);
  wire       held_grow = push & ~push_last & (push_header | (held != 2'd0));
  wire       payload_sure = read_pipe[0] & ((left_next == 2'd1) | ((left_next == 2'd2) & read_issue));
  wire [1:0] held_next = (push_last | payload_sure) ? 2'd0 : held + {1'b0, held_grow};

  // host_out_ready only selects between the two outcomes, to keep the port's path short
  wire [2:0] out_count_pushed = out_count + {2'd0, push};
  wire       valid_kept = out_count_pushed != {1'b0, held_next};
  wire       valid_popped = out_count_pushed != {1'b0, held_next} + 3'd1;

  always @(posedge clk_core) begin
    if (reset_q) begin
      out_count <= 3'd0;
      read_pipe <= 2'b00;
      notices_left <= NOTICES;
      push_left <= 2'd0;
      held <= 2'd0;
      host_out_valid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      read_pipe <= {read_pipe[0], read_issue};
      if (push_notice)
        notices_left <= notices_left - 3'd1;
      push_left <= left_next;
      held <= held_next;
      host_out_valid <= pop ? valid_popped : valid_kept;
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : out_entry
      wire        out_clk;
      wire        push_here = push & (out_count == i);
      wire        push_below = push & (out_count == i + 1);
      wire [63:0] above;
      reg  [63:0] word;

      if (i < 3) begin : middle
        assign above = out_words[(i+1)*64 +: 64];
      end else begin : last
        assign above = push_data;
      end

      clock_gate u_gate (
        .clk        (clk_core),
        .enable     (pop | push_here),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
      );

      always @(posedge out_clk) begin
        if (pop & ~push_below)
          word <= above;
        else
          word <= push_data;
      end

      assign out_words[i*64 +: 64] = word;
    end
  endgenerate

endmodule
