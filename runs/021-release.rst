Release runs of 1.0
===================

``make -j2 signoff THREADS=8 SIGNOFF_ARGS=--release`` was run once on a
fresh clone of commit ``de3feeb`` with no build folder, starting at 09:35.
It built both levels and both revisions from synthesis to GDS, ran
``signoff run --release`` on ``bb_band``, ``isfahan_bb``, ``bb_band_eco``
and ``isfahan_bb_eco``, one at a time, and ran every own check with its bad
input, the ECO's own checks and ``make handoff``. With ``-j2``, a level's
layout and the own checks ran beside the sign-off run ahead of them, never
two sign-off runs together. make exited 0 at 13:51, 4 hours 16 minutes
after it started, and the machine carried no other layout or sign-off work.

The clone stood where the sign-off command finds the locked limits' source.
A first start, in a clone where it does not, was stopped ten minutes in,
during the partition's run, because its ``lock`` would have been not
applicable, as in run record 020.

``lock`` compared the locked limits with their source, and ``record``, which
only a release run judges, held each configuration's main figures within 2%
of ``runs/signoff.csv``. Both passed in all four runs. Every figure of that
file equals this run's to its last printed digit, so it is unchanged. The
layouts were built by the same commands as in run record 020; the commits
since then changed the testbench and documents only.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Setup, hold (ps)
     - IR drop VDD, VSS
     - Power
     - Mutants caught (all, control)
   * - ``bb_band``, base
     - SIGNOFF PASS, 29 groups
     - 28 min
     - +36.9, +7.2
     - 0.95%, 0.82%
     - 28.46 mW
     - 90%, 75%
   * - ``isfahan_bb``, base
     - SIGNOFF PASS, 30 groups
     - 91 min
     - +47.7, +4.7
     - 0.84%, 0.80%
     - 146.9 mW
     - 100%, 95%
   * - ``bb_band``, eco
     - SIGNOFF PASS, 30 groups
     - 36 min
     - +36.9, +7.2
     - 0.95%, 0.82%
     - 28.47 mW
     - 90%, 75%
   * - ``isfahan_bb``, eco
     - SIGNOFF PASS, 31 groups
     - 97 min
     - +47.7, +4.7
     - 0.84%, 0.80%
     - 146.9 mW
     - 100%, 95%

Partition, base
---------------

::

    PASS  lock         2 of 2 items passed   0 of 2 locked files are missing or changed
    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.036903 ns, u_frontend.u_whiten.regressor[4] to u_frontend.u_whiten.product_iq_low[28]
          hold/func/FF:  0.007249 ns, g_lane[1].u_lane.pending_fields[76] to g_lane[2].u_lane.pending_fields[76]/SI
    PASS  routing      6 of 6 items passed   0 violations, 0 of 34018 signal nets open
    PASS  ir           2 of 2 items passed   drop/VDD: 0.95386 % (at most 1), drop/VSS: 0.82186 %
    PASS  power        3 of 3 items passed   28.46 mW on the run test=workload, mode func, corner TT
    PASS  mutants      2 of 2 items passed   all 90 % (27 of 30), control 75 % (15 of 20)
    PASS  bench        14 of 14 items passed   the runs took 41 s in all
    PASS  record       23 of 23 items passed
    SIGNOFF PASS bb_band-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench now has 11 runs, with ``small_signal``.

Top, base
---------

::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.04767 ns, u_code_server.step_b[0] to u_code_server.step_b[3]
          hold/func/FF:  0.004744 ns, fifo[2].u_fifo_write.entry[2].word[21] to fifo[2].u_fifo_write.entry[6].word[15]/SI
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk_core: 0.017413 ns (at most 0.048875), 0 of 466 port registers over
    PASS  routing      6 of 6 items passed   0 violations, 0 of 32065 signal nets open
    PASS  drc          3 of 3 items passed   the deck ran on 271 of the die's 1352 windows
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.83943 % (at most 2), 5.88 mV at u_band_e6 (333.828, 79.131)
          drop/VSS: 0.80129 % (at most 2), 5.61 mV at u_band_l1 (178.74, 79.515)
    PASS  levels       1 of 1 items passed   build/signoff/bb_band-base/report.json says PASS
    PASS  mutants      2 of 2 items passed   all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  bench        15 of 15 items passed   the runs took 45 s in all
    PASS  record       25 of 25 items passed
    SIGNOFF PASS isfahan_bb-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Partition, eco
