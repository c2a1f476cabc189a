Releases
========

Release 1.1
-----------

Release 1.1 of ``isfahan_bb`` is commit ``c9c24f4``. It delivers both
revisions, ``base`` and ``eco`` (see Revisions in :doc:`specification`), at
both levels, and mends the five faults that directed simulations found in
release 1.0 (listed under Release 1.0 below). Of the commits after it,
``fcb76a7`` adds to the testbench's ``refills`` run a check of loads that ask
again after a start's requests were dropped, and the others add run records
and documents.

Contents
~~~~~~~~

- The RTL of both levels, frozen at commit ``1dd937d`` and changed since
  only by the five mends, each with a test that fails on the RTL of 1.0
  (see RTL freeze in :doc:`specification`), the reference model and the
  testbench with its 11 runs.
- The ``eco`` revision as patches in ``eco/`` to the RTL, the model and the
  testbench (12 runs), and the scripted ECO on the routed partition:
  29 cells added, 5 removed, none resized or moved, 53 nets rerouted,
  against limits of 150 added and 400 moved. The ECO routes around the frozen top's wires over the
  partition, so that the partition's abstract keeps the gaps that the top
  routes through (see :doc:`integration`). The top is frozen around it,
  wires too.
- The constraints of both modes, the layout flow of both levels and the
  sign-off configurations of both revisions.
- The hand-off views that ``make handoff`` builds for both revisions and
  both levels: GDS, the partition's LEF abstract, Liberty at SS, TT and FF,
  the netlists, SPEF for each corner, the SDC of each mode and the ECO delta
  report. :doc:`integration` lists each view and where make puts it.

Sign-off
~~~~~~~~

``make signoff`` with ``--release`` was run once on a clean checkout of
``c9c24f4`` (run record "Release runs of 1.1"). It built everything from the
RTL, gave SIGNOFF PASS in the release runs of all four configurations, with
the locked limits compared and the main figures held to ``runs/signoff.csv``,
and every own check of the project and of the ECO passed and failed on its
bad input.

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Verdict
     - Setup, hold (ps)
     - IR drop VDD, VSS
     - Power
   * - ``bb_band``, base
     - SIGNOFF PASS
     - +40.1, +6.7
     - 0.95%, 0.82%
     - 29.13 mW
   * - ``isfahan_bb``, base
     - SIGNOFF PASS
     - +73.2, +4.4
     - 0.87%, 0.81%
     - 150.9 mW
   * - ``bb_band``, eco
     - SIGNOFF PASS
     - +40.1, +6.7
     - 0.95%, 0.82%
     - 29.14 mW
   * - ``isfahan_bb``, eco
     - SIGNOFF PASS
     - +73.2, +4.4
     - 0.87%, 0.82%
     - 150.9 mW

Setup is at SS 0.63 V 100 C and hold at FF, with 5% derates and the SDC's
uncertainty. The drop limits are 1% in the partition and 2% at the top.

Open in 1.1
~~~~~~~~~~~

No check of the sign-off command is open or waived. These stay open without
a missed limit:

- The top's own cells are 23,365 synthesized and 32,486 routed, against an
  estimate of 13,000 and a ceiling of 26,000 (run record "Five faults of
  release 1.0 mended, base revision signed off").
- The testbench's runs take 45 to 63 s in the release runs, against the 40 s
  asked for.
- Power, IR drop and paths through the SRAMs at SS and FF rest on
  typical-only SRAM views and are estimates.
- The DRC deck ran on 36 of the partition's 150 windows and 271 of the top's
  1,352. The partitions' pin edges were checked in full (run record "V4
  spacing at the partitions' pin edges").
- 3 of 30 mutants and 5 of 20 control mutants of the partition's base draw
  (4 and 4 of the eco draw), and 1 control mutant of the top's draw, are not
  caught by the testbench of 1.1. Mutant 31, a lane's odd refill request
  held back a cycle, is caught by the check that ``fcb76a7`` adds (run
  record "Repeated loads in the refills run").
- The same-generation restart test times its restarts from a request
  latency of 43 cycles measured once, and no test makes the code window flag
  a sample whose tail copy was not held (run record "Five faults of release
  1.0 mended, base revision signed off").
- The ``eco`` revision is held until a field trial under airport DME pulses
  approves it.

Release 1.0
-----------

Release 1.0 of ``isfahan_bb`` is commit ``de3feeb``. It
delivers both revisions, ``base`` and ``eco`` (see Revisions in
:doc:`specification`), at both levels. The commits after it add run records
and documents only.

Contents
~~~~~~~~

- The RTL of both levels, frozen at commit ``1dd937d`` (see RTL freeze in
  :doc:`specification`), the reference model and the testbench with its 11
  runs.
- The ``eco`` revision as patches in ``eco/`` to the RTL, the model and the
  testbench (12 runs), and the scripted ECO on the routed partition:
  29 cells added, 5 removed, none resized or moved, 51 nets rerouted, against
  limits of 150 added and 400 moved. The top is frozen around it.
- The constraints of both modes, the layout flow of both levels and the
  sign-off configurations of both revisions.
- The hand-off views that ``make handoff`` builds for both revisions and
  both levels: GDS, the partition's LEF abstract, Liberty at SS, TT and FF,
  the netlists, SPEF for each corner, the SDC of each mode and the ECO delta
  report. :doc:`integration` lists each view and where make puts it.

Sign-off
~~~~~~~~

``make signoff`` with ``--release`` was run once on a clean checkout of
``de3feeb`` (run record "Release runs of 1.0"). It built everything from the
RTL, gave SIGNOFF PASS in the release runs of all four configurations, with
the locked limits compared, and every own check of the project passed and
failed on its bad input.

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Verdict
     - Setup, hold (ps)
     - IR drop VDD, VSS
     - Power
   * - ``bb_band``, base
     - SIGNOFF PASS
     - +36.9, +7.2
     - 0.95%, 0.82%
     - 28.46 mW
   * - ``isfahan_bb``, base
     - SIGNOFF PASS
     - +47.7, +4.7
     - 0.84%, 0.80%
     - 146.9 mW
   * - ``bb_band``, eco
     - SIGNOFF PASS
     - +36.9, +7.2
     - 0.95%, 0.82%
     - 28.47 mW
   * - ``isfahan_bb``, eco
     - SIGNOFF PASS
     - +47.7, +4.7
     - 0.84%, 0.80%
     - 146.9 mW

Setup is at SS 0.63 V 100 C and hold at FF, with 5% derates and the SDC's
uncertainty. The drop limits are 1% in the partition and 2% at the top.

Faults found after 1.0
~~~~~~~~~~~~~~~~~~~~~~

Directed simulations from the ports of 1.0 found five faults, each mended in
the RTL after it and tested by the testbench or the partition's window check
(run record "Five faults of release 1.0 mended, base revision signed off"):

- A code whose last half is shorter than twice the spacing lets the early tap
  read a chip of the wrong half when the taps span three halves, with no
  code-starved flag.
- A channel restarted under a generation that it used shortly before can
  take a refill or an LFSR word of its earlier run, and correlate against
  another code with no flag.
- ``REFILLS_DROPPED`` misses a repeated refill of a half that the window does
  not expect while the channel is resident.
- A short last half at a code's wrap, such as the 22 chips of the L5/E5a and
  L2 codes, can give a code-starved dump.
- ``host_out`` can leave gaps of 1 to 8 cycles inside a packet.

Release 1.1 mends them.

Open in 1.0
~~~~~~~~~~~

No check of the sign-off command is open or waived. These stay open without
a missed limit:

- The top's own cells are 20,488 synthesized and 30,792 routed, against an
  estimate of 13,000 and a ceiling of 26,000. Of these, 3,767 are hold
  buffers, mostly on scan paths (run record "Both levels signed off from a
  clean checkout").
- The testbench's runs take 41 to 53 s in the release runs, against the 40 s
  asked for.
- Power, IR drop and paths through the SRAMs at SS and FF rest on
  typical-only SRAM views and are estimates.
- The DRC deck ran on 36 of the partition's 150 windows and 271 of the top's
  1,352. The partitions' pin edges were checked in full (run record "V4
  spacing at the partitions' pin edges").
- 3 of 30 mutants and 5 of 20 control mutants of the partition's draw, and 1
  control mutant of the top's draw, are not caught by the testbench (run
  records "Mutants at both levels" and "Testbench run time and review-case
  checks" say why).
- The ``eco`` revision is held until a field trial under airport DME pulses
  approves it.
