Integration
===========

``isfahan_bb`` is a hard block of 512.78 x 256.40 um with four band
partitions inside. The outline is derived from the placed partition and is
fixed with the RTL freeze (see RTL freeze in :doc:`specification`). The
block takes samples from the four RF front-ends on its south edge and talks
to the navigation processor over the host link on its north edge. The
chip's clock-synthesizer PLL sits in a keep-out at the middle of the south
edge. The base and ECO revisions have the same outline, pins, clocks and
power grid.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 512.78 x 256.40 um, 2:1
   * - signal layers
     - M2 to M7, with M1 for cell pins and rails
   * - power layers
     - M8 and M9, over an M7 mesh
   * - PLL keep-out
     - 30 x 25 um, centred on the south edge (x 241.39 to 271.39 um,
       y 0 to 25 um)
   * - pin layers
     - M5 on the north and south edges, M4 on the west and east edges, at a
       pitch of 0.576 um

Pins
----

Pins are listed along each edge in order, west to east on the north and south
edges and south to north on the west and east edges. A bus is listed from bit
0 up.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order
     - Reason
   * - south, west of the keep-out
     - ``scan_in[36]``, ``sample0_data``, ``sample0_valid``,
       ``sample1_data``, ``sample1_valid``, ``rst_adc_n``, ``clk_adc``
     - bands 0 and 1 in band order, beside their front-ends and their FIFOs
   * - south, east of the keep-out
     - ``clk_core``, ``rst_core_n``, ``sample2_data``, ``sample2_valid``,
       ``sample3_data``, ``sample3_valid``, ``scan_out[36]``
     - ``clk_core`` next to the PLL, then bands 2 and 3 in band order
   * - north, above the east wing
     - ``host_in_data``, ``host_in_valid``, ``host_in_ready``,
       ``host_out_data``, ``host_out_valid``, ``host_out_ready``
     - toward the navigation processor
   * - west, below the code memories
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``scan_in[33:32]``, ``scan_out[33:32]``
     - chains of bands 0 and 1 and the west half of the top
   * - east, centred on the spine
     - ``scan_in[31:16]``, ``scan_out[31:16]``, ``scan_in[35:34]``,
       ``scan_out[35:34]``
     - chains of bands 2 and 3 and the east half of the top

``clk_adc`` and ``clk_core`` are each 3.4 um from the keep-out. The scan pins
are put on the west and east edges to keep the north and south edges for the
functional ports. Each band's chains come out on the side of its partition,
and the top's own ``clk_core`` chains are stitched by halves to match. The
``clk_adc`` chain has its pins on the south edge beyond the sample ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Source
   * - ``clk_core``
     - 977.5 ps (1.023 GHz)
     - the chip's PLL in the keep-out, 100 x the 10.23 MHz reference
   * - ``clk_adc``
     - 19.55 ns (51.15 MHz)
     - the clock common to the four RF front-ends, 5 x the reference
   * - both, in ``shift`` mode
     - 10 ns (100 MHz)
     - the tester

The two clocks are treated as asynchronous. Their average ratio must be
exactly 20. If the ADC clock runs faster on average, a FIFO overflows, drops a
sample and sets its band's sample-gap flag. The port budgets are taken against
the mean arrival of each clock at the block's registers, and the hand-off
timing views give the block's clock insertion delay, so that the chip can
balance the navigation processor's clock against it.

Port drivers and budgets
------------------------

The block is timed with a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF
on every output, which stand for a chip-level repeater about 25 um of M4 and
M5 wire away.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``sample0_*`` to ``sample3_*``
     - ``clk_adc``
     - input delay 9.0 ns (2.5 ns in ``shift``)
   * - ``host_in_data``, ``host_in_valid``, ``host_out_ready``
     - ``clk_core``
     - input delay 430 ps
   * - ``host_out_data``, ``host_out_valid``, ``host_in_ready``
     - ``clk_core``
     - output delay 490 ps
   * - ``scan_in``, ``scan_out`` of chains 0 to 35
     - ``clk_core``
     - 244.4 ps in ``func``, 2.5 ns in ``shift``
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``clk_adc``
     - 4,887.5 ps in ``func``, 2.5 ns in ``shift``
   * - ``rst_core_n``, ``rst_adc_n``
     - asynchronous
     - none, see `Resets`_
   * - ``scan_en``, ``scan_mode``
     - constant
     - 0 in ``func`` and 1 in ``shift``

Resets
------

``rst_core_n`` and ``rst_adc_n`` are active low and may be asserted and
released at any time, because each is synchronized inside the block. The chip
must meet these rules:

* both clocks run whenever either reset is asserted, because every flop has a
  synchronous reset,
* each reset meets the sampling rule of :doc:`interface`, section Reset,
* both resets are held at power-up until both clocks are stable.

