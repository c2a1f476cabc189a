Testbench run time and review-case checks
=========================================

The sign-off command wants the bench's ten runs to take under 40 s together.
Its bench group counts the CPU seconds that Verilator reports for each run,
so those are the times given here. Wall times on this machine were not
usable, because it carried a load of 25 to 50 on 15 cores throughout
(saturation took 46 s of wall time in one run of ``scripts/run_bench.sh`` and
87 s in the next). Simulated time is exact and is given beside them.

Run time
--------

The saturation run sets the floor. Its 21-bit accumulator gains at most
32 a sample (``q = -8`` in both rails and a carrier of 3 and 1), so it
saturates only after 32,769 samples. At 20 cycles a sample that is
640.6 us of simulated time, which the sign-off command's build ran in 29 and
30 CPU seconds. The other nine runs would have to fit in the remaining
10 s, less than half of the 22 to 25 s that they take.

Two waits now end on events. ``final_checks`` no longer waits a fixed
3,000 cycles after the streams stop. It polls until no tracked channel has
a dump due from its complete batches and then waits one more slot (160
cycles), still at most 6,000 cycles. The epoch check of ``+test=registers``
counts epochs of 200 cycles over 1,000 cycles instead of 2,000 and expects 4
to 6. Every check and every run is kept. This saved 23 us of the 1,079 us
simulated, about 2%.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - CPU before, ``run_bench.sh`` (s)
     - CPU after, ``run_bench.sh`` (s)
     - CPU before, sign-off (s)
     - CPU after, sign-off (s)
   * - workload
     - 68
     - 64
     - 4.93
     - 4.99
     - 3.72
     - 3.42
   * - reset_core
     - 58
     - 56
     - 4.00
     - 3.72
     - 3.18
     - 2.79
   * - reset_adc
     - 34
     - 31
     - 2.30
     - 2.20
     - 2.06
     - 1.60
   * - backpressure
     - 53
     - 53
     - 3.93
     - 3.90
     - 3.23
     - 2.80
   * - whitening
     - 35
     - 33
     - 2.38
     - 2.43
     - 2.01
     - 1.67
   * - swap
     - 76
     - 74
     - 5.23
     - 5.62
     - 4.56
     - 4.57
   * - codes
     - 29
     - 26
     - 1.89
     - 1.75
     - 1.57
     - 1.29
   * - registers
     - 29
     - 25
     - 1.92
     - 1.77
     - 1.93
     - 1.26
   * - saturation
     - 650
     - 648
     - 45.72
     - 45.96
     - 28.99
     - 30.13
   * - refills
     - 47
     - 46
     - 3.51
     - 3.36
     - 2.51
     - 2.32
   * - total
     - 1,079
     - 1,056
     - 76.6
     - 75.7
     - 53.8 (reported: 54 s)
     - 51.9 (reported: 52 s)

"Before" is the working tree with the R13 and R14 checks below and the old
waits, "after" the same with the new waits. The ``run_bench.sh`` columns are
from ``BENCH_BUILD=build/bench-work/base`` and ``build/bench-work/new``, the
sign-off columns from
``signoff run signoff/bb_band.toml --only bench --out build/signoff/bench-work-base``
and ``--out build/signoff/bench-work``. CPU seconds under this load vary
by about 10% between identical runs, so the per-run differences in the
table are mostly noise. The 40 s goal is not met, and cannot be met while
the saturation run keeps its check, since that run alone uses about three
quarters of the budget. It remains open. Earlier sign-off runs on a lighter
machine had measured 42 to 47 s for the same runs.

Review cases R13 and R14
------------------------

Both checks were added to the bench and shown to fail on copies of the RTL,
built with the final bench. Each change is kept as a patch against ``rtl/``
in ``tests/cases/``, with the values that failed. The passing runs below
differed from them only in that value.

R13: the restart sweep of ``+test=refills`` assumes that a start's requests
are read within 45 cycles of its ``CHAN_START``. At the end of the run, each
band starts channel 13 on a memory code and, 45 cycles after the
``CHAN_START``, writes its LFSR word with another generation, and the right
word 400 cycles later. A request of that start read after the wrong word
has landed is dropped, so ``CODE_DROPPED`` must not move. With the code
request queues made to keep each request back until it has waited 12
cycles (``bench_request_hold.patch``)::

    bench: band 0 wrong LFSR word taken 45 cycles after CHAN_START, 1 requests dropped
    BENCH FAIL 44388000: band 0: a start's refill request was read more than 45 cycles after its CHAN_START

and the same on bands 1 to 3. With 8 cycles the run passes, with no request
dropped on any band. Holds of 9 to 11 cycles were not tried.

R14: every aligned channel of ``+test=workload`` must now deliver both of
its dumps, and a missing one is reported by lane and slot. With each lane's
register counting as full for 6 cycles after the link has taken its dump
(``bench_dump_hold.patch``)::

    BENCH FAIL 63612000: band 3 DUMPS_LOST reads 000000000000000e, expected 0000000000000000
    FIGURE aligned_dumps 370
    BENCH FAIL 63653000: the aligned channels gave 370 dumps, not two each
    BENCH FAIL 63653000: band 3 lane 2 slot 3: 0 of 2 aligned dumps arrived

and the same for slots 5 to 15 of that lane. With 5 cycles the run passes
with all 384 aligned dumps, which agrees with the 6 spare cycles of the derivation.

Failing once
------------

The aligned-dump count of ``+test=workload`` fails on the same 6-cycle copy,
as shown above (370 of 384 dumps).

The ``SAMPLE_COUNT`` check before each ADC reset of ``+test=reset_adc`` was
run on a copy of the RTL whose ``SAMPLE_COUNT`` register reads one above the
band's count (``bench_sample_count.patch``)::

    BENCH FAIL 9173000: band 0 SAMPLE_COUNT reads 419 before the ADC reset, expected 418
    BENCH FAIL 19769000: band 0 SAMPLE_COUNT reads 895 before the ADC reset, expected 894

with the same on bands 1 to 3 before both resets, and later the final
``SAMPLE_COUNT`` checks.

Simulator and sign-off
----------------------

All ten runs passed in ``scripts/run_bench.sh`` (Verilator) after the
change, and all ten passed in the simulator, one run at a time with
seed 1 (logs in ``build/bench-work/poppy``). The sign-off command's bench
group passed before and after (13 of 13 items), with the same figures
(``bench_aligned_dumps=384``, ``bench_sustained_channels=192``)::

    PASS  bench        13 of 13 items passed, 2840 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow

``signoff run signoff/isfahan_bb.toml --only coverage,mutants --out
build/signoff/bench-cov`` on the final bench passed both groups::

    PASS  coverage     3 of 3 items passed, 2919 s
    PASS  mutants      2 of 2 items passed, 3296 s
            note: survivor 97 (control): rtl/band/bb_whiten.v:114: u_band_e6.u_frontend.u_whiten.tap_read stuck at 1

Lines 99.58% and branches 98.46%, mutants 100% of all and 95% of control,
against 99.58%, 98.33%, 100% and 95% in the top's whole run of "Whole
sign-off runs, flat timing and own checks". The survivor is the tap read
enable already answered in "Mutants at both levels".

Not checked
-----------

The partition's coverage and mutant groups were not run, and neither were
the gate-level runs. No run was made from a clean checkout, and the 40 s
goal stays open.
