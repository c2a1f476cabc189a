`timescale 1ns/1ps

module isfahan_bb_tb;
  import isfahan_model_pkg::*;
  import isfahan_bb_tb_pkg::*;

  localparam bit [23:0] MARKER_SAMPLE = 24'h5A5_3C3;

  // clocks
  real core_half_ns;
  real adc_half_ns;
  reg clk_core;
  reg clk_adc;
  longint cycle;

  initial begin : core_clock
    realtime edge_time;
    core_half_ns = 0.48875;
    clk_core = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_half_ns;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  // clk_adc keeps its phase to clk_core, and its half period may change between samples
  initial begin : adc_clock
    realtime edge_time;
    adc_half_ns = 9.775;
    clk_adc = 1'b0;
    edge_time = 0.3;
    forever begin
      edge_time = edge_time + adc_half_ns;
      #(edge_time - $realtime);
      clk_adc = ~clk_adc;
    end
  end

  initial cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // design under test
  reg rst_core_n;
  reg rst_adc_n;
  reg [23:0] sample_data [4];
  reg sample_valid [4];
  wire [23:0] port_data [4];
  wire port_valid [4];
  reg [63:0] driver_data;
  reg driver_valid;
  reg [63:0] manual_data;
  reg manual_valid;
  bit host_manual;
  wire [63:0] host_in_data;
  wire host_in_valid;
  wire host_in_ready;
  wire [63:0] host_out_data;
  wire host_out_valid;
  reg host_out_ready;
  wire [36:0] scan_out;

  int marker_request [4];
  int marker_done [4];

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign port_valid[b] = sample_valid[b] | (marker_request[b] != marker_done[b]);
    assign port_data[b] = (marker_request[b] != marker_done[b]) ? MARKER_SAMPLE : sample_data[b];
  end

  assign host_in_data = host_manual ? manual_data : driver_data;
  assign host_in_valid = host_manual ? manual_valid : driver_valid;

  isfahan_bb dut (
    .clk_core      (clk_core),
    .clk_adc       (clk_adc),
    .rst_core_n    (rst_core_n),
    .rst_adc_n     (rst_adc_n),
    .sample0_data  (port_data[0]),
    .sample0_valid (port_valid[0]),
    .sample1_data  (port_data[1]),
    .sample1_valid (port_valid[1]),
    .sample2_data  (port_data[2]),
    .sample2_valid (port_valid[2]),
    .sample3_data  (port_data[3]),
    .sample3_valid (port_valid[3]),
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

  // bench state
  string test_name;
  scoreboard sb;
  int lanes;
  int channels;
  int generation_counter [4][64];

  // sample sources
  typedef struct {
    int noise;
    int tone;
    int tone_step;
    int pulse_period;
    int pulse_length;
    int pulse_level;
    bit fixed;
    int fixed_i;
    int fixed_q;
    int probe_period;
    int probe_level;
  } signal_t;

  signal_t signal_shape [4];
  int unsigned noise_state [4];
  int signal_index [4];
  int tone_phase [4];
  bit stream_on [4];
  bit track [4];
  int offered [4];
  int markers_seen [4];
  longint batch_anchor [4][$];

  function automatic int clip12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int noise_term(int b);
    int sum;
    int span;
    sum = 0;
    span = 2 * signal_shape[b].noise + 1;
    if (signal_shape[b].noise == 0)
      return 0;
    for (int i = 0; i < 4; i++) begin
      noise_state[b] = noise_state[b] * 32'd1664525 + 32'd1013904223;
      sum += int'((noise_state[b] >> 8) % span) - signal_shape[b].noise;
    end
    return sum;
  endfunction

  function automatic bit [23:0] make_sample(int b);
    int i_value;
    int q_value;
    int step;
    real angle;
    signal_t s;
    s = signal_shape[b];
    signal_index[b]++;
    if (s.fixed)
      return {s.fixed_i[11:0], s.fixed_q[11:0]};
    tone_phase[b] = (tone_phase[b] + s.tone_step) & 16'hFFFF;
    angle = 6.283185307179586 * tone_phase[b] / 65536.0;
    i_value = noise_term(b) + int'(s.tone * $cos(angle));
    q_value = noise_term(b) + int'(s.tone * $sin(angle));
    if (s.pulse_period != 0 && (signal_index[b] % s.pulse_period) < s.pulse_length) begin
      i_value = (signal_index[b] & 1) ? s.pulse_level : -s.pulse_level;
      q_value = (signal_index[b] & 2) ? s.pulse_level : -s.pulse_level;
    end

    // negative I and Q at the threshold and one above, with I odd and even
    if (s.probe_period != 0 && signal_index[b] % s.probe_period == 0) begin
      step = signal_index[b] / s.probe_period;
      i_value = -(2 * (50 + step % 200) + (step / 2) % 2);
      q_value = -(s.probe_level + step % 2) - i_value;
    end
    i_value = clip12(i_value);
    q_value = clip12(q_value);
    return {i_value[11:0], q_value[11:0]};
  endfunction

  initial begin
    for (int b = 0; b < 4; b++) begin
      sample_valid[b] = 1'b0;
      sample_data[b] = 24'd0;
      marker_request[b] = 0;
      marker_done[b] = 0;
      stream_on[b] = 1'b0;
      track[b] = 1'b1;
      offered[b] = 0;
      markers_seen[b] = 0;
      signal_index[b] = 0;
      tone_phase[b] = 0;
      noise_state[b] = 32'h1234_5678 + 32'h0101_0101 * b;
    end
  end

  // Tagged samples are the same on all four ports and differ from one ADC cycle to the next, so a
  // band that takes its first sample one cycle late integrates different data.
  bit tag_on;
  bit tag_watch;
  int tag_index;
  bit [23:0] tag_offered [4][$];
  int tag_marker [4];

  initial begin
    tag_on = 1'b0;
    tag_watch = 1'b0;
    tag_index = 0;
  end

  function automatic bit [23:0] tag_sample(int index);
    bit [31:0] mixed;
    mixed = (index + 32'h3C6E_F372) * 32'h9E37_79B1;
    return mixed[31:8] ^ mixed[23:0];
  endfunction

  // a sample is taken by the port at the edge where it is presented
  always @(posedge clk_adc) begin
    for (int b = 0; b < 4; b++) begin
      if (marker_request[b] != marker_done[b]) begin
        marker_done[b] <= marker_request[b];
        markers_seen[b]++;
        if (tag_watch) begin
          tag_marker[b] = tag_offered[b].size();
          tag_offered[b].push_back(MARKER_SAMPLE);
        end
      end else if (sample_valid[b]) begin
        offered[b]++;
        if (tag_watch)
          tag_offered[b].push_back(sample_data[b]);
        else if (track[b]) begin
          sb.stream[b].push(sample_data[b]);
          if (sb.stream[b].count() % 128 == 0)
            batch_anchor[b].push_back(cycle);
        end
      end
      if (tag_on) begin
        sample_valid[b] <= 1'b1;
        sample_data[b] <= tag_sample(tag_index);
      end else if (stream_on[b]) begin
        sample_valid[b] <= 1'b1;
        sample_data[b] <= make_sample(b);
      end else
        sample_valid[b] <= 1'b0;
    end
    if (tag_on)
      tag_index++;
  end

  // host input driver
  typedef struct {
    bit [63:0] word;
    int delay;
    int kind;
    int band;
    int channel;
  } host_entry_t;

  localparam int ENTRY_PLAIN = 0;
  localparam int ENTRY_START = 1;
  localparam int ENTRY_STOP = 2;
  localparam int ENTRY_EPOCH = 3;
  localparam int ENTRY_LFSR = 4;

  host_entry_t host_queue [$];
  bit host_head_fresh;
  int host_head_wait;
  longint host_accepted;
  longint start_accept_cycle [4][64];
  longint lfsr_after_start [4][64];
  longint epoch_write_value;

  initial begin
    driver_valid = 1'b0;
    driver_data = 64'd0;
    manual_valid = 1'b0;
    manual_data = 64'd0;
    host_manual = 1'b0;
    host_head_fresh = 1'b1;
    host_head_wait = 0;
    host_accepted = 0;
  end

  always @(posedge clk_core) begin
    host_entry_t entry;
    if (!host_manual) begin
      if (driver_valid && host_in_ready === 1'b1) begin
        entry = host_queue.pop_front();
        host_accepted++;
        host_head_fresh = 1'b1;
        case (entry.kind)
          ENTRY_START: begin
            sb.start_accepted(entry.band, entry.channel);
            sb.current[entry.band][entry.channel].start_cycle = cycle;
            start_accept_cycle[entry.band][entry.channel] = cycle;
          end
          ENTRY_STOP:
            sb.stop_accepted(entry.band, entry.channel);
          ENTRY_EPOCH:
            epoch_written(int'(epoch_write_value));
          ENTRY_LFSR:
            lfsr_after_start[entry.band][entry.channel] = cycle - start_accept_cycle[entry.band][entry.channel];
          default: ;
        endcase
      end
      if (host_queue.size() > 0) begin
        if (host_head_fresh) begin
          host_head_wait = host_queue[0].delay;
          host_head_fresh = 1'b0;
        end
        if (host_head_wait > 0) begin
          host_head_wait--;
          driver_valid <= 1'b0;
        end else begin
          driver_valid <= 1'b1;
          driver_data <= host_queue[0].word;
        end
      end else begin
        driver_valid <= 1'b0;
        host_head_fresh = 1'b1;
      end
    end else
      driver_valid <= 1'b0;
  end

  bit core_in_reset;
  longint reset_assert_cycle;
  longint ready_low_until;

  // epoch bookkeeping
  int epoch_period;
  longint epoch_base_cycle;
  int epoch_base_ticks;

  function automatic int epoch_ticks(longint at_cycle);
    if (at_cycle < epoch_base_cycle)
      return epoch_base_ticks;
    return epoch_base_ticks + int'((at_cycle - epoch_base_cycle) / epoch_period);
  endfunction

  function automatic void epoch_written(int period);
    epoch_base_ticks = epoch_ticks(cycle);
    epoch_base_cycle = cycle;
    epoch_period = period;
  endfunction

  // host output monitor
  typedef struct {
    bit [63:0] head;
    bit [63:0] value;
  } response_t;

  response_t responses [$];
  bit [63:0] out_packet [$];
  bit [63:0] held_packet [$];
  int out_length;
  bit reset_due;
  int notice_words_due;
  bit notice_run;
  int notice_run_length;
  int notices_seen;
  int out_mode;
  int out_cut_words;
  bit out_dump_cut;
  int out_words;
  bit [31:0] ready_state;
  longint dump_arrival [4][64][$];
  int dump_arrival_end [4][64][$];
  int remnant_words;
  int remnant_packets;

  // dumps held until the samples that the bands took after a reset are known
  typedef struct {
    int band;
    bit [63:0] words [4];
    int epoch_low;
    int epoch_high;
  } held_dump_t;

  held_dump_t held_dumps [$];
  bit dumps_held;

  // first dumps of a channel started alike on all four bands
  int probe_channel;
  bit probe_armed;
  bit probe_seen [4];
  bit [63:0] probe_words [4][3];

  localparam int OUT_READY = 0;
  localparam int OUT_HOLD = 1;
  localparam int OUT_CUT_DUMP = 2;
  localparam int OUT_SLOW = 3;

  initial begin
    host_out_ready = 1'b0;
    dumps_held = 1'b0;
    probe_channel = 2;
    probe_armed = 1'b0;
    out_mode = OUT_READY;
    out_cut_words = 2;
    out_length = -1;
    reset_due = 1'b1;
    notice_words_due = 4;
    notice_run = 1'b0;
    notice_run_length = 0;
    notices_seen = 0;
    out_dump_cut = 1'b0;
    out_words = 0;
    ready_state = 32'h2468_ACE1;
    remnant_words = 0;
    remnant_packets = 0;
  end

  // a complete packet goes to the scoreboard, unless the bench has reset the core and the host
  // has not yet met the notice, in which case it belongs to the old stream
  function automatic void use_packet(bit [63:0] packet [$]);
    int band;
    int low;
    if (reset_due) begin
      remnant_packets++;
      return;
    end
    if (packet[0][63:60] == TYPE_DUMP) begin
      band = int'(packet[0][55:54]);
      dump_arrival[band][packet[0][53:48]].push_back(cycle);
      dump_arrival_end[band][packet[0][53:48]].push_back(int'(packet[1][31:0]));
      if (sb.allow_skips)
        low = 0;
      else
        low = epoch_ticks(cycle - 8000) - 1;
      if (probe_armed && int'(packet[0][53:48]) == probe_channel && !probe_seen[band]) begin
        probe_seen[band] = 1'b1;
        for (int i = 0; i < 3; i++)
          probe_words[band][i] = packet[i + 1];
      end
      if (dumps_held)
        held_dumps.push_back('{band, '{packet[0], packet[1], packet[2], packet[3]}, low < 0 ? 0 : low,
                               epoch_ticks(cycle) + 1});
      else
        sb.check_dump(band, packet[0], packet[1], packet[2], packet[3], low < 0 ? 0 : low, epoch_ticks(cycle) + 1);
    end else
      responses.push_back('{packet[0], packet[1]});
  endfunction

  // The host keeps its framing across core resets. A notice met as a header is a core reset, and
  // the notices right after it belong to the same reset. A packet that the reset cut short is
  // completed by notices, so a packet that ends in the notice's value waits for the next header,
  // and a notice there discards it.
  function automatic void take_word(bit [63:0] word);
    bit [3:0] kind;
    out_words++;
    if (cycle <= reset_assert_cycle + 8 && reset_due)
      remnant_words++;
    else if (notice_words_due > 0) begin
      if (word != RESET_NOTICE_WORD)
        sb.error($sformatf("host_out word %0d after the core reset is %h, not a reset notice",
                           5 - notice_words_due, word));
      notice_words_due--;
    end

    if (out_packet.size() == 0) begin
      if (word == RESET_NOTICE_WORD) begin
        if (!notice_run) begin
          if (!reset_due)
            sb.error("reset notice on host_out without a core reset");
          reset_due = 1'b0;
          notices_seen++;
          notice_run_length = 0;
          held_packet.delete();
          responses.delete();
        end
        notice_run = 1'b1;
        notice_run_length++;
        if (notice_run_length > 4)
          sb.error($sformatf("%0d reset notices in a row on host_out", notice_run_length));
        return;
      end
      notice_run = 1'b0;
      if (held_packet.size() != 0) begin
        use_packet(held_packet);
        held_packet.delete();
      end
      kind = word[63:60];
      case (kind)
        TYPE_DUMP:
          out_length = 3;
        TYPE_BAND_READ_RESP, TYPE_TOP_READ_RESP:
          out_length = 1;
        default: begin
          sb.error($sformatf("unexpected host_out header %h", word));
          return;
        end
      endcase
      if (int'(word[59:56]) != out_length)
        sb.error($sformatf("host_out header %h has length %0d", word, word[59:56]));
      out_packet.push_back(word);
      return;
    end
    out_packet.push_back(word);
    if (out_packet.size() == out_length + 1) begin
      if (word == RESET_NOTICE_WORD)
        held_packet = out_packet;
      else
        use_packet(out_packet);
      out_packet.delete();
    end
  endfunction

  // the host takes nothing from host_out before the first release of the
  // core reset at power-up, when the outputs still hold whatever state the
  // registers came up in
  bit host_started;

  initial
    host_started = 1'b0;

  always @(posedge clk_core) begin
    bit taken;
    taken = host_started && host_out_valid === 1'b1 && host_out_ready === 1'b1;
    if (host_started && !reset_due && out_packet.size() != 0 && host_out_valid !== 1'b1)
      sb.error($sformatf("host_out_valid low after %0d words of the packet with header %h", out_packet.size(),
                         out_packet[0]));
    if (taken)
      take_word(host_out_data);
    case (out_mode)
      OUT_READY:
        host_out_ready <= host_started;
      OUT_HOLD:
        host_out_ready <= 1'b0;
      // ready in one cycle of four, from a generator of its own so that the
      // run's other random choices do not move
      OUT_SLOW: begin
        ready_state = ready_state * 32'd1664525 + 32'd1013904223;
        host_out_ready <= ready_state[31:30] == 2'b00;
      end
      default: begin
        // take the first words of a dump, then hold
        if (taken && out_packet.size() == out_cut_words && out_packet[0][63:60] == TYPE_DUMP)
          out_dump_cut = 1'b1;
        host_out_ready <= !out_dump_cut;
      end
    endcase
  end

  // no transfer while the logic behind a port is in reset

  initial begin
    core_in_reset = 1'b1;
    reset_assert_cycle = 0;
    ready_low_until = 0;
  end

  always @(posedge clk_core) begin
    if (core_in_reset && cycle > reset_assert_cycle + 8) begin
      if (host_out_valid !== 1'b0)
        sb.error($sformatf("host_out_valid is %b during the core reset", host_out_valid));
      if (host_in_ready !== 1'b0)
        sb.error($sformatf("host_in_ready is %b during the core reset", host_in_ready));
    end
    if (!core_in_reset && cycle < ready_low_until && host_in_ready !== 1'b0)
      sb.error("host_in_ready rose before the bands' reset sweep can have ended");
  end

  // helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic host_push(bit [63:0] word, int delay = 0, int kind = ENTRY_PLAIN, int band = 0,
                           int channel = 0);
    host_queue.push_back('{word, delay, kind, band, channel});
  endtask

  task automatic host_idle();
    int guard;
    guard = 0;
    while (host_queue.size() != 0) begin
      @(posedge clk_core);
      guard++;
      if (guard == 200000) begin
        sb.error("host_in does not accept words");
        finish_run();
      end
    end
  endtask

  task automatic wait_response(int kind, int band, int address, output bit [63:0] value);
    response_t r;
    int guard;
    guard = 0;
    while (responses.size() == 0) begin
      @(posedge clk_core);
      guard++;
      if (guard == 60000) begin
        sb.error($sformatf("no read response for address %h", address));
        finish_run();
      end
    end
    r = responses.pop_front();
    if (r.head[63:60] != kind[3:0] || int'(r.head[7:0]) != address ||
        (kind == TYPE_BAND_READ_RESP && int'(r.head[55:54]) != band))
      sb.error($sformatf("read response %h for kind %0d band %0d address %h", r.head, kind, band, address));
    value = r.value;
  endtask

  task automatic top_write(int address, bit [63:0] value);
    host_push(header(TYPE_TOP_WRITE, 1, 0, 0, 0, 46'(address)));
    if (address == REG_EPOCH_PERIOD) begin
      epoch_write_value = value;
      host_push(value, 0, ENTRY_EPOCH);
    end else
      host_push(value);
  endtask

  task automatic top_read(int address, output bit [63:0] value);
    host_push(header(TYPE_TOP_READ, 0, 0, 0, 0, 46'(address)));
    wait_response(TYPE_TOP_READ_RESP, 0, address, value);
  endtask

  task automatic band_write(int band, int address, bit [63:0] value);
    host_push(header(TYPE_BAND_WRITE, 1, band, 0, 0, 46'(address)));
    host_push(value);
  endtask

  task automatic band_read(int band, int address, output bit [63:0] value);
    host_push(header(TYPE_BAND_READ, 0, band, 0, 0, 46'(address)));
    wait_response(TYPE_BAND_READ_RESP, band, address, value);
  endtask

  task automatic expect_top(int address, bit [63:0] expected, string name);
    bit [63:0] value;
    top_read(address, value);
    if (value != expected)
      sb.error($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic expect_band(int band, int address, bit [63:0] expected, string name);
    bit [63:0] value;
    band_read(band, address, value);
    if (value != expected)
      sb.error($sformatf("band %0d %s reads %h, expected %h", band, name, value, expected));
  endtask

  task automatic write_profile(int index, profile_t p);
    top_write(REG_PROFILE + 2 * index, profile_a_word(p));
    top_write(REG_PROFILE + 2 * index + 1, profile_b_word(p));
    sb.server.set_profile(index, p);
  endtask

  task automatic write_code(bit chips[], int base_row);
    bit [127:0] rows [$];
    int index [$];
    memory_rows(chips, base_row, rows, index);
    foreach (rows[i]) begin
      host_push(header(TYPE_CODE_WRITE, 2, 0, 0, 0, 46'(index[i])));
      host_push(rows[i][63:0]);
      host_push(rows[i][127:64]);
      sb.server.memory[index[i]] = rows[i];
    end
  endtask

  // band registers that shape the sample stream; write only with the stream stopped
  task automatic set_band_config(int band, band_config_t c);
    band_write(band, BREG_BLANK_THRESHOLD, c.threshold);
    band_write(band, BREG_BLANK_HOLD, c.hold);
    band_write(band, BREG_FILTER_CTRL, c.filter_ctrl);
    band_write(band, BREG_REQUANT_SHIFT, c.requant_shift);
    sb.stream[band].configure(c);
  endtask

  function automatic band_config_t make_config(int threshold, int hold, int filter_ctrl, int shift);
    band_config_t c;
    c.threshold = threshold;
    c.hold = hold;
    c.filter_ctrl = filter_ctrl;
    c.requant_shift = shift;
    return c;
  endfunction

  // channel programming
  typedef struct {
    int profile;
    int init;
    int start_half;
    int chip;
    int fraction;
    int carrier_phase;
    int carrier_rate;
    int code_rate;
    int spacing;
    int periods;
  } setup_t;

  localparam int RATE_0_20 = 32'h3333_3333;
  localparam int RATE_0_23 = 32'h3AE1_47AE;
  // a 64-chip code period of 384 samples, three batches
  localparam int RATE_SIXTH = 32'h2AAA_AAAB;
  // 52 periods of a 128-chip code from chip 1 end after 32,801 samples
  localparam int RATE_SATURATE = 32'h33F1_03BF;

  function automatic setup_t random_setup(int profile, int init, int periods);
    setup_t s;
    profile_t p;
    int halves;
    p = sb.server.profile(profile);
    halves = (p.length + 31) / 32;
    s.profile = profile;
    s.init = init;
    s.start_half = $urandom % halves;
    s.chip = 32 * s.start_half + 1 + ($urandom % 29);
    if (s.chip >= p.length - 1)
      s.chip = 32 * s.start_half + 1;
    s.fraction = $urandom;
    s.carrier_phase = $urandom;
    s.carrier_rate = $urandom;
    s.code_rate = RATE_0_20 + ($urandom % (RATE_0_23 - RATE_0_20 + 1));
    s.spacing = 256 + ($urandom % 1793);
    s.periods = periods;
    return s;
  endfunction

  function automatic int random_state(int width);
    int state;
    state = 0;
    while (state == 0)
      state = $urandom & ((1 << width) - 1);
    return state;
  endfunction

  // starts are paced so that their refill requests and the running channels' fit the code server
  int start_spacing;

  // A held start's CHAN_START waits in held_starts, behind its LFSR_WRITE, until release_starts.
  typedef struct {
    int band;
    int channel;
    bit [63:0] words [4];
  } held_start_t;
  held_start_t held_starts [$];

  task automatic queue_start(int band, int channel, setup_t s, int delay = -1, bit hold = 0);
    profile_t p;
    int generation;
    bit [63:0] word;
    bit [63:0] words [3];
    bit chips [];
    channel_run run;
    p = sb.server.profile(s.profile);
    generation = (generation_counter[band][channel] + 1) & 3;
    generation_counter[band][channel] = generation;
    if (p.kind == KIND_MEMORY)
      word = lfsr_word_memory(generation, s.profile, s.init);
    else
      word = lfsr_word_at_half(p, s.profile, generation, s.init, s.start_half);
    sb.server.code_chips(word, s.start_half, p.length, chips);
    words[0] = chan_word0(s.carrier_phase, s.carrier_rate);
    words[1] = chan_word1(s.fraction, s.chip, p.length);
    words[2] = chan_word2(s.code_rate, s.spacing, s.periods);
    run = new(band, channel, generation, s.profile, words[0], words[1], words[2], chips);
    run.lfsr_word = word;
    sb.queue_start(run);
    if (delay < 0)
      delay = start_spacing > 6 ? start_spacing - 6 : 0;
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(band * 64 + channel)), delay, ENTRY_LFSR, band, channel);
    host_push(word);
    if (hold) begin
      held_starts.push_back('{band, channel, '{header(TYPE_CHAN_START, 3, band, channel, generation), words[0],
                                               words[1], words[2]}});
      return;
    end
    host_push(header(TYPE_CHAN_START, 3, band, channel, generation), 0, ENTRY_START, band, channel);
    host_push(words[0]);
    host_push(words[1]);
    host_push(words[2]);
  endtask

  task automatic release_starts();
    held_start_t h;
    while (held_starts.size() != 0) begin
      h = held_starts.pop_front();
      host_push(h.words[0], 0, ENTRY_START, h.band, h.channel);
      for (int i = 1; i < 4; i++)
        host_push(h.words[i]);
    end
  endtask

  task automatic queue_stop(int band, int channel);
    host_push(header(TYPE_CHAN_STOP, 0, band, channel), 0, ENTRY_STOP, band, channel);
  endtask

  // a start that the band must ignore, so the scoreboard expects no dump from it
  task automatic absent_start(int band, int channel);
    setup_t s;
    profile_t p;
    s = short_setup(band, channel);
    p = sb.server.profile(s.profile);
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(band * 64 + channel)));
    if (p.kind == KIND_MEMORY)
      host_push(lfsr_word_memory(1, s.profile, s.init));
    else
      host_push(lfsr_word_at_half(p, s.profile, 1, s.init, s.start_half));
    host_push(header(TYPE_CHAN_START, 3, band, channel, 1));
    host_push(chan_word0(s.carrier_phase, s.carrier_rate));
    host_push(chan_word1(s.fraction, s.chip, p.length));
    host_push(chan_word2(s.code_rate, s.spacing, s.periods));
  endtask

  // sample stream control
  task automatic start_streams();
    for (int b = 0; b < 4; b++)
      stream_on[b] = 1'b1;
  endtask

  task automatic stop_streams();
    for (int b = 0; b < 4; b++)
      stream_on[b] = 1'b0;
    repeat (16) @(posedge clk_adc);
  endtask

  task automatic run_samples(int count);
    int target;
    target = sb.stream[0].count() + count;
    for (int b = 1; b < 4; b++)
      if (sb.stream[b].count() + count > target)
        target = sb.stream[b].count() + count;
    while (1) begin
      bit done;
      @(posedge clk_adc);
      done = 1'b1;
      for (int b = 0; b < 4; b++)
        if (stream_on[b] && sb.stream[b].count() < target)
          done = 1'b0;
      if (done)
        break;
    end
  endtask

  // resets
  task automatic core_reset_assert();
    #0.21;
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_cycle = cycle;
    reset_due = 1'b1;
    notice_words_due = 4;
    sb.core_reset();
    for (int b = 0; b < 4; b++)
      batch_anchor[b].delete();
  endtask

  // tagged samples from a few clk_adc edges after a reset is asserted, so that none is taken before it
  task automatic tag_begin(int edges);
    for (int b = 0; b < 4; b++) begin
      tag_offered[b].delete();
      tag_marker[b] = -1;
    end
    tag_watch = 1'b1;
    dumps_held = 1'b1;
    fork
      begin
        repeat (edges) @(posedge clk_adc);
        tag_on = 1'b1;
      end
    join_none
  endtask

  // A band's sample count gives how many of the offered samples it took, and so which one was its
  // first. Every band must first take the same one, and none may take the sample offered at the
  // first edge after the reset ends. The samples taken join the scoreboard's streams, and the dumps
  // held meanwhile are checked against them.
  task automatic tag_finish(string what, int count_before [4]);
    bit [63:0] count;
    int taken;
    int first [4];
    held_dump_t held;
    tag_on = 1'b0;
    repeat (16) @(posedge clk_adc);
    tag_watch = 1'b0;
    for (int b = 0; b < 4; b++) begin
      band_read(b, BREG_SAMPLE_COUNT, count);
      taken = int'(count) - count_before[b];
      first[b] = tag_offered[b].size() - taken;
      if (taken < 8 || first[b] < 0) begin
        sb.error($sformatf("band %0d took %0d of the %0d samples offered after the %s", b, taken,
                           tag_offered[b].size(), what));
        if (first[b] < 0)
          first[b] = 0;
      end else if (first[b] <= tag_marker[b])
        sb.error($sformatf("band %0d took the sample offered at the first ADC edge at the end of the %s", b, what));
      for (int i = first[b]; i < tag_offered[b].size(); i++)
        sb.stream[b].push(tag_offered[b][i]);
    end
    for (int b = 1; b < 4; b++)
      if (first[b] != first[0])
        sb.error($sformatf("after the %s band %0d first took ADC sample %0d and band 0 sample %0d", what, b,
                           first[b], first[0]));
    $display("bench: after the %s the bands first took ADC samples %0d %0d %0d %0d of %0d", what, first[0],
             first[1], first[2], first[3], tag_offered[0].size());
    dumps_held = 1'b0;
    while (held_dumps.size() > 0) begin
      held = held_dumps.pop_front();
      sb.check_dump(held.band, held.words[0], held.words[1], held.words[2], held.words[3], held.epoch_low,
                    held.epoch_high);
    end
  endtask

  // the same channel on all four bands, over the first samples after the reset
  task automatic probe_start();
    setup_t s;
    s = aligned_setup(0, probe_channel, 256);
    for (int b = 0; b < 4; b++) begin
      probe_seen[b] = 1'b0;
      queue_start(b, probe_channel, s);
    end
    probe_armed = 1'b1;
  endtask

  // bands whose first samples after the reset were not the same integrate different data
  task automatic probe_finish(string what);
    int guard;
    guard = 0;
    while (!(probe_seen[0] && probe_seen[1] && probe_seen[2] && probe_seen[3]) && guard < 30000) begin
      @(posedge clk_core);
      guard++;
    end
    probe_armed = 1'b0;
    for (int b = 0; b < 4; b++)
      if (!probe_seen[b])
        sb.error($sformatf("band %0d sent no dump of the channel started after the %s", b, what));
    for (int b = 1; b < 4; b++)
      if (probe_seen[b] && probe_seen[0] && probe_words[b] != probe_words[0])
        sb.error($sformatf("after the %s the first dumps of band %0d and band 0 differ: %h %h %h and %h %h %h",
                           what, b, probe_words[b][0], probe_words[b][1], probe_words[b][2], probe_words[0][0],
                           probe_words[0][1], probe_words[0][2]));
    $display("bench: after the %s channel %0d of each band first dumped at sample %0d %0d %0d %0d", what,
             probe_channel, probe_words[0][0][31:0], probe_words[1][0][31:0], probe_words[2][0][31:0],
             probe_words[3][0][31:0]);
  endtask

  // the first clk_core and clk_adc edges after the release see a transfer offered
  task automatic core_reset_release(bit [63:0] first_word);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    host_started = 1'b1;
    ready_low_until = cycle + 64;
    epoch_period = EPOCH_PERIOD_RESET;
    epoch_base_cycle = cycle;
    epoch_base_ticks = 0;
    host_manual = 1'b1;
    manual_data = first_word;
    manual_valid = 1'b1;
    for (int b = 0; b < 4; b++)
      marker_request[b]++;
  endtask

  // holds the manual words on host_in until each is taken
  task automatic manual_send(bit [63:0] words [$], output longint first_accept);
    int guard;
    first_accept = -1;
    foreach (words[i]) begin
      manual_data = words[i];
      manual_valid = 1'b1;
      guard = 0;
      while (1) begin
        @(posedge clk_core);
        if (host_in_ready === 1'b1) begin
          if (first_accept < 0)
            first_accept = cycle;
          break;
        end
        guard++;
        if (guard == 20000) begin
          sb.error("host_in_ready stays low after the reset");
          finish_run();
        end
      end
      #0.1;
    end
    manual_valid = 1'b0;
    host_manual = 1'b0;
  endtask

  task automatic expect_notice_arrival();
    int guard;
    guard = 0;
    while (reset_due) begin
      @(posedge clk_core);
      guard++;
      if (guard == 20000) begin
        sb.error("no reset notice on host_out");
        return;
      end
    end
  endtask

  task automatic bring_up();
    bit [63:0] id;
    bit [63:0] words [$];
    longint first;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_cycle = 0;
    out_mode = OUT_READY;
    repeat (4) @(posedge clk_adc);
    #1.3;
    rst_adc_n = 1'b1;
    repeat (3) @(posedge clk_adc);
    @(posedge clk_core);
    #0.2;
    core_reset_release(RESYNC_WORD);
    for (int b = 0; b < 4; b++)
      marker_request[b]--;
    words.push_back(RESYNC_WORD);
    manual_send(words, first);
    expect_notice_arrival();
    top_read(REG_ID, id);
    lanes = int'(id[7:0]);
    channels = 16 * lanes > 64 ? 64 : 16 * lanes;
    if ((id & ~64'hFF) != ID_UPPER || lanes < 3 || lanes > 6)
      sb.error($sformatf("ID reads %h", id));
    $display("bench: LANES %0d, %0d channels a band", lanes, channels);
  endtask

  // a register read after writes makes sure they have landed
  task automatic settle();
    bit [63:0] value;
    host_idle();
    top_read(REG_ID, value);
  endtask

  task automatic finish_run();
    $display("bench: %0d dumps checked (%0d saturated), %0d skipped, %0d starved, %0d host_out words",
             sb.dumps_checked, sb.saturated_dumps, sb.dumps_skipped, sb.starved_seen, out_words);
    if (sb.verbose)
      sb.summary();
    if (remnant_words != 0)
      $display("bench: %0d host_out words taken while a core reset was reaching the merger", remnant_words);
    if (remnant_packets != 0)
      $display("bench: %0d host_out packets completed between a core reset and its notice", remnant_packets);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", sb.errors);
    $finish;
  endtask

  // samples a dump of a running channel takes
  function automatic int dump_samples(channel_run run);
    return int'(((longint'(run.model.code_length) * run.model.periods) << 32) / run.model.code_rate);
  endfunction

  // a channel with a dump due from the complete batches
  function automatic bit dump_due(channel_run run);
    if (run == null)
      return 0;
    if (!run.begun || run.lost || run.stop_count >= 0)
      return 0;
    return run.model.next_end() <= (sb.stream[run.band].count() / 128) * 128;
  endfunction

  // The last complete batch is processed within a batch time of the stop. The wait ends once no
  // tracked channel has a dump due, and a slot later, so that a late dump still meets the checks.
  task automatic drain_dumps();
    bit due;
    for (int waited = 0; waited < 6000; waited += 100) begin
      due = 1'b0;
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 64; c++)
          due |= dump_due(sb.current[b][c]);
      if (!due)
        break;
      wait_cycles(100);
    end
    wait_cycles(160);
  endtask

  // every complete batch is processed once the streams stop, so no dump may be missing
  function automatic int missing_dumps(channel_run run);
    dump_t d;
    int limit;
    if (run == null)
      return 0;
    if (!run.begun || run.lost || run.stop_count >= 0)
      return 0;
    limit = (sb.stream[run.band].count() / 128) * 128;
    if (run.model.next_dump(sb.stream[run.band], limit, d)) begin
      sb.error($sformatf("band %0d channel %0d: dump ending at %0d never arrived", run.band, run.channel,
                         d.end_index));
      return 1;
    end
    return 0;
  endfunction

  task automatic final_checks(bit check_dropped = 1'b1, int decoder_errors = 0);
    bit [63:0] value;
    bit [63:0] served;
    bit [63:0] dropped;
    stop_streams();
    drain_dumps();
    top_read(REG_CODE_SERVED, served);
    top_read(REG_CODE_DROPPED, dropped);
    $display("bench: %0d refills served, %0d requests dropped at the code server", served, dropped);
    for (int b = 0; b < 4; b++) begin
      band_read(b, BREG_REFILLS_DROPPED, value);
      $display("bench: band %0d dropped %0d refills", b, value);
    end
    for (int b = 0; b < 4; b++) begin
      expect_band(b, BREG_SAMPLE_COUNT, sb.stream[b].count(), "SAMPLE_COUNT");
      expect_band(b, BREG_BLANKED_COUNT, sb.stream[b].blanked_to(sb.stream[b].count()), "BLANKED_COUNT");
      expect_band(b, BREG_STARVED_DUMPS, 0, "STARVED_DUMPS");
      expect_band(b, BREG_DUMPS_LOST, 0, "DUMPS_LOST");
      expect_top(REG_FIFO_DROPPED + b, 0, $sformatf("FIFO_DROPPED[%0d]", b));
    end
    if (check_dropped)
      expect_top(REG_DUMPS_DROPPED, 0, "DUMPS_DROPPED");
    expect_top(REG_DECODER_ERRORS, decoder_errors, "DECODER_ERRORS");
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 64; c++)
        void'(missing_dumps(sb.current[b][c]));
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 64; c++) begin
        channel_run run;
        run = sb.current[b][c];
        if (run != null)
          if (run.stop_count < 0 && !run.lost && run.dumps == 0 &&
              run.first_samples + 600 < sb.stream[b].count() - run.start_count)
            sb.error($sformatf("band %0d channel %0d never dumped", b, c));
      end
  endtask

  // profiles used by the short-code runs
  bit memory_chips [16][];
  int memory_rows_used [16] = '{5, 60, 130, 200, 260, 330, 400, 470, 520, 600, 700, 760, 780, 850, 930,
                                1010};

  task automatic write_short_profiles();
    profile_t p;
    p = gps_ca_profile(128);
    p.short_cycle = 100;
    write_profile(0, p);
    write_profile(1, gps_l5i_profile(64, 50));
    write_profile(2, gps_l2cm_profile(128));
    p = galileo_e5ai_profile(64);
    p.kind = KIND_SINGLE;
    write_profile(3, p);
    write_profile(4, memory_profile(128));
    write_profile(5, memory_profile(64));
    write_profile(6, galileo_e5ai_profile(64));
    p = gps_ca_profile(128);
    p.galois_a = 1;
    p.galois_b = 1;
    p.short_cycle = 77;
    write_profile(7, p);
  endtask

  task automatic write_short_memory_codes();
    for (int i = 0; i < 16; i++) begin
      memory_chips[i] = new[128];
      for (int k = 0; k < 128; k++)
        memory_chips[i][k] = $urandom % 2;
      write_code(memory_chips[i], memory_rows_used[i]);
    end
  endtask

  // a channel on one of the short profiles, at 0.20 to 0.23 chips a sample
  function automatic setup_t short_setup(int band, int channel);
    setup_t s;
    profile_t p;
    int profile;
    int init;
    profile = (channel + 3 * band) % 8;
    p = sb.server.profile(profile);
    if (p.kind == KIND_MEMORY)
      init = memory_rows_used[$urandom % 16];
    else if (p.kind == KIND_DUAL)
      init = random_state(p.width_b);
    else
      init = random_state(p.width_a);
    s = random_setup(profile, init, 1);
    return s;
  endfunction

  // a 64-chip channel with a period of three batches whose first dump ends after the given samples
  function automatic setup_t aligned_setup(int band, int channel, int samples);
    int profiles [4] = '{1, 3, 5, 6};
    setup_t s;
    profile_t p;
    longint phase;
    s.profile = profiles[(band + channel) % 4];
    p = sb.server.profile(s.profile);
    if (p.kind == KIND_MEMORY)
      s.init = memory_rows_used[$urandom % 16];
    else if (p.kind == KIND_DUAL)
      s.init = random_state(p.width_b);
    else
      s.init = random_state(p.width_a);
    phase = (longint'(p.length) << 32) - longint'(samples) * RATE_SIXTH + RATE_SIXTH / 2;
    s.chip = int'(phase >> 32);
    s.fraction = int'(phase & 32'hFFFF_FFFF);
    s.start_half = s.chip / 32;
    s.carrier_phase = $urandom;
    s.carrier_rate = $urandom;
    s.code_rate = RATE_SIXTH;
    s.spacing = 256 + ($urandom % 1793);
    s.periods = 1;
    return s;
  endfunction

  task automatic start_all_short(int count);
    start_spacing = count * 4 > 200 ? 52 : count * 4 > 100 ? 28 : 16;
    for (int c = 0; c < count; c++)
      for (int b = 0; b < 4; b++)
        queue_start(b, c, short_setup(b, c));
  endtask

  function automatic signal_t make_signal(int noise, int tone, int tone_step, int pulse_period,
                                          int pulse_length, int pulse_level);
    signal_t s;
    s.noise = noise;
    s.tone = tone;
    s.tone_step = tone_step;
    s.pulse_period = pulse_period;
    s.pulse_length = pulse_length;
    s.pulse_level = pulse_level;
    s.fixed = 1'b0;
    s.fixed_i = 0;
    s.fixed_q = 0;
    s.probe_period = 0;
    s.probe_level = 0;
    return s;
  endfunction

  task automatic realistic_bands();
    signal_shape[0] = make_signal(150, 500, 1311, 997, 2, 1900);
    signal_shape[1] = make_signal(180, 300, 9830, 0, 0, 0);
    signal_shape[2] = make_signal(120, 800, 22937, 1499, 3, 1700);
    signal_shape[3] = make_signal(200, 0, 0, 0, 0, 0);
    set_band_config(0, make_config(2500, 3, 16 + 9, 5));
    set_band_config(1, make_config(13'h1FFF, 0, 16 + 10, 5));
    set_band_config(2, make_config(2800, 5, 16 + 8, 6));
    set_band_config(3, make_config(13'h1FFF, 0, 0, 5));
  endtask

  bit aligned_reads;
  bit aligned_reads_done;
  int arrivals_before [4][64];

  // workload: every channel of every band on a 10.23 Mchip/s-class code
  task automatic test_workload();
    int window_start [4];
    int window_end [4];
    int sustained;
    int checked;
    channel_run run;
    bit ok;

    bring_up();
    top_write(REG_EPOCH_PERIOD, 10230);
    write_short_profiles();
    write_short_memory_codes();
    realistic_bands();
    settle();
    start_streams();
    run_samples(40);
    start_all_short(channels);
    host_idle();
    for (int b = 0; b < 4; b++)
      window_start[b] = sb.stream[b].count() + 384;
    run_samples(450);

    // a band packet held mid-packet for 4,000 cycles
    host_push(header(TYPE_BAND_WRITE, 1, 1, 0, 0, 46'h3F));
    host_push(64'd0, 4000);
    host_idle();
    run_samples(1000);
    for (int b = 0; b < 4; b++)
      window_end[b] = sb.stream[b].count();
    final_checks();

    sustained = 0;
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < channels; c++) begin
        run = sb.current[b][c];
        ok = 1'b0;
        if (run != null)
          ok = run.begun && !run.lost && run.mismatches == 0 && run.starved == 0 &&
             run.first_index <= window_start[b] && run.dumps >= 2 &&
             run.last_end + run.model.periods * ((longint'(run.model.code_length) << 32) / run.model.code_rate)
             + 256 >= window_end[b];
        if (ok)
          sustained++;
        else
          $display("bench: band %0d channel %0d not sustained", b, c);
      end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE sustained_channels %0d", sustained);
    if (sustained != 4 * channels)
      sb.error($sformatf("%0d of %0d channels sustained", sustained, 4 * channels));

    // Every channel restarts with the streams stopped, so all begin in the same batch. Channels of
    // even slots end on the last sample of a batch and those of odd slots on the first, so every
    // third batch each lane of each band dumps in every slot, twice within 33 cycles. A dump that
    // meets a full dump register is lost, which shows as a missing dump and in DUMPS_LOST.
    start_spacing = 28;
    for (int c = 0; c < channels; c++)
      for (int b = 0; b < 4; b++)
        queue_start(b, c, aligned_setup(b, c, (c / lanes) % 2 == 0 ? 256 : 129));
    host_idle();
    wait_cycles(1000);
    start_streams();

    // reads back to back, so that read responses meet the dumps at the merger and on the dump links
    aligned_reads = 1'b1;
    aligned_reads_done = 1'b0;
    fork
      begin
        int shifts [4] = '{5, 5, 6, 5};
        bit [63:0] value;
        for (int i = 0; aligned_reads; i++) begin
          host_push(header(TYPE_TOP_READ, 0, 0, 0, 0, 46'(REG_ID)));
          host_push(header(TYPE_BAND_READ, 0, i % 4, 0, 0, 46'(BREG_REQUANT_SHIFT)));
          wait_response(TYPE_TOP_READ_RESP, 0, REG_ID, value);
          if (value != (ID_UPPER | lanes))
            sb.error($sformatf("ID reads %h among the aligned dumps", value));
          wait_response(TYPE_BAND_READ_RESP, i % 4, BREG_REQUANT_SHIFT, value);
          if (value != shifts[i % 4])
            sb.error($sformatf("band %0d REQUANT_SHIFT reads %0d among the aligned dumps", i % 4, value));
        end
        aligned_reads_done = 1'b1;
      end
    join_none
    checked = sb.dumps_checked;
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < channels; c++)
        arrivals_before[b][c] = dump_arrival[b][c].size();
    run_samples(768);
    aligned_reads = 1'b0;
    wait (aligned_reads_done);
    final_checks();
    $display("FIGURE aligned_dumps %0d", sb.dumps_checked - checked);
    if (sb.dumps_checked - checked < 8 * channels)
      sb.error($sformatf("the aligned channels gave %0d dumps, not two each", sb.dumps_checked - checked));

    // A lane whose dump register is still full at the second dump of its pair loses that dump, so
    // every aligned channel must dump twice. The miss is reported by lane and slot.
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < channels; c++)
        if (dump_arrival[b][c].size() - arrivals_before[b][c] < 2)
          sb.error($sformatf("band %0d lane %0d slot %0d: %0d of 2 aligned dumps arrived", b, c % lanes, c / lanes,
                             dump_arrival[b][c].size() - arrivals_before[b][c]));
  endtask

  // core reset with refills outstanding, both links cut mid-packet, then a 2-cycle pulse
  task automatic test_reset_core();
    bit [63:0] words [$];
    bit [63:0] value;
    longint first;
    longint release_cycle;
    int guard;
    setup_t s;
    bit [63:0] enabled [4];

    bring_up();
    write_short_profiles();
    write_short_memory_codes();
    realistic_bands();
    settle();
    start_streams();
    run_samples(40);
    start_all_short(channels / 2);
    host_idle();
    run_samples(300);

    // restarts keep refills in flight; the host takes only the header of a dump, so that three
    // notices complete that dump and the fourth is met as a header
    out_mode = OUT_CUT_DUMP;
    out_cut_words = 1;
    out_dump_cut = 1'b0;
    for (int i = 0; i < 8; i++)
      queue_start(i % 4, 8 + i, short_setup(i % 4, 8 + i), 0);
    s = short_setup(0, 5);
    host_push(header(TYPE_CHAN_START, 3, 0, 5, 1));
    host_push(chan_word0(s.carrier_phase, s.carrier_rate));
    host_idle();
    guard = 0;
    while (!out_dump_cut && guard < 4000) begin
      @(posedge clk_core);
      guard++;
    end
    if (!out_dump_cut)
      sb.error("no dump on host_out to cut");
    for (int b = 0; b < 4; b++)
      stream_on[b] = 1'b0;
    repeat (2) @(posedge clk_adc);
    core_reset_assert();
    tag_begin(6);
    wait_cycles(37);
    out_mode = OUT_READY;

    // a NOP and a write of EPOCH_PERIOD ahead of RESYNC are discarded
    @(posedge clk_core);
    #0.3;
    release_cycle = cycle;
    core_reset_release(header(TYPE_NOP, 0));
    words.push_back(header(TYPE_NOP, 0));
    words.push_back(header(TYPE_TOP_WRITE, 1, 0, 0, 0, 46'(REG_EPOCH_PERIOD)));
    words.push_back(64'd100);
    words.push_back(RESYNC_WORD);
    manual_send(words, first);
    $display("bench: host_in took its first word %0d cycles after the core reset", first - release_cycle);
    if (first - release_cycle < 64)
      sb.error("host_in accepted a word before the reset sweep can have ended");
    expect_notice_arrival();
    expect_top(REG_EPOCH_PERIOD, EPOCH_PERIOD_RESET, "EPOCH_PERIOD");
    expect_top(REG_DECODER_ERRORS, 0, "DECODER_ERRORS");
    expect_top(REG_SAMPLE_STATUS, 64'hF, "SAMPLE_STATUS");
    for (int b = 0; b < 4; b++)
      expect_band(b, BREG_CHANNELS_ENABLED, 0, "CHANNELS_ENABLED");
    write_short_profiles();
    probe_start();
    host_idle();
    probe_finish("core reset");
    tag_finish("core reset", '{0, 0, 0, 0});

    // no other channel runs until it is started again
    for (int b = 0; b < 4; b++) begin
      expect_band(b, BREG_CHANNELS_ENABLED, 64'h1 << probe_channel, "CHANNELS_ENABLED");
      queue_stop(b, probe_channel);
    end

    realistic_bands();
    settle();
    start_streams();
    for (int b = 0; b < 4; b++)
      enabled[b] = 0;
    for (int c = 0; c < channels; c += 3)
      for (int b = 0; b < 4; b++) begin
        queue_start(b, c, short_setup(b, c));
        enabled[b][c] = 1'b1;
      end
    for (int b = 0; b < 4; b++) begin
      queue_start(b, 5, short_setup(b, 5));
      enabled[b][5] = 1'b1;
    end
    host_idle();
    run_samples(200);
    for (int b = 0; b < 4; b++)
      expect_band(b, BREG_CHANNELS_ENABLED, enabled[b], "CHANNELS_ENABLED");
    run_samples(450);

    // a 2-cycle core reset in mid-traffic, with the host three words into a dump
    out_mode = OUT_CUT_DUMP;
    out_cut_words = 3;
    out_dump_cut = 1'b0;
    guard = 0;
    while (!out_dump_cut && guard < 4000) begin
      @(posedge clk_core);
      guard++;
    end
    if (!out_dump_cut)
      sb.error("no dump on host_out to cut before the 2-cycle reset");
    for (int b = 0; b < 4; b++)
      stream_on[b] = 1'b0;
    repeat (2) @(posedge clk_adc);
    @(posedge clk_core);
    core_reset_assert();
    tag_begin(6);
    @(posedge clk_core);
    @(posedge clk_core);
    #0.1;
    release_cycle = cycle;
    core_reset_release(RESYNC_WORD);
    wait_cycles(10);
    out_mode = OUT_READY;
    #0.1;
    words.delete();
    words.push_back(RESYNC_WORD);
    manual_send(words, first);
    $display("bench: host_in took its first word %0d cycles after the 2-cycle reset", first - release_cycle);
    if (first - release_cycle < 64)
      sb.error("host_in accepted a word before the reset sweep can have ended");
    // a second RESYNC does nothing, and keeps the run going if the first was lost
    wait_cycles(300);
    host_push(RESYNC_WORD);
    host_idle();
    expect_notice_arrival();
    expect_top(REG_SAMPLE_STATUS, 64'hF, "SAMPLE_STATUS");
    for (int b = 0; b < 4; b++)
      expect_band(b, BREG_CHANNELS_ENABLED, 0, "CHANNELS_ENABLED");
    write_short_profiles();
    probe_start();
    host_idle();
    probe_finish("2-cycle core reset");
    tag_finish("2-cycle core reset", '{0, 0, 0, 0});
    for (int b = 0; b < 4; b++)
      queue_stop(b, probe_channel);
    realistic_bands();
    settle();
    start_streams();
    for (int c = 1; c < channels; c += 4)
      for (int b = 0; b < 4; b++)
        queue_start(b, c, short_setup(b, c));
    host_idle();
    run_samples(700);
    for (int b = 0; b < 4; b++)
      if (markers_seen[b] != 2)
        sb.error($sformatf("bench: band %0d offered %0d first-cycle samples", b, markers_seen[b]));
    final_checks();
  endtask

  // an ADC reset alone, long and 2 cycles, with traffic running
  task automatic test_reset_adc();
    bit [63:0] value;
    bit [63:0] words [$];
    longint first;
    longint release_cycle;
    int count_before [4];

    bring_up();
    write_short_profiles();
    write_short_memory_codes();
    realistic_bands();
    settle();
    start_streams();
    run_samples(40);
    start_all_short(channels / 2);
    host_idle();
    run_samples(300);
    top_write(REG_SAMPLE_STATUS, 64'hF);

    for (int pulse = 0; pulse < 2; pulse++) begin
      stop_streams();
      expect_top(REG_SAMPLE_STATUS, 64'h0, "SAMPLE_STATUS");
      for (int b = 0; b < 4; b++) begin
        band_read(b, BREG_SAMPLE_COUNT, value);
        count_before[b] = int'(value);
        if (count_before[b] != sb.stream[b].count())
          sb.error($sformatf("band %0d SAMPLE_COUNT reads %0d before the ADC reset, expected %0d", b, value,
                             sb.stream[b].count()));
      end
      @(posedge clk_adc);
      #2.1;
      rst_adc_n = 1'b0;
      tag_begin(3);
      repeat (pulse == 0 ? 6 : 2) @(posedge clk_adc);
      #1.7;
      rst_adc_n = 1'b1;
      for (int b = 0; b < 4; b++)
        marker_request[b]++;

      // host_in stays open: the core domain is not in reset
      host_manual = 1'b1;
      release_cycle = cycle;
      words.delete();
      words.push_back(header(TYPE_TOP_READ, 0, 0, 0, 0, 46'(REG_ID)));
      manual_send(words, first);
      wait_response(TYPE_TOP_READ_RESP, 0, REG_ID, value);
      if (first - release_cycle > 8)
        sb.error($sformatf("host_in waited %0d cycles after an ADC reset", first - release_cycle));

      // the gap flags tell that both sides of every FIFO are out of reset
      value = 0;
      while (value != 64'hF && cycle < release_cycle + 4000)
        top_read(REG_SAMPLE_STATUS, value);
      $display("bench: gap flags set %0d cycles after the ADC reset", cycle - release_cycle);
      repeat (24) @(posedge clk_adc);
      tag_finish(pulse == 0 ? "ADC reset" : "2-cycle ADC reset", count_before);
      start_streams();
      run_samples(450);
      expect_top(REG_SAMPLE_STATUS, 64'hF, "SAMPLE_STATUS");
      top_write(REG_SAMPLE_STATUS, 64'hF);
      expect_top(REG_SAMPLE_STATUS, 64'h0, "SAMPLE_STATUS after clearing");
    end
    for (int b = 0; b < 4; b++)
      if (markers_seen[b] != 2)
        sb.error($sformatf("bench: band %0d offered %0d first-cycle samples", b, markers_seen[b]));
    final_checks();
  endtask

  // host_out held until the dump buffer overflows, then a sample FIFO overflow
  task automatic test_backpressure();
    bit [63:0] value;
    bit [63:0] dropped;
    bit [63:0] served;
    bit [63:0] served_before;
    bit [63:0] requests_dropped;
    bit [63:0] requests_before;
    int hold_start;
    int reads_sent;
    int kept;
    int window;
    int ended;
    int needed;
    bit [63:0] counts [4];
    int passed_before [4];
    int offered_before [4];
    int guard;
    bit all_begun;
    bit read_done;

    bring_up();
    write_short_profiles();
    write_short_memory_codes();
    realistic_bands();
    settle();
    start_streams();
    run_samples(40);
    start_all_short(channels);
    host_idle();

    // every channel dumps once before dumps may be dropped
    guard = 0;
    all_begun = 1'b0;
    while (!all_begun && guard < 40) begin
      run_samples(64);
      guard++;
      all_begun = 1'b1;
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < channels; c++)
          if (sb.current[b][c] == null)
            all_begun = 1'b0;
          else if (!sb.current[b][c].begun)
            all_begun = 1'b0;
    end
    if (!all_begun)
      sb.error("some channels never dumped before the backpressure");

    // Host_out is held until more dumps have ended than the dump buffer, each band's staging and
    // queue and every lane's dump register can keep. A dump is formed in the batch after the one
    // in which it ends, so the reads wait two batches more.
    top_read(REG_CODE_SERVED, served_before);
    top_read(REG_CODE_DROPPED, requests_before);
    expect_top(REG_DUMPS_DROPPED, 0, "DUMPS_DROPPED before the hold");
    sb.allow_skips = 1'b1;
    out_mode = OUT_HOLD;
    hold_start = sb.stream[0].count();
    kept = 64 + 4 * (lanes + 3);
    window = 0;
    ended = 0;
    while (ended <= kept) begin
      window += 16;
      ended = 0;
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < channels; c++)
          if (sb.current[b][c] != null)
            ended += window / (dump_samples(sb.current[b][c]) + 1);
    end
    run_samples(window + 2 * 128 + 32);
    reads_sent = sb.stream[0].count();
    $display("bench: reads sent %0d samples into the hold, after %0d dumps that the buffer and queues cannot keep",
             reads_sent - hold_start, ended);

    // a top and a band read behind the full buffer, with the channels running
    read_done = 1'b0;
    fork
      begin
        bit [63:0] id;
        bit [63:0] threshold;
        host_push(header(TYPE_TOP_READ, 0, 0, 0, 0, 46'(REG_ID)));
        host_push(header(TYPE_BAND_READ, 0, 2, 0, 0, 46'(BREG_BLANK_THRESHOLD)));
        wait_response(TYPE_TOP_READ_RESP, 0, REG_ID, id);
        wait_response(TYPE_BAND_READ_RESP, 2, BREG_BLANK_THRESHOLD, threshold);
        if (id != (ID_UPPER | lanes))
          sb.error($sformatf("ID read behind the full buffer is %h", id));
        if (threshold != 2800)
          sb.error($sformatf("BLANK_THRESHOLD of band 2 read behind the full buffer is %0d", threshold));
        read_done = 1'b1;
      end
    join_none
    run_samples(350);
    if (read_done)
      sb.error("a read response left while host_out was held");

    // a slow host drains the full output queue while words arrive behind it
    out_mode = OUT_SLOW;
    run_samples(150);
    out_mode = OUT_READY;
    run_samples(200);
    if (!read_done)
      sb.error("the read responses held behind the full buffer never arrived");
    stop_streams();
    wait_cycles(3000);

    // A channel asks for a half each time it moves 32 chips on. Requests that stop while the
    // buffer is full leave the count short, and their channels starved.
    top_read(REG_CODE_SERVED, served);
    top_read(REG_CODE_DROPPED, requests_dropped);
    needed = 0;
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < channels; c++)
        if (sb.current[b][c] != null)
          needed += int'((longint'(sb.current[b][c].model.code_rate) *
                          (sb.stream[b].count() - hold_start - 2 * 128)) >> 37);
    $display("bench: from the hold on %0d refills were served and %0d requests dropped, %0d refills needed",
             served - served_before, requests_dropped - requests_before, needed);
    if (served - served_before < needed)
      sb.error($sformatf("%0d refills served from the hold on, fewer than the %0d that the channels needed",
                         served - served_before, needed));

    // the buffer must have dropped a dump that was formed before the reads were sent
    top_read(REG_DUMPS_DROPPED, dropped);
    $display("bench: %0d dumps dropped, %0d gaps seen, the first ending at sample %0d", dropped,
             sb.dumps_skipped, sb.first_skip_end);
    if (dropped == 0 || dropped < sb.dumps_skipped)
      sb.error($sformatf("DUMPS_DROPPED %0d with %0d dumps missing", dropped, sb.dumps_skipped));
    if (sb.first_skip_end < 0 || 128 * ((sb.first_skip_end - 1) / 128 + 2) + 16 > reads_sent)
      sb.error($sformatf("no dump was dropped before the reads were sent at sample %0d", reads_sent));
    for (int b = 0; b < 4; b++) begin
      expect_band(b, BREG_DUMPS_LOST, 0, "DUMPS_LOST");
      expect_band(b, BREG_STARVED_DUMPS, 0, "STARVED_DUMPS");
      expect_band(b, BREG_SAMPLE_COUNT, sb.stream[b].count(), "SAMPLE_COUNT");
    end

    // sample FIFO overflow: a sample is either passed on or counted
    for (int c = 0; c < channels; c++)
      for (int b = 0; b < 4; b++)
        queue_stop(b, c);
    host_idle();
    for (int b = 0; b < 4; b++) begin
      passed_before[b] = sb.stream[b].count();
      offered_before[b] = offered[b];
      track[b] = 1'b0;
    end
    adc_half_ns = 9 * 0.9775;
    start_streams();

    // the bands stop one after another, so that each FIFO drops its own count
    for (int i = 0; i < 240; i++) begin
      @(posedge clk_adc);
      for (int b = 0; b < 3; b++)
        if (i == 150 + 30 * b)
          stream_on[b] = 1'b0;
    end
    stop_streams();
    adc_half_ns = 9.775;
    repeat (20) @(posedge clk_adc);
    for (int b = 0; b < 4; b++) begin
      band_read(b, BREG_SAMPLE_COUNT, counts[b]);
      top_read(REG_FIFO_DROPPED + b, value);
      $display("bench: band %0d FIFO dropped %0d of %0d", b, value, offered[b] - offered_before[b]);
      if (value == 0 || counts[b] - passed_before[b] + value != offered[b] - offered_before[b])
        sb.error($sformatf("band %0d: %0d passed and %0d dropped of %0d offered", b, counts[b] - passed_before[b],
                           value, offered[b] - offered_before[b]));
    end
    expect_top(REG_SAMPLE_STATUS, 64'hF, "SAMPLE_STATUS");
    expect_top(REG_DECODER_ERRORS, 0, "DECODER_ERRORS");
  endtask

  // whitening against the model with 20- and 21-cycle sample slots, and blanking
  task automatic test_whitening();
    bit [63:0] value;

    bring_up();
    write_short_profiles();
    write_short_memory_codes();
    signal_shape[0] = make_signal(60, 1500, 3277, 0, 0, 0);
    signal_shape[1] = make_signal(100, 1200, 20000, 211, 2, 2047);
    signal_shape[2] = make_signal(40, 900, 7000, 0, 0, 0);
    signal_shape[3] = make_signal(250, 1000, 40000, 331, 4, 1500);
    set_band_config(0, make_config(13'h1FFF, 0, 16 + 4, 6));
    set_band_config(1, make_config(3000, 6, 16 + 7, 5));
    set_band_config(2, make_config(13'h1FFF, 0, 16 + 2, 4));
    set_band_config(3, make_config(2000, 0, 16 + 11, 7));
    settle();
    start_streams();
    run_samples(40);
    start_all_short(channels / 2);
    host_idle();
    run_samples(600);

    // 21-cycle slots, with the adaptation of one band frozen
    stop_streams();
    adc_half_ns = 10.5 * 0.9775;
    set_band_config(2, make_config(13'h1FFF, 0, 6, 4));
    set_band_config(0, make_config(3500, 2, 16 + 5, 5));
    settle();
    start_streams();
    run_samples(600);
    stop_streams();
    adc_half_ns = 9.775;
    settle();
    start_streams();
    run_samples(200);
    for (int b = 0; b < 4; b++)
      $display("bench: band %0d blanked %0d of %0d samples", b, sb.stream[b].blanked_to(sb.stream[b].count()),
               sb.stream[b].count());
    final_checks();
  endtask

  // whitening of small signals with the requantizer shift at 0 and 1, so that
  // one LSB of the whitened error reaches the 4-bit samples and the dumps
  task automatic test_small_signal();
    bring_up();
    write_short_profiles();
    write_short_memory_codes();
    signal_shape[0] = make_signal(4, 100, 3277, 0, 0, 0);
    signal_shape[1] = make_signal(8, 300, 20000, 0, 0, 0);
    signal_shape[2] = make_signal(4, 100, 7000, 0, 0, 0);
    signal_shape[3] = make_signal(8, 300, 40000, 0, 0, 0);
    set_band_config(0, make_config(13'h1FFF, 0, 16 + 4, 0));
    set_band_config(1, make_config(13'h1FFF, 0, 16 + 7, 1));
    set_band_config(2, make_config(13'h1FFF, 0, 16 + 2, 0));
    set_band_config(3, make_config(13'h1FFF, 0, 16 + 11, 1));
    settle();
    start_streams();
    run_samples(40);
    start_all_short(channels / 2);
    host_idle();
    run_samples(800);
    final_checks();
  endtask

  // restarts steered across every cycle of the swap windows, and reprogramming with refills queued
  task automatic test_swap();
    longint phase [4][64];
    longint target [$];
    int target_band [$];
    int target_channel [$];
    int offset_seen [int];
    longint base;
    longint when;
    int order [$];
    int k;
    int delta;
    int covered;
    bit [63:0] value;
    bit [63:0] dropped_before;
    bit [63:0] dropped_after;

    bring_up();
    write_short_profiles();
    write_short_memory_codes();
    realistic_bands();
    settle();
    start_streams();
    run_samples(40);
    start_all_short(channels);
    host_idle();
    run_samples(800);

    // dump arrival phase of each channel against its batch
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < channels; c++) begin
        phase[b][c] = -1;
        for (int i = 0; i < dump_arrival[b][c].size(); i++) begin
          k = (dump_arrival_end[b][c][i] - 1) / 128;
          if (k < batch_anchor[b].size()) begin
            when = (dump_arrival[b][c][i] - batch_anchor[b][k]) % 2560;
            if (phase[b][c] < 0 || when < phase[b][c])
              phase[b][c] = when;
          end
        end
        if (phase[b][c] < 0)
          phase[b][c] = 40 * c;
      end

    // each channel is restarted once, at a different offset from its own dump phase
    for (int i = 0; i < 4 * channels; i++) begin
      int b;
      int c;
      b = i % 4;
      c = i / 4;
      delta = -200 + (i * 241) % 260;
      base = batch_anchor[b][batch_anchor[b].size() - 1] + 2560 * (2 + (i % 6));
      target.push_back(base + phase[b][c] + delta);
      target_band.push_back(b);
      target_channel.push_back(c);
    end
    order.delete();
    for (int i = 0; i < target.size(); i++)
      order.push_back(i);
    order.sort() with (target[item]);
    foreach (order[n]) begin
      int i;
      i = order[n];
      while (cycle < target[i] - 3)
        @(posedge clk_core);
      queue_start(target_band[i], target_channel[i], short_setup(target_band[i], target_channel[i]), 0);
    end
    host_idle();
    covered = 0;
    for (int i = 0; i < target.size(); i++) begin
      int b;
      int c;
      b = target_band[i];
      c = target_channel[i];
      delta = int'(start_accept_cycle[b][c] - target[i]) + (-200 + (i * 241) % 260);
      offset_seen[delta] = 1;
      sb.current[b][c].offset = delta;
    end
    foreach (offset_seen[o])
      if (o >= -160 && o < 40)
        covered++;
    $display("bench: restarts landed at %0d of the 200 offsets around the swap windows", covered);
    run_samples(800);

    // reprogramming with refills queued: the first start's requests must not reach the second
    top_read(REG_CODE_DROPPED, dropped_before);
    for (int b = 0; b < 4; b++) begin
      band_read(b, BREG_REFILLS_DROPPED, value);
      dropped_before += value;
    end
    for (int i = 0; i < 16; i++) begin
      int b;
      int c;
      b = i % 4;
      c = 2 * i + 1;
      queue_start(b, c, short_setup(b, c + 1), 120);
      queue_start(b, c, short_setup(b, c), 0);
    end
    host_idle();
    run_samples(700);
    top_read(REG_CODE_DROPPED, dropped_after);
    for (int b = 0; b < 4; b++) begin
      band_read(b, BREG_REFILLS_DROPPED, value);
      dropped_after += value;
    end
    $display("bench: %0d refills or requests dropped while reprogramming", dropped_after - dropped_before);
    if (dropped_after == dropped_before)
      sb.error("no refill or request was dropped, so no reprogramming met a queued request");
    final_checks();
  endtask

  // every channel has dumped, and each short memory code twice, so over both of its rows
  function automatic bit codes_dumped();
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 64; n++)
        if (sb.current[b][n] != null)
          if (sb.current[b][n].dumps < ((b == 0 || b == 3) && n >= 8 && n < 16 ? 2 : 1))
            return 0;
    return 1;
  endfunction

  // every code family at its standard length, and memory codes read from all four macros
  task automatic test_codes();
    bit e1 [];
    bit e6 [];
    bit short_code [8][];
    int short_rows [8] = '{100, 255, 400, 511, 700, 767, 900, 1022};
    setup_t s;
    int c;

    bring_up();
    write_profile(0, gps_ca_profile());
    write_profile(1, gps_l5i_profile());
    write_profile(2, gps_l5i_profile(8256));
    write_profile(3, galileo_e5ai_profile());
    write_profile(4, gps_l2cm_profile());
    write_profile(5, memory_profile(4092));
    write_profile(6, memory_profile(192));
    write_profile(7, memory_profile(5115));
    e1 = new[4092];
    foreach (e1[k])
      e1[k] = $urandom % 2;
    write_code(e1, 990);
    e6 = new[5115];
    foreach (e6[k])
      e6[k] = $urandom % 2;
    write_code(e6, 600);
    for (int i = 0; i < 8; i++) begin
      short_code[i] = new[192];
      for (int k = 0; k < 192; k++)
        short_code[i][k] = $urandom % 2;
      write_code(short_code[i], short_rows[i]);
    end

    signal_shape[0] = make_signal(300, 400, 900, 0, 0, 0);
    signal_shape[1] = make_signal(200, 0, 0, 613, 3, 1800);
    signal_shape[2] = make_signal(250, 300, 12000, 0, 0, 0);
    signal_shape[3] = make_signal(220, 0, 0, 0, 0, 0);
    set_band_config(0, make_config(13'h1FFF, 0, 0, 5));
    set_band_config(1, make_config(2400, 4, 16 + 9, 5));
    set_band_config(2, make_config(13'h1FFF, 0, 16 + 8, 5));
    set_band_config(3, make_config(13'h1FFF, 0, 0, 5));
    settle();
    start_streams();
    run_samples(40);

    // band 0: C/A PRN 1 to 4 through the end of the code, E1-like and short memory codes
    for (int prn = 1; prn <= 4; prn++) begin
      s = random_setup(0, gps_ca_g2_init(prn), 1);
      s.start_half = 30;
      s.chip = 962 + 7 * prn;
      queue_start(0, prn - 1, s);
    end
    s = random_setup(5, 990, 1);
    s.start_half = 126;
    s.chip = 4040;
    queue_start(0, 4, s);
    s.start_half = 127;
    s.chip = 4070;
    queue_start(0, 5, s);
    for (int i = 0; i < 8; i++) begin
      s = random_setup(6, short_rows[i], 1);
      s.code_rate = RATE_0_23;
      // the last half, so that a whole period follows soon
      s.start_half = 5;
      s.chip = 160 + s.chip % 32;
      queue_start(0, 8 + i, s);
    end

    // band 1: L2C CM PRN 1 to its end, with blanking
    s = random_setup(4, gps_l2cm_init_prn1(), 1);
    s.start_half = 318;
    s.chip = 32 * 318 + 9;
    queue_start(1, 0, s);
    s = random_setup(4, gps_l2cm_init_prn1(), 1);
    s.start_half = 319;
    s.chip = 32 * 319 + 2;
    queue_start(1, 1, s);

    // band 2: L5 I through the XA short cycle and to its end, E5a-I to its end
    s = random_setup(1, gps_l5i_xb_init_prn1(), 1);
    s.start_half = 318;
    s.chip = 32 * 318 + 14;
    queue_start(2, 0, s);
    s = random_setup(2, gps_l5i_xb_init_prn1(), 1);
    s.start_half = 255;
    s.chip = 32 * 255 + 4;
    queue_start(2, 1, s);
    s = random_setup(3, galileo_e5ai_init_prn1(), 1);
    s.start_half = 318;
    s.chip = 32 * 318 + 20;
    queue_start(2, 2, s);

    // band 3: E6-like and short memory codes
    s = random_setup(7, 600, 1);
    s.start_half = 158;
    s.chip = 32 * 158 + 12;
    queue_start(3, 0, s);
    s.start_half = 159;
    s.chip = 5095;
    queue_start(3, 1, s);
    for (int i = 0; i < 8; i++) begin
      s = random_setup(6, short_rows[7 - i], 1);
      s.code_rate = RATE_0_23;
      s.start_half = 5;
      s.chip = 160 + s.chip % 32;
      queue_start(3, 8 + i, s);
    end
    host_idle();
    for (int step = 0; step < 30 && !codes_dumped(); step++)
      run_samples(64);
    final_checks();

    // a short memory code's channel has read both of its rows
    for (int b = 0; b < 4; b += 3)
      for (int i = 0; i < 8; i++)
        if (sb.current[b][8 + i].dumps < 2)
          sb.error($sformatf("band %0d channel %0d: %0d dumps of a 192-chip code", b, 8 + i,
                             sb.current[b][8 + i].dumps));
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 64; n++)
        if (sb.current[b][n] != null)
          if (sb.current[b][n].dumps == 0)
            sb.error($sformatf("band %0d channel %0d never dumped", b, n));
  endtask

  // a saturating accumulator, whole C/A periods and a whole E1-like memory code
  task automatic test_saturation();
    bit e1 [];
    bit zero [];
    setup_t s;

    bring_up();
    write_profile(0, gps_ca_profile());
    write_profile(5, memory_profile(4092));
    write_profile(6, memory_profile(128));
    e1 = new[4092];
    foreach (e1[k])
      e1[k] = $urandom % 2;
    write_code(e1, 240);
    zero = new[128];
    write_code(zero, 1023);
    signal_shape[0] = make_signal(300, 400, 900, 0, 0, 0);
    signal_shape[1] = make_signal(200, 0, 0, 0, 0, 0);
    signal_shape[2] = make_signal(200, 0, 0, 0, 0, 0);
    signal_shape[3] = make_signal(0, 0, 0, 0, 0, 0);
    signal_shape[3].fixed = 1'b1;
    signal_shape[3].fixed_i = -2048;
    signal_shape[3].fixed_q = -2048;
    partition_setup();
    settle();
    start_streams();
    run_samples(40);

    for (int prn = 1; prn <= 4; prn++) begin
      s = random_setup(0, gps_ca_g2_init(prn), 1);
      s.start_half = 30;
      s.chip = 962 + 7 * prn;
      s.code_rate = prn == 1 ? RATE_0_23 : RATE_0_20 + prn * 32'h0100_0000;
      queue_start(0, prn - 1, s);
    end
    s = random_setup(5, 240, 1);
    s.start_half = 0;
    s.chip = 3;
    queue_start(0, 4, s);

    // q is -8 in both rails, so the I sums grow by 32 a sample and clip after 32,768 samples
    s = random_setup(6, 1023, 52);
    s.start_half = 0;
    s.chip = 1;
    s.fraction = 0;
    s.carrier_phase = 0;
    s.carrier_rate = 0;
    s.code_rate = RATE_SATURATE;
    queue_start(3, 0, s);
    s.periods = 26;
    s.carrier_phase = 32'h2000_0000;
    queue_start(3, 1, s);
    host_idle();
    partition_checks();

    while (sb.current[3][0].dumps == 0 && sb.errors == 0 && sb.stream[3].count() < 34000)
      run_samples(32);
    if (sb.current[3][0].dumps == 0 || sb.saturated_dumps == 0)
      sb.error("the saturating channel did not dump saturated");
    for (int prn = 0; prn < 4; prn++)
      if (sb.current[0][prn].dumps < 5)
        sb.error($sformatf("C/A channel %0d has only %0d dumps", prn, sb.current[0][prn].dumps));
    if (sb.current[0][4].dumps == 0)
      sb.error("the E1-like memory code channel did not dump");
    partition_finish();
    final_checks();
  endtask

  // registers, decoder errors, epochs and channel stops
  task automatic test_registers();
    bit [63:0] value;
    bit [63:0] count;
    longint written;
    longint stop_cycle [4];
    int last;
    int batches;
    setup_t s;

    bring_up();

    // reset values
    expect_top(REG_EPOCH_PERIOD, EPOCH_PERIOD_RESET, "EPOCH_PERIOD");
    expect_top(REG_SAMPLE_STATUS, 64'hF, "SAMPLE_STATUS");
    expect_top(REG_DUMPS_DROPPED, 0, "DUMPS_DROPPED");
    expect_top(REG_CODE_SERVED, 0, "CODE_SERVED");
    for (int i = 0; i < 16; i++)
      expect_top(REG_PROFILE + i, 0, "PROFILE");
    for (int b = 0; b < 4; b++) begin
      expect_band(b, BREG_BLANK_THRESHOLD, 13'h1FFF, "BLANK_THRESHOLD");
      expect_band(b, BREG_BLANK_HOLD, 0, "BLANK_HOLD");
      expect_band(b, BREG_FILTER_CTRL, 0, "FILTER_CTRL");
      expect_band(b, BREG_REQUANT_SHIFT, 6, "REQUANT_SHIFT");
      expect_band(b, BREG_CHANNELS_ENABLED, 0, "CHANNELS_ENABLED");
    end

    // read-write, read-only and unlisted addresses
    top_write(REG_SAMPLE_STATUS, 64'h5);
    expect_top(REG_SAMPLE_STATUS, 64'hA, "SAMPLE_STATUS after clearing 0x5");
    top_write(REG_SAMPLE_STATUS, 64'hA);
    top_write(REG_ID, 64'h0);
    expect_top(REG_ID, ID_UPPER | lanes, "ID after a write");
    top_write(8'h10, 64'hFFFF);
    expect_top(8'h10, 0, "unlisted top address");
    expect_top(8'hFF, 0, "unlisted top address");
    for (int i = 0; i < 16; i++)
      top_write(REG_PROFILE + i, (64'h0F0F_0F0F_0F0F_0F0F ^ (64'h1 << (i + 3))) & (i % 2 ? 64'h0FFF_FFFF_FFFF_FFFF :
                                                                               64'h0000_000F_FFFF_FFFF));
    for (int i = 0; i < 16; i++)
      expect_top(REG_PROFILE + i, (64'h0F0F_0F0F_0F0F_0F0F ^ (64'h1 << (i + 3))) & (i % 2 ? 64'h0FFF_FFFF_FFFF_FFFF :
                                                                                64'h0000_000F_FFFF_FFFF), "PROFILE");
    for (int b = 0; b < 4; b++) begin
      band_write(b, BREG_BLANK_THRESHOLD, 13'h0ABC + b);
      band_write(b, BREG_BLANK_HOLD, 8'hA5 - b);
      band_write(b, BREG_FILTER_CTRL, 5'h13 + b);
      band_write(b, BREG_REQUANT_SHIFT, 4'hB - b);
      band_write(b, BREG_SAMPLE_COUNT, 64'h1234);
      band_write(b, 8'h3E, 64'h1234);
    end
    for (int b = 0; b < 4; b++) begin
      expect_band(b, BREG_BLANK_THRESHOLD, 13'h0ABC + b, "BLANK_THRESHOLD");
      expect_band(b, BREG_BLANK_HOLD, 8'hA5 - b, "BLANK_HOLD");
      expect_band(b, BREG_FILTER_CTRL, 5'h13 + b, "FILTER_CTRL");
      expect_band(b, BREG_REQUANT_SHIFT, 4'hB - b, "REQUANT_SHIFT");
      expect_band(b, BREG_SAMPLE_COUNT, 0, "SAMPLE_COUNT");
      expect_band(b, 8'h3E, 0, "unlisted band address");
    end

    // back-to-back reads answer in order
    host_push(header(TYPE_TOP_READ, 0, 0, 0, 0, 46'(REG_ID)));
    host_push(header(TYPE_BAND_READ, 0, 2, 0, 0, 46'(BREG_BLANK_HOLD)));
    host_push(header(TYPE_NOP, 0));
    host_push(header(TYPE_BAND_READ, 0, 1, 0, 0, 46'(BREG_REQUANT_SHIFT)));
    host_push(header(TYPE_TOP_READ, 0, 0, 0, 0, 46'(REG_EPOCH_PERIOD)));
    wait_response(TYPE_TOP_READ_RESP, 0, REG_ID, value);
    wait_response(TYPE_BAND_READ_RESP, 2, BREG_BLANK_HOLD, value);
    if (value != 8'hA3)
      sb.error($sformatf("BLANK_HOLD of band 2 reads %h", value));
    wait_response(TYPE_BAND_READ_RESP, 1, BREG_REQUANT_SHIFT, value);
    wait_response(TYPE_TOP_READ_RESP, 0, REG_EPOCH_PERIOD, value);

    // bad headers, each followed by words that must be discarded until RESYNC
    host_push(header(4'h5, 0));
    host_push(header(TYPE_NOP, 0));
    top_write(REG_EPOCH_PERIOD, 777);
    host_push(RESYNC_WORD);
    host_push(header(TYPE_TOP_READ, 1, 0, 0, 0, 46'(REG_ID)));
    host_push(header(TYPE_TOP_WRITE, 1, 0, 0, 0, 46'(REG_EPOCH_PERIOD)));
    host_push(64'd555);
    host_push(RESYNC_WORD);
    host_push(64'hF000_0000_0000_0001);
    host_push(header(TYPE_TOP_WRITE, 1, 0, 0, 0, 46'(REG_EPOCH_PERIOD)));
    host_push(64'd333);
    host_push(RESYNC_WORD);
    host_push(header(TYPE_LFSR_WRITE, 0, 0, 0, 0, 46'd3));
    host_push(RESYNC_WORD);
    host_push(RESYNC_WORD);
    epoch_period = EPOCH_PERIOD_RESET;
    expect_top(REG_EPOCH_PERIOD, EPOCH_PERIOD_RESET, "EPOCH_PERIOD after discarded writes");
    expect_top(REG_DECODER_ERRORS, 4, "DECODER_ERRORS");

    // epochs
    top_write(REG_EPOCH_PERIOD, 200);
    settle();
    written = cycle;
    top_read(REG_EPOCH_COUNT, count);
    wait_cycles(1000);
    top_read(REG_EPOCH_COUNT, value);
    if (value - count < 4 || value - count > 6)
      sb.error($sformatf("EPOCH_COUNT went from %0d to %0d in 1,000 cycles of 200", count, value));

    // channels: starts, stops and dumps that carry the epoch count
    write_short_profiles();
    write_short_memory_codes();
    for (int b = 0; b < 4; b++) begin
      signal_shape[b] = make_signal(300, 0, 0, 0, 0, 0);
      signal_shape[b].probe_period = 4;
      signal_shape[b].probe_level = 1500;
      set_band_config(b, make_config(1500, 0, 0, 6));
    end
    settle();
    start_streams();
    run_samples(40);
    start_all_short(8);
    for (int b = 0; b < 4; b++) begin
      s = random_setup(5, memory_rows_used[b], 1);
      s.code_rate = RATE_0_23;
      queue_start(b, 10, s);
    end
    for (int b = 0; b < 4; b++)
      for (int c = channels; c < 64; c += 5)
        absent_start(b, c);
    host_idle();
    run_samples(320);
    for (int b = 0; b < 4; b++)
      expect_band(b, BREG_CHANNELS_ENABLED, 64'h4FF, "CHANNELS_ENABLED");

    // Channel 10 (slot 3, lane 1) is resident in its lane from about 480 to 630
    // cycles after its batch completes at the port, so its stop is sent at 555
    // to go through the lane's pending register. It dumps every 278 samples,
    // so a lost stop shows as a stray dump within the run.
    last = batch_anchor[0].size() - 1;
    batches = 0;
    while (batch_anchor[0][last] + 555 + 2560 * batches < cycle + 8)
      batches++;
    for (int b = 0; b < 4; b++)
      stop_cycle[b] = batch_anchor[b][last] + 555 + 2560 * batches;
    for (int b = 0; b < 4; b++) begin
      while (cycle < stop_cycle[b])
        @(posedge clk_core);
      queue_stop(b, 10);
    end
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 8; c += 2)
        queue_stop(b, c);
      for (int c = channels + 1; c < 64; c += 2)
        host_push(header(TYPE_CHAN_STOP, 0, b, c));
    end
    host_idle();
    run_samples(150);
    for (int b = 0; b < 4; b++)
      expect_band(b, BREG_CHANNELS_ENABLED, 64'hAA, "CHANNELS_ENABLED after stops");
    run_samples(500);
    top_write(REG_EPOCH_PERIOD, EPOCH_PERIOD_RESET);
    final_checks(1'b1, 4);
  endtask

`include "isfahan_bb_tb_band.svh"
`include "isfahan_bb_tb_refill.svh"

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog_us=%d", limit))
      limit = 2000;
    #(limit * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us", limit);
    $finish;
  end

  initial begin
    int failures;
    sb = new();
    start_spacing = 16;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    epoch_period = EPOCH_PERIOD_RESET;
    epoch_base_cycle = 0;
    epoch_base_ticks = 0;
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 64; c++)
        generation_counter[b][c] = (b + c) & 3;
    sb.verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", sb.max_errors));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("bench: test %s", test_name);
    void'($urandom(test_name.len() * 7919 + 17));

    failures = self_check();
    if (failures != 0) begin
      sb.error($sformatf("%0d model self-checks failed", failures));
      finish_run();
    end

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_adc": test_reset_adc();
      "backpressure": test_backpressure();
      "whitening": test_whitening();
      "small_signal": test_small_signal();
      "swap": test_swap();
      "codes": test_codes();
      "saturation": test_saturation();
      "registers": test_registers();
      "refills": test_refills();
      default: sb.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
