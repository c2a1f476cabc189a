package isfahan_bb_tb_pkg;
  import isfahan_model_pkg::*;

  // one start of one channel, from its CHAN_START to its next start or stop
  class channel_run;
    int band;
    int channel;
    int generation;
    int profile;
    bit [63:0] words[3];
    bit [63:0] lfsr_word;
    longint start_cycle;
    int offset;
    channel_model model;
    int first_samples;
    int start_count;
    int stop_count;
    bit begun;
    bit lost;
    int first_index;
    int dumps;
    int skipped;
    int last_end;
    int mismatches;
    int starved;

    function new(int band, int channel, int generation, int profile, bit [63:0] word0, bit [63:0] word1,
                 bit [63:0] word2, bit chips[]);
      this.band = band;
      this.channel = channel;
      this.generation = generation;
      this.profile = profile;
      words[0] = word0;
      words[1] = word1;
      words[2] = word2;
      model = new();
      model.setup(word0, word1, word2, chips);
      first_samples = model.samples_to_first_dump();
      start_count = -1;
      stop_count = -1;
      start_cycle = -1;
      offset = -10000;
      begun = 0;
      lost = 0;
      first_index = -1;
      dumps = 0;
      skipped = 0;
      last_end = -1;
      mismatches = 0;
      starved = 0;
    endfunction

    function string text();
      return $sformatf("profile %0d, LFSR word %h, channel words %h %h %h, started at sample %0d, cycle %0d%s",
                       profile, lfsr_word, words[0], words[1], words[2], start_count, start_cycle,
                       offset > -10000 ? $sformatf(", %0d cycles from its dump phase", offset) : "");
    endfunction
  endclass

  class scoreboard;
    band_stream stream[4];
    code_server_model server;
    channel_run current[4][64];
    channel_run previous[4][64][$];
    channel_run pending[4][64][$];
    int errors;
    int max_errors;
    int dumps_checked;
    int dumps_skipped;
    int first_skip_end;
    int starved_seen;
    int saturated_dumps;
    bit allow_skips;
    int grace;
    int last_epoch[4];
    bit verbose;

    function new();
      for (int b = 0; b < 4; b++) begin
        stream[b] = new();
        last_epoch[b] = 0;
      end
      server = new();
      errors = 0;
      max_errors = 30;
      dumps_checked = 0;
      dumps_skipped = 0;
      first_skip_end = -1;
      starved_seen = 0;
      saturated_dumps = 0;
      allow_skips = 0;
      grace = 320;
      verbose = 0;
    endfunction

    // the channel's setup goes on a line of its own to keep the failure line short
    function void error(string text, string detail = "");
      errors++;
      if (errors <= max_errors) begin
        $display("BENCH FAIL %0t: %s", $time, text);
        if (detail != "")
          $display("bench:   %s", detail);
      end
    endfunction

    // a core reset ends every channel and restarts the sample indices
    function void core_reset();
      for (int b = 0; b < 4; b++) begin
        stream[b].reset();
        last_epoch[b] = 0;
        for (int c = 0; c < 64; c++) begin
          current[b][c] = null;
          previous[b][c].delete();
          pending[b][c].delete();
        end
      end
      server.clear_registers();
    endfunction

    function void queue_start(channel_run run);
      pending[run.band][run.channel].push_back(run);
    endfunction

    function void start_accepted(int band, int channel);
      channel_run run;
      if (pending[band][channel].size() == 0) begin
        error($sformatf("bench: start of band %0d channel %0d without a pending run", band, channel));
        return;
      end
      run = pending[band][channel].pop_front();
      run.start_count = stream[band].count();
      if (current[band][channel] != null) begin
        if (current[band][channel].stop_count < 0)
          current[band][channel].stop_count = run.start_count;
      end
      if (current[band][channel] != null)
        previous[band][channel].push_front(current[band][channel]);
      if (previous[band][channel].size() > 4)
        void'(previous[band][channel].pop_back());
      current[band][channel] = run;
    endfunction

    function void stop_accepted(int band, int channel);
      if (current[band][channel] != null)
        if (current[band][channel].stop_count < 0)
          current[band][channel].stop_count = stream[band].count();
    endfunction

    function bit in_grace(channel_run run, int end_index);
      return run.stop_count < 0 || end_index <= run.stop_count + grace;
    endfunction

    function void check_dump(int band, bit [63:0] head, bit [63:0] word1, bit [63:0] word2, bit [63:0] word3,
                             int epoch_low, int epoch_high);
      int channel;
      int generation;
      bit starved;
      bit saturated;
      int epoch;
      int first;
      dump_t got;
      dump_t wanted;
      channel_run run;
      string where;

      channel = int'(head[53:48]);
      generation = int'(head[47:46]);
      starved = head[45];
      saturated = head[44];
      epoch = int'(head[15:0]);
      dump_unpack(word1, word2, word3, got);
      got.saturated = saturated;
      where = $sformatf("band %0d channel %0d generation %0d end %0d", band, channel, generation, got.end_index);

      if (word1[63:32] != 0 || word2[63] || word3[63])
        error($sformatf("dump %s: reserved bits set %h %h %h", where, word1, word2, word3));

      run = null;
      if (current[band][channel] != null)
        if (current[band][channel].generation == generation && in_grace(current[band][channel], got.end_index))
          run = current[band][channel];
      for (int i = 0; i < previous[band][channel].size(); i++)
        if (run == null && previous[band][channel][i].generation == generation &&
            in_grace(previous[band][channel][i], got.end_index))
          run = previous[band][channel][i];
      if (run == null) begin
        error($sformatf("stray dump %s", where));
        return;
      end
      if (run.start_count < 0) begin
        error($sformatf("dump %s before its start was accepted", where));
        return;
      end

      // epoch count of the band
      if (epoch < last_epoch[band] || epoch < epoch_low || epoch > epoch_high)
        error($sformatf("dump %s: epoch %0d outside %0d..%0d (last %0d)", where, epoch,
                        epoch_low > last_epoch[band] ? epoch_low : last_epoch[band], epoch_high,
                        last_epoch[band]));
      last_epoch[band] = epoch;

      if (verbose)
        $display("bench: %0t dump %s starved %0d sat %0d epoch %0d (start at sample %0d, %0d samples to the first dump, %0d dumps so far)",
                 $time, where, starved, saturated, epoch, run.start_count, run.first_samples, run.dumps);
      if (starved) begin
        starved_seen++;
        run.starved++;
        error($sformatf("code-starved dump %s", where), run.text());
        run.lost = 1;
        return;
      end
      if (run.lost)
        return;

      // the start batch follows from the first dump
      if (!run.begun) begin
        first = got.end_index - run.first_samples;
        if (first % 128 != 0 || first < run.start_count - 264 || first > run.start_count + 400)
          error($sformatf("dump %s: start sample %0d is not a batch after the start at sample %0d", where,
                          first, run.start_count));
        run.model.begin_at(first);
        run.begun = 1;
        run.first_index = first;
      end

      forever begin
        if (got.end_index > stream[band].count()) begin
          error($sformatf("dump %s ends after the %0d samples sent", where, stream[band].count()));
          return;
        end
        if (!run.model.next_dump(stream[band], stream[band].count(), wanted)) begin
          error($sformatf("dump %s: model has no dump within %0d samples", where, stream[band].count()));
          return;
        end
        if (allow_skips && wanted.end_index < got.end_index) begin
          run.skipped++;
          dumps_skipped++;
          if (first_skip_end < 0 || wanted.end_index < first_skip_end)
            first_skip_end = wanted.end_index;
          continue;
        end
        break;
      end

      if (wanted.end_index != got.end_index || wanted.acc != got.acc || wanted.saturated != got.saturated) begin
        run.mismatches++;
        error($sformatf("dump %s: expected %s, received %s", where, dump_text(wanted), dump_text(got)),
              run.text());
      end else begin
        run.dumps++;
        run.last_end = got.end_index;
        dumps_checked++;
        if (got.saturated)
          saturated_dumps++;
      end
    endfunction

    // one line a channel: where its code starts and how its dumps went
    function void summary();
      channel_run run;
      int chip;
      int halves;
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 64; c++) begin
          run = current[b][c];
          if (run != null) begin
            chip = int'(run.words[1][45:32]);
            halves = (run.model.code_length + 31) / 32;
            $display("bench: band %0d channel %0d profile %0d length %0d start half %0d of %0d: %0d dumps, %0d starved, %0d mismatched",
                     b, c, run.profile, run.model.code_length, chip / 32, halves, run.dumps, run.starved,
                     run.mismatches);
          end
        end
    endfunction
  endclass

endpackage
