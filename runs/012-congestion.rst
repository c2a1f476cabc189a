Global-route overflow at the top
================================

The top's global routing must end with no overflow before detailed routing
starts. On the layout of run record 007 it ended 55 tracks over, the worst at
(269.0, 31.9) um north of the PLL keep-out at 114% of capacity, and detailed
routing cleared it. Three changes took it to none. The figures are the
``overflow`` line of ``build/isfahan_bb/logs/9_global_route.log``, counted
after the repair on the global routes, and the places are those of the
router's congestion report.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (tracks)
     - Where
   * - run record 007
     - 55
     - north of the keep-out, worst at (269.0, 31.9) um
   * - write sides' gates in their strips (commit ``8669e31``)
     - 24
     - the spine, at M5 straps
   * - placement density 0.5, reserve 0.10 on M6 and M7 (commit ``126f009``)
     - 1
     - the spine, at the M5 straps at x = 228.8 and 293.6 um
   * - the same, hold margin 3 ps on sign-off's extraction
     - 2
     - the spine, at the M5 strap at x = 293.6 um
   * - scan walk in 16 um strips, hold margin 4 ps
     - 0
     - tightest gcells at 102% near (294, 137) um

North of the keep-out
---------------------

The legalizer had moved the read multiplexers and the port and clock
buffers of the FIFO write sides out of their strip fences, onto the rows over
the keep-out and into the mouth of the channel between the south partitions.
The entry words then crossed the narrow gap above the keep-out to reach them.
The gates behind the write sides' registers now join the fence, the top rows
of the strip stay outside it for the buffers, no rows are made over the
keep-out up to the south row of partitions, and a soft blockage keeps the
placer out of the south channel. This left 24 tracks, none near the keep-out.

Spine at the straps
-------------------

The rest lay in the spine, each where it crosses an M5 strap, whose via
stacks down to the rails narrow M2 and M4. A placement density of 0.5
instead of 0.6 spread the merger's stages, and a reserve of 0.10 instead of
0.15 on M6 and M7, which carry no cell pins, gave the upper layers a track
more in each gcell. One or two tracks stayed, always at the same strap
columns.

Scan hops in the spine
----------------------

The two gcells left over at the strap at x = 293.6 um were crossed by 49
nets in the router's report. 27 of them were scan hops (a register's output
to the next register's ``SI``), and 3 more fed hold buffers on such hops. The
chains followed the placement in strips two per chain, 64 um wide, sorted by
height, so each hop crossed its strip, and the spine's rows of merger
registers were walked back and forth across 64 um. Measured on the placed
layout, the hops of the top's 7,663 scan registers laid this much wire:

.. list-table::
   :header-rows: 1

   * - Strip width (um)
     - Horizontal (mm)
     - Of it in the spine (mm)
     - Vertical (mm)
   * - 64.1 (two per chain)
     - 101.9
     - 78.2
     - 1.5
   * - 32.0
     - 56.9
     - 40.6
     - 1.9
   * - 16.0
     - 32.7
     - 21.3
     - 2.7
   * - 10.7
     - 21.9
     - 14.2
     - 3.8

The whole global route of the top is about 510 mm. The top's walk now takes
strips of 16 um (``scan_strip_width``), 32 across the core. The partition
keeps two strips per chain, and its rebuilt layout and views are byte for
byte those it had. With the narrower strips the first routes of global
routing overflowed 15,345 tracks instead of 37,996 before repair, and the
final routes none.

The short hops cost hold buffers. A hop that crossed its strip carried a few
picoseconds of wire, and the shorter one needs padding where the capturing
register's clock comes late. Hold repair after the clock tree added 3,650
buffers with the narrow strips, against 2,179 and 2,242 with the wide ones at
margins of 3 and 8 ps, so the strips and not the margin made the difference. A
trial with strips of 32 um, in a folder of its own on 4 threads, ended
global routing 3 tracks over, tightest at (302.1, 135.7) um, with 2,267 buffers from
hold repair, so 16 um was kept. That trial's partition was built again on 4
threads, so its figures are near, not equal, to the others. The totals are
given in run record 016. Most of the top's hold buffers pad scan hops
(2,137 of 2,951 on the layout with the wide strips), and a walk that keeps
each chain's neighbours on one clock leaf would save most of them. That was
not tried.

What was not checked
--------------------

The router's congestion report, ``build/isfahan_bb/reports/congestion.rpt``,
is written only when global routing ends with overflow, so with none it
keeps the last run's file. The places above were read before the change. The
shift-mode simulation of the restitched chains is in run record 016.
