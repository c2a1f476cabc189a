Specification
=============

isfahan-bb is the four-band GNSS baseband of a survey receiver chip, built in
ASAP7 at 1.023 GHz. Each band (L1/E1, L2, L5/E5a and E6) receives 12-bit I/Q
samples at 51.15 MS/s from its own RF front-end. The band blanks pulses,
whitens the samples against narrowband interference, requantizes them to 4-bit
I and Q, keeps a short history and correlates it against 48 channels with
early, prompt and late code replicas. Dumps of the correlations go to the
navigation processor over a 64-bit host link, which also carries the
configuration.

The design has two levels. The band partition ``bb_band`` is hardened once and
placed four times (``u_band_l1``, ``u_band_l2``, ``u_band_l5``, ``u_band_e6``).
The top level ``isfahan_bb`` holds the four partitions, the sample FIFOs that
cross from the ADC clock, the code server that feeds every channel its
spreading code, the configuration decoder, the dump merger and the 1 ms epoch
time base. A partition has 29,131 cells after synthesis and 35,059 routed,
with four SRAMs. The top has 23,365 cells of its own after synthesis and
32,486 routed, with six SRAMs. About 173,000 cells and 22 macros are placed
in all (run record 022).

The ports, packets and registers are specified in :doc:`interface`, and the
exact arithmetic of a band in :doc:`signal_processing`. The time-multiplexed
channel state follows "RTL mapping and architecture tradeoffs", section
Tracking. Gold code generation and early, prompt and late correlation follow
"Signal processing for GPS/IRNSS receiver", sections 2.1.1 (PRN Codes) and
2.3.3 (Tracking).

The number of correlator lanes a band, ``LANES``, is a parameter of
``bb_band`` with 16 channels a lane. It is set to 3 at both levels, so a band
has 48 channels and the design 192. The value was chosen at the first
synthesis as the allowed one whose partition comes nearest the estimate of
24,000 cells (3 lanes gave 26,771 cells, 4 lanes 31,085). The design is
delivered in two revisions, ``base`` and ``eco``, which differ only in the
whitening filter's update enable (see `Revisions`_).

Band partition
--------------

A band works on one sample every 20 ``clk_core`` cycles. The sample passes
through the pulse blanker, the whitening filter and the requantizer into the
history ring, from which the correlator lanes read it in batches of 128
samples under the control of the channel sequencer.

The front end (blanker, filter and requantizer) hands a sample to the ring's
writer 25 cycles after it enters the front end, which is 26 cycles after the
partition's sample port. The band registers that the front end uses
(``BLANK_THRESHOLD``, ``BLANK_HOLD``, ``FILTER_CTRL`` and ``REQUANT_SHIFT``)
are taken with each sample and travel with it. A write applies to the
samples taken two or more cycles after its payload word moves on the command
link, and a sample taken in that cycle or the next keeps the old value.

Pulse blanker
~~~~~~~~~~~~~

The blanker registers the sample, forms the magnitude estimate ``|I| + |Q|``
and compares it with ``BLANK_THRESHOLD``. A sample above the threshold, and the
``BLANK_HOLD`` samples after it, are replaced by zero and carry a blank flag.
The flag travels with the sample into the whitening filter's update stage,
where blanked samples are counted in ``BLANKED_COUNT``.

Whitening filter
~~~~~~~~~~~~~~~~

The filter is a 12-tap complex prediction-error filter adapted by sign-error
LMS. Each tap is 23-bit I and 23-bit Q, one tap a word in words 0 to 11 of the
32x46 1R1W tap macro. A slot of 20 cycles is given to each sample, and a slot
starts only when a sample is waiting and at least 20 cycles after the previous
slot started. A sample that arrives while the filter is busy waits in the
holding register.

.. list-table::
   :header-rows: 1

   * - Slot cycle
     - Read port
     - Write port
     - Datapath
   * - 0 to 11
     - tap ``k`` read in cycle ``k``
     - previous sample's taps 1 to 11 (cycles 20 to 30 of its slot)
     - tap ``k`` arrives in cycle ``k + 2`` and is multiplied with regressor
       ``k``
   * - 12 to 15
     -
     -
     - last products and complex terms, running sum
   * - 16
     -
     -
     - final carry of the sum, both error signs registered
   * - 17
     -
     -
     - error saturated and passed to the requantizer, update of tap 0 starts
   * - 19 to 30
     - next sample's taps from cycle 20
     - tap ``k`` written in cycle ``19 + k``
     - update of tap ``k`` from the held tap and its regressor

Each regressor is split into a signed upper and an unsigned lower 6 bits, so
every partial product is 23 x 6. The taps read in cycles 0 to 11 are held in a
12-word register for the update, so the update does not read the macro again,
and the write enable alone decides whether a sample's update is applied. Tap
``k`` is written at least one cycle before the next sample reads it, and the
read returns the written value.

Every update uses the regressors of its own sample's products. Because the
next slot may start in cycle 20, while taps 1 to 11 of the present sample are
still being written, a 12-entry delay line would lose those regressors. The
line therefore has 13 entries. Sample ``n`` enters the line in cycle 13, and
its update reads ``x(n - 1 - k)`` from entry ``k + 1`` in cycles 16 to 27. The
next sample shifts the line in its own cycle 13, in cycle 33 at the earliest.

After a reset the filter writes zero to its 12 taps and clears the delay line
before its first slot starts, and a sample that arrives meanwhile waits in the
holding register.

Requantizer
~~~~~~~~~~~

The requantizer shifts each 16-bit error right by ``REQUANT_SHIFT`` and
saturates it to 4-bit I and Q. The result goes to the history ring's writer.

History ring
~~~~~~~~~~~~

The ring is the 256x32 single-port macro. It holds the last 1,024 samples of
4-bit I and Q, four samples a word, with sample ``n`` in word
``(n mod 1024) / 4``. The writer packs four samples and writes one word every
80 cycles. The lanes read one word every four cycles while they integrate.

A lane read takes the port first. A word from the writer waits in a one-word
buffer for the next cycle without a read, which comes within four cycles, long
before the writer's next word. ``SAMPLE_COUNT`` counts the samples written.

Correlator lanes
~~~~~~~~~~~~~~~~

The band has three lanes, which run in lockstep on the same samples. Each
lane works on one channel at a time and takes one sample a cycle. A lane
contains:

* a 32-bit carrier NCO with the 3-bit cosine and sine table,
* a code NCO with a 14-bit chip index and a 32-bit fraction, with early and
  late taps at the programmed spacing either side of the prompt,
* a 64-chip code window, from which every tap reads its chip,
* six 21-bit saturating accumulators (early, prompt and late, I and Q),
* a dump register.

The lane pipeline has 9 stages. A sample that steps the NCOs in slot cycle
``c`` is added to the accumulators in cycle ``c + 8``. The NCO adders are split
into 16-bit halves that run a cycle apart, and the chip lookup takes two
stages. When the prompt code ends the last of the programmed number of code
periods, the lane copies its accumulators to the dump register and clears
them.

Channel sequencer
~~~~~~~~~~~~~~~~~

The sequencer works in batches of 128 samples. A batch starts when 128 new
samples are in the ring and the previous batch has finished. A batch has 16
slots of 160 cycles. In each slot every lane integrates one channel over the
batch's 128 samples, and the rest of the slot (the swap window) stores that
channel and loads the lane's next one. Each lane therefore serves 16 channels,
and the band serves 48.

