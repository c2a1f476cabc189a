V4 spacing at the partitions' pin edges
=======================================

The top's whole sign-off run of run record 008, once its GDS merge placed
the mirrored partitions correctly, left V4 spacing markers on the pin edge
of the two north partitions. The partition's abstract now carries its cuts
along the pin edge as blockages (commit ``3e3418b``). Both levels were built
again, and the top's ``drc`` group passed on the new layout. That group
samples a fifth of the die, so the pin edges of all four partitions were
also checked in full with the same deck.

Before
------

::

    FAIL  drc          3 of 4 items passed
          fail rule/V4.S.1-2-3: 8 of 'Min. spacing between V4 : 33nm' at (298.24, 150.80),
          (205.64, 150.80), (205.21, 150.80) and 5 more
          note: the deck ran on 271 of the die's 1352 windows

The eight markers stand at y = 150.80 um, on the pin edge of ``u_band_l2``
and ``u_band_l5``. Their cuts start at x = 298.224, 205.632, 205.2, 197.568,
203.328, 143.136, 145.728 and 166.32 um.

Diagnosis
---------

The partition's signal pins are M5 shapes in the pin strip, 0.3 um deep
along its south edge. The south row is placed mirrored (``FS``), so its pin
edge faces north. Inside the strip, the partition's own wires leave the pins
through V4 and V3 cuts 48 to 216 nm from the edge. The abstract held the
pins and the metal blockages but no cut layer. The top's router therefore
landed M4 vias on 17 north-row pins 24 nm from the partition's V4 cuts,
under the 33 nm of V4.S.1-2-3. In the current layout a partition V4 cut
starts at each of the eight marker places, at y = 150.816 to 150.840 um.

The old abstract and the layout routed against it were not kept, so the
fault was not reproduced in layout. The current abstract has 162 V3 and
162 V4 blockage rectangles along the pin edge, between x = 32.832 and
112.032 um of the partition's frame.

.. list-table::
   :header-rows: 1

   * - Distance from the pin edge (um)
     - V3 blockages
     - V4 blockages
   * - 0.048 to 0.072
     - 130
     - 130
   * - 0.096 to 0.120
     - 22
     - 22
   * - 0.144 to 0.168
     - 9
     - 9
   * - 0.192 to 0.216
     - 1
     - 1

They match the V3 and V4 cuts of the partition's own GDS that start less
than 0.348 um from the edge, 162 of 162 on each layer, and the abstract
step's log reads::

    cut blockages along the pin edge: 162 on V4
    cut blockages along the pin edge: 162 on V3

Fix
---

The abstract step writes every cut of the partition's wires that starts
within the pin strip or one M4 track beyond it (0.348 um) as a blockage on
its cut layer (commit ``3e3418b``). The top's router then keeps its vias off
those cuts. At four of the eight old places (x = 205.632, 205.2, 197.568 and
166.32 um) a top V4 now stands just outside the partition, at y = 150.720 to
150.744 um, 72 nm from the partition's cut. The other four places hold no
top V4 within 0.1 um.

After
-----

The top's ``drc`` group of the whole sign-off run on the new layout read::

    PASS  drc          3 of 3 items passed
          note: the deck ran on 271 of the die's 1352 windows
          note: 139192 markers lie in 15 rules that stock blocks break too, and are not judged

Full check along the pin edges
------------------------------

The window of each partition is 1 um tall, centred on its pin edge and as
wide as the partition (143.208 um), from the top DEF's placements and
orientations and the partition's LEF. The merged GDS places the four
instances at the same points. A one-off script in KLayout's Python, kept
outside the project, read the merged GDS with its hierarchy and did two
things for each window. It wrote every drawn shape within 0.6 um of the
window, whole, to a clip. The flow's KLayout deck for ASAP7 ran flat on each
clip without its deep mode, tiling and thread lines, as the sign-off command
runs it, and markers were counted where they touch the window. It also
measured the Euclidean spacing of every pair of V3 cuts and of V4 cuts that
reaches the window, the partition's and the top's together. This is a
measurement, not a project check, and it is not run by any make target.

The deck ran its 258 rules on each clip in about 50 s. The spacing
measurement took 16 s for all four windows.

.. list-table::
   :header-rows: 1

   * - Partition, place
     - Pin edge y (um)
     - V4 cuts, partition and top
     - Smallest V4 spacing
     - V3 cuts, partition and top
     - Smallest V3 spacing
     - V3.S and V4.S markers
   * - ``u_band_l1``, ``FS``
     - 127.008
     - 220, 148
     - 48 nm at (215.148, 126.984)
     - 220, 101
     - 48 nm at (212.121, 126.984)
     - none
   * - ``u_band_e6``, ``FS``
     - 127.008
     - 220, 129
     - 48 nm at (366.060, 126.984)
     - 220, 105
     - 48 nm at (366.057, 126.984)
     - none
   * - ``u_band_l2``, ``N``
     - 150.768
     - 220, 175
     - 72 nm at (212.988, 150.780)
     - 220, 152
     - 59 nm at (218.781, 150.852)
     - none
   * - ``u_band_l5``, ``N``
     - 150.768
     - 220, 150
     - 72 nm at (357.708, 150.780)
     - 220, 136
     - 59 nm at (373.869, 150.852)
     - none

Places are the middle of the pair in the top's frame. No V4 pair and no V3
pair is closer than 48 nm. Every smallest V4 pair is a top cut against a
partition cut. In the south row the top's cut starts at the edge, 48 nm from
the partition's, and in the north row it ends 24 nm outside the edge. The
smallest V3 pairs of the north row are diagonal pairs of the partition's own
cuts. The closest top V3 to a partition V3 is 72 nm in ``u_band_l2`` and
59 nm in ``u_band_l5``.

The deck left markers in the windows only in rules that stock blocks break
too, which the sign-off command does not judge:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``u_band_l1``
     - ``u_band_e6``
     - ``u_band_l2``
     - ``u_band_l5``
   * - M4.S.3
     - 0
     - 0
     - 0
     - 2
   * - M4.S.5
     - 46
     - 48
     - 48
     - 52
   * - M5.S.5
     - 6
     - 10
     - 2
     - 2
   * - V5.M6.AUX.2
     - 83
     - 101
     - 68
     - 97

To see that both halves can fail, a V4 cut was added to a copy of the
``u_band_l2`` clip 24 nm east of the partition cut at (208.512, 150.816).
The deck then gave one V4.S.1-2-3 marker at (208.548, 150.828), with
V4.AUX.1 and V4.M5.AUX.2 because the added cut has no metal, and the
measurement read 24 nm at the same place. The copy stayed outside the
project.

Not checked
-----------

Only the four windows along the pin edges were checked in full. The rest of
the die outside the 271 sampled windows has not been through the deck,
including the top's cuts onto the partitions' supply straps and the other
three edges of each partition. The markers of stock rules in the windows
were counted but not judged, as in the sign-off command. The sign-off
command's filter for markers on the pins of black boxes was not applied, and
no marker in the windows would have needed it. The sampled ``drc`` group was
not run again with another seed.
