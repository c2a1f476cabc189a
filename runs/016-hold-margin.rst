Hold margin at the top on sign-off's extraction
===============================================

Run record 013 found that the router's extraction read the top's clock trees
3 to 7 ps faster than OpenROAD's extractor, which sign-off runs, and that the
flow's hold was up to 8.9 ps optimistic for it. The top now extracts its
routed layout as sign-off does. Detailed routing and the final stage write
the layout as DEF, ``flow/extract.tcl`` extracts it in an OpenROAD session of
its own with the same rules and cut resistances, and the SPEF is read for the
slow, typical and fast corners. The partition keeps the router's extraction.
Its layout and views, rebuilt with the change, are byte for byte those it
had.

Correlation with a margin of 3 ps
---------------------------------

The top was built with a hold margin of 3 ps, as run record 013 proposed,
and ``signoff run signoff/isfahan_bb.toml --only slack`` was run on it. The
final SPEF of the flow equals sign-off's line for line but for its date. Each
corner was then timed again as sign-off times it, one corner a session on
sign-off's database, libraries and SPEF, and every hold end was compared with
the flow's final session, where SS, TT and FF are loaded together.

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow (ps)
     - One-corner timing (ps)
     - Flow less one-corner, 1,000 worst ends (ps)
     - The same, all 16,613 ends (ps)
   * - FF
     - +3.9
     - +3.9
     - -0.1 to +0.1
     - -21.2 to +3.9
   * - TT
     - +10.8
     - +10.9
     - -0.1 to +0.1
     - -29.1 to +1.7
   * - SS
     - +22.2
     - +22.2
     - -0.9 to +3.8
     - -41.9 to +3.9

The worst end at every corner is a FIFO word's ``SI`` in the south strip
(``fifo[0].u_fifo_write.entry[0].word[3]`` at FF), where both read the same
slack to 0.04 ps. The ends that the flow reads more than 0.5 ps above sign-off
are port-budget ends: the decoder's queue words and the partitions' scan
inputs at SS and TT (305 and 302 ends), and three registers of the merger at
FF. Their reference register is chosen over all corners at once in the flow
and at each corner alone in sign-off, as run record 013 found. They keep
24.5 ps or more of hold at sign-off. The differences of -20 ps and below are
on the safe side, at the output ports and on the arcs of complex gates.

Margin
------

The margin must cover what the flow reads above sign-off at any end that can
become the worst, and a port-budget end can, because that difference does not
depend on where the end lies. The largest difference over all ends and
corners is 3.9 ps, so the margin is 4 ps beyond the 8 ps of uncertainty. With
it every end that the flow repairs to its margin keeps 0.1 ps or more at
sign-off.

Result
------

The top was built again with the margin of 4 ps and with the scan walk in
strips of 16 um, which run record 012 took up to clear global routing. The
table sets it beside the layout of run record 007, the layout of commit
``e8b9174`` (margin 8 ps on the router's extraction, with the floorplan and
placement changes of run record 012) and the layout with a margin of 3 ps
above. The sign-off figures are those of ``signoff run ... --only slack``,
the SS and TT ones of the margin-3 layout from one-corner timing alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 007, margin 8 ps
     - ``e8b9174``, margin 8 ps
     - Margin 3 ps
     - Margin 4 ps, 16 um scan strips
   * - hold buffers
     - 5,735
     - 4,228
     - 2,951
     - 4,899
   * - of them at hold repair, on the global routes and after detailed
       routing
     - 2,775, 761, 2,184 (15 in the clock tree stage)
     - 2,242, 317, 1,669
     - 2,179, 0, 772
     - 3,650, 0, 1,242 (7 in the clock tree stage)
   * - routed cells
     - 31,423
     - 29,633
     - 28,356
     - 30,120
   * - cell area (um2)
     - 5,220.7
     - 5,038.5
     - 4,948.2
     - 5,006.5
   * - global-route overflow (tracks), router violations
     - 55, 0
     - 1, 0
     - 2, 0
     - 0, 0
   * - flow's hold at FF, SS and TT (ps)
     - +9.4, +32.1, +19.8
     - +8.0, +26.4, +14.3
     - +3.9, +22.2, +10.8
     - +4.9, +23.8, +11.8
   * - sign-off's hold at FF, SS and TT (ps)
     - +9.7, +31.6, +19.1
     - not run
     - +3.9, +22.2, +10.9
     - +4.9 at FF by one-corner timing, the rest not finished
   * - flow less one-corner timing, 1,000 worst ends at FF (ps)
     - -1.3 to +8.6
     - not run
     - -0.1 to +0.1
     - -0.1 to +0.2 (all ends -24.5 to +3.0)
   * - setup at SS, flow and sign-off (ps)
     - +73.4, +85.5
     - +115.8, not run
     - +118.0, +114.0
     - +35.3, not finished

The sign-off run on this layout, started after the build, had not finished
its timing sessions when this record was written, on a machine loaded by
other runs, so its hold and setup are not given here. One-corner timing at
FF on that run's database and SPEF read the worst hold as +4.94 ps at
``fifo[3].u_fifo_write.entry[2].word[20]`` ``SI``, the same end and slack as
the flow. The flow's final SPEF
equals the one that run extracted, line for line but for its date. The
setup at SS fell from +118.0 ps to +35.3 ps in the flow with the new chains
and was not looked into.

The lower margin took 1,277 hold buffers off the layout of commit ``e8b9174``
at the same scan walk, and the narrow strips put 1,948 back, 1,471 of them at
hold repair. On the margin-3 layout 2,137 of the 2,951 hold buffers padded
scan hops, and sign-off's worst hold end at FF was one, from
``fifo[0].u_fifo_write.entry[5].word[1]`` to ``entry[0].word[3]``, two
registers behind different clock gates. Router violations were 0 after detailed routing
and in the final check. The scan shift simulation of the restitched top
passed on all 37 chains (``make isfahan_bb-scan-shift``)::

    32   1703   1703     yes  PASS pass, 1703 registers, 256 bits checked, 0 wrong, 0 X
    36    851    851     yes  PASS pass, 851 registers, 256 bits checked, 0 wrong, 0 X
    scan registers: 36195, on no chain: 0
    SCAN SHIFT PASS

.. image:: img/isfahan_bb_route_016.png

What was not checked
--------------------

Sign-off's timing of the layout with the margin of 4 ps and the narrow
strips was not finished, so the margin was seen to hold on that layout at FF
by one-corner timing alone, and not at SS and TT. On the margin-3 layout the sign-off run was stopped
after its FF session, so SS and TT come from one-corner timing alone. The
correlation above rests on that one layout. No whole sign-off run was made. The other checks that the new chains
touch (equivalence at the top, flat timing, the top's floorplan checks) were
not run. The partition's views are still written on the router's extraction.