A channel's state is one 256-bit word of the 64x256 state macro (see `State
word`_). Its six accumulators are two 64-bit words of the 128x64 accumulator
macro, words ``2c`` and ``2c + 1`` for channel ``c``. The slot runs as
follows at three lanes:

.. list-table::
   :header-rows: 1

   * - Slot cycles
     - Action
   * - 0 to 127
     - samples enter the lanes, one a cycle, and reach the accumulators up to
       cycle 135
   * - 136
     - the lanes check their held refills against the window to be stored
   * - 137 to 142
     - the accumulator macro stores the six words of the three lanes
   * - 138 to 140
     - the state macro stores the three lanes' state words
   * - 141 to 143
     - the state macro reads the next three channels' words
   * - 143 to 148
     - the accumulator macro reads their six words, and the last lane is
       loaded in cycle 150

A channel is resident in a lane from the cycle in which its load read starts
until its store write has completed. A refill, ``CHAN_START`` or ``CHAN_STOP``
for a resident channel is held in the lane's pending register and merged into
the store. The pending register has room for a refill of each window half and
for one host command, and a later host command replaces an earlier one. An
update for a channel that is not resident is applied by read-modify-write of
the macro words.

Channel commands are taken in slot cycles 0 to 124 and while the sequencer
waits for a batch. Residency therefore cannot change under a command, and a
read-modify-write ends by cycle 130, before the first store of the swap window
and any later load of the same channel. At other times the command waits in
the band's command register with ``cmd_ready`` low.

A ``CHAN_START`` writes the state word and clears the channel's two
accumulator words. The channel then waits for a complete window. Each load of
the channel with a half still missing, or with its window behind (see `Code
window and refills`_), holds its phases for the whole slot, and the channel
integrates from the first sample of the first batch in which it is loaded with
both halves of its window present. A start therefore never gives a
code-starved first dump.

The command receiver drops a ``CHAN_START``, ``CHAN_STOP`` or ``REFILL`` for
a channel at or above 16 x ``LANES`` (48), so channels 48 to 63 are never
enabled and request nothing.

The sequencer keeps a 3-bit run tag for each channel, which counts the
``CHAN_START`` packets that it takes (see Run tags in :doc:`interface`). The
tags are 144 flops beside the state macro, because the state word has no spare
bit. A start's two requests carry the new tag. A lane loads the tag with the
channel and puts it on its requests. It keeps that tag while a start for the
channel waits in its pending register, because until the store the lane still
runs the earlier run. A ``REFILL`` is accepted only with the channel's current
tag, in the lane and in the read-modify-write alike.

State word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - carrier phase
   * - ``[63:32]``
     - carrier rate
   * - ``[95:64]``
     - code phase fraction
   * - ``[109:96]``
     - code phase chip index
   * - ``[123:110]``
     - code length minus one
   * - ``[155:124]``
     - code rate
   * - ``[167:156]``
     - early and late spacing
   * - ``[175:168]``
     - code periods a dump
   * - ``[183:176]``
     - periods counted in the current dump
   * - ``[185:184]``
     - generation
   * - ``[186]``
     - enable
   * - ``[187]``
     - code-starved flag of the current dump, and while bit 255 is set, a
       load since the start
   * - ``[188]``
     - saturated flag of the current dump, and while bit 255 is set, a window
       started behind (see `Code window and refills`_)
   * - ``[189]``, ``[190]``
     - window half 0 present, window half 1 present
   * - ``[222:191]``
     - window half 0, the even halves of the code
   * - ``[254:223]``
     - window half 1, the odd halves of the code
   * - ``[255]``
     - waiting for its window, set by a start and cleared by the first load
       that finds both halves present and the window not behind

The reset sweep writes zero to all 64 words, which clears every enable bit.

Code window and refills
~~~~~~~~~~~~~~~~~~~~~~~

The code window holds two 32-chip places. Half ``h`` of a code (chips ``32h``
to ``32h + 31``) goes in place ``h mod 2``, and each tap reads its chip at its
chip index modulo 64. A code of an odd number of halves would put two
consecutive halves in the same place at the wrap from the last half to half 0,
which is why :doc:`interface` requires an even number.

The window holds the segment of the code that contains the late tap and the
segment after it, one in each place. Every segment is a half, except at the
end of a code of ``nh`` halves whose last half has ``L`` chips (1 to 32). There
the last segment is the last 32 chips of the code, from chip
``P = 32 (nh - 2) + L`` on, and it takes place 1. Its chips of half ``nh - 2``,
bits ``L`` to 31 (the tail), are copied from place 0 into the same bits of
place 1 when the late tap reaches ``P``, and a refill of half ``nh - 1``
writes only bits 0 to ``L - 1`` of place 1. Until then a tap reads the tail
from place 0, which holds all of half ``nh - 2``. When ``L`` is 32 the tail is
empty and the last segment is the last half.

.. list-table::
   :header-rows: 1

   * - Event
     - Action of the band
   * - ``CHAN_START``
     - empties the window and requests the half that holds the late tap and
       then the half after it, the late half first
   * - the late tap leaves segment ``s``
     - requests the half of segment ``s + 2`` (modulo the number of halves)
       for the place that ``s`` held, so half 0 is requested at ``P``
   * - a load, other than the first after a start, finds a place empty
     - requests its half again
   * - ``REFILL`` for a resident channel
     - goes straight into the window when the window expects it and its place
       is empty, and otherwise is held in the lane's pending register and
       merged into the store
   * - ``REFILL`` for a channel that is not resident
     - read-modify-write of the state word before the channel's next load
   * - ``REFILL`` of another generation or run, for a half that the window
       does not expect, or for a half already held
     - dropped, and counted in ``REFILLS_DROPPED`` unless it was a duplicate

The early and prompt taps lie less than two chips ahead of the late tap, so
every tap's chip lies in one of the two places. A sample starves when a tap's
place is empty, or when a tap reads the tail from place 1 and the copy is not
held. The copy is held only if place 0 held half ``nh - 2`` when the late tap
reached ``P``. The state word has no room to record this, so after a load the
copy counts as held only while the current dump is not code-starved. A dump
that is already code-starved may therefore leave out more samples than its
window required.

A start whose late tap lies in the tail starts behind. Its window is that of
a late tap before ``P`` (halves ``nh - 2`` and ``nh - 1``), and bit 188 of the
state word marks it while the channel waits. The first load that finds both
halves present copies the tail, empties place 0 and requests half 0, and the
channel waits on until half 0 is present.

Requests leave as ``REFILL_REQ`` words on the dump link, and refills arrive as
``REFILL`` words on the command link. Every load after the first since a
start requests any half that is still missing, so a lost request or refill
costs time but never stops a channel for good.

A start's two requests must reach the code server once and in window order,
because the server checks only a half's parity and serves a repeat from its
running position, which would put every later refill a half ahead. The late
half therefore leaves first, the first load after a start does not repeat
the requests, and a second start waits until the first start's requests have
left the band. A lane's request also waits while its request of the other
parity has not left, and at a load the late tap's half goes first, so the two
requests near a short last half reach the server in order. A repeat can never
find its original still waiting, because a request is served within 320
cycles or dropped at its full queue (see `Refill demand and service`_), while
a channel's loads are 2,560 cycles apart. So the server never serves one half
twice.

A channel whose next half has not arrived when it is needed stops
integrating, and its next dump is flagged code-starved and counted in
``STARVED_DUMPS``.

Dumps
~~~~~

The band sends each dump register as a ``DUMP`` packet of four words on the
dump link. The header carries the channel, its generation, the code-starved
and saturated flags and the band's epoch count, and the payload carries the
end sample index and the six accumulators. A dump that finds the lane's dump
register still full is lost and counted in ``DUMPS_LOST``. Read responses to
``BAND_READ`` leave on the same link, and ``REFILL_REQ`` words go between
packets. The link takes the lanes' dump registers, the read response and the
request registers round-robin. The band counts ``epoch_tick`` pulses from its
reset for the dump header.

The order of dumps of different channels follows the slot order and is not
part of the contract, so the testbench matches dumps by band and channel.

Top level
---------

Sample FIFOs
~~~~~~~~~~~~

Each band has an asynchronous FIFO of 8 words of 24 bits, with Gray-coded
pointers. The write pointer reaches ``clk_core`` through three flops, and the
read pointer reaches ``clk_adc`` through two. The storage is the write side's
registers, which sit with the write side beside the band's sample port in the
south strip. The read side presents a sample to the partition as a one-cycle
``sample_valid`` and presents the next one no sooner than 20 cycles later, so
the partition's minimum spacing holds even when the pointer's synchronization
makes one sample visible a cycle early.

A sample that finds the FIFO full is dropped and counted in ``FIFO_DROPPED``,
and the band's sample-gap flag in ``SAMPLE_STATUS`` is set. This happens only
if the average ratio of the two clocks, which is exactly 20, slips.

Each FIFO takes part in the reset handshake described in `Resets`_. One
``clk_adc`` register drives the resets of all four write sides, and each
write side leaves a reset after its read side. The write sides therefore leave
every reset on the same edge and store the same first sample, so after every
reset the four bands start on the same sample of the ADC stream.

Code server
~~~~~~~~~~~

The code server answers refill requests for all channels of the four bands.
Requests wait in a queue of eight for each band. Refills start on a grid of 8
cycles, at most one in each period, and the server takes the queues
round-robin. A refill leaves the server 13 cycles after its start, so two are
in the pipeline at a time. A request that finds its queue full is dropped and
counted in ``CODE_DROPPED``. A request for the channel whose refill started in
the period before waits one period, until that refill has written its LFSR
word back.

Each band has two refill slots toward its command link, which are the two
entries of its link's refill queue. A refill takes a slot when it starts and
gives it back when its word is put on the link, or when the checks drop it. A
band with no free slot is passed over, so a band that holds ``cmd_ready`` low
does not stall the server for the others.

Each channel has an LFSR word in the 256x64 LFSR store at address
band x 64 + channel. A refill of a linear code (GPS L1 C/A Gold codes, GPS L5,
Galileo E5a and GPS L2C CM) reads the word, steps its registers four chips a
cycle through 32 chips by the channel's profile and writes the word back. A
refill of a memory code (Galileo E1 and E6, or any other that the host loads)
reads one row of the code memory, which is the four 256x128 macros addressed
together as one store of 1,024 rows of 128 bits. Any band can use any row.
Each refill carries the run tag of its request. The eight profiles, the
generation, run tag and parity checks and the order of ``LFSR_WRITE`` against
a refill are specified in :doc:`interface`.

The server reads the LFSR word of every request, and the LFSR store is not
reset. A channel's LFSR word must therefore be written before its start, so
that no request reads a word that was never written.

Each finished refill is sent on its band's command link as a one-word
``REFILL`` packet, between packets from the decoder. At a packet boundary a
waiting refill goes first, so on the link it waits for at most the rest of
one band packet, and for ``cmd_ready``.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

The decoder takes ``host_in`` words into an input queue of four words and
handles them in order. Top register packets go to the top's registers,
``LFSR_WRITE`` and ``CODE_WRITE`` to the code server, and band packets (types
0x8 to 0xB) to the command link of the named band. A band packet waits whole
in the decoder, its header at the head of the queue and its payload in the
queue behind it, and then moves on the command link in consecutive cycles.
The longest band packet (``CHAN_START``) has four words. Host words behind a
waiting band packet also wait, for example while the band holds ``cmd_ready``
low in its swap window or its reset sweep, and ``host_in_ready`` falls once
the queue is full.

The decoder counts the ``CHAN_START`` packets that it forwards in a 3-bit
count for each of the 192 channels, as the bands count the starts that they
take, and puts the count of the channel's next start in bits ``[62:60]`` of
every LFSR word that it passes to the code server. The count is written a
cycle after the start's header leaves, which keeps it off the path from
``cmd_ready``.

One read (``TOP_READ`` or ``BAND_READ``) is outstanding at a time, which keeps
the responses in read order. A read waits at the head of the queue while
another read is outstanding, or while more than 248 words of the dump
buffer are in use or booked, and when it is passed on it books two words in
the dump merger. A bad header sends the decoder into discarding every word
until ``RESYNC``, as after a core reset.

Dump merger
~~~~~~~~~~~

Each band's dump link enters the merger through an input queue of two words
and a staging register of one packet, which hold dumps only. ``REFILL_REQ``
words go from the link straight to the code server, and a ``BAND_READ_RESP``
goes into the register that holds the top's read responses, because one read
is outstanding at a time. The merger takes the staged dumps round-robin, and
the read response once no dump is staged, a whole packet at a time. It fills
in the band field and writes them to the 256x64 dump buffer, from which they
leave on ``host_out`` in order through a four-word output queue.
Writes take the buffer's one port ahead of reads and can keep it for several
packets in a row, so the output queue offers a header only once the rest of
its packet is in the queue or already read from the buffer.
``dump_ready`` is low only while the input queue is full behind a staged dump
that waits for its turn, at most 16 cycles, and a request or response word
behind that dump waits as long.

A lane dumps in slot cycles 8 to 135, so its next dump can come 33 cycles
after the last, when one slot's channel ends on the last sample of a batch and
the next slot's channel on the first. In the worst case all twelve lanes dump
in the same cycle, each band's first dump is staged 8 cycles later, and the
last band's first turn comes after three other dumps, 21 cycles after the
dumps. A band holds 8 dump words outside its lanes (2 in the link's output
and skid registers, 2 in the input queue and 4 in the staging register), so
its third lane's register is empty 6 cycles after that turn, 27 cycles after
the dumps and 6 cycles before the lane's next dump. Each request or response
word that the link sends between the band's second and third dumps takes one
of those 6 cycles.

A dump that finds fewer than four free words in the buffer is dropped and
counted in ``DUMPS_DROPPED``. Read responses and reset notices are never
dropped, because every read books its two words as the decoder passes it on,
and booked words do not count as free for a dump.

Epoch time base
~~~~~~~~~~~~~~~

The time base counts ``clk_core`` cycles and pulses ``epoch_tick`` to all four
bands in the same cycle at the end of every epoch. An epoch is 1,023,000
cycles (1 ms) after reset. The period is the ``EPOCH_PERIOD`` register, so
that tests can shorten it, and a write to it restarts the count.
``EPOCH_COUNT`` counts the epochs since the core reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Macro
     - Organization
     - Size (um)
     - Count
     - Words used
   * - whitening taps
     - fakeregfile_32x46
     - 32 x 46, 1R1W
     - 6.08 x 16.80
     - 1 a band
     - 12
   * - history ring
     - fakeram7_256x32
     - 256 x 32, 1RW
     - 8.36 x 42.00
     - 1 a band
     - 256
   * - channel state
     - fakeram7_64x256
     - 64 x 256, 1RW
     - 33.25 x 46.80
     - 1 a band
     - 48 of 64
   * - accumulators
     - fakeram7_128x64
     - 128 x 64, 1RW
     - 16.72 x 21.60
     - 1 a band
     - 96 of 128
   * - LFSR store
     - fakeram_256x64
     - 256 x 64, 1RW
     - 16.72 x 42.00
     - 1
     - 192 of 256 (48 a band)
   * - code memory
     - fakeram_256x128
     - 256 x 128, 1RW
     - 16.72 x 84.00
     - 4
     - 1,024 rows, as loaded
   * - dump buffer
     - fakeram_256x64
     - 256 x 64, 1RW
     - 16.72 x 42.00
     - 1
     - 256

Every macro is reached through its wrapper in ``rtl/common``, which registers
the read data before any logic, because the macros' clock-to-output is 218 ps
of the 977.5 ps period. Data of a read started in cycle ``t`` is available
from cycle ``t + 2``. The state and accumulator macros also take their
address, controls and write data from registers beside their pins.

The state and accumulator macros, the LFSR store's addressing and the 6-bit
channel field of the packets hold at most 64 channels a band, so the RTL as
built takes ``LANES`` of 3 or 4.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``clk_core``
     - 977.5 ps (1.023 GHz, 100 x 10.23 MHz)
     - the chip's clock-synthesizer PLL
     - the partitions and all of the top except the FIFOs' write sides
   * - ``clk_adc``
     - 19.55 ns (51.15 MHz)
     - the clock of the four RF front-ends
     - the FIFOs' write sides and the ADC side of the reset handshake
   * - shift clock
     - 10 ns (100 MHz)
     - the tester, on both clock pins in ``shift`` mode
     - every scan chain

Both clocks come from the receiver's 10.23 MHz reference, so their average
ratio is exactly 20, but their phase is unknown and they are treated as
asynchronous. Every path between them starts in a FIFO or in the reset
handshake and ends on a synchronizer's first stage, or on the read side's
sample register for the stored word. These paths are timed with a maximum
delay of one ``clk_core`` period, which keeps the bits of a Gray pointer
within one cycle of each other, and have no hold check. The stored word is
read two cycles or more after its write pointer has been synchronized, so the
same bound is safe for it.

Clock gating is used throughout. Every gate is the kit's ``ICGx1_ASAP7_75t_R``
inside the ``clock_gate`` wrapper, with its test enable driven by ``scan_en``,
so every gate is open during shift. Synthesis keeps the RTL's gates and adds
none (49 in a partition, 127 in the top's own logic). The SRAM clock pins are
taken off the clock nets before the trees are built. Each is then driven by
a copy of the nearest ungated leaf buffer of its own clock, fed from the same
net and placed at the pin, so a macro sees the latency of the registers
around it and the leaf keeps its slew.

Placement is timed with ideal clocks, and every later stage with the built
trees. Each tree starts at a ``BUFx12_ASAP7_75t_L`` root buffer, uses
buffers of x4 to x12 and no inverters, and is built for a skew of at most
30 ps. In the partition the clock enters at the middle of the south edge, and
the tree is built from there on M4 and M5. At the top the trees use M4 to M7,
and the partitions' clock pins are sinks whose latency is taken from the
partition's timing view. The ``clk_core`` root is the pin on the south edge
just east of the PLL keep-out. The trunk runs north in the centre channel to
the spine, where it branches to the four partition clock pins and to the two
wings. The ``clk_adc`` tree stays in the south strip. Its pin is just west of
the keep-out, and it reaches the write sides east of the keep-out by passing
between the keep-out and the south row of partitions. The top's sinks are
clustered within 25 um, because the gated clocks of the FIFO words reach
registers spread along the south strip and larger clusters left their slew
over 60 ps.

Sign-off measures a ``clk_core`` skew of 30.8 ps over the partition's
registers, with a mean latency of 176 ps at SS, and 25.8 ps, with a mean
latency of 359 ps, at the top (run record 026). The skew at the port
registers, against a limit of 48.9 ps, is 17.4 ps in the partition and 8.1 ps
at the top (run record 022).

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. ``rst_core_n`` and ``rst_adc_n`` are asynchronous and
active low, and each passes through a two-stage synchronizer in its own
domain, so the clocks must run while a reset is asserted. The core
synchronizer has two stages rather than three because a third would let a
word on ``host_in`` through in the first cycle after a two-cycle pulse. The
rule for sampling the reset ports is given in :doc:`interface`, section Reset.

Each domain holds its reset until the other domain has acknowledged it, so a
short reset is still seen on both sides of every FIFO. The core reset is held
for at least 255 ``clk_core`` cycles after the synchronized request ends, and
the ADC reset for at least 15 ``clk_adc`` cycles. These minimums outlast the
round trip of the acknowledge, so an acknowledge left over from an earlier
reset never releases a new one. Each reset reaches the other domain through a
synchronizer of two stages in ``clk_adc`` or three in ``clk_core``, and its
acknowledge returns the same way. While either side of a FIFO is in reset,
the other side holds its pointer at the reset value, the write side discards
samples and the read side presents none. Once both sides are out of reset,
the band's sample-gap flag is set. The partitions receive a registered copy
of the held core reset on their ``rst_n`` ports and register it again inside.

A core reset returns every core register to its reset value and leaves the
SRAM contents as they were. Each band therefore sweeps its 64 state words and
clears every channel's enable bit, writes zero to its 12 taps and holds
``cmd_ready`` low for at least the 64 cycles of the sweep. The code memory
keeps its contents, while the LFSR words must be written again.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Top
     - Partition
   * - core (``rst_core_n``, or ``rst_n`` of a partition)
     - Registers, counters, profiles, queues and buffer pointers return to
       their reset values. The FIFOs' read sides are reset and their write
       sides are held by the handshake. ``host_in_ready`` stays low until
       every band has finished its sweep. ``host_out`` starts with four
       ``RESET_NOTICE`` words, and the decoder discards ``host_in`` words
       until ``RESYNC``. Dumps still in the buffer are lost. The four sample-gap
       flags are set once both sides of each FIFO are out of reset, 66 cycles
       before ``host_in_ready`` rises. After a reset of both domains they are
       set 66 cycles before ``host_in_ready`` rises or, if that is later, at
       most 17 ``clk_adc`` cycles and 7 ``clk_core`` cycles after the first
       ``clk_adc`` edge that samples ``rst_adc_n`` high.
     - Registers return to their reset values. The sweep clears the enable
       bits and the taps with ``cmd_ready`` low. No dump or request is sent
       until a channel is started. A ``sample_valid`` or ``epoch_tick`` at the
       first edge that samples ``rst_n`` high is ignored like those during the
       reset, and sample and epoch counts restart from 0 with the first sample
       and tick taken from the next edge on.
   * - ADC (``rst_adc_n``)
     - The four FIFOs' write sides are reset, and the read sides are held by
       the handshake and present no samples. All other ``clk_core`` logic
       keeps running. Once both sides are out of reset the four sample-gap
       flags are set.
     - Not seen. The band receives no samples meanwhile and its channels keep
       their state, so they lose time against the signal.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour during a reset
   * - ``sample0`` to ``sample3``
     - samples are discarded while either side of the FIFO is in reset
   * - ``host_in``
     - ``host_in_ready`` low until the core is out of reset and every band has
       finished its sweep
   * - ``host_out``
     - ``host_out_valid`` low, then four ``RESET_NOTICE`` words first
   * - partition ``sample_valid``, ``epoch_tick``
     - ignored at every edge that samples ``rst_n`` low and at the first that
       samples it high, taken from the next edge on
   * - partition ``cmd``
     - ``cmd_ready`` low during reset, the sweep and the tap clear
   * - partition ``dump``
     - ``dump_valid`` low during reset

Test structures
---------------

The design has full scan with SDFH flops. These give only ``QN``, so every
chain inverts at each flop, and a bit shifted through a chain of odd length
leaves it inverted. The scan shift simulation and the test patterns take each
chain's length into account. Synthesis keeps the registers one for one with
the RTL, and the flow swaps each for its scan twin after the floorplan.
Chains are stitched by location after the first global placement, and the RTL
drives the scan outputs low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers a chain
   * - 0 to 7 of each partition (chain ``8b + c`` at the top is chain ``c`` of
       band ``b``)
     - ``clk_core``
     - 891 or 892 (7,133 a partition)
   * - 32 to 35
     - ``clk_core``
     - 1,703
   * - 36
     - ``clk_adc``
     - 851

The lengths are those of the routed netlists of the frozen RTL, as the scan
shift simulation traced and flushed them. A chain never mixes clock
domains. A chain never ends on a synchronizer's first stage, to keep a value
that may be metastable from driving a scan output directly.

In ``shift`` mode ``scan_en`` and ``scan_mode`` are held at 1 by case
analysis, and both clock pins carry the 10 ns shift clock. In ``func`` mode
both are held at 0.

Floorplans
----------

Partition
~~~~~~~~~

The partition die is 145.58 x 97.20 um, a core of 143.42 x 95.04 um inside a
margin of 1.08 um (see `Partition outline`_). Signals route on M2 to M6, and
M1 carries the cell pins and rails. All 178 ports are on the south edge on
M5. The clock pin is at the middle, the sample port at the west end below the
tap macro, the reset, epoch tick and scan ports between the sample port and
the clock, and the command and dump links east of the clock, short of the
accumulator macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Edge
     - Orientation
     - Lower left (um)
     - Pins face
   * - tap macro
     - west, a fifth of the way up, with the sample port's registers below it
     - MY
     - 1.08, 19.98
     - east
   * - history ring
     - west, flush with the top of the core
     - MY
     - 1.08, 54.00
     - east
   * - state macro
     - east, flush with the top of the core
     - R0
     - 108.82, 49.14
     - west
   * - accumulator macro
     - east, flush with the bottom of the core
     - R0
     - 125.35, 1.08
     - west

A channel of 14.0 um in front of the state macro's 512 data pins is kept free
of other macros and holds the sequencer's load and store registers. The lanes
sit between the two pairs of macros and read samples from the west and state
from the east. A band of rows 12 um wide beside the tap macro, over its
height, is held to 40% density, so that the ``eco`` revision can place its
cells beside the whitening filter's update logic.

Power comes in on M6 straps, which are the partition's supply pins, and goes
down through M5 straps to the cell rails on M1 and M2. The M5 and M6 straps
are at a pitch of 5.4 um. M5 straps at a pitch of 2.16 um cross the macros and
reach their M4 supply pins.

Top
~~~

The top die is 512.78 x 256.40 um (see `Top outline`_). Signals use M2 to M7.
Rails on M1 and M2 and straps on M5 and M6 (at a pitch of 10.8 um) feed the
top's own cells, and an M7 mesh lands on the partitions' M6 supply pins. The
M7 pitch, 9.693 um, is a sixteenth of the distance between the middles of the
two columns of partitions, so that a VSS and a VDD strap pass either side of
each partition's middle line. M5 straps of 0.216 um at a pitch of 2.88 um
cross the top's SRAMs and reach their M4 supply pins. M8 straps of 2 um every
6.25 um for each rail, and four M9 straps of 1.8 um under each bump column,
52 um apart for each rail, carry the supply from the bumps. The bump map is
given in :doc:`integration`, section Supply.

The partitions form a 2 x 2 array around a horizontal spine. The north row
(L2 west, L5/E5a east) is placed R0 with its ports facing south, and the south
row (L1/E1 west, E6 east) is placed MX with its ports facing north, so every
partition port is on the spine. The spine is a placement region rather than a
plain channel. The only channel between partitions is the centre channel
between the west and east columns. The partitions are snapped to a grid of
0.432 um, which holds whole sites and M4 and M5 tracks, so the placed spine is
23.76 um high and the centre channel 11.66 um wide.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Size (um)
     - Contents
   * - south strip
     - 0, 0
     - 512.78 x 29.81
     - sample ports, FIFO write sides, clock and reset pins, PLL keep-out
   * - PLL keep-out
     - 241.39, 0
     - 30 x 25
     - nothing, on any layer
   * - ``u_band_l1`` (MX)
     - 104.54, 29.81
     - 145.58 x 97.20
     - band 0
   * - ``u_band_e6`` (MX)
     - 261.79, 29.81
     - 145.58 x 97.20
     - band 3
   * - spine
     - 104.54, 127.01
     - 302.83 x 23.76
     - partition port registers, code server, decoder and merger logic, link
       repeaters
   * - ``u_band_l2`` (R0)
     - 104.54, 150.77
     - 145.58 x 97.20
     - band 1
   * - ``u_band_l5`` (R0)
     - 261.79, 150.77
     - 145.58 x 97.20
     - band 2
   * - centre channel
     - 250.13, 29.81
     - 11.66 x 218.16, crossed by the spine
     - clock trunk, sample buses of bands 2 and 3
   * - west wing
     - 0, 29.81
     - 104.54 x 226.59
     - code memories and LFSR store
   * - east wing
     - 407.38, 29.81
     - 105.40 x 226.59
     - dump buffer, under the host link pins

The four code memories stand in two columns centred on the spine, the west
column (x 0, MY) with its pins facing east and the second (x 36.72, R0) with
its pins facing west, across a code channel of 20 um that holds the read
multiplexer. The memories' lower left corners are at y 53.57 and 139.97 um.
The LFSR store stands back to back with the second column (55.73, 117.50, MY),
its pins facing the rest of the wing. The dump buffer stands flush with the
east edge (495.94, 176.26, R0), its pins facing west, midway between the spine
and the host link.

Only the FIFO write sides are fenced, into the south strip on either side of
the keep-out up to 2 um below the south row. This departs from the plan,
which fenced the code server into the west wing and the decoder and merger
into the east wing. With those fences, repair to close timing grew the top to
30,574 cells, past its ceiling of 26,000. Their macros stay in the wings, and
their logic is placed freely, which puts it at the spine beside the links
that it drives.

The sample ports lie along the south edge in band order, bands 0 and 1 west
of the keep-out and bands 2 and 3 east of it. ``clk_adc`` and ``rst_adc_n``
are just west of the keep-out, and ``clk_core`` and ``rst_core_n`` just east
of it. Because a partition's sample port is at its west end, the sample buses
of bands 0 and 1 reach the spine through the west wing and those of bands 2
and 3 through the centre channel. The host link pins are on the north edge
over the east wing. The pin order is given in :doc:`integration`.

Sizes and margins
-----------------

Cells by unit
~~~~~~~~~~~~~

The requirements estimated 24,000 cells for the partition and 13,000 for the
top's own logic. With ``LANES`` = 3 the flat synthesis gives the partition
29,131 cells and its four macros, and the top 23,365 cells beside its six
SRAMs and the four partitions (run record 022). The table is of release 1.0,
whose flat synthesis gave 26,716 and 20,488. It counts each unit with its
module kept whole in synthesis, which gives 5% more cells than the flat
netlist (28,133 and 21,454, macros included), because no logic is merged
across a unit's ports. The registers are the same in both but for 8 at the
top. Release 1.1 adds about 2,400 cells to the partition, in the lanes and
the sequencer for the code window's tail and the run tags, and about 2,900
to the top, most of them the decoder's 576 run-tag registers and their
multiplexers.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Registers
     - Macros
   * - ``bb_band``
     - front end (whitening filter 6,672, blanker 411, requantizer 163)
     - 7,274
     - 1,768
     - 1
   * - ``bb_band``
     - correlator lanes, three of about 4,500
     - 13,515
     - 3,435
     -
   * - ``bb_band``
     - channel sequencer, with the state and accumulator ports (1,649)
     - 4,252
     - 1,029
     - 2
   * - ``bb_band``
     - command link
     - 1,307
     - 482
     -
   * - ``bb_band``
     - dump link
     - 957
     - 159
     -
   * - ``bb_band``
     - history ring
     - 755
     - 233
     - 1
   * - ``bb_band``
     - band registers and glue
     - 73
     - 27
     -
   * - ``isfahan_bb``
     - code server: refill logic 4,904, four code memories with their read
       registers 1,556, four request queues 1,099, LFSR steps 971, LFSR store
       197
     - 8,747
     - 2,779
     - 5
   * - ``isfahan_bb``
     - dump merger: merge logic and output entries 3,635, four input stages
       2,017, dump buffer 197
     - 5,861
     - 2,173
     - 1
   * - ``isfahan_bb``
     - configuration decoder: decoder and queue 1,148, four command senders
       1,944
     - 3,099
     - 1,315
     -
   * - ``isfahan_bb``
     - top registers
     - 1,111
     - 222
     -
   * - ``isfahan_bb``
     - sample FIFOs, four write sides of 382 and four read sides of about 153
     - 2,140
     - 1,064
     -
   * - ``isfahan_bb``
     - epoch timer and reset control
     - 484
     - 118
     -
   * - ``isfahan_bb``
     - partitions and glue
     - 12
     -
     - 4

The partition is 21% over its estimate, spread over its units. The top is
80% over, and its storage makes the difference. It holds 8,378 registers, 36%
of its cells. Of the 7,663 registers of release 1.0, 5,676 were words in
queues and buffers:

- the merger's four band stages (1,664) and output entries (256)
- the code server's channel profiles (768), request queues (584) and code
  memory read registers (516)
- the decoder's command senders (796) and queue entries (256)
- the sample FIFO words (836)

Every register is an SDFH scan flop, which gives only ``QN``, and a register
that holds its value needs a multiplexer in front, so a stored bit costs about
two cells beside the flop. The flat top netlist has 4,207 inverters and 3,727
AO32 and OA332 gates, which with the registers make 76% of its cells (both
counts of release 1.0). The routed top carries 32,486 cells (run record 022;
30,792 in release 1.0), and its growth in layout is kept with the runs.

Partition outline
~~~~~~~~~~~~~~~~~

The core was derived at the RTL freeze from the synthesized netlist, with
each register counted at the size of its scan twin, which replaces it before
placement. The synthesized cells then took 4,597 um², about 0.17 um² a cell,
because about a quarter of them are scan flops. The four macros add
102 + 351 + 1,556 + 361 = 2,370 um². At 52% utilization, counting the macros
with the cells, the core needed 6,967 / 0.52 = 13,398 um², and at 1.5:1,
rounded up to whole pairs of rows and to whole sites, 140.99 x 95.04 um. The
plan's 126 x 84 um assumed 24,000 cells at 0.13 um² each.

The mends of release 1.1 (see `RTL freeze`_) add about 2,400 cells, and the
synthesized cells take 4,905 um². The core keeps its 352 rows and is widened
to 2,656 sites, 143.42 x 95.04 um, which puts the utilization at 53.4% after
synthesis and 54.4% after placement, within 3 points of the plan's 52%. The
margin of 1.08 um on each side gives the die of 145.58 x 97.20 um (14,151 um²,
1.50:1), inside the sign-off goal of 13,640 to 14,200 um². The floorplan
script holds this core as a fixed outline.

The west edge takes the tap macro and the ring, 16.8 + 42.0 = 58.8 um of the
core's 95.04 um. The east edge takes the state and accumulator macros,
46.8 + 21.6 = 68.4 um. The state macro's depth of 33.25 um, the 14 um channel
and the ring's 8.36 um leave 87.8 um of the core's width for the front end and
the lanes.

Top outline
~~~~~~~~~~~

The floorplan script takes the partition's size from its abstract. The height
is the south strip of 30 um, two partitions of 97.20 um, the spine of 24 um
and a margin of 8 um inside the north edge, 256.40 um in all. At 2:1 the
width is 512.80 um, 512.78 um on the 0.432 um grid. The partition array is
2 x 145.58 + 12 = 303.17 um wide, which leaves a wing of about 104.8 um on each side.
The script stops if a wing is narrower than 80 um, the width of the code
server's two columns, the code channel and the LFSR store.

The partitions take 42% of the outline, the six macros 5%, and the placed
top's own cells about 3%, 51% in all. The outline is therefore set by the
partition array and the aspect ratio rather than by the top's own logic.

Channel in front of the state macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel in front of the 64x256 holds the 512 load and store flops
(512 x 0.365 = 187 um²) and about 1,320 hold buffers for the macro's 50 ps
hold (77 um²), 264 um² in all before the lanes' store multiplexer. In a 10 um
channel (468 um² along the macro's 46.8 um) that is 56%, above the 52% of the
rest of the block at its densest pin face. The 14 um channel (655 um²) brings
it to 40% and leaves about 77 um² for the store multiplexer before the
channel reaches 52%.

Lane occupancy
~~~~~~~~~~~~~~

A batch of 128 samples lasts 128 x 20 = 2,560 cycles, which is 16 slots of
160 cycles. A lane takes a sample in 128 cycles of each slot and swaps in the
rest, so it is busy 128 of 160 cycles (80%) at 16 channels a lane. A channel
costs 160 / 128 = 1.25 cycles a sample, and the no-loss condition of "RTL
mapping and architecture tradeoffs", section Tracking, 16 x 1.25 <= 20 cycles
a sample, holds with equality. The band therefore serves 48 channels with no
sample lost and no idle slot.

History ring size and port load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch is read while the next one arrives, so the ring must hold at least
two batches, 256 samples or 64 words. The 256x32 ring holds 1,024 samples,
eight batches, and the six spare batches let a batch start up to
6 x 2,560 = 15,360 cycles late before the writer overtakes the lanes. The
port carries 32 reads a slot (one word every four cycles of the 128
integration cycles) and two writes a slot (one every 80 cycles), 34 of 160
cycles or 21%.

Refill demand and service
~~~~~~~~~~~~~~~~~~~~~~~~~

A channel at ``r`` chips a sample uses ``r x 51.15`` Mchip/s, or
``r x 51.15 / 32`` M halves a second. Over ``N`` channels the server must
start a refill every ``640 / (N r)`` cycles of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Channels
     - Cycles a refill at 10.23 Mchip/s (0.2 chips a sample)
     - Cycles a refill at 0.23 chips a sample
   * - 3, as built
     - 192
     - 16.7
     - 14.5
   * - 4
     - 256
     - 12.5
     - 10.9
   * - 6
     - 384
     - 8.3
     - 7.2

The server is built for one refill every 8 cycles, so that it would still
serve every channel at 10.23 Mchip/s at the largest allowed ``LANES``. At
``LANES`` = 3 the demand at 10.23 Mchip/s takes 48% of its time, and the rest
is left for code Doppler and repeated requests. With all four queues busy a
band gets one refill every 32 cycles, five a slot, against a demand of at
most 2.8 a slot at 0.23 chips a sample.

A request waits behind at most seven others of its band. The band's turn
comes at least every 32 cycles, or 40 when a request for the channel just
served waits a period. Its two refill slots never slow it below that, because
a slot comes back when its refill is put on the command link, at most 61
cycles after the refill starts. A refill therefore starts within
8 x 40 = 320 cycles of its request and reaches its band at most 70 cycles
later, or up to about 70 cycles more when a ``CHAN_START`` ahead of it waits
for the band's previous start's requests to leave on the dump link. This is
far inside the 2,560 cycles between two loads of a channel, on which the window rules of `Code window and refills`_ rely. The wait is not
seen at the ports. ``+test=refills`` starts every channel at once, checks
every dump against the model and reports ``CODE_SERVED`` and
``CODE_DROPPED``. It ends with 128 starts that overflow the queues, each
with its late tap in an odd half, and checks that the second loads, which
ask again for the halves whose requests were dropped, lose none of their
requests: ``CODE_DROPPED`` must not move while they are served.

The run tags bound how soon a channel may be restarted. A request or refill of
a run is gone at most about 930 cycles after the host's next ``CHAN_START``
of the channel. The start waits up to about 350 cycles behind at most two band
packets in the decoder, each held by a swap window (35 cycles) or by a start
whose requests are still leaving its band (70 cycles). The lane runs the
earlier run for up to 136 more cycles, and a request that it makes then waits
up to about 70 cycles on the dump link, 320 in the server's queue and 50 on
the way back. A tag value returns eight starts later, and the first to carry
it is that start's ``LFSR_WRITE``, which the host sends after the seventh
start. At most six starts in any 2,560 cycles, the rule in :doc:`interface`,
put the seventh start at least 2,560 cycles after the first, nearly three
times the life of a request. ``+test=refills`` also restarts running channels
under the same generation just after a request, and starts one channel of
each band five times in quick succession.

Whitening loop
~~~~~~~~~~~~~~

Tap ``k`` is written in cycle ``19 + k`` so that the next sample, which may
start in cycle 20, reads the updated tap in cycle ``20 + k``. The update of
tap 0 forms its step in cycle 17 and adds and saturates it in cycle 18, so
both error signs are needed in cycle 17. The last tap, read in cycle 11,
arrives in cycle 13, and its product, complex term, sum and final carry take
cycles 13 to 16. The signs are registered at the end of cycle 16, 17 cycles
after the first tap read, within the limit of 18.

Maximum code rate
~~~~~~~~~~~~~~~~~

A place is requested when the late tap leaves the segment that it held, and
the early tap first reads it ``32 - 2 x spacing`` chips of the late tap's
travel later. The tail of the last segment needs no refill, because it is
copied inside the lane when the late tap reaches ``P`` (see `Code window and
refills`_). The spacing is below one chip, so the distance is more than 30
chips. If a batch takes at most 30 chips, ``128 x rate <= 30``, the early tap
needs a half only in a batch after the one that requested it, by which time
the refill has arrived (see `Refill demand and service`_). The limit is 0.234
chips a sample, rounded down to 0.23 (``0x3AE1_47AE``), which is 29.4 chips a
batch. A 10.23 Mchip/s code at 51.15 MS/s needs 0.2, so the limit leaves 15%
for code Doppler.

Dump link load
~~~~~~~~~~~~~~

The integration is at least 128 samples, so a channel dumps at most once a
batch, and a lane at most once a slot. A band's dumps then take at most
48 x 4 = 192 words of the 2,560 cycles of a batch (7.5%), and its refill
requests at most one word a channel a batch (1.9%), plus repeated requests
after a load. A dump waits at most 16 cycles for the merger, so the dumps of
one slot need at most 3 x (4 + 16) = 60 cycles, and the slot's requests at
most 8 more. Both fit in the 160 cycles of a slot. A lane's next dump can
come sooner, 33 cycles after its last, and `Dump merger`_ shows that the
lane's dump register is empty by then. The four bands' dumps take at most 30%
of ``host_out`` (40% at ``LANES`` = 4).

Timing margins
~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period, 29.3 ps at 977.5 ps, 586.5 ps at
19.55 ns and 300 ps in shift, at SS, 0.63 V, 100 C with 5% OCV. Hold
uncertainty is 8 ps at SS and FF. The macros' timing models exist only at the
typical corner, so their own delays carry a derate of 10% instead of 5%, and
every figure through a macro at SS or FF is an estimate. Hold inside a block
reads up to 6 ps worse in flat timing, so the partition is to repair hold to
8 + 6 = 14 ps once its clock tree is built.

The top repairs hold to 8 + 4 = 12 ps once its clock tree is built. Its
routed layout is extracted as sign-off extracts it, and the flow then reads
no hold end more than 3.9 ps above sign-off at any corner, as measured in the
run record Hold margin at the top on sign-off's extraction. That difference
is confined to ports, whose budget counts from a reference register that the
flow chooses over all corners at once and sign-off at each corner alone.

The port budgets of both levels count from the mean clock arrival at their
own registers, so across a partition's edge the registers at both ends must
be clocked near the mean of all ``clk_core`` registers. Flat timing holds
them within 60 ps of it, about 6% of the period and under a fifth of each
side's 342 ps budget, and judges the paths between them by their flat slack.

IR drop
~~~~~~~

The chip allows 3% per rail, 18.9 mV at 0.63 V. The drops of the two levels
add, so the limit is split into 1% (6.3 mV) inside the partition, from its M6
pins to its cells, and 2% (12.6 mV) at the top, from the bumps to the
partitions' pins and the top's own cells. The top takes the larger part
because it carries the current of all four partitions. For the analysis each
64x256 or 256x128 macro counts 2 mW and every other macro 1 mW, which is
5 mW a partition and 10 mW for the top's own macros.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT cells may be used freely, and SLVT cells on at most 35% of the cells of
each level. Each level is signed off alone, so the share is counted separately
for the partition and for the top's own cells. Registers stay LVT scan flops.

Port drivers, loads and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port of the top meets a chip-level repeater a short wire away. A
``BUFx4_ASAP7_75t_L`` therefore drives every input, and every output sees
5 fF, which stands for about 25 um of M4 and M5 wire and the repeater's
input. The budgets are taken against the mean arrival of each clock at the
block's registers, so the clock's insertion delay is not part of them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``sample0_*`` to ``sample3_*``
     - ``clk_adc``
     - input delay 9.0 ns, which leaves 9.96 ns after the setup margin for
       the wire to the FIFO beside the pin
   * - ``host_in_data``, ``host_in_valid``, ``host_out_ready``
     - ``clk_core``
     - input delay 430 ps, which leaves 518 ps to the first register
   * - ``host_out_data``, ``host_out_valid``, ``host_in_ready``
     - ``clk_core``
     - output delay 490 ps, which leaves 458 ps from the clock through the
       last register to the port
   * - ``scan_in``, ``scan_out`` of chains 0 to 35
     - ``clk_core``
     - 244.4 ps, a quarter of the period, in ``func``, where the chains are
       idle, and 2.5 ns in ``shift``
   * - ``scan_in``, ``scan_out`` of chain 36
     - ``clk_adc``
     - 4,887.5 ps, a quarter of the period, in ``func``, and 2.5 ns in
       ``shift``
   * - ``rst_core_n``, ``rst_adc_n``
     - asynchronous
     - at most one ``clk_core`` period to the first stage of the reset
       synchronizer of its own domain, with no hold check
   * - ``scan_en``, ``scan_mode``
     -
     - held constant in each mode by case analysis

In ``shift`` the tester drives the sample ports, so they take 2.5 ns, a
quarter of the shift period, like the scan inputs. The 9 ns of ``func``
belongs to the functional ``clk_adc`` and would leave 0.7 ns on the 10 ns
shift clock.

Every partition port is registered inside the partition, and at the top by a
register across the channel and the spine, about 40 um and one or two
repeaters away. The top's share is its clock-to-output or setup, that wire
and the skew between the two trees, about 200 ps at SS. Each side outside the
partition is therefore given 35% of the period (342 ps in ``func``), which
leaves 65% less uncertainty for the port's path inside, and a top register
launches no earlier than 20 ps after the edge. Scan ports are budgeted like
the others. A ``BUFx4_ASAP7_75t_L`` drives every input and every output sees
4 fF, a top register's data pin and about 20 um of wire. The partition's
timing views are written without drivers, because a driving cell on the
clock port would be counted into every arc of the view. The flat timing run
checks every top path between a partition pin and a top register.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derived or built
     - Target
   * - partition outline
     - 145.58 x 97.20 um, 54.4% placed
     - about 1.5:1 at 52% utilization
   * - top outline
     - 512.78 x 256.40 um
     - about 2:1
   * - plain channels between partitions
     - 12 um, 11.66 um placed
     - at most 12 um
   * - channel in front of the state macro
     - 14 um, 40% before the store multiplexer
     - 52%
   * - lane occupancy
     - 128 of 160 cycles, 80%
     - 48 channels a band at ``LANES`` = 3
   * - refill service
     - one every 8 cycles
     - demand one every 16.7 cycles at ``LANES`` = 3
   * - whitening error sign
     - registered at the end of cycle 16, tap 0 written in cycle 19
     - at most 18 of the 20 cycles
   * - maximum code rate
     - 0.23 chips a sample
     - 10.23 Mchip/s is 0.2
   * - dump link load
     - at most 7.5% a band
     - no stall of a band
   * - setup margin
     - 29.3 ps
     - 3% of the period
   * - hold margin
     - 14 ps in the partition and 12 ps at the top once the clock tree is
       built
     - 8 ps at SS and FF
   * - static IR drop
     - 1% partition, 2% top
     - 3% per rail
   * - SLVT share
     - counted at each level
     - at most 35%

The figures above that pass through a macro rest on typical-only macro
models, and the measured figures are kept with the runs.

RTL freeze
----------

The RTL of both levels was frozen at commit ``1dd937d``, after the first full
pass through layout and sign-off and the second review's cases (R12 to R17
in :doc:`design_review`). A later change to a file in ``rtl/`` needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``.
Release 1.1 changes the RTL of both levels to mend five faults that directed
simulations of release 1.0 found: the code window's tail at a short last
half, its starvation test and its count of repeated refills, the run tags,
and the gaps inside ``host_out`` packets (run record 022). Each level's
sign-off configuration holds its die area as a goal, and the outlines are
these.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Derived from
   * - ``bb_band``
     - 145.58 x 97.20
     - 143.42 x 95.04
     - the frozen core of 352 rows, widened for the mends of release 1.1 to
       hold the cells at 54.4% placed, about 1.5:1 (see `Partition outline`_)
   * - ``isfahan_bb``
     - 512.78 x 256.40
     - the die less the keep-out and macro halos
     - two rows of partitions with the spine, the south strip and the north
       margin, at 2:1 (see `Top outline`_)

Revisions
---------

The two revisions differ only in the whitening filter's update enable. The
``base`` revision applies the update of every sample while adaptation is on.
The ``eco`` revision suppresses the update of every blanked sample and of the
12 samples after it. The blanked sample's own update forms its error from the
zero, and each of the next 12 reads that zero from the delay line as a
regressor. Both revisions are delivered. The ``base`` revision ships as it
is, and the ``eco`` revision is held until a field trial under airport DME
pulses approves it.

Update pause
~~~~~~~~~~~~

The update of sample ``n`` is suppressed when sample ``n`` is blanked, or when
any of the 12 samples before it since the last core reset was blanked. All 12
taps then keep their values. Otherwise the update is applied as in the
``base`` revision, when ``FILTER_CTRL[4]`` is set. The prediction, the error
and the requantized output are computed as before, and the arithmetic of
:doc:`signal_processing` is unchanged apart from this condition:

::

    paused(n)  = blank(n) or blank(n - j) for some j in 1 .. 12
    applied(n) = FILTER_CTRL[4] and not paused(n)

A blanked sample and the 12 samples after it form its window. A blanked
sample inside a window starts a new one, so the pause ends with the 12th
sample after the last blanked sample. Blanks at samples 100 and 105, for
example, suppress the updates of samples 100 to 117, and sample 118 is
updated. A run of samples blanked through ``BLANK_HOLD`` suppresses the run
and the 12 samples after its end. The window counts samples that pass through
the filter, whether adaptation is on or off, so a write of ``FILTER_CTRL``
neither ends nor extends it.

A core reset ends an open window. The reset clears the taps and the delay
line, so no blanked sample is left in the line, and the first sample after
the reset is updated unless it is blanked itself. A blanked first sample
suppresses its own update and those of the 12 samples after it.

The revision adds no port, register or status bit. The host sees the pause
only in the whitened samples, and so in the dump accumulations, while
``BLANKED_COUNT`` counts blanked samples as in the ``base`` revision. The
number of suppressed updates is not counted. Ports, packets and registers are
those of :doc:`interface` in both revisions.

Implementation
~~~~~~~~~~~~~~

The update stage already holds the blank flag of the sample under update for
``BLANKED_COUNT``. The ``eco`` revision adds a 4-bit pause count, the number
of samples still to be suppressed after the one under update, and asserts
the tap macro's write enable for an update only when the flag is clear and
the count is zero.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Loaded
   * - ``update_blank`` (in both revisions)
     - 1
     - none
     - in slot cycle 16, with the sample's other update settings
   * - ``pause_count`` (``eco`` only)
     - 4
     - 0
     - at the end of slot cycle 30, the sample's last write: 12 after a
       blanked sample, otherwise one less down to 0

All 12 writes of a sample (cycles 19 to 30) see the same count, and the new
count is in place before the next sample's first write, which falls in its
own cycle 19 and so no earlier than the present sample's cycle 39.

Both registers are plain ``clk_core`` registers with a load enable, as are the
update stage's other settings and controls (``update_adapt``,
``update_active``). The filter's integrated clock gates clock only its data
words (delay line, regressors, hold words, products, sums, step and write
registers). In the routed ``base`` partition the update stage's registers
are clocked from leaf buffers of the ``clk_core`` tree, so the count's four
flops join one of those existing leaf nets, and no clock buffer or clock
gate is added. Synthesis gives the patched partition 26,752 cells beside its
four macros, 36 more than the ``base`` revision, 4 of them the count's flops
(run record "Function of the eco revision").

``+test=eco`` checks the pause through the ports and runs on the ``eco``
revision only. Its pulses are isolated, in pairs 1, 2, 5, 11, 12, 13 and 14
samples apart, stretched by ``BLANK_HOLD`` and at random gaps, while channels
run. A core reset lands while a window is open, and the first sample after
it is a pulse on three bands. Every dump is checked against the model, which
has the same pause, and the run fails on the ``base`` RTL.

The change is made as a functional ECO on the routed ``base`` partition. The
base RTL, clock tree, macros and the top are frozen. The ECO may add at most
150 cells and move at most 400 in each partition, its flops join existing
scan chains, and its netlist must be proved equivalent to the patched RTL. The
RTL, reference model and testbench changes are kept as patches, which the
build applies to copies of the sources, so that the ``base`` sources still
rebuild the frozen database. Each level has its own sign-off configuration for
the ``eco`` revision, with the limits of the ``base`` revision.
