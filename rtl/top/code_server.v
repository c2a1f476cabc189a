module code_server (
  input  wire            clk_core,
  input  wire            reset,
  input  wire            scan_en,
  input  wire [3:0]      request_valid,
  input  wire [4*20-1:0] request,
  output reg             refill_valid,
  output reg  [63:0]     refill_word,
  input  wire [3:0]      refill_sent,
  input  wire            register_write,
  input  wire            register_read,
  input  wire [7:0]      register_address,
  input  wire [63:0]     register_data,
  output reg             profile_read_valid,
  output reg  [7:0]      profile_read_address,
  output reg  [63:0]     profile_read_value,
  input  wire            lfsr_write_valid,
  input  wire            code_write_valid,
  input  wire [9:0]      write_address,
  input  wire [63:0]     code_write_low,
  output reg             lfsr_write_taken,
  output reg             code_write_taken,
  output reg  [2:0]      dropped,
  output reg             served
);

  reg reset_q;

  always @(posedge clk_core)
    reset_q <= reset;

  genvar i;

  // code profiles
  wire [8*36-1:0] profile_a;
  wire [8*60-1:0] profile_b;

  generate
    for (i = 0; i < 8; i = i + 1) begin : profile
      wire       a_clk;
      wire       b_clk;
      reg [35:0] a;
      reg [59:0] b;

      clock_gate u_a_gate (
        .clk        (clk_core),
        .enable     (reset_q | (register_write & (register_address == 8'h20 + 2 * i))),
        .test_enable(scan_en),
        .gated_clk  (a_clk)
      );

      clock_gate u_b_gate (
        .clk        (clk_core),
        .enable     (reset_q | (register_write & (register_address == 8'h21 + 2 * i))),
        .test_enable(scan_en),
        .gated_clk  (b_clk)
      );

      always @(posedge a_clk) begin
        if (reset_q)
          a <= 36'd0;
        else
          a <= register_data[35:0];
      end

      always @(posedge b_clk) begin
        if (reset_q)
          b <= 60'd0;
        else
          b <= register_data[59:0];
      end

      assign profile_a[i*36 +: 36] = a;
      assign profile_b[i*60 +: 60] = b;
    end
  endgenerate

  // slot phase, one refill may start every 8 cycles at phase 0
  reg [2:0] phase;

  always @(posedge clk_core) begin
    if (reset_q)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;
  end

  // profile select, shared by the refill at phase 4 and by register reads
  reg  [63:0] c_word;
  reg         read_pending;
  reg  [3:0]  read_index;
  reg         align_phase;
  wire        read_slot = read_pending & ~align_phase;
  wire [2:0]  profile_index = align_phase ? c_word[5:3] : read_index[3:1];

  always @(posedge clk_core)
    align_phase <= phase == 3'd3;
  wire [35:0] selected_a = profile_a[profile_index*36 +: 36];
  wire [59:0] selected_b = profile_b[profile_index*60 +: 60];

  always @(posedge clk_core) begin
    if (reset_q) begin
      read_pending <= 1'b0;
      profile_read_valid <= 1'b0;
    end else begin
      if (register_read & (register_address[7:4] == 4'h2))
        read_pending <= 1'b1;
      else if (read_slot)
        read_pending <= 1'b0;
      profile_read_valid <= read_slot;
    end
  end

  always @(posedge clk_core) begin
    if (register_read & (register_address[7:4] == 4'h2))
      read_index <= register_address[3:0];
    if (read_slot) begin
      profile_read_address <= {4'h2, read_index};
      if (read_index[0])
        profile_read_value <= {4'd0, selected_b};
      else
        profile_read_value <= {28'd0, selected_a};
    end
  end

  // request queues
  wire [4*20-1:0] queue_head;
  wire [3:0]      queue_empty;
  wire [3:0]      queue_overflow;
  wire [3:0]      queue_pop;

  generate
    for (i = 0; i < 4; i = i + 1) begin : queue
      code_request_queue u_queue (
        .clk_core (clk_core),
        .reset    (reset_q),
        .scan_en  (scan_en),
        .push     (request_valid[i]),
        .push_data(request[i*20 +: 20]),
        .pop      (queue_pop[i]),
        .head     (queue_head[i*20 +: 20]),
        .empty    (queue_empty[i]),
        .overflow (queue_overflow[i])
      );
    end
  endgenerate

  // refill credits, one per free slot of the band's command link
  reg  [1:0] credit [0:3];
  reg  [3:0] eligible;
  reg  [1:0] round_pointer;
  reg        last_valid;
  reg  [7:0] last_address;
  reg        check_drop;
  reg  [1:0] check_band;

  integer band;

  always @(posedge clk_core) begin
    if (reset_q) begin
      eligible <= 4'b0000;
      for (band = 0; band < 4; band = band + 1)
        credit[band] <= 2'd2;
    end else begin
      // a request for the channel still in flight waits for its write-back
      for (band = 0; band < 4; band = band + 1)
        eligible[band] <= (phase == 3'd7) & ~queue_empty[band] & (credit[band] != 2'd0) &
                          ~(last_valid & (last_address == {band[1:0], queue_head[band*20 + 11 +: 6]}));
      for (band = 0; band < 4; band = band + 1)
        credit[band] <= credit[band] - {1'b0, queue_pop[band]} + {1'b0, refill_sent[band]} +
                        {1'b0, check_drop & (check_band == band[1:0])};
    end
  end

  // round-robin start
  reg [1:0] chosen;
  reg       chosen_valid;
  integer   offset;

  always @* begin
    chosen = 2'd0;
    chosen_valid = 1'b0;
    for (offset = 3; offset >= 0; offset = offset - 1) begin
      if (eligible[round_pointer + offset[1:0]]) begin
        chosen = round_pointer + offset[1:0];
        chosen_valid = 1'b1;
      end
    end
  end

  wire        start = (phase == 3'd0) & chosen_valid;
  wire [19:0] chosen_request = queue_head[chosen*20 +: 20];

  generate
    for (i = 0; i < 4; i = i + 1) begin : pop_line
      assign queue_pop[i] = start & (chosen == i);
    end
  endgenerate

  // stage r: lfsr store read
  reg       r_valid;
  reg [1:0] r_band;
  reg [5:0] r_channel;
  reg [1:0] r_generation;
  reg [2:0] r_tag;
  reg [8:0] r_half;
  reg       r_context;
  reg       next_context;

  always @(posedge clk_core) begin
    if (reset_q) begin
      r_valid <= 1'b0;
      round_pointer <= 2'd0;
      last_valid <= 1'b0;
      next_context <= 1'b0;
    end else if (phase == 3'd0) begin
      r_valid <= start;
      last_valid <= start;
      if (start) begin
        round_pointer <= chosen + 2'd1;
        next_context <= ~next_context;
      end
    end
  end

  always @(posedge clk_core) begin
    if (start) begin
      r_band <= chosen;
      r_channel <= chosen_request[16:11];
      r_generation <= chosen_request[10:9];
      r_tag <= chosen_request[19:17];
      r_half <= chosen_request[8:0];
      r_context <= next_context;
      last_address <= {chosen, chosen_request[16:11]};
    end
  end

  // lfsr store port
  reg         write_back_valid;
  wire [7:0]  write_back_address;
  wire [63:0] write_back_data;
  wire        write_back_context;
  reg  [1:0]  flight_valid;
  reg  [1:0]  flight_cancel;
  reg  [7:0]  flight_address [0:1];

  wire        store_read = (phase == 3'd1) & r_valid;
  wire        write_back_slot = (phase == 3'd6) & write_back_valid;
  wire        write_back = write_back_slot & ~flight_cancel[write_back_context];
  wire        host_apply = lfsr_write_valid & ~lfsr_write_taken & ~store_read & ~write_back_slot;
  wire [63:0] store_rdata;

  ram_256x64 u_lfsr_store (
    .clk  (clk_core),
    .ce   (store_read | write_back | host_apply),
    .we   (~store_read),
    .addr (store_read ? {r_band, r_channel} : (write_back_slot ? write_back_address : write_address[7:0])),
    .wdata(write_back_slot ? write_back_data : register_data),
    .rdata(store_rdata)
  );

  // the taken pulse blocks a second write while the decoder clears its request
  always @(posedge clk_core) begin
    if (reset_q)
      lfsr_write_taken <= 1'b0;
    else
      lfsr_write_taken <= host_apply;
  end

  // stage c: generation and parity checks
  wire [2:0]  word_profile = store_rdata[5:3];
  wire [1:0]  word_kind = profile_a[word_profile*36 + 34 +: 2];
  wire        check = (phase == 3'd3) & r_valid;
  wire        generation_match = store_rdata[1:0] == r_generation;
  wire        parity_match = word_kind[1] | (store_rdata[2] == r_half[0]);
  wire        tag_match = word_kind[1] | (store_rdata[62:60] == r_tag);
  wire        keep = generation_match & parity_match & tag_match;

  reg         c_valid;
  reg  [1:0]  c_band;
  reg  [5:0]  c_channel;
  reg  [1:0]  c_generation;
  reg  [2:0]  c_tag;
  reg  [8:0]  c_half;
  reg         c_context;

  wire c_clk;

  clock_gate u_c_gate (
    .clk        (clk_core),
    .enable     (check),
    .test_enable(scan_en),
    .gated_clk  (c_clk)
  );

  always @(posedge c_clk) begin
    c_word <= store_rdata;
    c_band <= r_band;
    c_channel <= r_channel;
    c_generation <= r_generation;
    c_tag <= r_tag;
    c_half <= r_half;
    c_context <= r_context;
  end

  always @(posedge clk_core) begin
    if (reset_q) begin
      c_valid <= 1'b0;
      check_drop <= 1'b0;
      check_band <= 2'd0;
    end else begin
      c_valid <= check & keep;
      check_drop <= check & ~keep;
      check_band <= r_band;
    end
  end

  // flight records for cancelling a write-back behind a host write
  always @(posedge clk_core) begin
    if (reset_q) begin
      flight_valid <= 2'b00;
      flight_cancel <= 2'b00;
    end else begin
      if (start) begin
        flight_valid[next_context] <= 1'b1;
        flight_cancel[next_context] <= 1'b0;
        flight_address[next_context] <= {chosen, chosen_request[16:11]};
      end
      if (check & (~keep | word_kind[1]))
        flight_valid[r_context] <= 1'b0;
      if (write_back_slot)
        flight_valid[write_back_context] <= 1'b0;
      if (host_apply & flight_valid[0] & (flight_address[0] == write_address[7:0]))
        flight_cancel[0] <= 1'b1;
      if (host_apply & flight_valid[1] & (flight_address[1] == write_address[7:0]))
        flight_cancel[1] <= 1'b1;
    end
  end

  // stage s: registers aligned with their output stage at the top bit
  wire [1:0]  kind = selected_a[35:34];
  wire        dual = kind == 2'd0;
  wire        single = kind == 2'd1;
  wire [4:0]  width_a = selected_a[31:27];
  wire [3:0]  width_b = selected_b[17:14];
  wire [4:0]  shift_a = (width_a >= 5'd27) ? 5'd0 : 5'd27 - width_a;
  wire [3:0]  shift_b = (width_b >= 4'd14) ? 4'd0 : 4'd14 - width_b;
  wire [26:0] raw_a = dual ? {13'd0, c_word[19:6]} : (single ? c_word[32:6] : 27'd0);
  wire [26:0] raw_init_a = dual ? {13'd0, selected_b[59:46]} : c_word[59:33];
  wire [13:0] raw_b = dual ? c_word[33:20] : 14'd0;
  wire [13:0] raw_init_b = dual ? c_word[47:34] : 14'd0;
  wire [13:0] raw_taps_b = dual ? selected_b[13:0] : 14'd0;
  wire [13:0] length = selected_b[31:18];
  wire [13:0] short = selected_b[45:32];
  wire [13:0] short_last = short - 14'd1;
  wire [13:0] length_last = length - 14'd1;
  wire [8:0]  length_halves = length[13:5];
  wire [31:0] partial_mask = (32'd1 << length[4:0]) - 32'd1;
  wire [31:0] chip_mask = (c_half < length_halves) ? 32'hFFFF_FFFF :
                          ((c_half == length_halves) ? partial_mask : 32'd0);
  wire [26:0] profile_taps_a = selected_a[26:0];
  wire [26:0] top_taps_a = profile_taps_a << shift_a;
  wire [13:0] top_taps_b = raw_taps_b << shift_b;
  wire [3:0]  low_a;
  wire [3:0]  high_a;
  wire [3:0]  low_b;
  wire [3:0]  high_b;

  // taps of the first and of the last stages, for the step coefficients
  assign high_a[0] = 1'b0;
  assign high_b[0] = 1'b0;

  generate
    for (i = 0; i < 4; i = i + 1) begin : low_taps
      assign low_a[i] = (width_a > i) & profile_taps_a[i];
      assign low_b[i] = (width_b > i) & raw_taps_b[i];
    end
    for (i = 1; i < 4; i = i + 1) begin : high_taps
      assign high_a[i] = top_taps_a[27 - i];
      assign high_b[i] = top_taps_b[14 - i];
    end
  endgenerate

  reg         s_valid;
  reg  [26:0] s_taps_a;
  reg  [3:0]  s_low_a;
  reg  [3:0]  s_high_a;
  reg  [3:0]  s_low_b;
  reg  [3:0]  s_high_b;
  reg  [26:0] s_first_a;
  reg  [26:0] s_init_a;
  reg  [13:0] s_taps_b;
  reg  [13:0] s_first_b;
  reg  [13:0] s_init_b;
  reg         s_galois_a;
  reg         s_galois_b;
  reg         s_short_enable;
  reg  [11:0] s_short_group;
  reg  [1:0]  s_short_offset;
  reg  [11:0] s_length_group;
  reg  [31:0] s_mask;
  reg         s_memory;
  reg         s_dual;
  reg  [4:0]  s_shift_a;
  reg  [3:0]  s_shift_b;
  reg  [36:0] s_kept;
  reg  [1:0]  s_band;
  reg  [5:0]  s_channel;
  reg  [1:0]  s_generation;
  reg  [2:0]  s_tag;
  reg  [8:0]  s_half;
  reg         s_context;

  wire load = phase == 3'd4;
  wire s_clk;

  clock_gate u_s_gate (
    .clk        (clk_core),
    .enable     (load & c_valid),
    .test_enable(scan_en),
    .gated_clk  (s_clk)
  );

  always @(posedge s_clk) begin
    s_taps_a <= top_taps_a;
    s_low_a <= low_a;
    s_high_a <= high_a;
    s_low_b <= low_b;
    s_high_b <= high_b;
    s_first_a <= 27'd1 << shift_a;
    s_init_a <= raw_init_a << shift_a;
    s_taps_b <= top_taps_b;
    s_first_b <= 14'd1 << shift_b;
    s_init_b <= raw_init_b << shift_b;
    s_galois_a <= selected_a[32];
    s_galois_b <= selected_a[33];
    s_short_enable <= dual & (short != 14'd0);
    s_short_group <= short_last[13:2];
    s_short_offset <= short_last[1:0];
    s_length_group <= length_last[13:2];
    s_mask <= chip_mask;
    s_memory <= kind[1];
    s_dual <= dual;
    s_shift_a <= shift_a;
    s_shift_b <= shift_b;
    s_kept <= {c_word[63:33], c_word[5:0]};
    s_band <= c_band;
    s_channel <= c_channel;
    s_generation <= c_generation;
    s_tag <= c_tag;
    s_half <= c_half;
    s_context <= c_context;
  end

  always @(posedge clk_core) begin
    if (reset_q)
      s_valid <= 1'b0;
    else if (load)
      s_valid <= c_valid;
  end

  // stepping, four chips a cycle over eight cycles
  reg  [26:0] step_a;
  reg  [13:0] step_b;
  reg  [11:0] step_group;
  reg         step_active;
  reg  [27:0] step_chips;

  wire [3:0]    chips_a;
  wire [4*27-1:0] states_a;
  wire [3:0]    chips_b;
  wire [4*14-1:0] states_b;
  wire [2:0]    chips_init;
  wire [3*14-1:0] states_init;

  lfsr_steps #(.WIDTH(27), .STEPS(4)) u_steps_a (
    .state      (step_a),
    .taps       (s_taps_a),
    .first_stage(s_first_a),
    .taps_low   (s_low_a),
    .taps_high  (s_high_a),
    .galois     (s_galois_a),
    .chips      (chips_a),
    .states     (states_a)
  );

  lfsr_steps #(.WIDTH(14), .STEPS(4)) u_steps_b (
    .state      (step_b),
    .taps       (s_taps_b),
    .first_stage(s_first_b),
    .taps_low   (s_low_b),
    .taps_high  (s_high_b),
    .galois     (s_galois_b),
    .chips      (chips_b),
    .states     (states_b)
  );

  // the short cycle exists only in a dual profile, where register a has at most 14 stages
  lfsr_steps #(.WIDTH(14), .STEPS(3)) u_steps_init (
    .state      (s_init_a[26:13]),
    .taps       (s_taps_a[26:13]),
    .first_stage(s_first_a[26:13]),
    .taps_low   (s_low_a[2:0]),
    .taps_high  (s_high_a[2:0]),
    .galois     (s_galois_a),
    .chips      (chips_init),
    .states     (states_init)
  );

  wire short_hit = s_short_enable & (step_group == s_short_group);
  wire length_hit = step_group == s_length_group;

  reg [3:0]  group_chips_a;
  reg [26:0] short_state;

  always @* begin
    group_chips_a = chips_a;
    short_state = s_init_a;
    if (short_hit) begin
      case (s_short_offset)
        2'd0: begin
          group_chips_a[3:1] = chips_init[2:0];
          short_state = {states_init[2*14 +: 14], 13'd0};
        end
        2'd1: begin
          group_chips_a[3:2] = chips_init[1:0];
          short_state = {states_init[1*14 +: 14], 13'd0};
        end
        2'd2: begin
          group_chips_a[3] = chips_init[0];
          short_state = {states_init[0*14 +: 14], 13'd0};
        end
        default: begin
          short_state = s_init_a;
        end
      endcase
    end
  end

  wire [3:0]  group_chips = group_chips_a ^ chips_b;
  reg  [26:0] next_a;
  reg  [13:0] next_b;

  always @* begin
    if (~step_active) begin
      next_a = step_a;
      next_b = step_b;
    end else if (length_hit) begin
      next_a = s_init_a;
      next_b = s_init_b;
    end else if (short_hit) begin
      next_a = short_state;
      next_b = states_b[3*14 +: 14];
    end else begin
      next_a = states_a[3*27 +: 27];
      next_b = states_b[3*14 +: 14];
    end
  end

  always @(posedge clk_core) begin
    if (load) begin
      step_a <= raw_a << shift_a;
      step_b <= raw_b << shift_b;
      step_group <= {c_half, 3'd0};
      step_active <= {c_half, 5'd0} < length;
    end else begin
      step_a <= next_a;
      step_b <= next_b;
      step_group <= step_group + 12'd1;
      step_active <= step_active & ~length_hit;
    end
    step_chips <= {group_chips, step_chips[27:4]};
  end

  // code memory, four macros as one store of 1,024 rows
  reg  [1:0]   memory_bank;
  reg  [1:0]   memory_slice;
  reg  [31:0]  memory_chips;
  reg  [3:0]   code_enable;
  reg          code_write;
  reg  [7:0]   code_address;

  // macro pins come straight from registers set up a cycle ahead
  wire         memory_next = load & c_valid & selected_a[35];
  wire [9:0]   memory_row_address = c_word[15:6] + {3'd0, c_half[8:2]};
  wire         code_next = code_write_valid & ~code_write_taken & ~code_write & ~memory_next;
  wire [4*128-1:0] code_rdata;

  always @(posedge clk_core) begin
    if (reset_q) begin
      code_enable <= 4'b0000;
      code_write <= 1'b0;
      code_write_taken <= 1'b0;
    end else begin
      code_write_taken <= code_write;
      if (memory_next) begin
        code_enable <= 4'b0001 << memory_row_address[9:8];
        code_write <= 1'b0;
        code_address <= memory_row_address[7:0];
      end else if (code_next) begin
        code_enable <= 4'b0001 << write_address[9:8];
        code_write <= 1'b1;
        code_address <= write_address[7:0];
      end else begin
        code_enable <= 4'b0000;
        code_write <= 1'b0;
      end
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : code_bank
      ram_256x128 u_code_store (
        .clk  (clk_core),
        .ce   (code_enable[i]),
        .we   (code_write),
        .addr (code_address),
        .wdata({register_data, code_write_low}),
        .rdata(code_rdata[i*128 +: 128])
      );
    end
  endgenerate

  wire [127:0] memory_row = code_rdata[memory_bank*128 +: 128];

  always @(posedge clk_core) begin
    if (memory_next) begin
      memory_bank <= memory_row_address[9:8];
      memory_slice <= c_half[1:0];
    end
    if (phase == 3'd7)
      memory_chips <= memory_row[memory_slice*32 +: 32] & s_mask;
  end

  // stage f: result of the eighth step
  reg         f_valid;
  reg  [26:0] f_a;
  reg  [13:0] f_b;
  reg  [31:0] f_chips;
  reg         f_memory;
  reg         f_dual;
  reg  [4:0]  f_shift_a;
  reg  [3:0]  f_shift_b;
  reg  [36:0] f_kept;
  reg  [1:0]  f_band;
  reg  [5:0]  f_channel;
  reg  [1:0]  f_generation;
  reg  [2:0]  f_tag;
  reg  [8:0]  f_half;
  reg         f_context;

  wire f_clk;

  clock_gate u_f_gate (
    .clk        (clk_core),
    .enable     (load & s_valid),
    .test_enable(scan_en),
    .gated_clk  (f_clk)
  );

  always @(posedge f_clk) begin
    f_a <= next_a;
    f_b <= next_b;
    f_chips <= {group_chips, step_chips} & s_mask;
    f_memory <= s_memory;
    f_dual <= s_dual;
    f_shift_a <= s_shift_a;
    f_shift_b <= s_shift_b;
    f_kept <= s_kept;
    f_band <= s_band;
    f_channel <= s_channel;
    f_generation <= s_generation;
    f_tag <= s_tag;
    f_half <= s_half;
    f_context <= s_context;
  end

  always @(posedge clk_core) begin
    if (reset_q)
      f_valid <= 1'b0;
    else if (load)
      f_valid <= s_valid;
  end

  // stage w: refill out and write-back
  wire [26:0] field_a = f_a >> f_shift_a;
  wire [13:0] field_b = f_b >> f_shift_b;
  wire [31:0] refill_chips = f_memory ? memory_chips : f_chips;
  wire        finish = (phase == 3'd5) & f_valid;
  wire        w_clk;

  clock_gate u_w_gate (
    .clk        (clk_core),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (w_clk)
  );

  always @(posedge w_clk)
    refill_word <= {4'hC, 4'h0, f_band, f_channel, f_generation, 2'd0, f_tag, f_half, refill_chips};

  // write-back at phase 6, from stage f which holds until the next phase 4
  assign write_back_address = {f_band, f_channel};
  assign write_back_context = f_context;
  assign write_back_data = f_dual ? {f_kept[36:7], field_b, field_a[13:0], f_kept[5:3], ~f_kept[2], f_kept[1:0]} :
                                    {f_kept[36:6], field_a, f_kept[5:3], ~f_kept[2], f_kept[1:0]};

  always @(posedge clk_core) begin
    if (reset_q) begin
      refill_valid <= 1'b0;
      served <= 1'b0;
      write_back_valid <= 1'b0;
      dropped <= 3'd0;
    end else begin
      refill_valid <= finish;
      served <= finish;
      if (phase == 3'd5)
        write_back_valid <= f_valid & ~f_memory;
      dropped <= {2'd0, check_drop} + {2'd0, queue_overflow[0]} + {2'd0, queue_overflow[1]} +
                 {2'd0, queue_overflow[2]} + {2'd0, queue_overflow[3]};
    end
  end

endmodule
