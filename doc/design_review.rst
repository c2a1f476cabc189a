Design review
=============

The design was reviewed against the customer's requirements before design
work began, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each finding below was shown with a
failing case and then fixed in the specification. Testbench runs are named by
their ``+test=`` argument. R9 and R10 are covered by layout runs. R12 to R17
came from a second reading of the plan. Each was run as a directed test on
the design as it then stood; R12, R15 and R16 held already, and R14 and R17
failed and were fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Samples arrive every 20 cycles, so the slot of sample ``n + 1`` starts
       in cycle 20 and shifts the delay line while sample ``n`` still writes
       taps 1 to 11 (cycles 20 to 30). Those updates use ``x(n - k)`` instead
       of ``x(n - 1 - k)``, and tap 11's regressor has already left a
       12-entry line, so the filter adapts on the wrong data.
     - serious
     - A 13-entry delay line. Every update uses the regressors of its own
       sample's products.
     - ``+test=whitening``, back-to-back and 21-cycle slots against the
       model, and an assertion on each update's regressors
   * - R2
     - A channel is stored in the last 32 cycles of its slot and its refill
       returns 12 cycles into the store. Sent to the lane after the store data
       was taken, it is lost. Applied by read-modify-write across the store or
       the next load, it or the slot's NCO progress is overwritten. The half
       stays missing and the channel waits for it forever.
     - serious
     - A channel is resident from the start of its load read to the end of
       its store write. Updates to a resident channel are merged into its
       store through the lane's pending register, others are written before
       its next load, and every load after the first since a start requests
       any half still missing.
     - ``+test=swap``, a refill and a host write returned in every
       cycle of a swap window for that channel, against the model
   * - R3
     - A refill sent after a host packet's header but before its payload is
       read by the band as payload. A channel is corrupted and the refill is
       lost. If refills wait for packet ends instead, a host that pauses in
       mid-packet for more than about 2,500 cycles (one batch) starves a whole
       band. Refill requests between dump words break the dump link the same
       way.
     - serious
     - Packets with type and length headers, moved in consecutive cycles once
       the header has gone. The decoder buffers each band packet whole (at
       most 4 words) in its input queue. Refills and refill requests are one-word packets sent
       only between packets.
     - ``+test=workload``, ``host_in_valid`` held low in
       mid-packet for 4,000 cycles with every channel on a 10.23 Mchip/s
       code, and no code-starved dump
   * - R4
     - A 256x128 macro holds 8 E1 codes or 6 E6 codes. With one macro a band,
       L1/E1 tracks at most four E1 satellites with data and pilot, while the
       L2 and L5/E5a macros hold nothing.
     - serious
     - The four macros form one store of 1,024 rows with a base row for each
       channel, room for 16 E1 and 12 E6 codes, usable from every band.
     - ``+test=codes``, memory-code channels in two bands reading
       codes stored in all four macros
   * - R5
     - At ``LANES`` = 6 a band has 96 channels, 384 in all. The 256-word LFSR
       store cannot hold them, demand is one refill every 8.3 cycles against
       a service of one every 12.5, and a 256x256 state macro and a 256x64
       accumulator macro no longer fit the east edge. At ``LANES`` = 4 a
       service of one every 12.5 cycles leaves no margin for code Doppler.
     - serious
     - The code server is built for one refill every 8 cycles. The LFSR
       store, the partition's macros, outline and macro placement are sized
       with ``LANES``, and any departure from 22 macros is recorded.
     - ``+test=workload`` at the chosen ``LANES``, every channel at
       10.23 Mchip/s plus the largest code Doppler, reporting
       ``FIGURE sustained_channels``
   * - R6
     - A refill is in flight when ``rst_core_n`` falls. The queues are reset,
       but the state word (enabled, half pending) survives in the SRAM. The
       channel never requests again, never dumps and never raises a flag.
     - serious
     - After a core reset every band clears all 64 enable bits with
       ``cmd_ready`` low, and ``host_in_ready`` stays low until every band
       has finished.
     - ``+test=reset_core``, a core reset in mid-traffic with refills
       outstanding, then no channel running until restarted and a restarted
       channel matching the model
   * - R7
     - The host sends a header and one payload word, and the core is reset.
       After the reset the host sends the remaining words, and the decoder
       takes a data word for a header and makes an arbitrary write. A dump
       cut off on ``host_out`` shifts the host's framing in the same way.
     - serious
     - ``RESET_NOTICE`` is the first ``host_out`` word after a core reset,
       and the decoder discards words until ``RESYNC``.
     - ``+test=reset_core``, a core reset in mid-packet on both links,
       and a transfer offered in the first cycle after the reset ends
   * - R8
     - Channel 7's refill request waits in the server's queue while the host
       writes a new LFSR state and window. The old request is served from the
       new state, and every later refill is 32 chips ahead, with no flag.
     - serious
     - A 2-bit generation count in the state word and the LFSR word, carried
       by requests and refills. A mismatch is dropped. A start clears the
       channel's accumulators.
     - ``+test=swap``, a channel reprogrammed with its request
       queued, with its code phase and first dump checked against the model
   * - R9
     - A 10 x 46.8 um channel in front of the 64x256 holds 512 load and store
       flops (187 um²) and about 1,320 hold buffers for the macro's 50 ps hold
       (77 um²). That is 56% before the lanes' store multiplexer is added,
       against 52% elsewhere, at the densest pin face in the block.
     - serious
     - A channel of at least 14 um (40% before the store multiplexer).
     - the congestion map and pin-access report at the partition's global
       route
   * - R10
     - Hold inside a block reads 4 to 6 ps worse in flat timing, and timing
       views written with ``set_driving_cell`` read top-to-partition hold up
       to 23 ps optimistic. A partition closed at 8 ps of hold uncertainty
       then fails flat timing.
     - serious
     - The partition repairs hold to 14 ps, and its views are written without
       ``set_driving_cell``.
     - the flat timing run at FF, compared with the partition and top runs
   * - R11
     - A core reset shorter than about three ``clk_adc`` cycles may never
       reach a FIFO's write side, which leaves the pointers 11 apart in an
       8-word FIFO.
     - minor
     - Each domain holds its reset until the other has acknowledged it.
     - ``+test=reset_core``, a 2-cycle ``rst_core_n`` pulse in
       mid-traffic, and ``+test=reset_adc``, a 2-cycle ``rst_adc_n`` pulse
   * - R12
     - All channels start at once and their first loads request both halves.
       If the requests waited longer than a batch, the second load would
       repeat both, the server would serve the repeats from its running
       position, and every later refill would carry the chips of the half
       two further on, with normal-looking dumps.
     - serious
     - Held already. A band's queue holds eight requests and drops the rest,
       so a request starts within 320 cycles, far inside the 2,560 cycles
       between two loads, and only loads after the first repeat a request.
       The bound is now stated with its derivation.
     - ``+test=refills``, every channel started at once on linear codes, each
       dump against the model and every channel sustained, with
       ``CODE_SERVED`` and ``CODE_DROPPED`` reported
   * - R13
     - A host restart (``LFSR_WRITE`` with a new generation) lands between a
       refill's read of the channel's LFSR word and its write-back. The
       write-back restores the old generation, and every later request of
       the channel is dropped.
     - serious
     - Held already: the write-back is cancelled when the host has written
       the word since the refill read it.
     - ``+test=refills``, 44 restarts whose ``LFSR_WRITE`` follows the
       start's ``CHAN_START`` by 0 to 43 cycles, each restarted channel
       sustained and its dumps checked against the model. The sweep
       assumes that a start's requests are read within 45 cycles of its
       ``CHAN_START``. The same run checks this at its end on every band,
       with the server idle: an ``LFSR_WRITE`` of another generation taken
       45 cycles after a start must leave ``CODE_DROPPED`` unchanged. On a
       copy of the RTL whose code request queues keep each request back
       until it has waited 12 cycles, the check fails on all four bands
       with one request dropped each. With 8 cycles it passes, and 9 to 11
       were not tried.
   * - R14
     - All twelve lanes dump in one slot and again 33 cycles later, at the
       first sample of the next slot. The merger takes one packet a band at
       a time, so the third lane of the last band served still holds its
       first dump when the second comes, and the dump is lost.
     - serious
     - A two-word input queue for each band in the merger, which holds dumps
       only. Requests go straight to the code server, and a band's read
       response to the read response register. The lane's register is then
       empty 6 cycles before its next dump.
     - ``+test=workload``, every lane of every band dumping twice within
       33 cycles, with every expected dump received, each aligned channel
       checked for both of its dumps, and ``DUMPS_LOST`` reading zero. The
       6 spare cycles were checked on a copy of the RTL whose lane register
       still counts as full for some cycles after the link has taken its
       dump. With 5 extra cycles every dump arrives. With 6, lane 2 of band
       3 loses the dumps of its odd slots (3 to 15), which the lane check
       reports by slot, with 370 of the 384 aligned dumps and
       ``DUMPS_LOST`` at 14.
   * - R15
     - After a reset each FIFO's write side leaves reset through its own
       synchronizer, so the bands can start one ADC sample apart and their
       sample indexes disagree by 19.55 ns.
     - serious
     - Held already: one ``clk_adc`` register releases all four write sides,
       after the read sides.
     - ``+test=reset_core`` and ``+test=reset_adc``, identical tagged samples
       on all four ports at each reset, each band's first sample found from
       ``SAMPLE_COUNT`` and its dumps checked against the model, and in
       ``+test=reset_core`` one channel started alike on all four bands,
       whose first dumps must match
   * - R16
     - The host holds ``host_out_ready`` low after a read until the dump
       buffer is full. The response has nowhere to go, and holding it would
       block the refill requests behind it.
     - serious
     - Held already: each read books two words in the buffer before it is
       passed on, one read is outstanding, and requests leave the dump link
       ahead of the buffer.
     - ``+test=backpressure``, a top and a band read sent behind a buffer
       that has dropped dumps, with ``CODE_SERVED`` checked against the
       refills that the channels need, and no starved dump
   * - R17
     - A host that has taken part of a packet when the core is reset takes
       the single ``RESET_NOTICE`` as payload and loses its framing for good.
     - serious
     - Four notices, as many as the longest packet has words, so that one is
       met as a header. The host discards the packet that the reset cut
       short.
     - ``+test=reset_core``, resets with the host one and three words into a
       dump, and a host parser that is not reset with the core
