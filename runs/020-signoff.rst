Both levels signed off from a clean checkout
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run on a fresh clone of
commit ``a998407`` with no build folder, starting at 03:00. It built both
levels from synthesis to GDS, ran ``signoff run signoff/bb_band.toml
--record`` and then ``signoff run signoff/isfahan_bb.toml --record``
(variant ``base``, both modes, every corner), and ran the project's own
checks, each with its bad input. It then went on to the ``eco`` revision
(below). The machine carried no other layout or sign-off work while it ran,
except where said.

Both levels' layouts came out byte for byte equal to those of the working
checkout built with the same settings (DEF and GDS compared), which are the
layouts of run record 019; its pictures show them.

Partition, base
---------------

Verdict ``SIGNOFF PASS`` in 35 minutes, 27 groups passed::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.036903 ns, u_frontend.u_whiten.regressor[4] to u_frontend.u_whiten.product_iq_low[28]
          hold/func/FF:  0.007249 ns, g_lane[1].u_lane.pending_fields[76] to g_lane[2].u_lane.pending_fields[76]/SI
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk_core: 0.012103 ns (at most 0.048875), 0 of 7133 port registers over
    PASS  routing      6 of 6 items passed   0 violations, 0 of 34018 signal nets open
    PASS  lvs          7 of 7 items passed   0 of 34020 nets open
    PASS  ir           2 of 2 items passed   drop/VDD: 0.95386 % (at most 1), drop/VSS: 0.82186 %
    PASS  power        3 of 3 items passed   28.46 mW on the run test=workload, mode func, corner TT
    PASS  coverage     3 of 3 items passed   lines 99.789 %, branches 98.291 %
    PASS  mutants      2 of 2 items passed   all 90 % (27 of 30), control 75 % (15 of 20)
    PASS  bench        13 of 13 items passed   the runs took 49 s in all
    PASS  gatesim      20 of 20 items passed
    SIGNOFF PASS bb_band-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures are those of run record 017, on the same layout. The bench's
runs took 49 s here against 42 s there, on the same sources.

Top, base
---------

Verdict ``SIGNOFF PASS`` in 126 minutes, 28 groups passed::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.04767 ns, u_code_server.step_b[0] to u_code_server.step_b[3]
          hold/func/FF:  0.004744 ns, fifo[2].u_fifo_write.entry[2].word[21] to fifo[2].u_fifo_write.entry[6].word[15]/SI
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk_core: 0.017413 ns (at most 0.048875), 0 of 466 port registers over
    PASS  routing      6 of 6 items passed   0 violations, 0 of 32065 signal nets open
    PASS  drc          3 of 3 items passed   the deck ran on 271 of the die's 1352 windows
    PASS  lvs          7 of 7 items passed   0 of 32067 nets open
    PASS  electrical   13 of 13 items passed   0 ports meet logic with no buffer or pad between
    PASS  power        4 of 4 items passed   146.9 mW; each bb_band counts with the 28.46 mW of its own run
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.83943 % (at most 2), 5.88 mV at u_band_e6 (333.828, 79.131)
          drop/VSS: 0.80129 % (at most 2), 5.61 mV at u_band_l1 (178.74, 79.515)
    PASS  levels       1 of 1 items passed   build/signoff/bb_band-base/report.json says PASS
    PASS  coverage     3 of 3 items passed   lines 99.58 %, branches 98.458 %
    PASS  mutants      2 of 2 items passed   all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  bench        14 of 14 items passed   the runs took 58 s in all
    PASS  gatesim      20 of 20 items passed
    SIGNOFF PASS isfahan_bb-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

This is the first whole run of the base top in which every group passed:
``levels`` found the partition's passing report on the same GDS (written
without time stamps since commit ``13c5a40``), and so ``ir`` counted the
partitions' current, with the drop of run record 019. The flow's final
stage counts 30,792 instances in the routed top, the SLVT check 30,779
standard cells.

Own checks
----------

