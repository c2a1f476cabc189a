  // linear profiles only, each of four halves or more
  task automatic write_refill_profiles();
    profile_t p;
    p = gps_ca_profile(128);
    p.short_cycle = 100;
    write_profile(0, p);
    write_profile(1, gps_l5i_profile(128, 90));
    write_profile(2, gps_l2cm_profile(128));
    p = galileo_e5ai_profile(128);
    p.kind = KIND_SINGLE;
    write_profile(3, p);
    write_profile(4, galileo_e5ai_profile(128));
    p = gps_ca_profile(128);
    p.galois_a = 1;
    p.galois_b = 1;
    p.short_cycle = 77;
    write_profile(5, p);
  endtask

  function automatic setup_t refill_setup(int band, int channel);
    setup_t s;
    profile_t p;
    int profile;
    int init;
    profile = (channel + 5 * band) % 6;
    p = sb.server.profile(profile);
    init = random_state(p.kind == KIND_DUAL ? p.width_b : p.width_a);
    s = random_setup(profile, init, 1);
    s.code_rate = RATE_0_23 - ($urandom % 32'h0080_0000);
    return s;
  endfunction

  // a channel that began before the window and dumped up to the end of the run
  function automatic bit refill_sustained(channel_run run, int window_start, int window_end);
    if (run == null)
      return 0;
    return run.begun && !run.lost && run.mismatches == 0 && run.starved == 0 &&
           run.first_index <= window_start && run.dumps >= 1 &&
           run.last_end + run.model.periods * ((longint'(run.model.code_length) << 32) / run.model.code_rate)
           + 256 >= window_end;
  endfunction

  // a 128-chip memory code on a profile that the linear runs leave free
  localparam int PROBE_PROFILE = 6;
  localparam int PROBE_ROW = 600;
  localparam int PROBE_CHANNEL = 13;

  // latest LFSR_WRITE of the restart sweep, in cycles after its start's CHAN_START
  localparam int SWEEP_REACH = 45;

  // An LFSR_WRITE of another generation lands SWEEP_REACH cycles after the CHAN_START, and the right
  // word 400 cycles later. A request of the start that is read after the wrong word has landed is
  // dropped and counted, so CODE_DROPPED must not move. A memory code's word holds no position, so
  // the channel runs on unharmed.
  task automatic request_read_probe(int band);
    setup_t s;
    int generation;
    bit [63:0] word;
    bit [63:0] dropped_before;
    bit [63:0] dropped_after;
    channel_run run;
    bit chips [];

    s = partition_setup_at(PROBE_PROFILE, PROBE_ROW, 5, partition_random(), RATE_0_20, 600);
    generation = (generation_counter[band][PROBE_CHANNEL] + 1) & 3;
    generation_counter[band][PROBE_CHANNEL] = generation;
    word = lfsr_word_memory(generation, PROBE_PROFILE, PROBE_ROW);
    sb.server.code_chips(word, s.start_half, 128, chips);
    run = new(band, PROBE_CHANNEL, generation, PROBE_PROFILE, chan_word0(s.carrier_phase, s.carrier_rate),
              chan_word1(s.fraction, s.chip, 128), chan_word2(s.code_rate, s.spacing, s.periods), chips);
    run.lfsr_word = word;
    sb.queue_start(run);

    top_read(REG_CODE_DROPPED, dropped_before);
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(band * 64 + PROBE_CHANNEL)));
    host_push(word);
    host_push(header(TYPE_CHAN_START, 3, band, PROBE_CHANNEL, generation), 0, ENTRY_START, band, PROBE_CHANNEL);
    host_push(run.words[0]);
    host_push(run.words[1]);
    host_push(run.words[2]);
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(band * 64 + PROBE_CHANNEL)), SWEEP_REACH - 4, ENTRY_LFSR,
              band, PROBE_CHANNEL);
    host_push(lfsr_word_generation(word, generation ^ 2));
    host_push(header(TYPE_LFSR_WRITE, 1, 0, 0, 0, 46'(band * 64 + PROBE_CHANNEL)), 400);
    host_push(word);
    host_idle();
    top_read(REG_CODE_DROPPED, dropped_after);
    $display("bench: band %0d wrong LFSR word taken %0d cycles after CHAN_START, %0d requests dropped", band,
             lfsr_after_start[band][PROBE_CHANNEL], dropped_after - dropped_before);
    if (lfsr_after_start[band][PROBE_CHANNEL] < SWEEP_REACH)
      sb.error($sformatf("band %0d: the wrong LFSR word was taken %0d cycles after CHAN_START, before %0d", band,
                         lfsr_after_start[band][PROBE_CHANNEL], SWEEP_REACH));
    if (dropped_after != dropped_before)
      sb.error($sformatf("band %0d: a start's refill request was read more than %0d cycles after its CHAN_START",
                         band, lfsr_after_start[band][PROBE_CHANNEL]));
  endtask

  // Cycles from the port's last sample of a batch to the REFILL_REQ of a slot 0 channel whose late
  // tap crosses at the batch's first sample, through the sample FIFO, the front end, the ring, the
  // lane and the dump link. A request may leave up to four cycles later behind a dump.
  localparam int REQUEST_LATENCY = 43;

  // predicted REFILL_REQ of each channel, from its run's code phase and the batch schedule
  longint request_cycle [4][64];
  int request_half [4][64];

  // The late tap crosses into a new half at the first sample whose late phase lies in it. A
  // batch takes less than a half, so it holds at most one crossing of each channel.
  function automatic void predict_request(int band, int channel, int batch);
    channel_run run;
    longint span;
    longint phase;
    longint rate;
    longint late;
    int halves;
    int previous;
    int half;

    run = sb.current[band][channel];
    if (run == null || !run.begun || run.lost)
      return;
    span = longint'(run.model.code_length) << 32;
    halves = (run.model.code_length + 31) / 32;
    rate = longint'(run.words[2][31:0]);
    phase = (longint'(run.words[1][45:32]) << 32) + longint'(run.words[1][31:0]) -
            (longint'(run.words[2][43:32]) << 20);
    previous = -1;
    for (int n = 128 * batch - 1; n < 128 * batch + 128; n++) begin
      late = (phase + longint'(n - run.first_index) * rate) % span;
      if (late < 0)
        late += span;
      half = int'(late >> 37);
      if (previous >= 0 && half != previous && n > run.first_index) begin
        request_cycle[band][channel] = batch_anchor[band][batch] + REQUEST_LATENCY + 160 * (channel / 3) +
                                       n % 128;
        request_half[band][channel] = (half + 1) % halves;
      end
      previous = half;
    end
  endfunction

  // the channel's own profile with another initial state, starting in the given half
  function automatic setup_t restart_setup(int band, int channel, int half);
    setup_t s;
    profile_t p;
    s = refill_setup(band, channel);
    p = sb.server.profile(s.profile);
    s.start_half = half % ((p.length + 31) / 32);
    s.chip = 32 * s.start_half + 1 + ($urandom % 29);
    return s;
  endfunction

  // The late tap of a running channel has just left a half, and its request for the half two on,
  // or the refill that answers it, is still on its way. The channel is restarted under the same
  // generation with another code, 0 to 105 cycles after its predicted request, most often soon
  // after it. Every other new window starts at the requested half, where an old refill would enter
  // it, and every other one two halves on, where an old request served from the new word would
  // move the server's position. A request for half 1 is not followed, because the old run's last
  // dump may still be on its way when the late tap enters half 0.
  localparam int RESTARTS = 48;

  bit restarted_runs [4][64];

  task automatic same_generation_restarts();
    bit restarted [4][64];
    int predicted [4];
    int done;
    int guard;
    int step;
    int half;

    for (int b = 0; b < 4; b++) begin
      predicted[b] = batch_anchor[b].size();
      for (int c = 0; c < 64; c++)
        request_cycle[b][c] = -1;
    end
    done = 0;
    guard = 0;
    while (done < RESTARTS && guard < 40000) begin
      @(posedge clk_core);
      guard++;
      for (int b = 0; b < 4; b++)
        for (; predicted[b] < batch_anchor[b].size(); predicted[b]++)
          for (int c = 14; c < 30; c++)
            predict_request(b, c, predicted[b]);
      for (int b = 0; b < 4; b++)
        for (int c = 14; c < 30; c++)
          if (done < RESTARTS && host_queue.size() == 0 && !restarted[b][c] &&
              request_cycle[b][c] > cycle - 2 && request_cycle[b][c] <= cycle && request_half[b][c] != 1) begin
            step = done / 2;
            half = request_half[b][c] + 2 * (done % 2);
            generation_counter[b][c] = (sb.current[b][c].generation + 3) & 3;
            queue_start(b, c, restart_setup(b, c, half), step * step / 5);
            restarted[b][c] = 1'b1;
            done++;
          end
    end
    host_idle();
    $display("bench: %0d restarts under the same generation", done);
    restarted_runs = restarted;
    if (done < RESTARTS)
      sb.error($sformatf("only %0d of %0d restarts found a request to follow", done, RESTARTS));
  endtask

  // each restarted run dumps at least once before the channels are stopped
  task automatic restarts_begun();
    bit waiting;
    for (int guard = 0; guard < 20; guard++) begin
      waiting = 1'b0;
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 64; c++)
          if (restarted_runs[b][c] && sb.current[b][c].dumps + sb.current[b][c].mismatches == 0)
            waiting = 1'b1;
      if (!waiting)
        break;
      run_samples(64);
    end
    if (waiting)
      sb.error("a run restarted under the same generation never dumped");
  endtask

  // Five starts of one channel of every band with generations 0, 1, 2, 3 and 0, each with its
  // LFSR_WRITE, the bands taking turns so that each channel's starts come about 30 cycles apart.
  // They follow the starts of two or three other channels of each band, so that every queue at the
  // code server holds requests and the first run's requests are read after the fifth run's word is
  // written. The fifth run's window starts two halves on from the first run's. Every other channel
  // is stopped first, because a full queue drops requests and would starve a running channel.
  task automatic returning_generation();
    int first_half [4];

    for (int c = 0; c < channels; c++)
      for (int b = 0; b < 4; b++)
        queue_stop(b, c);
    host_idle();
    for (int b = 0; b < 4; b++) begin
      for (int c = 34; c < 36 + b % 2; c++)
        queue_start(b, c, refill_setup(b, c), 0);
      generation_counter[b][30 + b] = 3;
      first_half[b] = $urandom % 4;
    end
    for (int k = 0; k < 5; k++)
      for (int b = 0; b < 4; b++)
        queue_start(b, 30 + b, restart_setup(b, 30 + b, first_half[b] + (k == 4 ? 2 : 0)), 0);
    host_idle();
  endtask

  // The fifth run's requests may find the queue full behind the earlier runs' requests. The first
  // load after the start holds without asking again, and the two halves that the next load asks
  // for may reach the server out of order, so the run begins within three batches of its start.
  task automatic returning_generation_check(int band, int channel);
    channel_run run;
    run = sb.current[band][channel];
    $display("bench: band %0d channel %0d: five starts in %0d cycles, the fifth began %0d samples after it",
             band, channel, run.start_cycle - sb.previous[band][channel][3].start_cycle,
             run.first_index - run.start_count);
    if (!run.begun || run.first_index > run.start_count + 3 * 128)
      sb.error($sformatf("band %0d channel %0d: the fifth start did not begin within three batches", band,
                         channel), run.text());
  endtask

  // The lane 0 and lane 1 channels of every slot of every band are started, the lane 0 ones first, with
  // all LFSR_WRITEs ahead of the CHAN_STARTs, so that the starts' requests overflow the queues at the
  // code server. Each starts with its late tap in the last half (odd). A start whose late request is
  // dropped leaves its window without the late half, and the next half too, which the server drops for
  // its parity if it gets in. Its second load asks for both halves again: the late tap's half first, so
  // that the server, still at that half, serves both (see Code window and refills in the specification).
  // The repeats, at most four requests a slot and band, meet queues with room, so none of them may be
  // dropped: CODE_DROPPED must not move from the time the starts' requests have gone until every started
  // channel has had two more loads. Every other channel is stopped first, and the new ones run at 0.12
  // chips a sample from the start of a half, so that no crossing asks for a refill while the queues are
  // full. They are stopped at the end.
  localparam int RATE_SLOW = 32'h1EB8_51EC;

  function automatic setup_t repeat_setup(int band, int channel);
    setup_t s;
    s = refill_setup(band, channel);
    s.start_half = 3;
    s.chip = 32 * 3 + 1 + ($urandom % 4);
    s.code_rate = RATE_SLOW;
    return s;
  endfunction

  task automatic repeated_requests();
    bit [63:0] dropped_start;
    bit [63:0] dropped_before;
    bit [63:0] dropped_after;
    int begun;
    int late_begins;
    int wait_least;
    int wait_most;
    int waited;
    channel_run run;

    for (int c = 0; c < channels; c++)
      for (int b = 0; b < 4; b++)
        queue_stop(b, c);
    host_idle();
    wait_cycles(400);
    top_read(REG_CODE_DROPPED, dropped_start);
    for (int lane = 0; lane < 2; lane++)
      for (int slot = 0; slot < 16; slot++)
        for (int b = 0; b < 4; b++)
          queue_start(b, lanes * slot + lane, repeat_setup(b, lanes * slot + lane), 0, 1);
    release_starts();
    host_idle();
    wait_cycles(400);
    top_read(REG_CODE_DROPPED, dropped_before);
    run_samples(4 * 128);
    top_read(REG_CODE_DROPPED, dropped_after);
    run_samples(128);
    begun = 0;
    late_begins = 0;
    wait_least = 1 << 30;
    wait_most = -(1 << 30);
    for (int b = 0; b < 4; b++)
      for (int slot = 0; slot < 16; slot++) begin
        run = sb.current[b][lanes * slot + 1];
        if (!run.begun)
          continue;
        begun++;
        waited = run.first_index - run.start_count;
        if (waited < wait_least)
          wait_least = waited;
        if (waited > wait_most)
          wait_most = waited;
        if (waited > 128)
          late_begins++;
      end
    $display("bench: %0d requests of the starts dropped; %0d of %0d lane 1 starts began, %0d to %0d samples after them, %0d more than a batch after them; %0d repeated requests dropped",
             dropped_before - dropped_start, begun, 4 * 16, wait_least, wait_most, late_begins,
             dropped_after - dropped_before);
    if (dropped_before == dropped_start)
      sb.error("no request of the starts was dropped, so no load asked for a half again");
    if (dropped_after != dropped_before)
      sb.error($sformatf("%0d requests that loads repeated were dropped at the code server",
                         dropped_after - dropped_before));
    for (int lane = 0; lane < 2; lane++)
      for (int slot = 0; slot < 16; slot++)
        for (int b = 0; b < 4; b++)
          queue_stop(b, lanes * slot + lane);
    host_idle();
  endtask

  task automatic test_refills();
    int window_start [4];
    int window_end [4];
    int sustained;
    int offset;
    int offset_least;
    int offset_most;
    bit [63:0] served;
    bit [63:0] dropped;

    bring_up();
    top_write(REG_EPOCH_PERIOD, 10230);
    write_refill_profiles();
    write_profile(PROBE_PROFILE, memory_profile(128));
    partition_code = new[128];
    foreach (partition_code[k])
      partition_code[k] = partition_random() >> 31;
    write_code(partition_code, PROBE_ROW);
    realistic_bands();
    settle();
    start_streams();
    run_samples(40);

    // channels 0 and 1 of every band
    for (int c = 0; c < 2; c++)
      for (int b = 0; b < 4; b++)
        queue_start(b, c, refill_setup(b, c));
    host_idle();
    run_samples(3 * 128 + 96);

    // A start, and right behind it a restart whose LFSR write follows the start's CHAN_START by a
    // growing delay. The sweep assumes that the code server reads the start's first requests
    // within 45 cycles of its CHAN_START, so that the writes land before, inside and after the
    // read and write-back of those refills. A write-back over the restart's word would drop every
    // later request of the channel and starve its dumps.
    offset_least = 1 << 30;
    offset_most = 0;
    for (int i = 0; i < 44; i++) begin
      int b;
      int c;
      b = i % 4;
      c = 2 + i / 4;
      queue_start(b, c, refill_setup(b, c), 0);
      queue_start(b, c, refill_setup(b, c), i);
      host_idle();
      offset = int'(lfsr_after_start[b][c]);
      if (offset < offset_least)
        offset_least = offset;
      if (offset > offset_most)
        offset_most = offset;
      wait_cycles(100);
    end
    $display("bench: restart LFSR writes taken %0d to %0d cycles after their start's CHAN_START", offset_least,
             offset_most);

    // the remaining channels all at once, so that the request queues fill and overflow
    top_read(REG_CODE_SERVED, served);
    top_read(REG_CODE_DROPPED, dropped);
    $display("FIGURE code_served_before_burst %0d", served);
    $display("FIGURE code_dropped_before_burst %0d", dropped);
    start_spacing = 0;
    for (int c = 13; c < channels; c++)
      for (int b = 0; b < 4; b++)
        queue_start(b, c, refill_setup(b, c));
    host_idle();
    for (int b = 0; b < 4; b++)
      window_start[b] = sb.stream[b].count() + 5 * 128;
    top_read(REG_CODE_SERVED, served);
    top_read(REG_CODE_DROPPED, dropped);
    $display("FIGURE code_served_after_burst %0d", served);
    $display("FIGURE code_dropped_after_burst %0d", dropped);
    run_samples(1200);
    for (int b = 0; b < 4; b++)
      window_end[b] = sb.stream[b].count();
    final_checks();
    top_read(REG_CODE_SERVED, served);
    top_read(REG_CODE_DROPPED, dropped);
    $display("FIGURE code_served %0d", served);
    $display("FIGURE code_dropped %0d", dropped);

    sustained = 0;
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < channels; c++)
        if (refill_sustained(sb.current[b][c], window_start[b], window_end[b]))
          sustained++;
        else
          $display("bench: band %0d channel %0d not sustained", b, c);
    $display("FIGURE sustained_channels %0d", sustained);
    if (sustained != 4 * channels)
      sb.error($sformatf("%0d of %0d channels sustained", sustained, 4 * channels));

    // restarts that meet requests and refills of the run before
    start_streams();
    same_generation_restarts();
    restarts_begun();
    returning_generation();
    run_samples(1000);
    for (int b = 0; b < 4; b++)
      returning_generation_check(b, 30 + b);
    final_checks();

    // The probes come last, with the streams stopped and the server idle, because the burst's
    // outcome depends on its phase to the batches and must not move.
    for (int b = 0; b < 4; b++)
      request_read_probe(b);

    // loads that ask again after the starts' requests were dropped
    start_streams();
    repeated_requests();
    final_checks();
  endtask
