Whole sign-off runs, flat timing and own checks
===============================================

``signoff run signoff/bb_band.toml --record`` and then
``signoff run signoff/isfahan_bb.toml --record`` were run on the layouts of
run record 007, one at a time, with variant ``base``, both modes and every
corner. ``runs/signoff.csv`` holds their recorded figures. The own checks
were run by their make targets on the same layouts.

Partition
---------

Commit ``d57e109``, 30 minutes. Verdict ``SIGNOFF FAIL``: 27 groups passed
and ``gatesim`` failed.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk_core: 0.012103 ns (at most 0.048875)
          slew/func/TT: 32.133 ps (at most 60)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed   (ran 258 rules)
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed   drop/VDD: 0.95386 % (at most 1)
    PASS  coverage     3 of 3 items passed   lines 99.789 %, branches 98.077 %
    PASS  mutants      2 of 2 items passed   all 90 % (27 of 30), control 75 % (15 of 20)
    FAIL  gatesim      0 of 20 items passed
          fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL 1000:
          unexpected host_out header 7e043b421ece30c5

Setup slack +36.9 ps, hold slack +7.2 ps beyond the 8 ps uncertainty, clock
latency 176 ps with 24 ps of skew, 28.3 mW at TT on the workload, 26,716
synthesized cells.

The gate-level runs start from random register states. The bench's host,
which since the reset-notice change is no longer reset with the core, took
the word that ``host_out`` showed in the first cycle for a packet header, in
every run on both netlists. The RTL runs start from zeros and never showed
it. The bench now takes nothing from ``host_out`` before the first release of
the core reset (commit ``f7a02bf``).

An earlier whole run of this partition, on the layout before the pin strip
blockages were taken out of the final database, had failed its routing check
on six M5 spacings between pins and those blockages (run record 007). A run
before that, on the layout of run record 005, had failed ``structure`` on the
unread ``scan_mode``, now allowed with its reason.

Top
---

Commit ``f7a02bf``, about 115 minutes. Verdict ``SIGNOFF FAIL``: 25 groups
passed, and ``ir``, ``drc``, ``lvs`` and ``levels`` failed.

::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.085455 ns, u_code_server.s_init_a[18] to u_code_server.step_a[23]
          hold/func/SS:  0.031583 ns
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk_core: 0.018275 ns (at most 0.048875), 0 of 467 port registers over
          slew/func/TT: 52.625 ps (at most 60), 0 of 7663 pins over
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed   lines 99.58 %, branches 98.329 %
    PASS  mutants      2 of 2 items passed   all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed
    FAIL  lvs          1 of 3 items passed
          fail gds/cells: u_band_e6 (bb_band) is not at its place in the GDS, u_band_l1 (bb_band)
          is not at its place in the GDS, only the GDS has a bb_band at 107.136 29.808 um, ...
    FAIL  drc          2 of 61 items passed
          fail rule/ACTIVE.S.2A: 617 of 'Min. horizontal spacing between ACTIVE layers ...'
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.5034 % (at most 2), 24.5 mV at u_code_server.code_bank[1].u_code_store.u_macro (8.36, 181.872)
          fail drop/VSS: 2.6413 % (at most 2), 18.5 mV at u_merger.u_buffer.u_macro (504.296, 197.04)
    FAIL  levels       0 of 1 items passed
          fail bb_band: no run of its own has judged this GDS

Setup slack +85.5 ps and hold slack +9.7 ps at the worst corner, 20,488
synthesized cells, 33.1 mW at TT, clock latency 371 ps with 38 ps of skew.
The sample-port hold misses of the trial runs are gone.

The GDS merge had placed the two mirrored partitions (L1/E1 and E6) one
block height, 97.2 um, below their places: the DEF reader took the DEF
location of an FS block as its origin. They then overlapped the south strip,
which is where the DRC markers lie. The merge now moves each block instance
to its DEF place (commit ``577e232``). A run of ``lvs`` and ``drc`` alone on
the corrected GDS passed ``lvs`` (7 of 7) and left 8 markers in ``drc``::

    FAIL  drc          3 of 4 items passed
          fail rule/V4.S.1-2-3: 8 of 'Min. spacing between V4 : 33nm' at (298.24, 150.80),
          (205.64, 150.80), (205.21, 150.80) and 5 more
          note: the deck ran on 271 of the die's 1352 windows

They lie on the pin edge of the two north partitions, where the top's wires
land on the partition pins; the deck sampled a fifth of the die, so more may
stand elsewhere on that edge. Not yet diagnosed.

The drop is highest at the two macros against the die's west and east edges,
29 um and 42 um beyond the nearest bump of their rail. It is open; the bump
array or a denser grid at the wings would have to change, and neither was
tried. ``levels`` follows from the partition's failed ``gatesim``.

Flat timing
-----------

``make flat-timing`` read both levels' routed netlists and the parasitics
that the two whole runs extracted, and the top's functional constraints, at
SS and at FF (``scripts/flat_timing.tcl``, OpenSTA, about 3 minutes a
corner).

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Level runs (ps)
   * - inside a partition
     - +36.9
     - +7.2
     - +36.9 and +7.2 in the partition's run
   * - top to top
     - +85.5
     - +9.7
     - +85.5 and +9.7 in the top's run
   * - partition to top
     - +181.2
     - +29.9
     -
   * - top to partition
     - +209.4
     - +44.9
     -

Flat timing reads the same slack inside the partition as the partition's
own run, where the plan had allowed for 4 to 6 ps less hold (R10). The
registers at the ends of paths across a partition's edge are clocked
within 52.6 ps (SS) and 38.7 ps (FF) of the mean arrival over all 35,370
``clk_core`` registers, against the bound of 60 ps. Port paths are shown
but not judged flat, because each level's port budgets count from its own
mean. With a partition's clock 150 ps late
(``tests/cases/flat_late_partition.sdc``) the check fails, at -10.5 ps of
hold at FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - bb_band
     - isfahan_bb
     - Bad input, result
   * - floorplan (utilization, pins, macros, chains; top: keep-out on every
       layer, channels, pin sides and order)
     - pass, 52.9% placed
     - pass, on the routed layout
     - turned state macro, moved accumulator macro and a cut chain: fails;
       the bad top floorplan of ``tests/cases/``: fails on the sample port
       order
   * - SLVT share and utilization
     - 5.2%, 47.2% of the free core
     - 3.0%, 7.7% of the free core
     - every LVT cell turned SLVT: 46.3%, fails
   * - scan shift, every chain
     - 8 chains of 891 and 892, pass
     - 37 chains (partitions', 4 of 1,703, 1 of 851), pass
     - two scan inputs swapped and one tied low: chains 2 and 5 fail
   * - four-state reset
     - pass
     - pass, 4 reset notices
     - dump link without its reset: ``dump_valid`` unknown, fails
   * - flat timing
     -
     - pass at SS and FF
     - partition clock 150 ps late: fails

``make signoff`` holds all of these. It was not run from a clean checkout as
one command in this pass: its parts were run by their own targets on the
layouts above.
