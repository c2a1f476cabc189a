module bb_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         advance_low,
  input  wire         advance_high,
  input  wire         advance_index,
  input  wire         sample_valid,
  input  wire         phase_valid,
  input  wire         first_sample,
  input  wire [23:0]  sample_i_multiples,
  input  wire [23:0]  sample_q_multiples,
  input  wire [31:0]  end_index,
  input  wire [15:0]  epoch_count,

  input  wire         load_state,
  input  wire [5:0]   load_channel,
  input  wire [2:0]   load_tag,
  input  wire [255:0] state_rdata,
  input  wire         load_acc_low,
  input  wire         load_acc_high,
  input  wire [63:0]  acc_rdata,
  input  wire         prepare,
  input  wire         swap_done,
  output wire [255:0] store_state,
  output wire [63:0]  store_acc_low,
  output wire [63:0]  store_acc_high,
  output reg  [1:0]   store_drops,

  output reg          resident,
  output reg  [5:0]   channel,

  input  wire         refill_write,
  input  wire         start_write,
  input  wire         stop_write,
  input  wire [1:0]   command_generation,
  input  wire [8:0]   refill_half,
  input  wire [31:0]  refill_chips,
  input  wire [175:0] start_fields,
  input  wire [8:0]   start_late_half,
  input  wire [8:0]   start_next_half,
  input  wire         start_behind,
  input  wire         refill_current,
  output wire         refill_dropped,

  output reg  [1:0]   request_valid,
  output wire [39:0]  request_data,
  input  wire [1:0]   request_clear,

  output reg          dump_full,
  output wire [183:0] dump_fields,
  input  wire         dump_clear,
  output wire         dump_lost,
  output wire         dump_starved
);

  // channel configuration, fixed while resident
  wire load_clock;

  clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load_state),
    .test_enable(scan_en),
    .gated_clk  (load_clock)
  );

  reg [31:0] carrier_rate;
  reg [31:0] code_rate;
  reg [13:0] code_last;
  reg [11:0] spacing;
  reg [7:0]  periods;
  reg [1:0]  generation;
  reg [2:0]  tag;
  reg        request_again;
  reg [8:0]  before_last;

  always @(posedge load_clock) begin
    carrier_rate <= state_rdata[63:32];
    code_rate <= state_rdata[155:124];
    code_last <= state_rdata[123:110];
    spacing <= state_rdata[167:156];
    periods <= state_rdata[175:168];
    generation <= state_rdata[185:184];
    tag <= load_tag;
    channel <= load_channel;
    request_again <= ~state_rdata[255] | state_rdata[187];
  end

  // tail of half nh-2, the chips past the short last half's length
  wire [8:0]  last_half = code_last[13:5];
  wire [4:0]  last_low = code_last[4:0];
  wire [31:0] tail_mask;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_tail_mask
      assign tail_mask[bit_index] = bit_index > last_low;
    end
  endgenerate

  always @(posedge clk) begin
    before_last <= last_half - 9'd1;
  end

  // a started channel holds its phases until it is loaded with both halves,
  // and while its window is behind
  reg enable;
  reg holding;
  reg behind;

  always @(posedge clk) begin
    if (!rst_n) begin
      resident <= 1'b0;
      enable <= 1'b0;
      holding <= 1'b0;
    end else if (load_state) begin
      resident <= 1'b1;
      enable <= state_rdata[186];
      holding <= state_rdata[255] & (~(state_rdata[190] & state_rdata[189]) | state_rdata[188]);
    end
  end

  wire active = resident & enable;
  wire step_low = advance_low & ~holding;
  wire step_high = advance_high & ~holding;
  wire step_index = advance_index & ~holding;
  wire sample_here = sample_valid & ~holding;

  // carrier nco, high half one cycle behind
  reg [15:0] carrier_low;
  reg [15:0] carrier_high;
  reg        carrier_carry;
  reg [2:0]  octant_2;
  reg [2:0]  octant_3;
  reg [2:0]  octant_4;
  reg [2:0]  octant_5;

  wire [16:0] carrier_low_sum = {1'b0, carrier_low} + {1'b0, carrier_rate[15:0]};
  wire [15:0] carrier_high_sum = carrier_high + carrier_rate[31:16] + {15'd0, carrier_carry};

  always @(posedge clk) begin
    if (load_state) begin
      carrier_low <= state_rdata[15:0];
      carrier_high <= state_rdata[31:16];
    end else begin
      if (step_low)
        carrier_low <= carrier_low_sum[15:0];
      if (step_high)
        carrier_high <= carrier_high_sum;
    end
    carrier_carry <= step_low & carrier_low_sum[16];
    octant_2 <= carrier_high[15:13];
    octant_3 <= octant_2;
    octant_4 <= octant_3;
    octant_5 <= octant_4;
  end

  // code nco, fraction halves and chip index staggered
  reg [15:0] code_low;
  reg [15:0] code_high;
  reg [13:0] chip_index;
  reg        code_carry_low;
  reg        code_carry_high;
  reg [11:0] code_top;

  wire [16:0] code_low_sum = {1'b0, code_low} + {1'b0, code_rate[15:0]};
  wire [16:0] code_high_sum = {1'b0, code_high} + {1'b0, code_rate[31:16]} + {16'd0, code_carry_low};
  wire        index_last = chip_index == code_last;
  wire [13:0] index_next = index_last ? 14'd0 : chip_index + 14'd1;

  always @(posedge clk) begin
    if (load_state) begin
      code_low <= state_rdata[79:64];
      code_high <= state_rdata[95:80];
      chip_index <= state_rdata[109:96];
    end else begin
      if (step_low)
        code_low <= code_low_sum[15:0];
      if (step_high)
        code_high <= code_high_sum[15:0];
      if (step_index & code_carry_high)
        chip_index <= index_next;
    end
    code_carry_low <= step_low & code_low_sum[16];
    code_carry_high <= step_high & code_high_sum[16];
    code_top <= code_high[15:4];
  end

  // early and late carries
  wire [12:0] early_sum = {1'b0, code_top} + {1'b0, spacing};
  wire        late_borrow = code_top < spacing;
  wire        period_end = sample_here & code_carry_high & index_last;

  reg        early_carry_3;
  reg        late_borrow_3;
  reg [13:0] index_3;
  reg        index_last_3;
  reg        index_zero_3;
  reg        period_end_3;
  reg        valid_3;
  reg        phase_3;
  reg        first_3;

  always @(posedge clk) begin
    early_carry_3 <= early_sum[12];
    late_borrow_3 <= late_borrow;
    index_3 <= chip_index;
    index_last_3 <= index_last;
    index_zero_3 <= chip_index == 14'd0;
    period_end_3 <= period_end;
    valid_3 <= sample_here;
    phase_3 <= phase_valid;
    first_3 <= first_sample;
  end

  // tap indices and period count
  wire [13:0] index_plus = index_3 + 14'd1;
  wire [13:0] index_minus = index_3 - 14'd1;
  wire [13:0] early_index = early_carry_3 ? (index_last_3 ? 14'd0 : index_plus) : index_3;
  wire [13:0] late_index = late_borrow_3 ? (index_zero_3 ? code_last : index_minus) : index_3;

  reg  [7:0] period_count;
  wire [7:0] count_plus = period_count + 8'd1;
  wire       count_done = count_plus == periods;

  always @(posedge clk) begin
    if (load_state)
      period_count <= state_rdata[183:176];
    else if (period_end_3)
      period_count <= count_done ? 8'd0 : count_plus;
  end

  // tail flags from the prompt index alone, beside the tap adders
  wire half_before = index_3[13:5] == before_last;
  wire half_last = index_3[13:5] == last_half;
  wire low_zero = index_3[4:0] == 5'd0;
  wire prompt_tail = half_before & (index_3[4:0] > last_low);
  wire early_tail = early_carry_3 ? half_before & (index_3[4:0] >= last_low) & ~(&index_3[4:0]) : prompt_tail;
  wire late_tail = late_borrow_3 ? (prompt_tail & (index_3[4:0] != last_low + 5'd1)) | (half_last & low_zero & (last_low != 5'd31)) : prompt_tail;
  wire late_in_last = late_borrow_3 ? index_zero_3 | (half_last & ~low_zero) : half_last;

  reg [5:0]  early_low_4;
  reg [5:0]  prompt_low_4;
  reg [13:0] late_index_4;
  reg        early_tail_4;
  reg        prompt_tail_4;
  reg        late_tail_4;
  reg        late_last_4;
  reg        valid_4;
  reg        phase_4;
  reg        first_4;
  reg        dump_4;

  always @(posedge clk) begin
    early_low_4 <= early_index[5:0];
    prompt_low_4 <= index_3[5:0];
    late_index_4 <= late_index;
    early_tail_4 <= early_tail;
    prompt_tail_4 <= prompt_tail;
    late_tail_4 <= late_tail;
    late_last_4 <= late_tail | late_in_last;
    valid_4 <= valid_3;
    phase_4 <= phase_3;
    first_4 <= first_3;
    dump_4 <= period_end_3 & count_done;
  end

  // late segment tracking and window validity. the last segment starts at the
  // tail of half nh-2, so with a short last half place 0 is freed a full half
  // before the early tap wraps. a window loaded behind keeps halves nh-2 and
  // nh-1 until both are present.
  reg  [8:0]  late_half_now;
  reg  [8:0]  late_next_now;
  reg         last_now;
  reg         tracking;
  reg  [1:0]  window_valid;
  reg  [31:0] window_even;
  reg  [31:0] window_odd;
  reg         crossing_before;
  reg         tail_good;
  wire [1:0]  promote;
  wire [31:0] promote_chips_even;
  wire [31:0] promote_chips_odd;

  wire [63:0] window = {window_odd, window_even};
  wire [8:0]  late_half = late_index_4[13:5];
  wire [8:0]  late_segment = late_last_4 ? last_half : late_half;
  wire        update_last = late_last_4 & ~(first_4 & behind);
  wire [8:0]  segment_new = update_last ? last_half : late_half;
  wire [8:0]  next_new = update_last ? 9'd0 : late_half + 9'd1;
  wire        crossing = phase_4 & ~first_4 & (late_segment != late_half_now) & (~behind | (&window_valid));
  wire        copy_tail = crossing & late_last_4;

  // a tap reads the place of its segment. the taps lie within two chips of
  // the late tap, so their segments are always the two that the window holds.
  // the tail copy in place 1 is valid on its own, apart from half nh-1.
  wire held_last = first_4 ? update_last : last_now;
  wire early_place = early_low_4[5] | (early_tail_4 & held_last);
  wire prompt_place = prompt_low_4[5] | (prompt_tail_4 & held_last);
  wire late_place = late_index_4[5] | (late_tail_4 & held_last);

  wire early_held = (early_tail_4 & held_last) ? tail_good : window_valid[early_place];
  wire prompt_held = (prompt_tail_4 & held_last) ? tail_good : window_valid[prompt_place];
  wire late_held = (late_tail_4 & held_last) ? tail_good : window_valid[late_place];

  wire starved_4 = ~(early_held & prompt_held & late_held);

  always @(posedge clk) begin
    if (phase_4 & (first_4 | crossing)) begin
      late_half_now <= segment_new;
      late_next_now <= next_new;
      last_now <= update_last;
    end
    crossing_before <= crossing;
  end

  always @(posedge clk) begin
    if (load_state) begin
      behind <= state_rdata[255] & state_rdata[188];
      tail_good <= state_rdata[255] | ~state_rdata[187];
    end else if (copy_tail) begin
      behind <= 1'b0;
      tail_good <= window_valid[0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n | load_state | prepare)
      tracking <= 1'b0;
    else if (phase_4 & first_4)
      tracking <= 1'b1;
  end

  always @(posedge clk) begin
    if (load_state) begin
      window_valid <= state_rdata[190:189];
    end else begin
      if (crossing)
        window_valid[late_half_now[0]] <= 1'b0;
      if (promote[0])
        window_valid[0] <= 1'b1;
      if (promote[1])
        window_valid[1] <= 1'b1;
    end
  end

  // window slots, loaded with the state or filled by a refill while resident
  wire even_window_clock;
  wire odd_window_clock;

  clock_gate u_even_window_gate (
    .clk        (clk),
    .enable     (load_state | promote[0]),
    .test_enable(scan_en),
    .gated_clk  (even_window_clock)
  );

  clock_gate u_odd_window_gate (
    .clk        (clk),
    .enable     (load_state | promote[1] | copy_tail),
    .test_enable(scan_en),
    .gated_clk  (odd_window_clock)
  );

  always @(posedge even_window_clock) begin
    window_even <= load_state ? state_rdata[222:191] : promote_chips_even;
  end

  always @(posedge odd_window_clock) begin
    if (load_state)
      window_odd <= state_rdata[254:223];
    else if (copy_tail)
      window_odd <= (window_odd & ~tail_mask) | (window_even & tail_mask);
    else
      window_odd <= promote_chips_odd;
  end

  // chip lookup, first level
  reg [7:0] early_group_5;
  reg [7:0] prompt_group_5;
  reg [7:0] late_group_5;
  reg [2:0] early_select_5;
  reg [2:0] prompt_select_5;
  reg [2:0] late_select_5;

  integer group;

  always @(posedge clk) begin
    for (group = 0; group < 8; group = group + 1) begin
      early_group_5[group] <= window[8 * group + early_low_4[2:0]];
      prompt_group_5[group] <= window[8 * group + prompt_low_4[2:0]];
      late_group_5[group] <= window[8 * group + late_index_4[2:0]];
    end
    early_select_5 <= {early_place, early_low_4[4:3]};
    prompt_select_5 <= {prompt_place, prompt_low_4[4:3]};
    late_select_5 <= {late_place, late_index_4[4:3]};
  end

  reg       valid_5;
  reg       starved_5;
  reg       dump_5;
  reg [8:0] half_5;
  reg       cross_request_5;
  reg       load_request_now_5;
  reg       load_request_next_5;

  always @(posedge clk) begin
    valid_5 <= valid_4;
    starved_5 <= starved_4;
    dump_5 <= dump_4;
    half_5 <= segment_new;
    cross_request_5 <= crossing & active;
    load_request_now_5 <= phase_4 & first_4 & active & request_again & ~window_valid[segment_new[0]];
    load_request_next_5 <= phase_4 & first_4 & active & request_again & ~window_valid[~segment_new[0]];
  end

  // refill requests, one register for each half parity
  wire [8:0] next_half = (half_5 == code_last[13:5]) ? 9'd0 : half_5 + 9'd1;
  wire       request_next = cross_request_5 | load_request_next_5;
  wire [1:0] request_set;
  wire [8:0] request_half_new [0:1];
  reg  [19:0] request_entry [0:1];
  reg  [1:0]  request_waiting;

  genvar parity;

  generate
    for (parity = 0; parity < 2; parity = parity + 1) begin : g_request
      wire take_now = load_request_now_5 & (half_5[0] == parity);
      wire take_next = request_next & (next_half[0] == parity);

      // a request leaves after one of the other parity that is still waiting,
      // because the code server serves a channel's halves only in order
      wire other_first = (request_valid[1 - parity] & ~request_clear[1 - parity]) | (take_next & load_request_now_5);

      assign request_set[parity] = take_now | take_next;
      assign request_half_new[parity] = take_now ? half_5 : next_half;

      always @(posedge clk) begin
        if (!rst_n) begin
          request_valid[parity] <= 1'b0;
          request_waiting[parity] <= 1'b0;
        end else if (request_set[parity]) begin
          request_valid[parity] <= request_valid[parity] | ~other_first;
          request_waiting[parity] <= ~request_valid[parity] & other_first;
        end else if (request_waiting[parity] & ~request_valid[1 - parity]) begin
          request_valid[parity] <= 1'b1;
          request_waiting[parity] <= 1'b0;
        end else if (request_clear[parity]) begin
          request_valid[parity] <= 1'b0;
        end
        if (request_set[parity])
          request_entry[parity] <= {tag, request_half_new[parity], channel, generation};
      end
    end
  endgenerate

  assign request_data = {request_entry[1], request_entry[0]};

  // chip lookup, second level
  reg chip_early_6;
  reg chip_prompt_6;
  reg chip_late_6;
  reg valid_6;
  reg starved_6;
  reg dump_6;

  always @(posedge clk) begin
    chip_early_6 <= early_group_5[early_select_5];
    chip_prompt_6 <= prompt_group_5[prompt_select_5];
    chip_late_6 <= late_group_5[late_select_5];
    valid_6 <= valid_5;
    starved_6 <= starved_5;
    dump_6 <= dump_5;
  end

  // carrier removal, multiples ordered 3q, q, -q, -3q
  wire [1:0] cos_select = octant_5[2] ? ~octant_5[1:0] : octant_5[1:0];
  wire [1:0] sin_select = {octant_5[2], ~(octant_5[0] ^ octant_5[1] ^ octant_5[2])};
  wire [1:0] minus_sin_select = ~sin_select;

  reg [5:0] i_cos_6;
  reg [5:0] q_sin_6;
  reg [5:0] q_cos_6;
  reg [5:0] i_minus_sin_6;

  always @(posedge clk) begin
    i_cos_6 <= sample_i_multiples[6 * cos_select +: 6];
    q_sin_6 <= sample_q_multiples[6 * sin_select +: 6];
    q_cos_6 <= sample_q_multiples[6 * cos_select +: 6];
    i_minus_sin_6 <= sample_i_multiples[6 * minus_sin_select +: 6];
  end

  reg [6:0] baseband_i_7;
  reg [6:0] baseband_q_7;
  reg       chip_early_7;
  reg       chip_prompt_7;
  reg       chip_late_7;
  reg       valid_7;
  reg       starved_7;
  reg       dump_7;

  always @(posedge clk) begin
    baseband_i_7 <= {i_cos_6[5], i_cos_6} + {q_sin_6[5], q_sin_6};
    baseband_q_7 <= {q_cos_6[5], q_cos_6} + {i_minus_sin_6[5], i_minus_sin_6};
    chip_early_7 <= chip_early_6;
    chip_prompt_7 <= chip_prompt_6;
    chip_late_7 <= chip_late_6;
    valid_7 <= valid_6;
    starved_7 <= starved_6;
    dump_7 <= dump_6;
  end

  // code wipe as invert plus carry
  reg [6:0] term_8 [0:5];
  reg [5:0] carry_8;
  reg       add_8;
  reg       starve_8;
  reg       dump_8;

  always @(posedge clk) begin
    term_8[0] <= baseband_i_7 ^ {7{chip_early_7}};
    term_8[1] <= baseband_q_7 ^ {7{chip_early_7}};
    term_8[2] <= baseband_i_7 ^ {7{chip_prompt_7}};
    term_8[3] <= baseband_q_7 ^ {7{chip_prompt_7}};
    term_8[4] <= baseband_i_7 ^ {7{chip_late_7}};
    term_8[5] <= baseband_q_7 ^ {7{chip_late_7}};
    carry_8 <= {chip_late_7, chip_late_7, chip_prompt_7, chip_prompt_7, chip_early_7, chip_early_7};
    add_8 <= valid_7 & active & ~starved_7;
    starve_8 <= valid_7 & active & starved_7;
    dump_8 <= dump_7 & active;
  end

  // saturating accumulators, upper bits chosen from three precomputed values
  function [21:0] accumulate;
    input [20:0] total;
    input [6:0]  term;
    input        carry;
    reg   [7:0]  low;
    reg   [13:0] high;
    reg   [13:0] high_up;
    reg   [13:0] high_down;
    reg          over;
    reg          under;
    begin
      low = {1'b0, total[6:0]} + {1'b0, term} + {7'd0, carry};
      high = total[20:7];
      high_up = high + 14'd1;
      high_down = high - 14'd1;
      over = ~term[6] & low[7] & (high == 14'h1FFF);
      under = term[6] & ~low[7] & (high == 14'h2000);
      if (over)
        accumulate = {1'b1, 1'b0, {20{1'b1}}};
      else if (under)
        accumulate = {1'b1, 1'b1, {20{1'b0}}};
      else if (~term[6] & low[7])
        accumulate = {1'b0, high_up, low[6:0]};
      else if (term[6] & ~low[7])
        accumulate = {1'b0, high_down, low[6:0]};
      else
        accumulate = {1'b0, high, low[6:0]};
    end
  endfunction

  reg  [20:0] accumulator [0:5];
  wire [20:0] sum [0:5];
  wire [5:0]  clipped;

  genvar slot;

  generate
    for (slot = 0; slot < 6; slot = slot + 1) begin : g_accumulate
      wire [21:0] result = accumulate(accumulator[slot], term_8[slot], carry_8[slot]);

      assign sum[slot] = add_8 ? result[20:0] : accumulator[slot];
      assign clipped[slot] = add_8 & result[21];
    end
  endgenerate

  reg  starved_flag;
  reg  saturated_flag;
  reg  pending_start;
  reg  pending_stop;

  wire dump_now_starved = starved_flag | starve_8;
  wire dump_now_saturated = saturated_flag | (|clipped);
  wire dump_take = dump_8 & ~pending_start & ~pending_stop;
  wire dump_write = dump_take & (~dump_full | dump_clear);

  assign dump_lost = dump_take & dump_full & ~dump_clear;
  assign dump_starved = dump_write & dump_now_starved;

  integer index;

  always @(posedge clk) begin
    if (load_acc_low) begin
      accumulator[0] <= acc_rdata[20:0];
      accumulator[1] <= acc_rdata[41:21];
      accumulator[2] <= acc_rdata[62:42];
    end else if (load_acc_high) begin
      accumulator[3] <= acc_rdata[20:0];
      accumulator[4] <= acc_rdata[41:21];
      accumulator[5] <= acc_rdata[62:42];
    end else begin
      for (index = 0; index < 6; index = index + 1)
        accumulator[index] <= dump_8 ? 21'd0 : sum[index];
    end
  end

  // while a word waits for its window, its starved bit marks a load since the
  // start, and only such later loads request a missing half again. at the first
  // load the start's own requests may still be queued, and a repeat served after
  // both of them would put the code server a half ahead of the window.
  always @(posedge clk) begin
    if (load_state) begin
      starved_flag <= state_rdata[255] ? ~(state_rdata[190] & state_rdata[189]) | state_rdata[188] : state_rdata[187];
      saturated_flag <= state_rdata[188] & ~state_rdata[255];
    end else if (dump_8) begin
      starved_flag <= 1'b0;
      saturated_flag <= 1'b0;
    end else begin
      starved_flag <= dump_now_starved;
      saturated_flag <= dump_now_saturated;
    end
  end

  // dump register
  wire dump_clock;

  clock_gate u_dump_gate (
    .clk        (clk),
    .enable     (dump_write),
    .test_enable(scan_en),
    .gated_clk  (dump_clock)
  );

  reg [183:0] dump_register;

  always @(posedge dump_clock) begin
    dump_register <= {channel, generation, dump_now_starved, dump_now_saturated, epoch_count, end_index, sum[5], sum[4], sum[3], sum[2], sum[1], sum[0]};
  end

  always @(posedge clk) begin
    if (!rst_n)
      dump_full <= 1'b0;
    else if (dump_write)
      dump_full <= 1'b1;
    else if (dump_clear)
      dump_full <= 1'b0;
  end

  assign dump_fields = dump_register;

  // pending commands for this channel
  wire start_clock;

  clock_gate u_start_gate (
    .clk        (clk),
    .enable     (start_write),
    .test_enable(scan_en),
    .gated_clk  (start_clock)
  );

  reg [175:0] pending_fields;
  reg [1:0]   pending_generation;
  reg [8:0]   pending_late_half;
  reg [8:0]   pending_next_half;
  reg         pending_behind;

  always @(posedge start_clock) begin
    pending_fields <= start_fields;
    pending_generation <= command_generation;
    pending_late_half <= start_late_half;
    pending_next_half <= start_next_half;
    pending_behind <= start_behind;
  end

  wire [1:0] generation_now = pending_start ? pending_generation : generation;

  reg  [1:0]  pending_refill;
  reg  [8:0]  pending_half_even;
  reg  [8:0]  pending_half_odd;
  reg  [31:0] pending_chips_even;
  reg  [31:0] pending_chips_odd;

  wire       refill_parity = refill_half[0];
  wire [8:0] pending_half_same = refill_parity ? pending_half_odd : pending_half_even;
  wire       refill_match = (command_generation == generation_now) & refill_current;
  wire       refill_expected;
  wire       refill_repeat = pending_refill[refill_parity] & (pending_half_same == refill_half) & refill_expected;
  wire       refill_replace = pending_refill[refill_parity] & ~refill_repeat;
  wire       refill_keep = refill_write & refill_match & ~refill_repeat;

  assign refill_dropped = refill_write & (~refill_match | refill_replace);

  wire even_clock;
  wire odd_clock;

  clock_gate u_even_gate (
    .clk        (clk),
    .enable     (refill_keep & ~refill_parity),
    .test_enable(scan_en),
    .gated_clk  (even_clock)
  );

  clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (refill_keep & refill_parity),
    .test_enable(scan_en),
    .gated_clk  (odd_clock)
  );

  always @(posedge even_clock) begin
    pending_half_even <= refill_half;
    pending_chips_even <= refill_chips;
  end

  always @(posedge odd_clock) begin
    pending_half_odd <= refill_half;
    pending_chips_odd <= refill_chips;
  end

  // a held refill that the window now expects goes straight into the empty slot
  wire promote_allowed = tracking & ~pending_start & ~crossing & ~crossing_before & ~refill_write;
  wire expected_now_even = (pending_half_even == late_half_now) | (pending_half_even == late_next_now);
  wire expected_now_odd = (pending_half_odd == late_half_now) | (pending_half_odd == late_next_now);

  assign promote[0] = promote_allowed & pending_refill[0] & ~window_valid[0] & expected_now_even;
  assign promote[1] = promote_allowed & pending_refill[1] & ~window_valid[1] & expected_now_odd;
  assign promote_chips_even = pending_chips_even;
  assign promote_chips_odd = (pending_half_odd == last_half) ? (window_odd & tail_mask) | (pending_chips_odd & ~tail_mask) : pending_chips_odd;

  always @(posedge clk) begin
    if (!rst_n | swap_done) begin
      pending_start <= 1'b0;
      pending_stop <= 1'b0;
      pending_refill <= 2'b00;
    end else begin
      if (start_write) begin
        pending_start <= 1'b1;
        pending_stop <= 1'b0;
        pending_refill <= 2'b00;
      end else if (stop_write) begin
        pending_stop <= 1'b1;
      end else if (refill_keep) begin
        pending_refill[refill_parity] <= 1'b1;
      end
      if (promote[0])
        pending_refill[0] <= 1'b0;
      if (promote[1])
        pending_refill[1] <= 1'b0;
    end
  end

  // refills checked against the window that is stored
  wire [8:0] base_half = pending_start ? pending_late_half : late_half_now;
  wire [8:0] base_next = pending_start ? pending_next_half : late_next_now;
  wire [1:0] base_valid = pending_start ? 2'b00 : window_valid;

  wire expected_even = (pending_half_even == base_half) | (pending_half_even == base_next);
  wire expected_odd = (pending_half_odd == base_half) | (pending_half_odd == base_next);

  assign refill_expected = (refill_half == base_half) | (refill_half == base_next);

  reg [1:0] accept;

  always @(posedge clk) begin
    if (prepare) begin
      accept[0] <= pending_refill[0] & expected_even & ~base_valid[0];
      accept[1] <= pending_refill[1] & expected_odd & ~base_valid[1];
      store_drops[0] <= pending_refill[0] & ~expected_even;
      store_drops[1] <= pending_refill[1] & ~expected_odd;
    end
  end

  // merged state for the store
  wire [175:0] fields_now = {periods, spacing, code_rate, code_last, chip_index, code_high, code_low, carrier_rate, carrier_high, carrier_low};
  wire [175:0] store_fields = pending_start ? pending_fields : fields_now;
  wire [7:0]   store_count = pending_start ? 8'd0 : period_count;
  wire [1:0]   store_generation = pending_start ? pending_generation : generation;
  wire         store_enable = (pending_start | enable) & ~pending_stop;
  wire         store_starved = ~pending_start & starved_flag;
  wire         store_saturated = pending_start ? pending_behind : saturated_flag | behind;
  wire [1:0]   store_valid = base_valid | accept;
  wire [31:0]  store_window_even = accept[0] ? pending_chips_even : (pending_start ? 32'd0 : window_even);
  wire [31:0]  odd_kept = pending_start ? 32'd0 : window_odd;
  wire [31:0]  odd_refill = (~pending_start & (pending_half_odd == last_half)) ? (odd_kept & tail_mask) | (pending_chips_odd & ~tail_mask) : pending_chips_odd;
  wire [31:0]  store_window_odd = accept[1] ? odd_refill : odd_kept;

  assign store_state = {pending_start | holding, store_window_odd, store_window_even, store_valid, store_saturated, store_starved, store_enable, store_generation, store_count, store_fields};
  assign store_acc_low = pending_start ? 64'd0 : {1'b0, accumulator[2], accumulator[1], accumulator[0]};
  assign store_acc_high = pending_start ? 64'd0 : {1'b0, accumulator[5], accumulator[4], accumulator[3]};

endmodule
