First full pass of both levels
==============================

Both levels were taken from the frozen RTL (commit ``1dd937d``) to GDS with
``make bb_band-final bb_band-abstract isfahan_bb-final THREADS=8`` at commit
``d57e109`` (about 440 s of stage time for both), and then judged by whole
sign-off runs, flat timing and the project's own checks. Trial runs on the
way were made from copies of the working tree in folders of their own; their
figures are given where they decided a fix.

Fixes from the trial runs
-------------------------

Router violations at the partition pins. The six M5 spacing violations at the
top all lay on partition pins of L1 and E6. The partition's abstract merges
every M5 shape near its south edge, the pins' own short wires included, into
blockages that reach over the pins (one of them ran from x = 75.6 to
96.36 um across 140 pins), and a top wire landing on such a pin touched the
blockage. The partition now keeps its own M5 wires off a 0.3 um strip
between its pins, by blockages of the layer's least width (blockages of full
width asked the pins beside them for wide-metal spacing and gave 356 and
then 78 violations inside the partition), and the abstract cuts its M5
blockages back to the strip's top. Both levels now route with no violation.

Slew on ``scan_mode`` and ``scan_en``. Both are held by case analysis in the
functional constraints, so ``buffer_ports`` and ``repair_design`` left their
long nets alone, and the partitions' ``scan_mode`` pins saw up to 506 ps
against 320. The case analysis is now lifted while the ports are buffered
and repaired in placement. The flow's final report shows no slew violation.

Hold at the top. Sign-off had read hold short at SS (-5.4 ps) and TT
(-7.8 ps), which the flow never loaded or repaired after routing. Hold is now
repaired and judged with SS, TT and FF loaded together, on the worst corner,
with a margin of 8 ps at the top. With 4 ps, a sign-off timing run read the
sample ports into the FIFO words 3.5 ps short at FF, and with 8 ps still
11.7 ps short (106 endpoints), while the flow read +8.1 ps on the same
path::

    flow:      0.0  104.4 v input external delay   (reference fifo[0].u_fifo_write.entry[4].word[11])
    sign-off:  0.0   86.5 v input external delay   (reference fifo[3].u_fifo_write.entry[6].word[10])

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose as they are read. The flow read them before
extraction and chose a register 18 ps later on the ``clk_adc`` tree. They
are now read again after every estimate and extraction.

Pin strip blockages at sign-off. The first whole sign-off run of the
partition failed its routing check on six M5 spacings between pins and the
pin strip's blockages, which draw no metal. The final database now leaves
them out, after routing.

Clock slew at the FIFO words. Six ``clk_adc`` register pins behind the FIFO
entries' clock gates saw 74 ps at TT against 60 ps. Clock clusters of at
most 25 um cured it (the timing group's clocks check then passed 16 of 16).

Crossings. The top's crossings check found 810 crossings with no entry. They
are now listed: the Gray pointers, the drop toggle and the reset handshake as
synchronizers, the two reset ports, and the FIFO words as qualified data.
The partition's unread ``scan_mode`` is allowed with its reason.

The FIFO write sides of bands 0 and 1 are now held west of the keep-out and
those of bands 2 and 3 east of it. This did not remove the global-route
overflow north of the keep-out (34 tracks before, 55 on the final layout, at
(269.0, 31.9) um, 114% of capacity), which detailed routing clears.

Figures of the final layouts
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cells
     - Cell area (um2)
     - Setup WNS (ps)
     - Hold, worst corner (ps)
     - Overflow
     - DRC
   * - global route
     - bb_band
     - 32,486
     - 5,118.7
     - 0
     - +10.0
     - 0
     -
   * - detailed route
     - bb_band
     - 32,486
     - 5,118.7
     - 0 (+30.5 at SS)
     - +7.9 (FF)
     - 0
     - 0
   * - global route
     - isfahan_bb
     - 29,239
     - 5,051.9
     - 0
     - +4.8
     - 55
     -
   * - detailed route
     - isfahan_bb
     - 31,423
     - 5,220.7
     - 0 (+73.4 at SS)
     - +9.4 (FF)
     - 0
     - 0

Hold is beyond the SDC's 8 ps of uncertainty. The top's own cells have
grown from 26,436 to 31,423 with the merger's input queues (about 520 flops)
and the larger hold margin. The synthesized netlists have 26,720 and 20,498
cells, within the sign-off command's bar of 1.5 times the planned cells.

The ``clk_core`` pin stands on the south edge beside the keep-out. Its tree
starts with a BUFx12 at (259.2, 59.9) um in the centre channel, and a second
at (260.0, 133.9) um, where the channel meets the spine, drives the
partitions' clock buffers at (177.7, 137.4) and (333.9, 138.8) um. The trunk
therefore runs up the centre channel, as the plan lays it out; this was read
from the routed database by tracing the partitions' clock pins back to the
port. In the trial layout the second buffer stood 22 um east of the
channel.

The partition's channel in front of the state macro holds 2,502 cells
(55.5% of its area), every pin has an access point, and the global routes
have no overflow (``img/bb_band_congestion.png``).

.. image:: img/bb_band_route.png

.. image:: img/isfahan_bb_route.png

.. image:: img/bb_band_congestion.png