The block stretches a reset of either domain until the other domain has
acknowledged it. For any pulse that meets the sampling rule, the core reset
lasts at least 255 ``clk_core`` cycles inside the block and the ADC reset at
least 15 ``clk_adc`` cycles. After a core reset, ``host_in_ready`` rises only
when every band has cleared its channels, and that is the signal to wait for.

PLL keep-out
------------

The keep-out is a 30 x 25 um area at the middle of the south edge for the
chip's PLL. The block puts no cell, no row, no signal wire and no power strap
in it, and an obstruction covers it on every routing layer, M1 to M9. The chip
places the PLL there and connects the PLL's output to ``clk_core``, the pin
just east of the keep-out. No other chip wire may cross the keep-out. The
block's sample buses, the ``clk_adc`` tree and the ``clk_core`` trunk all pass
around it.

Supply
------

The block is fed from bumps on M9. Each bump is a 16 x 16 um pad centred on
its column's four M9 straps (1.8 um wide, 4 um apart), and the M9 straps are
the block's supply pins. The bump columns alternate VSS and VDD from the west
edge and lie symmetric about the middle of the block, so that the SRAMs
against the west and east edges have a bump of each rail within about 27 um
of its middle. The M8 straps, 2 um wide every 6.25 um for each rail, carry
the supply down to the M7 mesh, whose pitch puts a VSS and a VDD strap beside
the middle line of each column of partitions, and on to the partitions' M6
supply pins. No strap lies over the keep-out, and the two bumps whose pads
would cover it are left out. The chip must provide this bump map and pad
size, and the grid is derived again if either differs.

.. list-table::
   :header-rows: 1

   * - Item
     - VSS
     - VDD
   * - pad
     - 16 x 16 um
     - 16 x 16 um
   * - columns (x of the pad centre)
     - 10, at 9.392 + 52 k um (9.392 to 477.392)
     - 10, at 35.392 + 52 k um (35.392 to 503.392)
   * - rows (y of the pad centre)
     - 5, at 28.2 + 50 j um (28.2 to 228.2)
     - 5, at 28.2 + 50 j um (28.2 to 228.2)
   * - pitch of the rail
     - 52 um in x, 50 um in y
     - 52 um in x, 50 um in y
   * - left out (over the keep-out)
     - (269.392, 28.2)
     - (243.392, 28.2)
   * - bumps
     - 49
     - 49

The static IR drop limit of 3% per rail is used up inside the block (1% in
each partition and 2% at the top), with each bump taken as an ideal source
over its pad's footprint on the four straps. Any drop in the package, the
bumps and the chip's own grid above them comes on top of it.

Scan at the chip
----------------

The block has 37 chains. Every chain inverts at each flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers a chain
   * - 0 to 31 (chain ``8b + c`` is chain ``c`` of band ``b``)
     - ``clk_core``
     - 891 or 892
   * - 32 to 35
     - ``clk_core``
     - 1,568 or 1,569
   * - 36
     - ``clk_adc``
     - 851

The lengths are those of the placed base design. The ``eco`` revision adds
its new flops of each partition to existing chains, and the hand-off netlist
of each revision gives the final lengths.

For shift, ``scan_en`` and ``scan_mode`` are held at 1 and both clock pins
carry the 100 MHz shift clock. In functional operation both must be tied
to 0.

What the integrator must do
---------------------------

* Place the PLL in the keep-out and connect it to ``clk_core`` as above.
* Drive every input from a cell of at least the strength of
  ``BUFx4_ASAP7_75t_L``, load every output with no more than 5 fF, and meet
  the port budgets above.
* After every core reset, read the four ``RESET_NOTICE`` words from
  ``host_out``, discarding the packet that the reset cut short, send
  ``RESYNC`` on ``host_in``, write the code profiles, the LFSR words and any
  top and band registers that should differ from their reset values, and
  restart every channel with ``CHAN_START``. The code memory keeps its
  contents across a core reset.
* Write a channel's LFSR word before its ``CHAN_START``. The code server
  reads the word of every request, and the LFSR store is not reset.
* Address only channels 0 to 47 of each band. The band drops commands for
  channels 48 to 63.
* After an ADC reset, or whenever a bit of ``SAMPLE_STATUS`` is set, clear the
  bit by writing 1 to it and restart that band's channels, because they have
  lost samples.
* Whenever ``DECODER_ERRORS`` has grown, send ``RESYNC`` before the next
  packet.
* Keep ``host_out_ready`` high often enough for the dump rate in use. When the
  256-word buffer fills, dumps are dropped and counted in ``DUMPS_DROPPED``.
  The host link stalls behind a read until its response has entered the
  buffer, and behind a band packet until that band takes it.
* Read ``ID`` to learn ``LANES`` (3), which sets the number of channels a
  band (16 x ``LANES``).

Hand-off
--------

