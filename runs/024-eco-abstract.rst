The eco abstract kept clear of the frozen top
=============================================

The two M5 shorts of run record 023 at the eco top came from the partition's
abstract, not from its metal. The ECO stage now routes around the top's
wires over the partition, and the eco revision is judged again at both
levels.

Cause
-----

In run record 023 sign-off read ``inst:u_band_l1 and net4095`` at (144.396,
107.744) and (144.396, 107.868) um. In the partition's frame that is x
39.85 um, y 19.14 to 19.26 um, where the top's ``net4095`` runs upright on
M5 from the pin edge to y 19.44 um, through a gap of the base abstract. The
partition's real metal stays clear of it. At that height the base has
M5 wires at x 39.516 um (``_26901_``) and 40.86 um (``net1684``), and the
ECO added ``eco_09233_`` at x 40.092 um, from y 19.116 um up. The abstract
writer grows each layer's shapes by ten pitches (0.48 um on M5), merges
them and shrinks them back, so shapes less than 0.96 um apart join. The gap
around the top wire was 1.32 um wide in the base and 0.55 um in the eco
revision, and the eco abstract drew a blockage from x 37.296 to 41.112 um
over the wire.

Fix
---

The top stays frozen, its wires too, so the partition's ECO keeps out of
those places:

- ``flow/isfahan_bb/over_band.tcl`` writes every shape of the base top's
  routed nets over the four partitions, on M2 to M5 and the cuts between,
  in the partition's frame (3,335 shapes above the pin strip).
- ``scripts/band_keepout.py`` grows them by twice the writer's growth and
  a pitch, takes off the base abstract's blockages and pins grown by two
  pitches, in which every partition wire lies, and writes the rest as
  blockages (1,193 on M2 to M5, and the 423 top cuts as drawn).
- The ECO stage routes with those blockages and takes them off before it
  saves, so that the abstract does not carry them.

A point of a top wire stays free in a merged abstract as long as a square
of twice the growth around it holds no partition shape. The base abstract
left such a square, and new wires can now lie only inside the base
abstract's shapes or farther away than that square reaches.

A first fix routed ``net4095`` again at the top against the eco abstract,
with no cell changed. A partial sign-off (``--only routing,frozen``) of that
layout passed both groups, but it changed the frozen top's wires and its
SPEF between the revisions, so it was replaced by the fix above before any
whole run.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Run record 023
     - With the blockages
   * - Cells added, removed, moved
     - 29, 5, 0
     - 29, 5, 0
   * - Nets rerouted
     - 52
     - 52
   * - Router violations after the change
     - 0
     - 0
   * - Setup, hold at SS (flow, ps)
     - +33.5, +11.1
     - +33.5, +12.2
   * - Hold at FF (flow, ps)
     - +6.9
     - +6.9

Runs
----

Each run was whole and with ``--record``, on the layouts that ``make
isfahan_bb-eco bb_band-eco-abstract THREADS=8`` built from commit
``2b12d8c``. The first top run came before the partition's, so ``levels``
found no run of the partition on its GDS and failed, and the partition's
power was left out of the top's power and drop (34.4 mW); its other 29
groups passed, ``routing`` among them. The partition was then judged, and
the top again.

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
     - 86.7%, 80%
   * - ``isfahan_bb``, eco
     - SIGNOFF PASS, 30 groups
     - +73.2, +4.4
     - 0.87%, 0.82%
     - 150.9 mW
     - 100%, 95%

Partition, eco::

    PASS  slack        36 of 36 items passed, 172 s
    PASS  frozen       6 of 6 items passed, 193 s
    PASS  routing      6 of 6 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1837 s
    PASS  ir           2 of 2 items passed, 1893 s
    SIGNOFF PASS bb_band-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top, eco, first run::

    PASS  frozen       4 of 4 items passed, 140 s
    PASS  routing      6 of 6 items passed, 5456 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail bb_band: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL isfahan_bb-eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Top, eco, second run::

    PASS  frozen       4 of 4 items passed, 109 s
    PASS  slack        36 of 36 items passed, 4344 s
    PASS  ir           2 of 2 items passed, 4692 s
    PASS  routing      6 of 6 items passed, 5788 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS isfahan_bb-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The eco top's layout is the base top's of run record 022; the picture is
the eco partition's routed layout.

.. image:: img/bb_band_eco_route_024.png

Not checked here
----------------

- The blockages' reach follows the abstract writer's stated growth of ten
  pitches (the larger of M2's two). No own check compares the eco abstract
  with the top's wires; sign-off's routing check at the eco top is the
  judge.
- The base partition's run was not repeated on this build, so ``make
  handoff-eco`` wrote every view of the eco revision but the ECO delta
  report, which compares the partition's base and eco reports.
- The ECO's own checks (equivalence, scan shift, four-state reset, cell
  limit) were not run again on this build. The blockages change only wires,
  and the ECO netlist that the equivalence check reads is byte for byte the
  one written without them.
- A release run with ``--release``.
- Survivor 31 still has no test, and the weaknesses listed in run record
  022 remain.
