  // a memory code whose last half has 22 chips
  localparam int SHORT_LENGTH = 118;
  localparam int SHORT_ROW = 700;
  localparam int SHORT_PROFILE = 7;
  localparam int ZERO_PROFILE = 6;
  localparam int ZERO_ROW = 1023;
  localparam int SHORT_ZERO_PROFILE = 4;
  localparam int RATE_EIGHTH = 32'h2000_0000;

  // codes whose last half has one, two and three chips
  localparam int TINY_PROFILE = 1;
  localparam int TINY_ROW = 800;
  localparam int TINY_LENGTH = 97;
  localparam int TWO_PROFILE = 2;
  localparam int TWO_ROW = 801;
  localparam int THREE_PROFILE = 3;
  localparam int THREE_ROW = 802;
  localparam int RATE_0_199 = 32'h3300_0000;
  localparam int MU_SLOW = 15;
  localparam int MU_FAST = 0;

  // a band write is seen by the front end 7 cycles after its header is taken, and
  // a sample takes the front end settings 5 cycles after the first core edge that
  // sees it pushed. both were measured in the rtl, and hold only while nothing
  // else uses the band's command link.
  localparam int WRITE_LATENCY = 7;
  localparam int SAMPLE_LATENCY = 5;

  int unsigned partition_state = 32'h1357_9BDF;
  bit partition_done;
  bit partition_code [];

  // own generator, so that the run's other random choices do not move
  function automatic int unsigned partition_random();
    partition_state = partition_state * 32'd1664525 + 32'd1013904223;
    return partition_state;
  endfunction

  function automatic setup_t partition_setup_at(int profile, int init, int chip, int fraction, int code_rate,
                                                int spacing);
    setup_t s;
    s.profile = profile;
    s.init = init;
    s.start_half = chip / 32;
    s.chip = chip;
    s.fraction = fraction;
    s.carrier_phase = partition_random();
    s.carrier_rate = partition_random() >> 4;
    s.code_rate = code_rate;
    s.spacing = spacing;
    s.periods = 1;
    return s;
  endfunction

  task automatic wait_band_samples(int band, int count);
    while (sb.stream[band].count() < count)
      @(posedge clk_adc);
  endtask

  // the code, its profile and a filter that adapts on band 1, before the streams start
  task automatic partition_setup();
    partition_code = new[SHORT_LENGTH];
    foreach (partition_code[k])
      partition_code[k] = partition_random() >> 31;

    // chips that a start on a half boundary reads with the wrong window
    partition_code[31] = 1'b1;
    partition_code[95] = 1'b0;
    partition_code[63] = 1'b1;
    write_code(partition_code, SHORT_ROW);
    write_profile(SHORT_PROFILE, memory_profile(SHORT_LENGTH));
    write_short_last_codes();
    write_profile(SHORT_ZERO_PROFILE, memory_profile(64));
    signal_shape[1] = make_signal(600, 0, 0, 0, 0, 0);
    set_band_config(1, make_config(13'h1FFF, 0, 16 + MU_SLOW, 6));
  endtask

  // FILTER_CTRL seen two cycles after the next sample has taken the settings, so
  // it applies from the sample after that one
  task automatic timed_filter_write(int band, int value, output bit on_time);
    int index;
    longint target;
    band_config_t c;
    index = sb.stream[band].count();
    while (sb.stream[band].count() == index)
      @(posedge clk_core);
    index = sb.stream[band].count() + 1;
    target = cycle + 20 + SAMPLE_LATENCY + 2 - WRITE_LATENCY;
    while (cycle < target - 1)
      @(posedge clk_core);
    #0.1;
    host_manual = 1'b1;
    manual_data = header(TYPE_BAND_WRITE, 1, band, 0, 0, 46'(BREG_FILTER_CTRL));
    manual_valid = 1'b1;
    @(posedge clk_core);
    on_time = host_in_ready === 1'b1;
    while (host_in_ready !== 1'b1)
      @(posedge clk_core);
    #0.1;
    manual_data = value;
    @(posedge clk_core);
    while (host_in_ready !== 1'b1)
      @(posedge clk_core);
    #0.1;
    manual_valid = 1'b0;
    host_manual = 1'b0;
    c = sb.stream[band].pending;
    c.filter_ctrl = value;
    sb.stream[band].pending = c;
    sb.stream[band].change_index.push_back(index);
    sb.stream[band].change_config.push_back(c);
  endtask

  // a start whose own refill requests meet an lfsr word of another generation
  task automatic start_after_lost_requests(int band, int channel, setup_t s, int restore_delay);
    profile_t p;
    int generation;
    bit [63:0] word;
    bit [63:0] words [3];
    bit chips [];
    channel_run run;
    p = sb.server.profile(s.profile);
    generation = (generation_counter[band][channel] + 1) & 3;
    generation_counter[band][channel] = generation;
    word = lfsr_word_memory(generation, s.profile, s.init);
    sb.server.code_chips(word, s.start_half, p.length, chips);
    words[0] = chan_word0(s.carrier_phase, s.carrier_rate);
    words[1] = chan_word1(s.fraction, s.chip, p.length);
    words[2] = chan_word2(s.code_rate, s.spacing, s.periods);
    run = new(band, channel, generation, s.profile, words[0], words[1], words[2], chips);
    run.lfsr_word = word;
    sb.queue_start(run);
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(band * 64 + channel)), 10);
    host_push(lfsr_word_generation(word, generation ^ 2));
    host_push(header(TYPE_CHAN_START, 3, band, channel, generation), 0, ENTRY_START, band, channel);
    host_push(words[0]);
    host_push(words[1]);
    host_push(words[2]);
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(band * 64 + channel)), restore_delay);
    host_push(word);
  endtask

  // first sample from the given one on whose late tap has changed half
  function automatic int late_crossing(channel_run run, int from);
    longint span;
    longint late;
    longint offset;
    int half;
    int previous;
    span = run.model.period_span();
    offset = longint'(run.model.spacing) << 20;
    previous = -1;
    for (int n = from - 1; n < from + 4 * 128; n++) begin
      late = (run.model.code_phase + longint'(n - run.first_index) * run.model.code_rate - offset) % span;
      if (late < 0)
        late += span;
      half = int'(late >>> 37);
      if (previous >= 0 && half != previous)
        return n;
      previous = half;
    end
    return -1;
  endfunction

  task automatic expect_code_dropped(bit [63:0] earlier, int added, string what);
    bit [63:0] value;
    top_read(REG_CODE_DROPPED, value);
    if (value != earlier + added)
      sb.error($sformatf("CODE_DROPPED went from %0d to %0d, %0d expected from %s", earlier, value, added, what));
  endtask

  // waits for a channel's dump number count, for at most limit more samples
  task automatic wait_channel_dumps(int band, int channel, int count, int limit, string what);
    int deadline;
    deadline = sb.stream[band].count() + limit;
    while (sb.current[band][channel].dumps < count && sb.stream[band].count() < deadline && sb.errors == 0)
      @(posedge clk_adc);
    if (sb.current[band][channel].dumps < count && sb.errors == 0)
      sb.error($sformatf("band %0d channel %0d: %s", band, channel, what));
  endtask

  // chips 0 and 1 differ from chips 64 and 65, which share their window place
  task automatic write_short_last_codes();
    int lengths [3] = '{TINY_LENGTH, TINY_LENGTH + 1, TINY_LENGTH + 2};
    int rows [3] = '{TINY_ROW, TWO_ROW, THREE_ROW};
    int profiles [3] = '{TINY_PROFILE, TWO_PROFILE, THREE_PROFILE};
    bit code [];
    for (int i = 0; i < 3; i++) begin
      code = new[lengths[i]];
      foreach (code[k])
        code[k] = partition_random() >> 31;
      code[0] = 1'b1;
      code[1] = 1'b0;
      code[64] = 1'b0;
      code[65] = 1'b1;
      write_code(code, rows[i]);
      write_profile(profiles[i], memory_profile(lengths[i]));
    end
  endtask

  // short last halves: one chip with the widest spacing, two and three chips
  // with narrow ones, and many channels on a 22-chip last half, some of them
  // started in the tail of half 2
  task automatic short_last_halves(int band);
    setup_t s;
    start_spacing = 40;
    s = partition_setup_at(TINY_PROFILE, TINY_ROW, 60, partition_random(), RATE_0_23, 12'hFFF);
    queue_start(band, 5, s);
    s = partition_setup_at(TINY_PROFILE, TINY_ROW, 93, partition_random(), RATE_0_23 - 32'h0040_0000, 12'hFFF);
    queue_start(band, 6, s);
    s = partition_setup_at(TWO_PROFILE, TWO_ROW, 40, partition_random(), RATE_0_23, 64);
    queue_start(band, 7, s);
    s = partition_setup_at(TWO_PROFILE, TWO_ROW, 80, partition_random(), RATE_0_20, 128);
    queue_start(band, 8, s);
    s = partition_setup_at(THREE_PROFILE, THREE_ROW, 20, partition_random(), RATE_0_23, 200);
    queue_start(band, 9, s);
    s = partition_setup_at(THREE_PROFILE, THREE_ROW, 70, partition_random(), RATE_0_199, 300);
    queue_start(band, 10, s);
    for (int c = 11; c < 48; c++) begin
      int chip;
      chip = c < 17 ? 86 + (c - 11) * 2 : int'(partition_random() % SHORT_LENGTH);
      s = partition_setup_at(SHORT_PROFILE, SHORT_ROW, chip, partition_random(),
                             RATE_0_199 + int'(partition_random() % (RATE_0_23 - RATE_0_199 + 1)),
                             int'(partition_random() % 4096));
      queue_start(band, c, s);
    end
    host_idle();
    for (int c = 5; c < 48; c++)
      wait_channel_dumps(band, c, 3, 4000, "a short last half channel dumped too seldom");
    for (int c = 5; c < 48; c++)
      queue_stop(band, c);
    host_idle();
  endtask

  task automatic partition_sequence();
    bit on_time;
    int timely;
    int crossing;
    int batch;
    bit [63:0] dropped;
    channel_run run;

    // mu pulses of two samples on band 1
    wait_band_samples(1, 160);
    host_idle();
    timely = 0;
    for (int pulse = 0; pulse < 6; pulse++) begin
      timed_filter_write(1, 16 + MU_FAST, on_time);
      timely += on_time;
      timed_filter_write(1, 16 + MU_SLOW, on_time);
      timely += on_time;
      wait_band_samples(1, sb.stream[1].count() + 3);
    end
    if (timely != 12)
      sb.error($sformatf("%0d of 12 FILTER_CTRL writes were taken on their planned cycle", timely));

    // frozen taps keep what the pulses left, and adaptation costs simulation time
    timed_filter_write(1, MU_SLOW, on_time);

    // the late tap enters the 22-chip last half early in the first batch, so
    // half 0 must enter the window while the channel is resident
    queue_start(2, 2, partition_setup_at(SHORT_PROFILE, SHORT_ROW, 95, 32'h9999_9999, RATE_0_23, 2048));
    host_idle();
    wait_band_samples(2, sb.stream[2].count() + 300);

    // starts on a half boundary whose late tap is a fraction of a chip back in the half before
    queue_start(3, 2, partition_setup_at(SHORT_PROFILE, SHORT_ROW, 64, 1040 << 20, RATE_0_20, 1056));
    queue_start(3, 3, partition_setup_at(SHORT_PROFILE, SHORT_ROW, 32, 1050 << 20, RATE_0_23, 1060));

    // a slow channel whose crossings fall in the middle of every other batch
    queue_start(2, 1, partition_setup_at(SHORT_ZERO_PROFILE, ZERO_ROW, 24, 32'h1800_0000, RATE_EIGHTH, 256));

    // observers of the filter after the pulses
    for (int c = 0; c < 3; c++)
      queue_start(1, c, partition_setup_at(ZERO_PROFILE, ZERO_ROW, 3 + 40 * c, partition_random(),
                                           RATE_0_20 + c * 32'h0080_0000, 512 + 256 * c));
    host_idle();

    // both requests of a start are dropped, so a later load must ask for each again
    top_read(REG_CODE_DROPPED, dropped);
    start_after_lost_requests(2, 4, partition_setup_at(SHORT_PROFILE, SHORT_ROW, 40, partition_random(),
                                                       RATE_0_20, 700), 800);
    host_idle();
    expect_code_dropped(dropped, 2, "a start's requests");
    wait_channel_dumps(2, 4, 1, 1400, "no dump after the start's requests were lost");
    if (sb.errors != 0)
      return;

    // one crossing request of the slow channel is dropped, so its next load finds
    // a half missing and the channel must integrate on while it asks again. the
    // word has another generation while the crossing's batch is processed.
    wait_channel_dumps(2, 1, 1, 2000, "the slow channel never dumped");
    if (sb.errors != 0)
      return;
    run = sb.current[2][1];
    crossing = late_crossing(run, sb.stream[2].count() + 160);
    batch = (crossing - 1) / 128;
    wait_band_samples(2, 128 * batch + 64);
    top_read(REG_CODE_DROPPED, dropped);
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(2 * 64 + 1)));
    host_push(lfsr_word_generation(run.lfsr_word, run.generation ^ 2));
    host_idle();
    wait_band_samples(2, 128 * (batch + 1) + 40);
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(2 * 64 + 1)));
    host_push(run.lfsr_word);
    host_idle();
    expect_code_dropped(dropped, 1, "a crossing request");
    wait_channel_dumps(2, 1, run.dumps + 1, 1300, "no dump after the lost crossing request");

    // every start asked for the halves its window expects
    wait_channel_dumps(2, 2, 1, 600, "the short last half channel never dumped");
    wait_channel_dumps(3, 2, 1, 600, "a half boundary start never dumped");
    wait_channel_dumps(3, 3, 1, 600, "a half boundary start never dumped");
    for (int c = 0; c < 3; c++)
      wait_channel_dumps(1, c, 1, 600, "a filter observer never dumped");
    if (sb.errors != 0)
      return;
    for (int b = 1; b < 4; b++)
      expect_band(b, BREG_REFILLS_DROPPED, 0, "REFILLS_DROPPED");

    // the rest of the run is left to the saturating channel
    for (int c = 0; c < 3; c++)
      queue_stop(1, c);
    queue_stop(2, 1);
    queue_stop(2, 2);
    queue_stop(2, 4);
    queue_stop(3, 2);
    queue_stop(3, 3);
    host_idle();
    wait_cycles(1000);
    short_last_halves(2);
    $display("bench: partition cases done at sample %0d", sb.stream[2].count());

    // nothing is left to check in bands 1 and 2
    stream_on[1] = 1'b0;
    stream_on[2] = 1'b0;
    partition_done = 1'b1;
  endtask

  task automatic partition_checks();
    partition_done = 1'b0;
    fork
      partition_sequence();
    join_none
  endtask

  task automatic partition_finish();
    wait_cycles(10);
    if (!partition_done)
      sb.error("the partition cases did not finish within the run");
  endtask