Each revision is handed off as GDS, LEF, Liberty, netlist, SPEF and SDC for
the top and for the partition. The partition's timing views are written
without driving cells, because a driving cell on the clock port would be
counted into every arc of the view.

Hand-off views
--------------

``make handoff`` builds the hand-off views of both levels in both revisions,
and ``make handoff-base`` and ``make handoff-eco`` build those of one
revision. Make is run with ``THREADS=8``, the setting with which the layout
was built, because a layout stage whose recorded settings differ is built
again. The views of each revision and level are put in
``build/handoff/REVISION/LEVEL``, where the revision is ``base`` or ``eco``
and the level is ``bb_band`` or ``isfahan_bb``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - layout
     - ``LEVEL.gds``
     - the level's merged GDS, copied
   * - abstract
     - ``LEVEL.lef``
     - the partition's abstract, copied; the top's, written from its routed
       database
   * - timing views
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the partition's views, copied; a timing model of the top, written
       from its routed database
   * - netlist
     - ``LEVEL.v``
     - the routed netlist without taps and fillers, copied
   * - netlist with supplies
     - ``LEVEL_power.v``
     - every cell with its ``VDD`` and ``VSS``, written from the routed
       database
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extracted from the routed database with the platform's rules
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraints as read on the extracted layout, written out

Every view is rebuilt when its source changes. In ``base`` the partition's
views come from its routed database, and in ``eco`` from the database of the
ECO stage. The top is frozen for the ECO, so its netlist, SPEF and SDC are
the same in both revisions, while its GDS, abstract and timing model in
``eco`` are made with the ECO partition's layout and views.

The top routes over the partitions through the gaps of their abstract, on
M2 to M5, and keeps those wires in ``eco``. The abstract writer merges a
layer's shapes that lie closer than twice its growth of ten pitches, so a
new partition wire near such a gap can close it over a top wire. The ECO
stage therefore routes with blockages around the top's wires, within that
reach and outside the base abstract's shapes, and sign-off's routing check
of the ``eco`` top finds no short against the ``eco`` abstract (run record
"The eco abstract kept clear of the frozen top"). Any later ECO of the
partition must keep the same blockages, which ``make`` derives from the
top's routed layout.

Each corner's SPEF, and the top's timing model at that corner, is written in
a layout session of its own with only that corner's Liberty loaded. The kit
has one set of extraction rules, so the three SPEF files describe the same
wires. The top's SPEF is the one that its final stage extracts with
OpenROAD's extractor and the cut resistances of sign-off, and it equals
sign-off's but for its date (run record 016). The partition's SPEF comes
from the router's own extraction, which read 7% more wire capacitance than
sign-off's extractor on the top's layout of run record 008 (92.0 against
86.1 pF). The partition's files were not compared with sign-off's in this
way, and its slack read with them can be a little lower than sign-off's.

The SDC files are written over the SS parasitics. The port budgets count from
the mean clock arrival at the block's registers, and they stand in the files
as delays against the register clock pin nearest that mean
(``-reference_pin``), so that the files are read without the project's
scripts.

The top's timing model is written from its ``func`` constraints without the
input drivers, as the partition's views are, because a driving cell on a
clock port would be counted into every arc. ``scan_en`` and ``scan_mode`` are
held at 0 in that mode, so the model holds no shift arcs, and shift is timed
at the chip with the netlist, the SPEF and ``isfahan_bb_shift.sdc``. The
model leaves out the exceptions between ``clk_core`` and ``clk_adc``, which
bound paths inside the block only, and each port is timed against its own
clock. The session that writes it reports the top's slack from those same
constraints, so its inputs switch with no slew: at FF it reads hold as
+0.9 ps on the path from ``sample1_data[21]`` into the sample FIFO, where
sign-off, with the driving cell, reads +4.4 ps on the same path (the base
layout of run record 022, read again by a session of the hand-off script
with a report of the worst hold paths added).

``build/handoff/eco_delta.rst`` compares the ECO partition with the base one
from the sign-off runs of both. It gives the cells added, removed, resized and
moved and the nets rerouted, against the limits of 150 cells added and 400
moved (see Revisions in :doc:`specification`), and setup and hold slack, IR
drop and power before and after. The build stops when a figure is missing
from either run or a limit is exceeded.

The SRAM macros (``fakeram7_256x32``, ``fakeram7_64x256``,
``fakeram7_128x64``, ``fakeregfile_32x46``, ``fakeram_256x64`` and
``fakeram_256x128``) have a typical view only (25 C, 0.7 V), which is used at
every corner with 10% derates on its delays. The figures that rest on it are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
   * - setup and hold slack at SS and FF
     - where the path starts or ends at an SRAM
   * - power
     - always, because the SRAMs' power is an assumed figure for each macro
   * - IR drop
     - always, because it follows from that power
   * - timing views at SS and FF
     - not an estimate in ``base``, where every port's worst path at SS runs
       to or from a register and none passes an SRAM
