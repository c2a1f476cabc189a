Interface
=========

isfahan-bb has two levels. The top, ``isfahan_bb``, meets the chip at its ports.
Each of the four band partitions, ``bb_band``, meets the top at its own ports.
All words are little-endian in bit order: bit 0 is the least significant bit,
and a field written ``[a:b]`` holds bits ``a`` down to ``b``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.023 GHz (period 977.5 ps)
   * - ``clk_adc``
     - in
     - 1
     -
     - sample clock, 51.15 MHz (period 19.55 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``rst_adc_n``
     - in
     - 1
     - asynchronous
     - sample domain reset, active low
   * - ``sample0_data`` to ``sample3_data``
     - in
     - 24
     - ``clk_adc``
     - I in ``[23:12]``, Q in ``[11:0]``, two's complement
   * - ``sample0_valid`` to ``sample3_valid``
     - in
     - 1
     - ``clk_adc``
     - sample present in this cycle
   * - ``host_in_data``
     - in
     - 64
     - ``clk_core``
     - configuration packets
   * - ``host_in_valid``, ``host_in_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - handshake of ``host_in``
   * - ``host_out_data``
     - out
     - 64
     - ``clk_core``
     - dumps, read responses and reset notices
   * - ``host_out_valid``, ``host_out_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - handshake of ``host_out``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - shift clock
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - shift clock
     - scan chains

Sample band order is 0 L1/E1, 1 L2, 2 L5/E5a, 3 E6. Sample ports have no
backpressure. A word moves on ``host_in`` or ``host_out`` in a cycle where
valid and ready are both high. The sender holds data and valid until the word
is accepted, and ready may fall in any cycle. ``host_in_ready`` is low while
the core domain is in reset and until every band has finished its reset sweep.

Scan chains 0 to 31 belong to the partitions (chain ``8b + c`` is chain ``c``
of band ``b``), chains 32 to 35 to the top's ``clk_core`` domain, and chain 36
to its ``clk_adc`` domain. In the RTL the scan outputs are driven low. The
chains are stitched after placement, and in functional mode ``scan_en`` and
``scan_mode`` are held low. ``scan_mode`` is the test-mode pin of the
integration plan. Every register has a synchronous reset or none, and no clock
mux or synchronizer bypass needs it, so nothing inside a partition reads it;
the top passes it to the four partitions.

Partition ports
---------------

Every partition port is on ``clk_core`` and is registered inside the
partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, a registered copy of the top's core reset
   * - ``sample_data``, ``sample_valid``
     - in
     - 24, 1
     - one sample, at least 20 cycles after the previous one
   * - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - in, in, out
     - 64, 1, 1
     - command link
   * - ``dump_data``, ``dump_valid``, ``dump_ready``
     - out, out, in
     - 64, 1, 1
     - dump link
   * - ``epoch_tick``
     - in
     - 1
     - one-cycle pulse every epoch
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

Packets
-------

Every link carries packets. A packet is a header word, followed by the number
of payload words that the header's length field gives, sent in consecutive
cycles of the link once the header has moved (the receiver may still hold
ready low). The header layout is common to all links:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``
     - type
   * - ``[59:56]``
     - length, payload words that follow
   * - ``[55:54]``
     - band
   * - ``[53:48]``
     - channel within the band
   * - ``[47:46]``
     - generation
   * - ``[45:0]``
     - by type

Unused fields are sent as zero and ignored on receipt.

Host input packets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Header fields
     - Payload
   * - 0x0
     - ``NOP``
     - 0
     -
     -
   * - 0x2
     - ``TOP_WRITE``
     - 1
     - ``[7:0]`` register address
     - value
   * - 0x3
     - ``TOP_READ``
     - 0
     - ``[7:0]`` register address
     -
   * - 0x4
     - ``LFSR_WRITE``
     - 1
     - ``[7:0]`` channel address, band x 64 + channel
     - LFSR word
   * - 0x6
     - ``CODE_WRITE``
     - 2
     - ``[9:0]`` row of the code memory
     - row bits ``[63:0]``, then ``[127:64]``
   * - 0x8
     - ``CHAN_START``
     - 3
     - band, channel, generation
     - channel words 0, 1, 2
   * - 0x9
     - ``CHAN_STOP``
     - 0
     - band, channel
     -
   * - 0xA
     - ``BAND_WRITE``
     - 1
     - band, ``[7:0]`` register address
     - value
   * - 0xB
     - ``BAND_READ``
     - 0
     - band, ``[7:0]`` register address
     -
   * - 0xF
     - ``RESYNC``
     - 0
     - the exact word ``0xF0A5_5A0F_F0A5_5A0F``
     -

Packets of types 0x8 to 0xB are forwarded whole, unchanged, on the command
link of the band that the header names. A header of any other type, a length
that does not match its type, or an ``0xF`` header that is not exactly the
``RESYNC`` word is counted in ``DECODER_ERRORS``. The decoder then discards
every word until it receives ``RESYNC``. After a core reset the decoder also
discards every word until ``RESYNC``. A ``RESYNC`` received at any other time
is accepted and does nothing.

Host output packets
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Header fields
     - Payload
   * - 0x1
     - ``DUMP``
     - 3
     - band, channel, generation, ``[45]`` code-starved, ``[44]`` saturated,
       ``[15:0]`` epoch count
     - dump words 1, 2, 3
   * - 0x2
     - ``BAND_READ_RESP``
     - 1
     - band, ``[7:0]`` register address
     - value
   * - 0x3
     - ``TOP_READ_RESP``
     - 1
     - ``[7:0]`` register address
     - value
   * - 0xF
     - ``RESET_NOTICE``
     - 0
     - the exact word ``0xF000_0000_0000_0000``
     -

After a core reset ``host_out`` sends four ``RESET_NOTICE`` words in a row, as
many as the longest packet (``DUMP``) has words. A host that had taken part of
a packet when the core was reset takes the first notices as the rest of that
packet, and meets a later one as a header. A host that meets ``RESET_NOTICE``
as a header takes it as a core reset. It discards the packet it was receiving,
or the one it had just received, because that packet may hold notices as
payload, and it takes the notices that follow as part of the same reset. The
first word on ``host_out`` after a core reset is therefore one of the four
notices.

Read responses leave in the order of their reads. Dumps and read responses
share one buffer and leave in the order in which they entered it.

Command link (top to band)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Types 0x8 to 0xB as on ``host_in``, and:

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Header fields
   * - 0xC
     - ``REFILL``
     - 0
     - band, channel, generation, ``[43:41]`` run tag, ``[40:32]`` half,
       ``[31:0]`` chips

A ``REFILL`` is one word. It is sent only between other packets, so it waits
for the rest of at most one band packet (4 words), and for ``cmd_ready``,
which the band holds low during its reset sweep and while a channel command
waits out a swap window and is applied (at most 43 cycles after the
command's last word). A ``CHAN_START`` also waits, with ``cmd_ready`` low,
until the two requests of the band's previous start have left on the dump
link, up to about 70 cycles when the dump link is busy. A band's refills arrive
in the order of its requests.

Dump link (band to top)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Header fields
   * - 0x1
     - ``DUMP``
     - 3
     - as on ``host_out``, with band sent as zero
   * - 0x2
     - ``BAND_READ_RESP``
     - 1
     - as on ``host_out``, with band sent as zero
   * - 0xE
     - ``REFILL_REQ``
     - 0
     - channel, generation, ``[43:41]`` run tag, ``[8:0]`` half

A ``REFILL_REQ`` is one word, sent only between other packets. The top takes
it off the link to the code server and fills in the band field of every other
packet. ``dump_ready`` is low only while the merger's input queue for the band
is full behind a dump that waits for the merger's arbitration among the four
bands (at most 16 cycles).

Channel programming
-------------------

A channel is started by ``CHAN_START`` with its generation in the header and
three payload words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[31:0]``
     - carrier phase, in 2^-32 cycles
   * - 0
     - ``[63:32]``
     - carrier rate, in 2^-32 cycles a sample
   * - 1
     - ``[31:0]``
     - code phase fraction, in 2^-32 chips
   * - 1
     - ``[45:32]``
     - code phase chip index, below the code length
   * - 1
     - ``[59:46]``
     - code length in chips
   * - 2
     - ``[31:0]``
     - code rate, in 2^-32 chips a sample
   * - 2
     - ``[43:32]``
     - early and late spacing, in 2^-12 chips
   * - 2
     - ``[51:44]``
     - code periods a dump, 1 to 255 (0 means 256)

The code length must be at least 64 chips, and the number of 32-chip halves
that it takes, ``ceil(length / 32)``, must be even. The code rate must be at
most 0.23 chips a sample (``0x3AE1_47AE``), so that a refill requested in one
batch arrives before the channel needs it. A short last half needs no rule of
its own, because the window requests half 0 a whole half ahead of the wrap
(see Code window and refills in :doc:`specification`). The integration
(length x periods / rate) must be at least 128 samples. Every GNSS code that
the receiver tracks meets these rules.

The channel's LFSR word must be written before its ``CHAN_START``, because
the code server reads it for every request and its store is not reset. For
the dual and single kinds it must be written before every ``CHAN_START`` of
the channel, because the word holds the code's running position and serves
only the start that follows it (see `Run tags`_).

A ``CHAN_START`` enables the channel, sets its phases, clears its accumulators,
period count and flags, empties its code window, and at once requests the two
halves of its window. The channel integrates from the first sample of the
first batch for which it is loaded with both halves of its window present, so
a start never gives a code-starved first dump. ``CHAN_STOP`` disables the
channel, and its partial integration is discarded without a dump. A new
``CHAN_START`` of a running channel also discards the partial integration,
and so is a dump completed while a start or stop for its channel is held in
the lane's pending register. Channel commands are taken in slot cycles 0 to
124 and while the sequencer waits for a batch, and otherwise wait with
``cmd_ready`` low. Commands for channels at or above 16 x ``LANES`` are
ignored.

A start whose requests find the band's queue at the code server full asks
again at its second load, and at its third if the two halves then reach the
server out of order. It therefore begins within three batches (384 samples)
of its ``CHAN_START``.

Run tags
~~~~~~~~

Each channel has a 3-bit run tag that counts its starts. The band counts each
``CHAN_START`` that it takes and the top each one that it forwards, so both
sides agree without help from the host, and a core reset clears both. Every
``REFILL_REQ`` carries the tag of the run that made it, and the ``REFILL``
that answers it carries the same tag back. An ``LFSR_WRITE`` gives its word
the tag of the channel's next start. A request or refill of an earlier run is
therefore dropped wherever it still waits (see `Serving order`_ and `Where
requests meet`_), whatever generations the host gives its starts. The server
does not check the tag of a memory code's word, which holds no position, so
a memory code can be restarted without a new ``LFSR_WRITE``.

A tag value comes back after eight starts. At most six ``CHAN_START`` packets
of one channel may be taken on ``host_in`` in any 2,560 cycles, which keeps
every request and refill of a run out of the way of the run eight starts
later and of that run's ``LFSR_WRITE`` (see Refill demand and service in
:doc:`specification`).

Dump words
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - ``[31:0]``
     - end sample index, the index of the first sample after the integration
   * - 1
     - ``[63:32]``
     - zero
   * - 2
     - ``[20:0]``, ``[41:21]``, ``[62:42]``
     - early I, early Q, prompt I
   * - 3
     - ``[20:0]``, ``[41:21]``, ``[62:42]``
     - prompt Q, late I, late Q

Accumulators are 21-bit two's complement. Bit 63 of words 2 and 3 is zero. The
epoch count in the header is the band's count of ``epoch_tick`` pulses since
its reset, taken when the dump is formed. Sample indices count the band's
samples from 0, the first sample after the band's reset.

Code server
-----------

The code server keeps an LFSR word for each channel, at channel address
band x 64 + channel, and eight code profiles. A refill request for half ``h``
of a channel gives the 32 chips with indices ``32h`` to ``32h + 31``; chip
``i`` of the half goes in bit ``i`` of the ``REFILL`` word, and indices at or
beyond the code length give 0. A chip of 1 is the value -1 in the correlation,
and a chip of 0 is +1.

LFSR word
~~~~~~~~~

The top replaces bits ``[63:60]`` of the host's word with zero and the run
tag.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Profile kind
   * - ``[1:0]``
     - generation
     - every
   * - ``[2]``
     - parity of the next half to serve
     - dual, single
   * - ``[5:3]``
     - profile
     - every
   * - ``[19:6]``, ``[33:20]``, ``[47:34]``
     - register A state, register B state, register B initial state
     - dual
   * - ``[32:6]``, ``[59:33]``
     - register A state, register A initial state
     - single
   * - ``[15:6]``
     - base row
     - memory
   * - ``[62:60]``
     - run tag of the channel's next start, filled in by the top
     - every

Code profiles
~~~~~~~~~~~~~

Profile ``p`` is two top registers, ``PROFILE_A`` at address ``0x20 + 2p`` and
``PROFILE_B`` at ``0x21 + 2p``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``PROFILE_A``
     - ``[26:0]``
     - register A taps, bit ``t - 1`` for stage ``t``
   * - ``PROFILE_A``
     - ``[31:27]``
     - register A width, 1 to 27 (at most 14 in a dual profile)
   * - ``PROFILE_A``
     - ``[32]``, ``[33]``
     - register A, register B in Galois form
   * - ``PROFILE_A``
     - ``[35:34]``
     - kind: 0 dual, 1 single, 2 and 3 memory
   * - ``PROFILE_B``
     - ``[13:0]``
     - register B taps
   * - ``PROFILE_B``
     - ``[17:14]``
     - register B width, 1 to 14
   * - ``PROFILE_B``
     - ``[31:18]``
     - code length in chips
   * - ``PROFILE_B``
     - ``[45:32]``
     - register A short cycle in chips, 0 for none (dual)
   * - ``PROFILE_B``
     - ``[59:46]``
     - register A initial state (dual)

A register of width ``w`` has stages 1 to ``w`` in bits 0 to ``w - 1``, and its
output is stage ``w``. A step in Fibonacci form shifts every stage up by one
and loads stage 1 with the exclusive OR of the tapped stages. A step in Galois
form shifts every stage up by one, loads stage 1 with 0, and, when the output
was 1, inverts the tapped stages. A dual profile's chip is the exclusive OR of
both outputs and a single profile's is register A's output.

For each chip index ``k`` of the half, below the code length, the chip is
taken and then both registers step. After chip ``k = short - 1`` register A
is loaded with its initial state. After the last chip of the code, register A
is loaded with its initial state (the profile's for dual, the word's for
single) and register B with the word's. This gives the GPS L1 C/A Gold codes,
GPS L5 and Galileo E5a primary codes and GPS L2C CM, each from its standard
registers and initial states.

A memory profile reads row ``base + (h >> 2)`` of the code memory and takes
bits ``32 (h mod 4)`` to ``32 (h mod 4) + 31``. The code memory is 1,024 rows
of 128 bits, written by ``CODE_WRITE``. A memory code is stored from its base
row on, chip ``k`` in bit ``k mod 128`` of row ``base + k / 128``.

Serving order
~~~~~~~~~~~~~

Requests from each band wait in a queue of eight. The server takes the four
queues round-robin and starts a refill at most every 8 cycles. A request that
finds its queue full is dropped. A request whose generation differs from the
LFSR word's is dropped, and for the dual and single kinds so is one whose run
tag or half parity differs from the word's. The tag keeps a request of an
earlier run off a later run's word. The parity makes a repeated request
harmless as long as it reaches the server before the request for the
channel's following half. Every drop is counted in ``CODE_DROPPED``. For the
dual and single kinds a served refill writes back the registers and inverts
the parity bit. A repeat served after the following half's request would return the chips
of the half two further on, and every later refill of the channel would keep
that offset. The bound on the wait of a request, in Refill demand and service
in :doc:`specification`, keeps repeats ahead of it.

An ``LFSR_WRITE`` is applied between refills. If it lands between a refill's
read of the same word and that refill's write-back, the host's word is kept
and the write-back is cancelled; the refill is still sent, with the old
generation and run tag. A ``CODE_WRITE`` and a refill that reads the same row
may be served in either order.

Host-visible registers
----------------------

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - ``0x4953_4642_0000_01LL``
     - ``[7:0]`` ``LANES``, ``[15:8]`` revision 1
   * - 0x01
     - ``EPOCH_PERIOD``
     - RW
     - 1,023,000
     - ``[19:0]`` cycles of ``clk_core`` an epoch (0 stands for 2^20); a
       write restarts the count
   * - 0x02
     - ``EPOCH_COUNT``
     - RO
     - 0
     - ``[31:0]`` epochs since the core reset
   * - 0x03
     - ``SAMPLE_STATUS``
     - RW1C
     - 0
     - ``[3:0]`` sample-gap flag of each band
   * - 0x04 to 0x07
     - ``FIFO_DROPPED``
     - RO
     - 0
     - ``[15:0]`` samples dropped by band 0 to 3's FIFO, saturating
   * - 0x08
     - ``DUMPS_DROPPED``
     - RO
     - 0
     - ``[15:0]`` dumps dropped by the merger, saturating
   * - 0x09
     - ``DECODER_ERRORS``
     - RO
     - 0
     - ``[15:0]`` bad headers, saturating
   * - 0x0A
     - ``CODE_DROPPED``
     - RO
     - 0
     - ``[15:0]`` refill requests dropped, saturating
   * - 0x0B
     - ``CODE_SERVED``
     - RO
     - 0
     - ``[31:0]`` refills sent
   * - 0x20 to 0x2F
     - ``PROFILE_A``, ``PROFILE_B``
     - RW
     - 0
     - code profiles 0 to 7

A read of an address not listed returns 0, and a write to it or to a
read-only register does nothing. Counters and flags are cleared by the core
reset. A sample-gap flag is set when its FIFO drops a sample, and when the
FIFO leaves a reset of either domain.

Band registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``BLANK_THRESHOLD``
     - RW
     - 0x1FFF
     - ``[12:0]`` magnitude above which a sample is blanked
   * - 0x01
     - ``BLANK_HOLD``
     - RW
     - 0
     - ``[7:0]`` samples blanked after each one above the threshold
   * - 0x02
     - ``FILTER_CTRL``
     - RW
     - 0
     - ``[3:0]`` step shift, ``[4]`` adaptation on
   * - 0x03
     - ``REQUANT_SHIFT``
     - RW
     - 6
     - ``[3:0]`` right shift ahead of the 4-bit saturation
   * - 0x10
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - ``[31:0]`` samples written to the history ring
   * - 0x11
     - ``BLANKED_COUNT``
     - RO
     - 0
     - ``[31:0]`` samples blanked
   * - 0x12
     - ``STARVED_DUMPS``
     - RO
     - 0
     - ``[15:0]`` dumps sent with the code-starved flag, saturating
   * - 0x13
     - ``REFILLS_DROPPED``
     - RO
     - 0
     - ``[15:0]`` refills dropped, saturating
   * - 0x14
     - ``DUMPS_LOST``
     - RO
     - 0
     - ``[15:0]`` dumps lost because the lane's dump register was full,
       saturating
   * - 0x15
     - ``CHANNELS_ENABLED``
     - RO
     - 0
     - ``[63:0]`` enable bit of each channel

Every register is cleared to its reset value by the core reset. The same rules
as at the top apply to other addresses.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - channel state (64x256) and accumulators (128x64)
     - a refill, ``CHAN_START`` or ``CHAN_STOP`` for a channel resident in a
       lane
     - held in the lane's pending register and merged into the lane's store;
       a start replaces the lane's progress, a stop clears the enable
   * - same
     - the same for a channel not resident
     - applied by read-modify-write of the macro words before any later load
       of that channel; loads and stores of the swap window go first
   * - same
     - a refill whose generation or run tag differs from the channel's, or
       whose half is not one that the window expects, or whose slot already
       holds it
     - dropped, and counted in ``REFILLS_DROPPED`` unless it was a duplicate.
       These rules apply whether the channel is enabled or stopped.
   * - history ring (256x32, one port)
     - a lane read and the writer's word in the same cycle
     - the read goes first; the word waits in a one-word buffer for a cycle
       without a read, which comes within four cycles
   * - whitening taps (32x46, one read and one write port)
     - the next sample's read of tap ``k`` one cycle after this sample's write
     - the read returns the written value
   * - dump buffer (256x64)
     - a dump from the merger's staging when fewer than 4 words are free
     - the whole dump is dropped and counted in ``DUMPS_DROPPED``; read
       responses and reset notices are never dropped, because the merger
       keeps two words for each read that the decoder has passed on, and the
       decoder holds a read packet until those words are kept
   * - dump buffer
     - dumps of several bands and a read response at once
     - dumps moved round-robin, a whole packet at a time, and the read
       response once no dump waits
   * - dump buffer
     - a write from the merger's staging and a read toward ``host_out``
     - the write goes first. A header is offered on ``host_out`` only once
       the rest of its packet has been read, so the payload follows it
       without a gap
   * - code server queues
     - requests of several bands in one cycle
     - each band has its own queue, so none is lost unless that queue is full
   * - LFSR store (256x64)
     - ``LFSR_WRITE`` and a refill of the same channel
     - as in Serving order
   * - code memory (4 x 256x128)
     - ``CODE_WRITE`` and a refill of the same row
     - the order is free

Reset
-----

``rst_core_n`` and ``rst_adc_n`` are asynchronous, each synchronized in its
own domain, and each domain's reset is held until the other domain has
acknowledged it, so a pulse of two cycles of its own clock resets both sides of every
sample FIFO. While either side of a FIFO is in reset the write side discards samples
and the read side presents none. Once both sides are out of reset the band's
sample-gap flag is set. After a core reset alone the four flags are set 66
cycles before ``host_in_ready`` rises. After a reset of both domains they are
set 66 cycles before ``host_in_ready`` rises or, if that is later, at most 17
``clk_adc`` cycles and 7 ``clk_core`` cycles after the first ``clk_adc`` edge
that samples ``rst_adc_n`` high.

Each reset must be sampled low at two consecutive rising edges of its own
clock. ``host_in_ready`` falls after the second ``clk_core`` edge that samples
``rst_core_n`` low, and a word accepted at those two edges is lost with the
rest of the core state, so the host offers nothing while it holds the reset.
``host_out_valid`` is low from the third ``clk_core`` edge after the second
that samples ``rst_core_n`` low.
The sample FIFOs take samples at the first two ``clk_adc`` edges that sample
``rst_adc_n`` low and discard every later one until both sides are out of
reset. The first transfer after a reset is the first one offered while
``host_in_ready`` is high again.

A core reset returns every core register to its reset value but leaves the
SRAM contents. Every band then sweeps its 64 state words to clear each
channel's enable bit and writes zero to its 12 filter taps, holding
``cmd_ready`` low for at least 64 cycles. ``host_in_ready`` stays low until
every band has finished. The host must restart its channels and write the LFSR
words again. ``host_out`` starts with the four ``RESET_NOTICE`` words described
in `Host output packets`_, and the configuration decoder discards ``host_in``
words until ``RESYNC``.

An ADC reset alone resets the four FIFOs' write sides. The bands see no
samples meanwhile and keep running, and the gap flags are set.
