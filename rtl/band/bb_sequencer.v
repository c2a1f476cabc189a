module bb_sequencer #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  batch_ready,
  output reg                   batch_taken,
  output reg                   ring_read,
  output reg  [7:0]            ring_address,
  output reg                   sample_take,
  output reg  [1:0]            sample_pick,

  output reg                   advance_low,
  output reg                   advance_high,
  output reg                   advance_index,
  output reg                   sample_valid,
  output reg                   phase_valid,
  output reg                   first_sample,
  output reg  [31:0]           end_index,
  output reg                   prepare,
  output reg                   swap_done,
  output reg  [LANES-1:0]      load_state,
  output reg  [LANES-1:0]      load_acc_low,
  output reg  [LANES-1:0]      load_acc_high,
  output wire [LANES*6-1:0]    load_channel,
  output wire [255:0]          state_rdata,
  output wire [63:0]           acc_rdata,
  input  wire [LANES*256-1:0]  store_state,
  input  wire [LANES*64-1:0]   store_acc_low,
  input  wire [LANES*64-1:0]   store_acc_high,
  input  wire [LANES*2-1:0]    store_drops,
  input  wire [LANES-1:0]      lane_resident,
  input  wire [LANES*6-1:0]    lane_channel,

  output wire [LANES-1:0]      refill_write,
  output wire [LANES-1:0]      start_write,
  output wire [LANES-1:0]      stop_write,
  output wire [175:0]          start_fields,
  output wire [8:0]            start_late_half,
  output wire [8:0]            start_next_half,
  output reg                   start_behind,
  output reg                   refill_current,
  output reg  [2:0]            load_tag,
  input  wire [LANES-1:0]      refill_dropped,
  input  wire [LANES-1:0]      dump_lost,
  input  wire [LANES-1:0]      dump_starved,

  input  wire                  command_valid,
  input  wire [3:0]            command_type,
  input  wire [5:0]            command_channel,
  input  wire [1:0]            command_generation,
  input  wire [45:0]           command_low,
  input  wire [191:0]          command_payload,
  output wire                  command_taken,

  output reg  [1:0]            request_valid,
  output wire [39:0]           request_data,
  input  wire [1:0]            request_clear,

  output wire                  sweeping,
  output reg  [63:0]           channels_enabled,
  output reg  [15:0]           refills_dropped,
  output reg  [15:0]           dumps_lost,
  output reg  [15:0]           starved_dumps
);

  localparam SWEEP = 2'd0;
  localparam RUN = 2'd1;
  localparam WAIT = 2'd2;

  localparam START = 4'h8;
  localparam STOP = 4'h9;
  localparam REFILL = 4'hC;

  // slot timing
  reg [1:0]  mode;
  reg [7:0]  cycle;
  reg [3:0]  slot;
  reg [5:0]  sweep_address;
  reg [24:0] batch;
  reg [24:0] next_batch;

  wire sweep_done = (mode == SWEEP) & (sweep_address == 6'd63);
  wire slot_end = (mode == RUN) & (cycle == 8'd159);
  wire batch_end = slot_end & (slot == 4'd15);
  wire batch_start = ((mode == WAIT) | batch_end) & batch_ready;

  reg [1:0] mode_next;
  reg [7:0] cycle_next;

  always @(*) begin
    mode_next = mode;
    cycle_next = cycle;
    case (mode)
      SWEEP: begin
        if (sweep_done) begin
          mode_next = RUN;
          cycle_next = 8'd128;
        end
      end
      RUN: begin
        if (slot_end) begin
          cycle_next = 8'd0;
          if (batch_end & ~batch_ready)
            mode_next = WAIT;
        end else begin
          cycle_next = cycle + 8'd1;
        end
      end
      default: begin
        if (batch_ready)
          mode_next = RUN;
      end
    endcase
  end

  wire        run_next = mode_next == RUN;
  wire [24:0] batch_next = batch_start ? next_batch : batch;

  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= SWEEP;
      cycle <= 8'd0;
      slot <= 4'd15;
      sweep_address <= 6'd0;
      batch <= 25'd0;
      next_batch <= 25'd0;
      batch_taken <= 1'b0;
    end else begin
      mode <= mode_next;
      cycle <= cycle_next;
      if (mode == SWEEP)
        sweep_address <= sweep_address + 6'd1;
      if (slot_end)
        slot <= slot + 4'd1;
      if (batch_start) begin
        batch <= next_batch;
        next_batch <= next_batch + 25'd1;
      end
      batch_taken <= batch_start;
    end
  end

  assign sweeping = mode == SWEEP;

  // ring reads and sample pick
  always @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= 1'b0;
      sample_take <= 1'b0;
    end else begin
      ring_read <= run_next & (cycle_next <= 8'd124) & (cycle_next[1:0] == 2'd0);
      sample_take <= run_next & (cycle_next >= 8'd3) & (cycle_next <= 8'd130);
    end
    ring_address <= {batch_next[2:0], cycle_next[6:2]};
    sample_pick <= cycle_next[1:0] + 2'd1;
  end

  // lane pipeline controls
  always @(posedge clk) begin
    if (!rst_n) begin
      advance_low <= 1'b0;
      advance_high <= 1'b0;
      advance_index <= 1'b0;
      sample_valid <= 1'b0;
      phase_valid <= 1'b0;
      first_sample <= 1'b0;
      prepare <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      advance_low <= run_next & (cycle_next <= 8'd127);
      advance_high <= run_next & (cycle_next >= 8'd1) & (cycle_next <= 8'd128);
      advance_index <= run_next & (cycle_next >= 8'd2) & (cycle_next <= 8'd129);
      sample_valid <= run_next & (cycle_next >= 8'd2) & (cycle_next <= 8'd129);
      phase_valid <= run_next & (cycle_next >= 8'd2) & (cycle_next <= 8'd130);
      first_sample <= run_next & (cycle_next == 8'd2);
      prepare <= run_next & (cycle_next == 8'd136);
      swap_done <= run_next & (cycle_next == 136 + 2 * LANES);
    end
    if (cycle_next == 8'd135)
      end_index <= {next_batch, 7'd0};
    else
      end_index <= {batch, cycle_next[6:0] - 7'd7};
  end

  // swap window, stores then loads
  reg [5:0] next_base;

  always @(posedge clk) begin
    if (!rst_n)
      next_base <= 6'd0;
    else if (slot_end)
      next_base <= (next_base == 15 * LANES) ? 6'd0 : next_base + LANES;
  end

  reg [LANES-1:0] store;
  reg [LANES-1:0] load_read;
  reg [LANES-1:0] acc_store_low;
  reg [LANES-1:0] acc_store_high;
  reg [LANES-1:0] acc_read_low;
  reg [LANES-1:0] acc_read_high;

  genvar lane;
  genvar channel;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_swap
      assign load_channel[6 * lane +: 6] = next_base + lane;

      always @(posedge clk) begin
        if (!rst_n) begin
          store[lane] <= 1'b0;
          load_read[lane] <= 1'b0;
          load_state[lane] <= 1'b0;
          acc_store_low[lane] <= 1'b0;
          acc_store_high[lane] <= 1'b0;
          acc_read_low[lane] <= 1'b0;
          acc_read_high[lane] <= 1'b0;
          load_acc_low[lane] <= 1'b0;
          load_acc_high[lane] <= 1'b0;
        end else begin
          store[lane] <= run_next & (cycle_next == 137 + lane) & lane_resident[lane];
          load_read[lane] <= run_next & (cycle_next == 137 + LANES + lane);
          load_state[lane] <= run_next & (cycle_next == 140 + LANES + lane);
          acc_store_low[lane] <= run_next & (cycle_next == 136 + 2 * lane) & lane_resident[lane];
          acc_store_high[lane] <= run_next & (cycle_next == 137 + 2 * lane) & lane_resident[lane];
          acc_read_low[lane] <= run_next & (cycle_next == 136 + 2 * LANES + 2 * lane);
          acc_read_high[lane] <= run_next & (cycle_next == 137 + 2 * LANES + 2 * lane);
          load_acc_low[lane] <= run_next & (cycle_next == 139 + 2 * LANES + 2 * lane);
          load_acc_high[lane] <= run_next & (cycle_next == 140 + 2 * LANES + 2 * lane);
        end
      end
    end
  endgenerate

  // command executor
  localparam IDLE = 4'd0;
  localparam REFILL_HERE = 4'd1;
  localparam STOP_HERE = 4'd2;
  localparam START_ACT = 4'd3;
  localparam START_CLEAR = 4'd4;
  localparam MODIFY_READ = 4'd5;
  localparam MODIFY_WAIT = 4'd6;
  localparam MODIFY_ARRIVE = 4'd7;
  localparam MODIFY_DATA = 4'd8;
  localparam MODIFY_WRITE = 4'd9;

  reg [3:0]       executor;
  reg [LANES-1:0] owner;

  wire [LANES-1:0] owner_now;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_owner
      assign owner_now[lane] = lane_resident[lane] & (lane_channel[6 * lane +: 6] == command_channel);
    end
  endgenerate

  wire resident_now = |owner_now;
  wire resident = |owner;

  wire is_start = command_type == START;
  wire is_stop = command_type == STOP;
  wire is_refill = command_type == REFILL;

  // channel commands wait out the swap, so that residency cannot change under
  // them and a read-modify-write ends before the first store of the slot. a
  // start also waits until the previous start's requests have left, because
  // it would replace them and the first load does not request again.
  wire window_open = (mode == WAIT) | ((mode == RUN) & (cycle <= 8'd124));
  wire begin_command = (executor == IDLE) & command_valid & window_open & ~(is_start & (|request_valid));

  // start fields with the code length taken down by one
  wire [63:0] word_0 = command_payload[63:0];
  wire [63:0] word_1 = command_payload[127:64];
  wire [63:0] word_2 = command_payload[191:128];

  wire [13:0] length_last = word_1[59:46] - 14'd1;
  wire        start_borrow = word_1[31:20] < word_2[43:32];
  wire [13:0] start_late_index = start_borrow ? ((word_1[45:32] == 14'd0) ? length_last : word_1[45:32] - 14'd1) : word_1[45:32];

  reg [13:0] start_last;
  reg [8:0]  start_half;

  // a late tap in the tail of half nh-2 starts behind, on halves nh-2 and nh-1
  always @(posedge clk) begin
    if (begin_command) begin
      start_last <= length_last;
      start_half <= start_late_index[13:5];
      start_behind <= (start_late_index[13:5] + 9'd1 == length_last[13:5]) & (start_late_index[4:0] > length_last[4:0]);
    end
  end

  assign start_fields = {word_2[51:44], word_2[43:32], word_2[31:0], start_last, word_1[45:32], word_1[31:0], word_0};
  assign start_late_half = start_half;

  assign start_next_half = (start_half == start_last[13:5]) ? 9'd0 : start_half + 9'd1;

  // read-modify-write of a channel that is not resident
  wire [11:0] stored_top = state_rdata[95:84];
  wire [11:0] stored_spacing = state_rdata[167:156];
  wire [13:0] stored_index = state_rdata[109:96];
  wire [13:0] stored_last = state_rdata[123:110];
  wire        stored_borrow = stored_top < stored_spacing;
  wire [13:0] stored_late_index = stored_borrow ? ((stored_index == 14'd0) ? stored_last : stored_index - 14'd1) : stored_index;

  // whether the late tap is in the tail of half nh-2, beside its own borrow
  wire stored_before = stored_index[13:5] + 9'd1 == stored_last[13:5];
  wire stored_in_last = stored_index[13:5] == stored_last[13:5];
  wire stored_low_zero = stored_index[4:0] == 5'd0;
  wire stored_at_tail = stored_before & (stored_index[4:0] > stored_last[4:0]);
  wire stored_tail = stored_borrow ? (stored_at_tail & (stored_index[4:0] != stored_last[4:0] + 5'd1)) | (stored_in_last & stored_low_zero & (stored_last[4:0] != 5'd31)) : stored_at_tail;
  wire stored_behind = state_rdata[255] & state_rdata[188];

  reg [8:0] modify_half;
  reg [8:0] modify_last;
  reg [4:0] modify_low;
  reg       modify_match;
  reg [1:0] modify_valid;

  always @(posedge clk) begin
    if (executor == MODIFY_DATA) begin
      modify_half <= (stored_tail & ~stored_behind) ? stored_last[13:5] : stored_late_index[13:5];
      modify_last <= stored_last[13:5];
      modify_low <= stored_last[4:0];
      modify_match <= (state_rdata[185:184] == command_generation) & refill_current;
      modify_valid <= state_rdata[190:189];
    end
  end

  // run tags, one count of starts taken for each channel
  wire [191:0] run_tags;
  wire [2:0]   command_tag = run_tags[3 * command_channel +: 3];
  wire [2:0]   command_tag_next = command_tag + 3'd1;

  generate
    for (channel = 0; channel < 64; channel = channel + 1) begin : g_run_tag
      if (channel < 16 * LANES) begin : g_kept
        reg [2:0] tag;

        always @(posedge clk) begin
          if (!rst_n)
            tag <= 3'd0;
          else if (begin_command & is_start & (command_channel == channel))
            tag <= command_tag_next;
        end

        assign run_tags[3 * channel +: 3] = tag;
      end else begin : g_absent
        assign run_tags[3 * channel +: 3] = 3'd0;
      end
    end
  endgenerate

  // a refill of an earlier run of the channel is dropped like one of another generation
  always @(posedge clk) begin
    refill_current <= command_low[43:41] == command_tag;
  end

  wire [8:0] refill_half = command_low[40:32];
  wire [31:0] refill_chips = command_low[31:0];
  wire [8:0] refill_half_minus = refill_half - 9'd1;
  wire       refill_half_zero = refill_half == 9'd0;
  wire       modify_expected = (refill_half == modify_half) | ((modify_half == modify_last) ? refill_half_zero : (~refill_half_zero & (refill_half_minus == modify_half)));
  wire       modify_accept = is_refill & modify_match & modify_expected & ~modify_valid[refill_half[0]];
  wire       modify_repeat = is_refill & modify_match & modify_expected & modify_valid[refill_half[0]];
  wire       modify_drop = is_refill & ~modify_accept & ~modify_repeat;
  wire       modify_store = (executor == MODIFY_WRITE) & (modify_accept | is_stop);

  // the last half keeps the tail of half nh-2 above its own chips
  wire [31:0] tail_mask;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_tail_mask
      assign tail_mask[bit_index] = (refill_half == modify_last) & (bit_index > modify_low);
    end
  endgenerate

  wire [31:0] odd_refill = (state_rdata[254:223] & tail_mask) | (refill_chips & ~tail_mask);

  wire [255:0] modified_word;

  assign modified_word[185:0] = state_rdata[185:0];
  assign modified_word[186] = state_rdata[186] & ~is_stop;
  assign modified_word[188:187] = state_rdata[188:187];
  assign modified_word[189] = state_rdata[189] | (modify_accept & ~refill_half[0]);
  assign modified_word[190] = state_rdata[190] | (modify_accept & refill_half[0]);
  assign modified_word[222:191] = (modify_accept & ~refill_half[0]) ? refill_chips : state_rdata[222:191];
  assign modified_word[254:223] = (modify_accept & refill_half[0]) ? odd_refill : state_rdata[254:223];
  assign modified_word[255] = state_rdata[255];

  always @(posedge clk) begin
    if (!rst_n) begin
      executor <= IDLE;
      owner <= {LANES{1'b0}};
    end else begin
      case (executor)
        IDLE: begin
          if (begin_command) begin
            owner <= owner_now;
            if (is_start)
              executor <= START_ACT;
            else if (is_stop & resident_now)
              executor <= STOP_HERE;
            else if (is_refill & resident_now)
              executor <= REFILL_HERE;
            else if (is_stop | is_refill)
              executor <= MODIFY_READ;
          end
        end
        START_ACT: executor <= resident ? IDLE : START_CLEAR;
        MODIFY_READ: executor <= MODIFY_WAIT;
        MODIFY_WAIT: executor <= MODIFY_ARRIVE;
        MODIFY_ARRIVE: executor <= MODIFY_DATA;
        MODIFY_DATA: executor <= MODIFY_WRITE;
        default: executor <= IDLE;
      endcase
    end
  end

  wire start_here = (executor == START_ACT) & resident;
  wire start_write_macro = (executor == START_ACT) & ~resident;

  assign refill_write = (executor == REFILL_HERE) ? owner : {LANES{1'b0}};
  assign stop_write = (executor == STOP_HERE) ? owner : {LANES{1'b0}};
  assign start_write = start_here ? owner : {LANES{1'b0}};

  assign command_taken = (executor == REFILL_HERE) | (executor == STOP_HERE) | (start_here) | (executor == START_CLEAR) | (executor == MODIFY_WRITE) | ((executor == IDLE) & begin_command & ~is_start & ~is_stop & ~is_refill);

  // refill requests of a start. the late half goes in entry 0, which the dump
  // link sends first when both rise together, because the code server serves
  // halves in order and drops one that arrives ahead of its turn.
  reg [19:0] request_entry [0:1];

  always @(posedge clk) begin
    if (!rst_n)
      request_valid <= 2'b00;
    else if (executor == START_ACT)
      request_valid <= 2'b11;
    else
      request_valid <= request_valid & ~request_clear;
    if (executor == START_ACT) begin
      request_entry[0] <= {command_tag, start_half, command_channel, command_generation};
      request_entry[1] <= {command_tag, start_next_half, command_channel, command_generation};
    end
  end

  assign request_data = {request_entry[1], request_entry[0]};

  // state macro port
  reg  [5:0]   state_address_next;
  reg          state_write_next;
  reg          state_read_next;
  reg  [255:0] state_wdata_next;

  integer index;

  always @(*) begin
    state_address_next = command_channel;
    state_write_next = 1'b0;
    state_read_next = 1'b0;
    state_wdata_next = {1'b1, 66'd0, start_behind, 1'b0, 1'b1, command_generation, 8'd0, start_fields};
    if (mode == SWEEP) begin
      state_address_next = sweep_address;
      state_write_next = 1'b1;
      state_wdata_next = 256'd0;
    end
    for (index = 0; index < LANES; index = index + 1) begin
      if (store[index]) begin
        state_address_next = lane_channel[6 * index +: 6];
        state_write_next = 1'b1;
        state_wdata_next = store_state[256 * index +: 256];
      end
      if (load_read[index]) begin
        state_address_next = next_base + index[5:0];
        state_read_next = 1'b1;
      end
    end
    if (start_write_macro)
      state_write_next = 1'b1;
    if (executor == MODIFY_READ)
      state_read_next = 1'b1;
    if (modify_store) begin
      state_write_next = 1'b1;
      state_wdata_next = modified_word;
    end
  end

  bb_macro_port #(
    .ADDRESS_BITS(6),
    .DATA_BITS   (256)
  ) u_state_port (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .read   (state_read_next),
    .write  (state_write_next),
    .address(state_address_next),
    .wdata  (state_wdata_next),
    .rdata  (state_rdata)
  );

  // tag of each channel that a lane loads, alongside the state read
  reg [5:0] tag_address;
  reg [2:0] tag_read;

  always @(posedge clk) begin
    tag_address <= state_address_next;
    tag_read <= run_tags[3 * tag_address +: 3];
    load_tag <= tag_read;
  end

  // accumulator macro port, words 2c and 2c+1
  reg  [6:0]  acc_address_next;
  reg         acc_write_next;
  reg         acc_read_next;
  reg  [63:0] acc_wdata_next;

  always @(*) begin
    acc_address_next = {command_channel, executor == START_CLEAR};
    acc_write_next = start_write_macro | (executor == START_CLEAR);
    acc_read_next = 1'b0;
    acc_wdata_next = 64'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      if (acc_store_low[index]) begin
        acc_address_next = {lane_channel[6 * index +: 6], 1'b0};
        acc_write_next = 1'b1;
        acc_wdata_next = store_acc_low[64 * index +: 64];
      end
      if (acc_store_high[index]) begin
        acc_address_next = {lane_channel[6 * index +: 6], 1'b1};
        acc_write_next = 1'b1;
        acc_wdata_next = store_acc_high[64 * index +: 64];
      end
      if (acc_read_low[index]) begin
        acc_address_next = {next_base + index[5:0], 1'b0};
        acc_read_next = 1'b1;
      end
      if (acc_read_high[index]) begin
        acc_address_next = {next_base + index[5:0], 1'b1};
        acc_read_next = 1'b1;
      end
    end
  end

  bb_macro_port #(
    .ADDRESS_BITS(7),
    .DATA_BITS   (64)
  ) u_accumulator_port (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .read   (acc_read_next),
    .write  (acc_write_next),
    .address(acc_address_next),
    .wdata  (acc_wdata_next),
    .rdata  (acc_rdata)
  );

  // status
  reg               modify_dropped;
  reg [LANES-1:0]   refill_dropped_seen;
  reg [LANES*2-1:0] store_dropped_seen;
  reg [LANES-1:0]   dump_lost_seen;
  reg [LANES-1:0]   dump_starved_seen;

  integer seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      modify_dropped <= 1'b0;
      refill_dropped_seen <= {LANES{1'b0}};
      store_dropped_seen <= {2*LANES{1'b0}};
      dump_lost_seen <= {LANES{1'b0}};
      dump_starved_seen <= {LANES{1'b0}};
    end else begin
      modify_dropped <= (executor == MODIFY_WRITE) & modify_drop;
      refill_dropped_seen <= refill_dropped;
      for (seen = 0; seen < LANES; seen = seen + 1) begin
        store_dropped_seen[2 * seen] <= store[seen] & store_drops[2 * seen];
        store_dropped_seen[2 * seen + 1] <= store[seen] & store_drops[2 * seen + 1];
      end
      dump_lost_seen <= dump_lost;
      dump_starved_seen <= dump_starved;
    end
  end

  // one lane at a time drops refills, so the lanes are merged before the sum
  reg       refill_drop_any;
  reg       store_drop_even;
  reg       store_drop_odd;
  reg [2:0] drop_events;
  reg [2:0] lost_events;
  reg [2:0] starved_events;

  always @(*) begin
    refill_drop_any = |refill_dropped_seen;
    store_drop_even = 1'b0;
    store_drop_odd = 1'b0;
    lost_events = 3'd0;
    starved_events = 3'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      store_drop_even = store_drop_even | store_dropped_seen[2 * index];
      store_drop_odd = store_drop_odd | store_dropped_seen[2 * index + 1];
      lost_events = lost_events + {2'd0, dump_lost_seen[index]};
      starved_events = starved_events + {2'd0, dump_starved_seen[index]};
    end
    drop_events = {2'd0, modify_dropped | refill_drop_any} + {2'd0, store_drop_even} + {2'd0, store_drop_odd};
  end

  function [15:0] saturate;
    input [15:0] count;
    input [2:0]  events;
    reg   [16:0] total;
    begin
      total = {1'b0, count} + {14'd0, events};
      saturate = total[16] ? 16'hFFFF : total[15:0];
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      refills_dropped <= 16'd0;
      dumps_lost <= 16'd0;
      starved_dumps <= 16'd0;
      channels_enabled <= 64'd0;
    end else begin
      refills_dropped <= saturate(refills_dropped, drop_events);
      dumps_lost <= saturate(dumps_lost, lost_events);
      starved_dumps <= saturate(starved_dumps, starved_events);
      if (begin_command & is_start)
        channels_enabled[command_channel] <= 1'b1;
      if (begin_command & is_stop)
        channels_enabled[command_channel] <= 1'b0;
    end
  end

endmodule
