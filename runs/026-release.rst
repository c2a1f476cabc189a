Release runs of 1.1
===================

``make -j2 signoff THREADS=8 SIGNOFF_ARGS=--release`` was run once on a
fresh clone of commit ``c9c24f4`` with no build folder, starting at 00:54.
It built both levels and both revisions from synthesis to GDS, ran
``signoff run --release`` on ``bb_band``, ``isfahan_bb``, ``bb_band_eco``
and ``isfahan_bb_eco``, one at a time, and ran every own check with its bad
input, the ECO's own checks and ``make handoff``. make exited at 05:15,
4 hours 21 minutes after it started. The four sign-off runs ended at 01:27,
03:03, 03:41 and 05:14. Beside them the machine ran the simulations of run
record "Repeated loads in the refills run" and, from 02:27 to 02:47, the
continuous-integration run of that record, but no layout or other sign-off
work.

The clone stood where the sign-off command finds the locked limits' source,
so ``lock`` compared the locked limits with it, and ``record``, which only a
release run judges, held each configuration's main figures within 2% of
``runs/signoff.csv``. Both passed in all four runs. Every figure of that file
equals this run's to its last printed digit, so it is unchanged. The GDS of
the base partition, the base top and the eco partition are byte for byte
those from which run records 022 and 024 were judged, and the pictures that
the flow drew of the routed base levels are those committed with run record
022.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - IR drop VDD, VSS
     - Power
     - Mutants caught (all, control)
   * - ``bb_band``, base
     - SIGNOFF PASS, 29 groups
     - +40.1, +6.7
     - 0.95%, 0.82%
     - 29.13 mW
     - 90%, 75%
   * - ``isfahan_bb``, base
     - SIGNOFF PASS, 30 groups
     - +73.2, +4.4
     - 0.87%, 0.81%
     - 150.9 mW
     - 100%, 95%
   * - ``bb_band``, eco
     - SIGNOFF PASS, 30 groups
     - +40.1, +6.7
     - 0.95%, 0.82%
     - 29.14 mW
     - 86.7%, 80%
   * - ``isfahan_bb``, eco
     - SIGNOFF PASS, 31 groups
     - +73.2, +4.4
     - 0.87%, 0.82%
     - 150.9 mW
     - 100%, 95%

Partition, base
---------------

::

    PASS  lock         3 of 3 items passed   0 of 2 locked files are missing or changed
    PASS  slack        setup/func/SS 0.040144 ns, u_frontend.u_whiten.regressor[14] to u_frontend.u_whiten.product_qi_low[2..]
                       hold/func/FF 0.006745 ns
    PASS  ir           drop/VDD: 0.95414 % (at most 1), drop/VSS: 0.82214 %
    PASS  power        29.13 mW on the run test=workload, mode func, corner TT
    PASS  mutants      all 90 % (27 of 30), control 75 % (15 of 20)
    PASS  bench        14 of 14 items passed   note: the runs took 45 s in all
    PASS  record       23 of 23 items passed
    SIGNOFF PASS bb_band-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, base
---------

::

    PASS  slack        setup/func/SS 0.073206 ns, host_out_ready to u_merger.out_entry[2].word[8]
                       hold/func/FF 0.004377 ns
    PASS  ir           drop/VDD: 0.87329 % (at most 2), drop/VSS: 0.81486 %
    PASS  power        150.9 mW on the run test=workload, mode func, corner TT
    PASS  levels       build/signoff/bb_band-base/report.json says PASS
    PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  bench        15 of 15 items passed   note: the runs took 50 s in all
    PASS  record       25 of 25 items passed
    SIGNOFF PASS isfahan_bb-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Clock figures
-------------

The ``clocks`` group's figures in ``build/signoff/bb_band-base/report.json``
and ``build/signoff/isfahan_bb-base/report.json`` of this run, which the
specification's Clocking section quotes; the latency equals the mean
``clk_core`` arrival at SS that each ``port_skew/func/SS/clk_core`` item
prints::

    bb_band-base     "clock_latency_ns": 0.17568437149817295,
                     "clock_skew_ns": 0.030753999999999976,
    isfahan_bb-base  "clock_latency_ns": 0.3588812666400957,
                     "clock_skew_ns": 0.025754,

