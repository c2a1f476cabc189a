Eco revision judged on the new layouts, read check at the partition
====================================================================

The ``eco`` revision's two sign-off runs on the layouts of run record 022,
the base revision's hand-off views rebuilt, and a partition check that
catches a mutant which the top-level bench cannot reach.

Runs
----

``signoff run signoff/bb_band_eco.toml --record`` and then
``signoff run signoff/isfahan_bb_eco.toml --record``, one after the other,
in a build whose layouts ``make bb_band-eco bb_band-eco-abstract
isfahan_bb-eco eco-sources THREADS=8`` found current for commit ``753c8a4``
(the ECO of run record 022: 29 cells added, 5 removed, 0 moved). The
commit after it, ``48d9dae``, changes only the partition's window check
and its bad input.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - IR drop VDD, VSS
     - Power
     - Mutants caught (all, control)
   * - ``bb_band``, eco
     - SIGNOFF PASS, 29 groups
     - +40.1, +6.7
     - 0.95%, 0.82%
     - 29.14 mW
     - 86.7%, 75%
   * - ``isfahan_bb``, eco
     - SIGNOFF FAIL, 29 passed, ``routing`` failed
     - +73.2, +4.4
     - 0.87%, 0.82%
     - 150.9 mW
     - 100%, 95%

Partition, eco::

    PASS  slack        36 of 36 items passed, 142 s
    PASS  routing      6 of 6 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  ir           2 of 2 items passed, 1579 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bb_band-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top, eco::

    FAIL  routing      5 of 6 items passed, 3483 s
          fail rules/Short/M5: 2 in .../isfahan_bb-eco/routing/violations.txt: inst:u_band_l1 and net4095 at 144.396 107.744 um, inst:u_band_l1 and net4095 at 144.396 107.868 um
    SIGNOFF FAIL isfahan_bb-eco (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record

The eco top is the base top's routed layout with the eco partition's
abstract in place of the base one. ``u_band_l1`` stands at (104.544,
29.808) um flipped south, so both points lie about 19.2 um inside the
partition from its pin edge, at x 39.85 um of the partition. The top's
net ``net4095`` runs there on M5 through a gap of the base abstract, and
the partition's ECO routing, redone on the widened partition, put M5 metal
into that gap. In 1.0 the ECO's wires missed the top's. The item stands in
``signoff/pending``. Two ways are open, neither tried yet: reroute the top's
nets that cross the eco abstract's new metal as a metal-only stage of the
eco top, or keep the partition's ECO routing off the layers and places that
the top uses over the partition. The whole top run is then to be repeated.

The eco top's layout is the base top's of run record 022, whose picture
stands there; the eco partition's routed layout differs from the base one
only by the ECO's cells and wires.

.. image:: img/isfahan_bb_route_022.png

Hand-off
--------

``make handoff-base THREADS=8`` rebuilt the base revision's views from the
new layouts in 34 s. ``make handoff-eco`` was not run, since the eco top is
not signed off.

A read behind a waiting response
--------------------------------

Survivor 102 of the partition's base draw (103 in the eco draw) holds
``command_type == 4'h8`` of ``bb_command`` at 1, so every command of the
band goes to the sequencer as a channel command. A ``BAND_READ`` that
waits for the band's previous response to leave is then taken as done
and dropped. The top's decoder sends one read at a time, so no bench at
the top can give a band a second read while its response waits. Three
tries at the top, each with the mutant as a patch, confirmed it: reads of
one band behind a held ``host_out``, behind the full dump buffer, and eight
in a row among the aligned dumps. In every case the band's response left
before the next read arrived, 10 to 11 cycles later, though responses
waited up to 31 cycles behind the dumps.

The window check at ``bb_band``'s ports now holds the dump link, sends two
reads back to back, and wants both responses with their values::

    REFILLS_DROPPED 300 for 300 unexpected refills
    WINDOW PASS, 10146 cycles

With the mutant as ``tests/cases/bad_read_behind_response.patch``::

    fault: 1 responses to two reads behind a held dump link, cycle 12141
    WINDOW FAIL 1 responses to two reads behind a held dump link, 1 faults

The sign-off command runs mutants against the top-level bench only, so the
mutant is still counted as a survivor in its runs.

Not checked here
----------------

- Survivor 31 (a lane's odd request waits one cycle for the other parity)
  has no test: it delays one request by one cycle, and the documents give
  no cycle bound that it breaks.
- The eco revision's hand-off views and a release run with ``--release``.
