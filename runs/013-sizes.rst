Cells by unit, growth in layout and hold correlation at the top
===============================================================

The counts and timing below were taken from the layouts of run record 007
and the top's whole sign-off run of run record 008, without changing them.
The trial in the last section ran on a copy of the top's clock-tree database
in a folder of its own.

Cells by unit at synthesis
--------------------------

Both levels were synthesized again with every module kept whole, by the
project's synthesis script with the hierarchy kept, to count each unit. The
kept borders cost 5%: the partition came to 28,133 cells and the top to
21,454, macros included, against 26,720 and 20,498 flat. The registers are
the same but for 8 at the top. The table by unit stands in the
specification, section Cells by unit. The top's excess over its estimate of
13,000 is its storage, 7,663 registers with their hold multiplexers and
output inverters.

Growth from synthesis to routing
--------------------------------

Each instance of the routed database was classed by its name and master
against the synthesized netlist. Cells are counted as the stage figures count
them, without macros, taps, end caps and fillers.

.. list-table::
   :header-rows: 1

   * - Class
     - ``bb_band``
     - ``isfahan_bb``
   * - synthesized cells (without the macros)
     - 26,716
     - 20,488
   * - removed or merged by repair
     - -501
     - -429
   * - port buffers
     - +176
     - +148
   * - repair buffers and inverters (placement, global route)
     - +1,521
     - +4,720
   * - tie cells
     - +102
     - +11
   * - clock tree buffers, SRAM clock copies included
     - +412
     - +750
   * - clock gates
     - 0 (49 from the RTL)
     - 0 (135 from the RTL)
   * - scan (flops swapped one for one)
     - 0
     - 0
   * - hold buffers
     - +4,060
     - +5,735
   * - routed cells
     - 32,486
     - 31,423
   * - taps and end caps, not counted
     - 1,382
     - 10,284
   * - fillers, not counted
     - 184,694
     - 1,937,630

The top's hold buffers came in four rounds: 15 in the clock tree stage, 2,775
at hold repair, 761 on the global routes and 2,184 after detailed routing.
The partition's came in two, 3,055 and 1,005. At the top about half of the
repair buffers repeat the command and dump links along the spine (run record
003), and hold buffers are the largest class added at both levels. The top
grew by 10,935 cells in all, 53%.

Hold at the top, flow against sign-off
--------------------------------------

The flow's final report and sign-off agree on the worst hold of each corner
to within 0.6 ps::

    flow:      slow 32.1 ps, typical 19.8 ps, fast 9.4 ps
    sign-off:  SS   31.6 ps, TT      19.1 ps, FF   9.7 ps

Path by path they do not. The flow's final session (SS, TT and FF loaded
together, its own extraction) was run again on the routed top, where it gave
the final report's figures, and its slack at each of the 16,613 hold
endpoints was compared with sign-off's at FF. The difference
was split by timing the same layout again with sign-off's SPEF read for every
corner, and then with FF alone.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flow (ps)
     - Sign-off (ps)
     - Difference (ps)
     - Cause
   * - ``fifo[0].u_fifo_write.entry[4].word[7]`` SI
     - 10.38
     - 9.74
     - +0.64
     - extraction, worst at sign-off
   * - ``fifo[3].u_fifo_write.entry[6].word[6]`` SI
     - 9.42
     - 9.82
     - -0.41
     - extraction, worst in the flow
   * - ``fifo[0].u_fifo_write.entry[1].word[1]`` SI
     - 31.38
     - 22.45
     - +8.93
     - extraction, band 0 clock wire
   * - ``fifo[0].u_fifo_write.entry[5].word[6]`` SI
     - 19.19
     - 12.45
     - +6.74
     - extraction, band 0 clock wire
   * - ``u_decoder.in_packet`` SI
     - 32.44
     - 25.53
     - +6.91
     - extraction, ``clk_core`` tree
   * - ``fifo[0].u_fifo_write.entry[0].word[20]`` D, from a sample port
     - 15.65
     - 11.87
     - +3.78
     - extraction +4.48, corners -0.69
   * - ``fifo[1].u_fifo_write.entry[3].word[20]`` D, from a sample port
     - 10.95
     - 12.19
     - -1.25
     - extraction -0.58, corners -0.69
   * - ``fifo[3].u_fifo_read.spacing[2]`` D
     - 42.30
     - 40.52
     - +1.78
     - corners +1.44 (reference register), extraction +0.34
   * - ``u_decoder.link[3].u_sender.cmd_data[8]`` D
     - 22.33
     - 29.00
     - -6.67
     - timer -7.63 (arcs of an OA332), extraction +0.95
   * - ``u_merger.u_buffer.u_macro`` ``addr_in[5]``
     - 23.04
     - 26.68
     - -3.64
     - timer -5.27 (sign-off's worst path starts elsewhere), extraction +1.62
   * - ``host_out_data[34]``, output
     - 31.87
     - 52.63
     - -20.76
     - timer -22.38 (late arrival of the reference register), corners +5.04,
       extraction -3.41

Over the 1,000 endpoints that sign-off reads worst at FF (up to 17.5 ps),
the flow reads -1.3 to +8.6 ps against sign-off, +0.7 ps on average. At SS
the same set reads -3.5 to +5.6 ps, and at TT -3.5 to +4.2 ps. A positive
difference is the dangerous side: the flow would repair too little.

Extraction is the main cause. The router's extraction, which the flow uses,
reads every clock tree faster than OpenROAD's extractor, which sign-off runs,
by 4.9 ps on average at the ``clk_core`` registers at FF (2.9 to 6.8 ps) and
unevenly on ``clk_adc``: 4.7 ps at the FIFO words of band 0 and under 1 ps
at the other FIFOs. Both use the same rules and cut resistances. The router's
extraction gives the clock nets 10% more capacitance and 2% less resistance
in all, and still reads them faster, because it spreads the capacitance
evenly along each wire, where OpenROAD's extractor gathers it at fewer nodes
further out (19 nodes against 49 on the wire below). On the wire from
``clkbuf_2_0__f_clk_adc`` to ``clkbuf_leaf_0_clk_adc`` at FF::

    router's extraction:  51.53 slew  16.56 delay   clkbuf_leaf_0_clk_adc/A
    sign-off's SPEF:      63.12 slew  20.47 delay   clkbuf_leaf_0_clk_adc/A

With sign-off's SPEF read for each corner, the flow's own session read
sign-off's clock arrival at every register to within 0.09 ps, and sign-off's
slack on the 1,000 worst endpoints to within -0.8 and +0.1 ps at FF, -0.2 and
+0.5 ps at SS and -0.1 and +0.1 ps at TT.

The corners loaded together move only the port budgets. The budget's
reference register is chosen nearest the mean clock arrival at every corner
at once, while sign-off chooses it at each corner alone. Against FF alone
this moved 784 endpoints, by -0.7 to +1.4 ps.

Clock arrival at FF, early to late, against the mean at the registers from
which the port budgets count:

.. list-table::
   :header-rows: 1

   * - Pins
     - Sign-off (ps)
     - Flow (ps)
   * - mean of the ``clk_core`` registers
     - 222.0
     - 217.1
   * - partitions' ``clk_core`` pins
     - 91.3 to 107.1
     - 88.2 to 103.3
   * - mean of the ``clk_adc`` registers
     - 95.9
     - 94.5
   * - FIFO words of band 0, their mean
     - 110.1 (+14.2)
     - 105.5 (+11.0)
   * - FIFO words of band 1, their mean
     - 83.4 (-12.5)
     - 83.7 (-10.8)

The partitions' own trees make up the rest of their latency, and paths across
a partition's edge keep 29.9 ps of hold or more in flat timing (run record
008). The band 0 words are the latest ``clk_adc`` group, and the flow put
them 3.2 ps nearer the mean than sign-off, which is where its hold read best
against sign-off's.