Partition, eco
--------------

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        cells_added 29 (at most 150), cells_moved 0 (at most 400)
    PASS  slack        setup/func/SS 0.040144 ns, hold/func/FF 0.006745 ns
    PASS  ir           drop/VDD: 0.95414 % (at most 1), drop/VSS: 0.82214 %
    PASS  power        29.14 mW
    PASS  mutants      all 86.667 % (26 of 30), control 80 % (16 of 20)
    PASS  bench        15 of 15 items passed   note: the runs took 58 s in all
    PASS  record       23 of 23 items passed
    SIGNOFF PASS bb_band-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top, eco
--------

::

    PASS  frozen       4 of 4 items passed   0 changes
    PASS  slack        setup/func/SS 0.073206 ns, hold/func/FF 0.004377 ns
    PASS  routing      0 violations, 0 of 33759 signal nets open
    PASS  ir           drop/VDD: 0.87343 % (at most 2), drop/VSS: 0.815 %
    PASS  power        150.9 mW
    PASS  levels       build/signoff/bb_band-eco/report.json says PASS
    PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  bench        16 of 16 items passed   note: the runs took 63 s in all
    PASS  record       25 of 25 items passed
    SIGNOFF PASS isfahan_bb-eco: 31 passed; not applicable: antenna, rebuilt, faults

The eco top's ``routing`` check finds no short against the eco abstract, so
the blockages of run record 024 hold in a build from a clean checkout.

The routed levels as drawn in this run, the same pictures as those of run
records 022 and 024:

.. image:: img/bb_band_route_022.png

.. image:: img/isfahan_bb_route_022.png

Own checks, ECO checks and hand-off
-----------------------------------

Each passed, and each failed on its bad input::

    PASS utilization 54.4%, target 52% within 3 points
    PASS 7389 of 7389 scan registers on 8 chains
    PASS channel between partitions 11.66 um, at most 12
    PASS no wire or pin in the keep-out on any layer
    PASS SLVT 2374 of 34955 cells, 6.8%, at most 35%
    PASS SLVT 849 of 32476 cells, 2.6%, at most 35%
    SCAN SHIFT PASS                               the partition's chains and the top's
    RESET X PASS, 3000 cycles, 20 reads, 0 faults
    RESET X PASS, 3000 cycles, 64 reads, 4 reset notices, 0 faults
    WINDOW PASS, 10146 cycles
    PASS flat setup slack between registers at SS 40.1 ps
    PASS flat hold slack between registers at FF 4.5 ps
    PASS 2 configurations hold the bump map of scripts/bump_sources.py
    eqcheck: Verdict: EQUIVALENT (exit 0)         the ECO netlist against the patched RTL
    SCAN SHIFT PASS                               the eco partition's 8 chains
    RESET X PASS, 3000 cycles, 20 reads, 0 faults the patched RTL
    PASS build/handoff/eco_delta.rst: every change within its limit

The bad inputs failed as they must: the moved feed point, the dump link
without its reset, the lane without the repeat's half test, the command unit
that drops a read behind a response, the late partition clock, both bad
floorplans, the SLVT-heavy layout, the swapped scan chains, the stale eco
patch, the base RTL in the ``eco`` run, and the ECO stage at a cell limit of
20. The ECO's own checks (equivalence, scan shift, four-state reset, cell
limit), which run record 024 left for after the blockages, ran here on the
ECO with them.

The hand-off holds, for both revisions and both levels, GDS, LEF, the
netlist and its power-pin netlist, Liberty and SPEF at SS, TT and FF, and
the SDC of both modes, with the ECO delta report from the two partition runs
above: 29 cells added, 5 removed, 0 resized, 0 moved, 53 nets rerouted.

Not run or not judged
---------------------

The DRC deck sampled 36 of the partition's 150 windows and 271 of the top's
1,352, as in every whole run. Paths through the SRAMs at SS and FF, power and
IR drop rest on typical-only SRAM views and are estimates. The bench's runs
took 45 to 63 s against the 40 s asked for, on cores shared with the
simulations above. The release's testbench does not yet hold the check of
run record 025, so its partition draws leave mutant 31 uncaught.
