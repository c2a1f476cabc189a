Five faults of release 1.0 mended, base revision signed off
===========================================================

Directed simulations from the ports of release 1.0 found five faults. Each
was mended in the RTL, each has a test that fails on the RTL of 1.0 and
passes after the mend, and both levels were laid out again and signed off in
the base revision. The ``eco`` revision's ECO was redone on the new routed
partition, and its own checks passed; its two sign-off runs were not run in
this record.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and its first failure on the RTL of 1.0
   * - taps that span three halves read another half's chip
     - the window's last place holds the last 32 chips of the code, its tail
       copied from place 0 when the late tap reaches it, and a tap reads the
       place that holds its chip
     - ``saturation``, a 97-chip code with spacing 0xFFF at 0.23 chips a
       sample: ``dump band 2 channel 6 ... expected ... E 58,8,
       received ... E 46,4``
   * - runs of a channel mix when its generation comes back
     - a 3-bit run tag per channel, counted by the band and the decoder,
       carried by every request and refill and stored in the LFSR word
     - ``refills``, 48 restarts under the running generation timed from the
       samples sent, and five starts with generations 0, 1, 2, 3, 0: a
       mismatched dump of band 3 channel 14, 27 code-starved dumps and a
       restarted run that never dumped
   * - a repeated refill that the window does not expect is not counted
     - a repeat counts as a duplicate only for a half that the window expects
     - the partition's window check (``make bb_band-window``): ``WINDOW FAIL
       REFILLS_DROPPED 281 for 300 unexpected refills``
   * - a short last half starves at the code's wrap
     - half 0 is requested when the late tap reaches the tail, a whole half
       ahead of the wrap, and a lane's requests leave in half order
     - ``saturation``, 98- and 99-chip codes: ``code-starved dump band 2
       channel 8 generation 3 end 2372``
   * - ``host_out`` leaves gaps inside packets
     - the merger offers a header only once the rest of its packet is in its
       output queue or certain to follow
     - a check in every run: ``host_out_valid low after 1 words of the
       packet with header 134b400000000000``

The 118-chip codes of the third fault's case (22-chip last half) pass on the
RTL of 1.0 at the partition as well, because the server answers there within
the 90 cycles before the need; only the 98- and 99-chip codes show that
fault. The bench may not reach inside the design, so the repeated refills
are driven at the ports of a lone ``bb_band`` by the window check, which the
CI runs with its bad input (the lane without the repeat's half test).

Layout
------

The mends add about 2,400 cells to the partition, and on the frozen core of
2,611 sites the placed utilization was 55.2%, over the floorplan check's
52% within 3 points. The core was widened to 2,656 sites, keeping its 352
rows, which also keeps the top's outline, and the floorplan script now holds
that core as a fixed outline rather than deriving it from each netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run record 021)
     - Now
   * - ``bb_band`` cells, synthesized and routed
     - 26,716, 32,486
     - 29,131, 35,059
   * - ``bb_band`` die, utilization placed
     - 143.15 x 97.20 um, 52.9%
     - 145.58 x 97.20 um, 54.4%
   * - ``isfahan_bb`` cells, synthesized and routed
     - 20,488, 30,792
     - 23,365, 32,486
   * - centre channel between partitions
     - 11.88 um
     - 11.66 um

The first whole run of the partition on this layout failed only its own
die goal, which still held the old outline (14,151 um² against 13,900 to
13,930). The goal was moved to the new outline, inside the locked 13,640 to
14,200 um², and the run was repeated.

Partition, base
---------------

``make own-checks THREADS=8 SIGNOFF_ARGS=--record`` on commit ``8ec93c7``,
whose design files are those of ``d7ace92``. Verdict ``SIGNOFF PASS``, 28 groups::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.040144 ns, u_frontend.u_whiten.regressor[14] to u_frontend.u_whiten.product_qi_low[26]
          hold/func/FF:  0.006745 ns, g_lane[1].u_lane.dump_register[58] to u_sequencer.channels_enabled[55]/SI
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk_core: 0.017354 ns (at most 0.048875), 0 of 7389 port registers over
    PASS  routing      6 of 6 items passed   0 violations, 0 of 36635 signal nets open
    PASS  lvs          7 of 7 items passed   0 of 36637 nets open
    PASS  ir           2 of 2 items passed   drop/VDD: 0.95414 % (at most 1), drop/VSS: 0.82214 %
    PASS  power        3 of 3 items passed   29.13 mW on the run test=workload, mode func, corner TT
    PASS  coverage     3 of 3 items passed   lines 99.8 %, branches 98.413 %
    PASS  mutants      2 of 2 items passed   all 90 % (27 of 30), control 75 % (15 of 20)
    PASS  goals        4 of 4 items passed   die_area_um2 14151 (13640 to 14200; 14140 to 14160)
    SIGNOFF PASS bb_band-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's RTL runs took 25.5 s in all. Of the partition's surviving