--------------

::

    PASS  frozen       6 of 6 items passed   ports, clock_tree, pins, pin_order, outline: 0 changes
    PASS  goals        6 of 6 items passed   cells_added 29 (at most 150), cells_moved 0 (at most 400)
    PASS  slack        36 of 36 items passed   setup/func/SS 0.0369 ns, hold/func/FF 0.007249 ns
    PASS  routing      6 of 6 items passed   0 violations, 0 of 34042 signal nets open
    PASS  ir           2 of 2 items passed   drop/VDD: 0.95386 % (at most 1), drop/VSS: 0.82186 %
    PASS  power        3 of 3 items passed   28.47 mW
    PASS  mutants      2 of 2 items passed   all 90 % (27 of 30), control 75 % (15 of 20)
    PASS  bench        15 of 15 items passed   the runs took 50 s in all
    PASS  record       23 of 23 items passed
    SIGNOFF PASS bb_band-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The eco draw's mutant 21 (bit 9 of the Q prediction sum's low half stuck at
1), which run record 020 left uncaught, is caught now by ``small_signal``:
all mutants 90% against 86.7% there. The other survivors are those of the
base draw, renumbered by the patch.

Top, eco
--------

::

    PASS  frozen       4 of 4 items passed   ports, netlist, clock_tree, logic: 0 changes
    PASS  goals        6 of 6 items passed   cells_added 0 (at most 0)
    PASS  slack        36 of 36 items passed   setup/func/SS 0.04767 ns, hold/func/FF 0.004744 ns
    PASS  routing      6 of 6 items passed   0 violations, 0 of 32065 signal nets open
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.83957 % (at most 2), 5.88 mV at u_band_e6 (333.828, 79.131)
          drop/VSS: 0.80157 % (at most 2), 5.61 mV at u_band_l1 (178.74, 79.515)
    PASS  power        4 of 4 items passed   146.9 mW; each bb_band counts with the 28.47 mW of its own run
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed   all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  bench        16 of 16 items passed   the runs took 53 s in all
    PASS  record       25 of 25 items passed
    SIGNOFF PASS isfahan_bb-eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks, ECO checks and hand-off
-----------------------------------

The own checks ran after the base top's run, and the ECO's checks and
``make handoff`` after the eco top's. Each passed, and each failed on its bad
input, as in run record 020::

    PASS utilization 52.9%, target 52% within 3 points
    PASS 7133 of 7133 scan registers on 8 chains
    PASS channel between partitions 11.88 um, at most 12
    PASS no wire or pin in the keep-out on any layer, found:
    PASS SLVT 1677 of 32382 cells, 5.2%, at most 35%
    PASS SLVT 439 of 30779 cells, 1.4%, at most 35%
    SCAN SHIFT PASS                               the partition's 8 chains, the top's 37
    RESET X PASS, 3000 cycles, 20 reads, 0 faults
    RESET X PASS, 3000 cycles, 64 reads, 4 reset notices, 0 faults
    PASS flat setup slack between registers at SS 36.9 ps
    PASS flat hold slack between registers at FF 4.7 ps
    PASS 2 configurations hold the bump map of scripts/bump_sources.py
    eqcheck: Verdict: EQUIVALENT (exit 0)         the ECO netlist against the patched RTL
    SCAN SHIFT PASS                               the eco partition's 8 chains
    RESET X PASS, 3000 cycles, 20 reads, 0 faults the patched RTL
    PASS build/handoff/eco_delta.rst: every change within its limit

The hand-off holds, for both revisions and both levels, GDS, LEF, the netlist
and its power-pin netlist, Liberty and SPEF at SS, TT and FF, and the SDC of
both modes, with the ECO delta report: 29 cells added, 5 removed, 0 resized,
0 moved, 51 nets rerouted. The pictures of the routed levels that the flow
drew in this run are byte for byte those committed with run records 019 and
020 (``img/bb_band_route.png``, ``img/isfahan_bb_route_019.png``).

Not run or not judged
---------------------

The DRC deck sampled 36 of the partition's 150 windows and 271 of the top's
1,352, as in every whole run. Paths through the SRAMs at SS and FF, power and
IR drop rest on typical-only SRAM views and are estimates. The bench's runs
took 41 to 53 s against the 40 s asked for. The layouts were not compared
with run record 020's files, which were on another machine; the figures and
pictures agree.
