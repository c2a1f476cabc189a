Whole sign-off runs from a clean checkout
=========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run on a fresh clone of
commit ``351624e``, with an empty build folder. It built both levels from
synthesis to GDS, ran ``signoff run signoff/bb_band.toml --record`` and then
``signoff run signoff/isfahan_bb.toml --record``, with variant ``base``,
both modes and every corner, and would have gone on to the own checks. The partition passed and the top
failed, so the own checks were run afterwards by their make targets (below). The
layouts came out byte for byte equal to those of the working checkout built
with the same settings (DEF compared). The machine carried no other layout
or sign-off work during the top's run.

Partition
---------

Verdict ``SIGNOFF PASS``, 27 groups passed, in 31 minutes::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.036903 ns, u_frontend.u_whiten.regressor[4] to u_frontend.u_whiten.product_iq_low[28]
          hold/func/FF:  0.007249 ns, g_lane[1].u_lane.pending_fields[76] to g_lane[2].u_lane.pending_fields[76]/SI
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk_core: 0.012103 ns (at most 0.048875)
    PASS  routing      6 of 6 items passed   0 violations, 0 of 34018 signal nets open
    PASS  drc          3 of 3 items passed   ran 258 rules; 36 of 150 windows
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed   drop/VDD: 0.95386 % (at most 1), drop/VSS: 0.82186 %
    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed   lines 99.789 %, branches 98.291 %
    PASS  mutants      2 of 2 items passed   all 90 % (27 of 30), control 75 % (15 of 20)
    PASS  bench        13 of 13 items passed   the runs took 42 s in all
    SIGNOFF PASS bb_band-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The gate-level runs, which had failed on a bench fault in run record 008,
pass on both netlists. The layout is that of run record 008, so the setup,
hold and drop figures are unchanged. Power at TT on the workload is
28.5 mW. ``lock`` is not applicable in the clone because the locked limits
are compared only in the working checkout, where ``signoff lock`` passes.

An earlier whole run of the same partition layout, made while trial layouts
and benches ran beside it, failed only because its routing check's router
session did not finish within its time-out (``openroad had not finished
after 30 minutes``), and its gate-level runs passed. It decided nothing
about the layout.

Top
---

Verdict ``SIGNOFF FAIL`` in about 113 minutes: 26 groups passed, and ``ir`` and
``electrical`` failed::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.078789 ns, u_code_server.s_taps_a[17] to u_code_server.step_a[21]
          hold/func/FF:  0.004776 ns, fifo[2].u_fifo_write.entry[0].word[13] to fifo[2].u_fifo_write.entry[6].word[4]/SI
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed   the deck ran on 271 of the die's 1352 windows
          139192 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed   bb_band-base/report.json says PASS
    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed   lines 99.580 %, branches 98.458 %
    PASS  mutants      2 of 2 items passed   all 100 %, control 95 %
    PASS  bench        14 of 14 items passed   the runs took 59 s in all
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: host_in_valid
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.5281 % (at most 2), 17.7 mV at u_band_e6 (333.828, 79.131)
          fail drop/VSS: 2.4273 % (at most 2), 17 mV at u_band_e6 (333.828, 79.515)

The top has 29,372 routed cells, 147 mW at TT on the workload with the
partitions, and 0 router violations. The V4 markers of run record 008 are
gone (run record 011), and ``levels`` passes on the partition's run above.
Since the top failed, make stopped before the own checks.

Port buffer. Timing-driven global placement had put a buffer at
``host_in_valid``, which ``buffer_ports`` took for the port's own and skipped,
and setup repair then removed it. A second ``buffer_ports -inputs`` after the
repair (commit ``c444bd2``) buffers that one port at the top. In the
partition it inserts none, and the partition's layout comes out byte for
byte the same. A first try with plain ``buffer_ports`` added a second buffer
at each of the partition's 74 outputs and was taken back. The top rebuilt
with the fix has 29,402 cells, 0 global-route overflow and 0 router
violations, with setup +77.2 ps at SS and hold +4.8 ps at FF in the flow.

Static drop. Run record 010 judged the new grid in a run whose build held
no passing partition report, so the four partitions drew no current
(33 mW in all). With the partition's run in place they draw 28.5 mW each,
and the drop at the partitions' supply pins is 17.7 mV on the east
partitions and 13.9 mV on the west ones, while the top's own cells see at
most 8.5 mV. The analysis's current file (``ir/VDD.current.csv``) shows the
east south partition's 40.9 mA entering through the M6-M7 vias over it, up
to 2.7 mA at a single via, and its M6 pin straps carrying up to 2.9 mA a
segment, so the current crowds onto a few of the M7 straps that cross its
pins. The path from the bumps to the partitions' M6 pins is to be
strengthened, and judged with the partition's report present.

Before and after, top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 008
     - This run
   * - setup at SS, hold at FF (ps)
     - +85.5, +9.7
     - +78.8, +4.8
   * - routed cells
     - 31,423
     - 29,372
   * - global-route overflow, router violations
     - 55, 0
     - 0, 0
   * - drop on VDD, VSS
     - 3.50%, 2.64% (partitions without current)
     - 2.53%, 2.43% (partitions with current)
   * - DRC items beyond a stock block's
     - 8 V4.S.1-2-3 markers
     - none
   * - failed groups
     - ir, drc, lvs, levels
     - ir, electrical

Own checks
----------

The own checks of ``make signoff`` were run afterwards by their make
targets in the working checkout, on the layout with the port buffer fix
(commit ``c444bd2``), where the partition is the same and the top differs by
that one buffer. Flat timing needs the sign-off command's netlists and
parasitics, so it was run on those of this run (``SIGNOFF_OUT`` pointed at
the clean build)::

    PASS utilization 52.9%, target 52% within 3 points
    PASS channel between partitions 11.88 um, at most 12
    PASS no wire or pin in the keep-out on any layer, found:
    PASS SLVT 1677 of 32382 cells, 5.2%, at most 35%
    PASS SLVT 875 of 29389 cells, 3.0%, at most 35%
    PASS 7133 of 7133 scan registers on 8 chains
    RESET X PASS, 3000 cycles, 20 reads, 0 faults
    RESET X PASS, 3000 cycles, 64 reads, 4 reset notices, 0 faults
    PASS flat setup slack between registers at SS 36.9 ps
    PASS flat hold slack between registers at FF 4.8 ps
    PASS port registers within 21.6 ps of the mean clock arrival, limit 60 ps

The scan shift flushed all 8 chains of the partition and all 37 of the top.
Each check also failed on its bad input from ``tests/cases/``. The bad-input
test of flat timing had passed on any ``FAIL`` line, and so also when the
top's netlist could not be read at all; it now needs the failed slack or
clock spread, and fails when an input is missing, which was seen once.

Not checked
-----------

The DRC deck ran on 36 of the partition's 150 windows and 271 of the top's
1,352, as the sign-off command samples them. Along the partitions' pin
edges, where run record 008 found its only markers, both rows were checked
in full (run record 011).

The top's whole run was not repeated on the layout with the port buffer
fix. Its ``electrical`` group alone was run on it
(``signoff run signoff/isfahan_bb.toml --only electrical``) and passed 13 of
13 items.