The timer's own differences are all on the safe side. On some complex gates
(an OA332 on the worst) the flow takes a faster arc than sign-off, up to
7.6 ps, and at output ports it counts the reference register's late arrival,
22.4 ps of derate at FF.

The partition's FF view was written again from the routed partition, once
with the constraints' driving cells and once without. Both came out byte for
byte equal to the view in use, so the driving cell on the clock port does not
reach the view's arcs in this flow, and hold at the top is not changed by
it. Each corner's view is written in a session of its own.

Trial: extraction as sign-off, margin of 2 ps
---------------------------------------------

The routed layout was extracted by OpenROAD's extractor and the SPEF read for
each corner, in place of the router's extraction, after detailed routing and
for the final report. The hold margin was lowered from 8 to 2 ps. The top was
taken from its clock-tree database through hold repair, both routings and
the final stage (about 7 minutes on 4 threads), and then timed in OpenROAD on
the same extraction, one corner a session with the sign-off libraries, as
sign-off does. On the layout of run record 007 the same extraction wrote a
SPEF equal to sign-off's line for line but for its date, in a minute, and
the same timing gave sign-off's hold at FF, 9.739 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of run record 007, margin 8 ps
     - Trial, margin 2 ps
   * - hold buffers
     - 5,735
     - 3,979
   * - routed cells
     - 31,423
     - 29,668
   * - cell area (um2)
     - 5,220.7
     - 5,082.2
   * - global-route overflow, router violations
     - 55, 0
     - 17, 0
   * - flow's hold at FF, SS and TT (ps)
     - +9.4, +32.1, +19.8
     - +4.3, +20.7, +14.1
   * - one-corner timing at FF, SS and TT (ps)
     - +9.7, +31.6, +19.1 (sign-off)
     - +4.2, +20.7, +14.1
   * - flow against one-corner timing, 1,000 worst ends at FF (ps)
     - -1.3 to +8.6
     - -0.1 to +2.0
   * - the same at SS and TT (ps)
     - -3.5 to +5.6, -3.5 to +4.2
     - -0.2 to +1.7, -0.1 to +0.1
   * - setup at SS, flow and one-corner timing (ps)
     - +73.4, +85.5
     - +100.2, +109.6

On the trial layout the router's extraction would still have read the 1,000
worst ends at FF -1.9 to +4.9 ps off. The largest difference left, +2.0 ps,
is at the sample ports into the FIFO words of band 2, where the port budget's
reference register is chosen over all corners at once. The flow is therefore
to extract routed layouts as sign-off does and to repair hold with a margin
of 3 ps, which keeps 1 ps beyond that difference.

What went unchecked: the trial layout was given no whole sign-off run, only
its timing as above, and the partition's flow, which shares the routing and
final stages, was not tried with the change. The partition's views are still
written on the router's extraction. Sign-off times the top with the same
views, so they add no difference at the top.
