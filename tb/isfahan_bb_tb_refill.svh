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
  endtask