mutants, one is in the new logic: survivor 31 holds ``other_first`` of a
lane's odd request at 1, so a request always waits one cycle for the other
parity. That delays a request by one cycle and changes nothing at the ports
that the bench can see. It stays listed.

Top, base
---------

The same make then ran the top. Verdict ``SIGNOFF PASS``, 29 groups::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.073206 ns, host_out_ready to u_merger.out_entry[2].word[8]
          hold/func/FF:  0.004377 ns, sample1_data[21] to fifo[1].u_fifo_write.entry[5].word[21]
    PASS  clocks       port_skew/func/SS/clk_core: 0.0080587 ns (at most 0.048875), 0 of 466 port registers over
    PASS  routing      0 violations, 0 of 33759 signal nets open
    PASS  drc          the deck ran on 271 of the die's 1352 windows
    PASS  ir           drop/VDD: 0.87329 % (at most 2), drop/VSS: 0.81486 %
    PASS  power        150.9 mW on the run test=workload, mode func, corner TT
    PASS  levels       1 of 1 items passed
    PASS  coverage     lines 99.599 %, branches 98.556 %
    PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
    SIGNOFF PASS isfahan_bb-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bench's RTL runs took 33.6 s in all. The control survivor is 97, the
tap read enable stuck at 1, as in run record 009. The worst setup path now
starts at ``host_out_ready``, whose fan-out the merger's mend did not change.

Own checks
----------

Every own check passed and then failed on its bad input::

    PASS utilization 54.4%, target 52% within 3 points
    PASS channel between partitions 11.66 um, at most 12
    PASS SLVT 2374 of 34955 cells, 6.8%, at most 35%
    PASS SLVT 849 of 32476 cells, 2.6%, at most 35%
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    RESET X PASS, 3000 cycles, 20 reads, 0 faults
    RESET X PASS, 3000 cycles, 64 reads, 4 reset notices, 0 faults
    WINDOW PASS, 9841 cycles
    PASS flat setup slack between registers at SS 40.1 ps
    PASS flat hold slack between registers at FF 4.5 ps
    PASS 2 configurations hold the bump map of scripts/bump_sources.py

.. image:: img/bb_band_route_022.png

.. image:: img/isfahan_bb_route_022.png


Eco revision
------------

``make bb_band-eco isfahan_bb-eco THREADS=8`` patched the sources and ran
the scripted ECO on the new routed partition::

    cells added 29, removed 5, resized 0, moved 0; nets rerouted 52 (38 taken up by the change)
    10_eco             35083     5458.5       0.0        0.0       6.9         0      0

The ECO's own checks passed: eqcheck proved the ECO netlist equivalent to
the patched RTL, the scan shift flushed all 8 chains and the reset check
passed, and each check failed on its bad input (the ECO stage stopped at a
cell limit of 20, a swapped chain failed alone, the stale patch stopped the
copy, and the ``eco`` run failed the base RTL). The sign-off runs of
``bb_band_eco`` and ``isfahan_bb_eco`` and ``make handoff`` were not run.

Not checked here
----------------

- A code-starved dump is an error in the bench, so no test makes the window
  flag a sample whose tail copy was not held. After a load the lane counts
  the copy as held only while the dump is not already code-starved, so an
  already flagged dump may leave out more samples than its window required.
- The restart test's timing rests on a fixed latency of 43 cycles from a
  batch's last sample at the port to a request on the dump link, measured
  once. A change in that pipeline would move the restarts out of the window
  without failing the test.
- The wait of a ``CHAN_START`` for the previous start's requests is given
  as about 70 cycles, not derived exactly.