Run by ``make signoff`` after the two passing runs, on the clone's layouts::

    PASS utilization 52.9%, target 52% within 3 points
    PASS 7133 of 7133 scan registers on 8 chains
    PASS channel between partitions 11.88 um, at most 12
    PASS no wire or pin in the keep-out on any layer, found:
    PASS the M7 mesh lands on the M6 supply pins of every partition, on both nets
    PASS SLVT 1677 of 32382 cells, 5.2%, at most 35%
    PASS SLVT 439 of 30779 cells, 1.4%, at most 35%
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    RESET X PASS, 3000 cycles, 20 reads, 0 faults
    RESET X PASS, 3000 cycles, 64 reads, 4 reset notices, 0 faults
    PASS flat setup slack between registers at SS 36.9 ps
    PASS port registers within 29.3 ps of the mean clock arrival, limit 60 ps
    PASS flat hold slack between registers at FF 4.7 ps
    PASS port registers within 17.3 ps of the mean clock arrival, limit 60 ps
    PASS 2 configurations hold the bump map of scripts/bump_sources.py

Every floorplan line of both levels passed. The scan shift flushed all 8
chains of the partition and all 37 of the top. Each check then failed on its
bad input, as it must: the partition's and the top's bad floorplans, the
SLVT-heavy placement (46.3%), the cut scan chain, the unreset register
(``RESET X FAIL``), the late partition edge for flat timing (hold -22.9 ps)
and the moved bump.

Partition, eco
--------------

``make signoff`` then patched the sources (``make eco-sources``), ran the
ECO stage on the routed partition of this run and judged it with
``signoff run signoff/bb_band_eco.toml --record``. Verdict ``SIGNOFF PASS``
in 41 minutes, 28 groups passed::

    PASS  frozen       6 of 6 items passed   ports, clock_tree, pins, pin_order, outline: 0 changes
    PASS  goals        6 of 6 items passed   cells_added 29 (at most 150), cells_moved 0 (at most 400)
    PASS  equiv        6 of 6 items passed   7137 of 7137 registers' next states proved equal to the synthesised netlist
    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.0369 ns, u_frontend.u_whiten.regressor[4] to u_frontend.u_whiten.product_iq_low[28]
          hold/func/FF:  0.007249 ns, g_lane[1].u_lane.pending_fields[76] to g_lane[2].u_lane.pending_fields[76]/SI
    PASS  routing      6 of 6 items passed   0 violations, 0 of 34042 signal nets open
    PASS  ir           2 of 2 items passed   drop/VDD: 0.95386 % (at most 1), drop/VSS: 0.82186 %
    PASS  power        3 of 3 items passed   28.47 mW
    PASS  coverage     3 of 3 items passed   lines 99.79 %, branches 98.309 %
    PASS  mutants      2 of 2 items passed   all 86.667 % (26 of 30), control 75 % (15 of 20)
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS bb_band-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The figures are those of run record 018: 29 cells added, 5 removed, none
resized or moved, 51 nets rerouted.

The eco draw's survivors are those of the base draw, renumbered by the
patch, and one more: 21, ``bb_whiten.v:302``, bit 9 of the value loaded
into the low half of the Q prediction sum stuck at 1. The forced bit adds up
to 512 to the low half, so the upper half, which is the whitened Q error,
gains one LSB whenever that changes a carry. The runs' band settings put
the requantizer shift at 4 to 7, which drops that LSB almost always.

A better test was added after this run (it is not part of commit
``a998407``): ``+test=small_signal`` whitens small signals (noise 4 and 8,
tones 100 and 300) with the requantizer shift at 0 on bands 0 and 2 and at
1 on bands 1 and 3, for 800 samples with half the channels running, and
checks every dump against the model. In the simulator, on scratch copies of
the sources with the mutation written into the RTL
(``sum_q_low <= next_q_low[19:0] | 20'h00200``)::

    base RTL                 BENCH PASS, 211 dumps checked
    base RTL with mutant 21  BENCH FAIL: 42 errors; first: dump band 3 channel 3 generation 3, expected E -94,-32, received E -97,-33
    eco RTL                  BENCH PASS, 211 dumps checked
    eco RTL with mutant 21   BENCH FAIL: 42 errors

The base bench's runs, now 11, passed in the sign-off command's bench group
(``signoff run signoff/bb_band.toml --only design,bench``, 15 of 15 items,
43 s of runs). The mutant groups were not run again with the new run; the
release runs do.


Top, eco
--------

``signoff run signoff/isfahan_bb_eco.toml --record`` on the frozen top with
the ECO partition's views and GDS. Verdict ``SIGNOFF PASS`` in 122 minutes,
29 groups passed::

    PASS  frozen       4 of 4 items passed   ports, netlist, clock_tree, logic: 0 changes
    PASS  goals        6 of 6 items passed   cells_added 0 (at most 0)
    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.04767 ns, u_code_server.step_b[0] to u_code_server.step_b[3]
          hold/func/FF:  0.004744 ns, fifo[2].u_fifo_write.entry[2].word[21] to fifo[2].u_fifo_write.entry[6].word[15]/SI
    PASS  routing      6 of 6 items passed   0 violations, 0 of 32065 signal nets open
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed   0 of 32067 nets open
    PASS  power        4 of 4 items passed   146.9 mW
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.83957 % (at most 2), 5.88 mV at u_band_e6 (333.828, 79.131)
          drop/VSS: 0.80157 % (at most 2), 5.61 mV at u_band_l1 (178.74, 79.515)
    PASS  levels       1 of 1 items passed   build/signoff/bb_band-eco/report.json says PASS
    PASS  coverage     3 of 3 items passed   lines 99.581 %, branches 98.467 %
    PASS  mutants      2 of 2 items passed   all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  bench        15 of 15 items passed   the runs took 55 s in all
    SIGNOFF PASS isfahan_bb-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The figures are those of the base top, as the top is frozen, with the drop
higher by 0.0001 points from the ECO partition's 28.47 mW. Unlike the
runs above, this one shared the machine for 41 minutes with a run of
``.ci/run`` on commit ``a063346`` (the bench with ``small_signal``), which
passed; that slowed the run, and no check of the run timed out.


ECO checks and hand-off
-----------------------

``make signoff`` ended with the ECO's own checks and ``make handoff``, and
exited 0 at 09:06, 6 hours 7 minutes after it started::

    eqcheck: Verdict: EQUIVALENT (exit 0)         the ECO netlist against the patched RTL
    SCAN SHIFT PASS                               the eco partition's 8 chains
    RESET X PASS, 3000 cycles, 20 reads, 0 faults the patched RTL
    the ECO stage stopped at the cell limit, as it must
    the scan shift check failed chain 1 alone, as it must
    the eco copy stopped at the stale patch, as it must
    the eco run failed the base RTL, as it must
    PASS build/handoff/eco_delta.rst: every change within its limit
    signoff: both levels judged, own checks passed

The hand-off holds, for both revisions and both levels, GDS, LEF, the
netlist and its power-pin netlist, Liberty and SPEF at SS, TT and FF, and
the SDC of both modes, with the ECO delta report: 29 cells added, 5
removed, 0 resized, 0 moved, 51 nets rerouted. The eco partition's routed
DEF is byte for byte that of the working checkout.

The top's hold buffers
----------------------

The top routed in this run has 1,390 more instances than that of run record
017 (30,792 against 29,402), with the same netlist from synthesis. The flow's
logs of the two builds (run record 017's clean clone and this one) were read
and the sinks of each hold buffer counted from the hold stage's DEF:

.. list-table::
   :header-rows: 1

   * - Figure, hold stage
     - Run record 017
     - Runs 019 and 020
   * - clk_core tree skew at the clock stage, as built
     - 12.3 ps
     - 23.5 ps
   * - worst hold slack after the clock tree (flow, over its corners)
     - -4.2 ps
     - -13.1 ps
   * - endpoints with hold violations
     - 1,410
     - 2,410
   * - hold buffers inserted
     - 2,684
     - 3,767
   * - pins driven by hold buffers: scan-in, of which in the dump merger, decoder, code server
     - 1,969: 586, 246, 891
     - 2,309: 836, 401, 927
   * - pins driven by hold buffers: register data, other cell and SRAM inputs
     - 146, 372
     - 283, 480

The growth is mostly on scan hops inside the dump merger, decoder and code
server, and on data paths, where the clock tree built on the new placement
spreads twice as far. The placement moved with the supply grid: of the
34,997 instances after global placement, 10,266 kept their place. Global
placement runs routability-driven, and the wider M7 and M8 straps of run
record 019 take tracks, which is the likely reason; it was not tested on its
own. The cause of the larger skew within the tree was not traced further,
and nothing was changed: the top meets its
hold and setup in sign-off, and the ``size`` check, which leaves buffers
and ties aside, counts 20,481 cells against its limit of 39,000. The routed
top stays over the requirements' ceiling of 26,000 cells (see the
specification).
