Runs
====

Each row is one run that decided something. Slack is the worst setup slack
at SS 0.63 V 100 C with 5% derates and 3% setup uncertainty (a positive
figure means WNS is 0). Hold is with ideal clocks until a clock tree exists.
Overflow and DRC count are those of global and detailed routing. Area is
the die. Commit is the one whose files reproduce the run; runs marked
"working tree" were made on files that were changed before they landed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup slack (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - :doc:`001-lanes`
     - bb_band
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,048 / 6,365 of cells and macros
     - 0b88d61
   * - :doc:`002-band-placement`, 4 lanes, no setup repair
     - bb_band
     - placement
     - -61.4
     - -113
     - 
     - not routed
     - not routed
     - 15,427
     - working tree
   * - :doc:`002-band-placement`, 4 lanes
     - bb_band
     - placement
     - +44.0
     - 0
     - +11.9
     - not routed
     - not routed
     - 15,427
     - working tree
   * - :doc:`002-band-placement`, 3 lanes
     - bb_band
     - placement
     - +59.2
     - 0
     - +15.4
     - not routed
     - not routed
     - 13,914
     - 213aa61
   * - :doc:`003-top-placement`, no repair
     - isfahan_bb
     - placement
     - -717.6
     - -13,588
     - 
     - not routed
     - not routed
     - 131,476
     - working tree
   * - :doc:`003-top-placement`, one repair round
     - isfahan_bb
     - placement
     - -68.7
     - 
     - 
     - not routed
     - not routed
     - 131,476
     - working tree
   * - :doc:`003-top-placement`
     - isfahan_bb
     - placement
     - +103.0
     - 0
     - +0.5
     - not routed
     - not routed
     - 131,476
     - 213aa61
   * - :doc:`005-routing`
     - bb_band
     - GDS
     - +27.6
     - 0
     - +8.3 (FF, extracted)
     - 0
     - 0
     - 13,920
     - working tree
   * - :doc:`005-routing`
     - isfahan_bb
     - GDS
     - +102.0
     - 0
     - +2.9 (FF, extracted)
     - 0 (14 at global route)
     - 6
     - 131,476
     - working tree
   * - :doc:`007-first-full-pass`, trial with the pin strip blockages at full width
     - bb_band
     - GDS
     - +28.4
     - 0
     - +7.8 (worst of SS, TT, FF)
     - 0
     - 356, then 78 at half the clearance
     - 13,920
     - working tree
   * - :doc:`007-first-full-pass`, trial, hold margin 4 ps, test-port trees
     - isfahan_bb
     - GDS
     - +135.9
     - 0
     - +4.6 (FF; sign-off -3.5 at FF)
     - 40 at global route
     - 0
     - 131,476
     - working tree
   * - :doc:`007-first-full-pass`
     - bb_band
     - GDS
     - +30.5
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 13,920
     - d57e109
   * - :doc:`007-first-full-pass`
     - isfahan_bb
     - GDS
     - +73.4
     - 0
     - +9.4 (FF)
     - 55 at global route, 0 after
     - 0
     - 131,476
     - d57e109
   * - :doc:`008-signoff`, whole sign-off run
     - bb_band
     - sign-off, FAIL (gatesim)
     - +36.9
     - 0
     - +7.2
     - 0
     - 0 (deck: 258 rules, none failed)
     - 13,920
     - d57e109
   * - :doc:`008-signoff`, whole sign-off run
     - isfahan_bb
     - sign-off, FAIL (ir, drc, lvs, levels)
     - +85.5
     - 0
     - +9.7
     - 0
     - 59 of 61 deck items failed on the misplaced partitions
     - 131,478
     - f7a02bf
   * - :doc:`012-congestion`, trial with scan strips of 32 um
     - isfahan_bb
     - global route
     - +106.5
     - 0
     - -0.8
     - 3 at global route
     - not routed
     - 131,476
     - working tree
   * - :doc:`016-hold-margin`, hold margin 3 ps on sign-off's extraction
     - isfahan_bb
     - GDS
     - +118.0
     - 0
     - +3.9 (FF; sign-off +3.9 at FF)
     - 2 at global route, 0 after
     - 0
     - 131,476
     - working tree
   * - :doc:`016-hold-margin`, hold margin 4 ps, scan strips of 16 um
     - isfahan_bb
     - GDS
     - +35.3
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 131,476
     - ded4ff2
   * - :doc:`010-ir`, supply grid and bump map
     - isfahan_bb
     - GDS (flow); sign-off ``ir``: VDD 1.09%, VSS 1.22%
     - +58.6 (flow)
     - 0
     - +8.0 (FF, flow)
     - 2 at global route, 0 after
     - 0 (flow)
     - 131,478
     - da4aded

   * - :doc:`017-signoff`, clean checkout, whole run
     - bb_band
     - GDS, SIGNOFF PASS
     - +36.9
     - 0
     - +7.2
     - 0
     - 0
     - 13,920
     - 351624e
   * - :doc:`017-signoff`, clean checkout, whole run
     - isfahan_bb
     - GDS, SIGNOFF FAIL (ir, electrical)
     - +78.8
     - 0
     - +4.8
     - 0
     - 0
     - 131,478
     - 351624e
   * - :doc:`017-signoff`, inputs buffered again after repair
     - isfahan_bb
     - GDS (flow); sign-off ``electrical`` passed
     - +77.2 (flow)
     - 0
     - +4.8 (FF, flow)
     - 0
     - 0
     - 131,478
     - c444bd2
   * - :doc:`015-eco-layout`, the ECO on the routed partition
     - bb_band (eco)
     - GDS
     - +30.5 (flow), +36.9 (sign-off)
     - 0
     - +7.9 (FF, flow), +7.2 (sign-off)
     - incremental
     - 0
     - 13,920
     - working tree
   * - :doc:`019-ir`, grid rebuilt for the partitions' current, whole run
     - isfahan_bb
     - GDS, SIGNOFF FAIL (levels: the partition's GDS time stamps)
     - +47.7
     - 0
     - +4.7
     - 0
     - 0
     - 131,478
     - ecf622f
   * - :doc:`019-ir`, eco top, whole run
     - isfahan_bb (eco)
     - GDS, SIGNOFF PASS; ``ir`` VDD 0.84%, VSS 0.80%
     - +47.7
     - 0
     - +4.7
     - 0
     - 0
     - 131,478
     - ecf622f
   * - :doc:`020-signoff`, clean checkout, whole run
     - bb_band
     - GDS, SIGNOFF PASS
     - +36.9
     - 0
     - +7.2
     - 0
     - 0
     - 13,920
     - a998407
   * - :doc:`020-signoff`, clean checkout, whole run
     - isfahan_bb
     - GDS, SIGNOFF PASS
     - +47.7
     - 0
     - +4.7
     - 0
     - 0
     - 131,478
     - a998407
   * - :doc:`020-signoff`, clean checkout, whole run
     - bb_band (eco)
     - GDS, SIGNOFF PASS; 29 cells added, 0 moved
     - +36.9
     - 0
     - +7.2
     - 0
     - 0
     - 13,920
     - a998407
   * - :doc:`020-signoff`, clean checkout, whole run
     - isfahan_bb (eco)
     - GDS, SIGNOFF PASS; frozen, 0 changes
     - +47.7
     - 0
     - +4.7
     - 0
     - 0
     - 131,478
     - a998407
   * - :doc:`021-release`, clean checkout, release runs
     - bb_band
     - GDS, SIGNOFF PASS, release
     - +36.9
     - 0
     - +7.2
     - 0
     - 0
     - 13,920
     - de3feeb
   * - :doc:`021-release`, clean checkout, release runs
     - isfahan_bb
     - GDS, SIGNOFF PASS, release
     - +47.7
     - 0
     - +4.7
     - 0
     - 0
     - 131,478
     - de3feeb
   * - :doc:`021-release`, clean checkout, release runs
     - bb_band (eco)
     - GDS, SIGNOFF PASS, release; 29 cells added, 0 moved
     - +36.9
     - 0
     - +7.2
     - 0
     - 0
     - 13,920
     - de3feeb
   * - :doc:`021-release`, clean checkout, release runs
     - isfahan_bb (eco)
     - GDS, SIGNOFF PASS, release; frozen, 0 changes
     - +47.7
     - 0
     - +4.7
     - 0
     - 0
     - 131,478
     - de3feeb
   * - :doc:`022-faults`, first partition run
     - bb_band
     - GDS, SIGNOFF FAIL (own die goal of the old outline)
     - +40.1
     - 0
     - +6.7
     - 0
     - 0
     - 14,151
     - d7ace92
   * - :doc:`022-faults`
     - bb_band
     - GDS, SIGNOFF PASS
     - +40.1
     - 0
     - +6.7
     - 0
     - 0
     - 14,151
     - 8ec93c7
   * - :doc:`022-faults`
     - isfahan_bb
     - GDS, SIGNOFF PASS
     - +73.2
     - 0
     - +4.4
     - 0
     - 0
     - 131,478
     - 8ec93c7
   * - :doc:`022-faults`, flow
     - bb_band (eco)
     - GDS; 29 cells added, 0 moved
     - met
     - 0
     - +6.9
     - 0
     - 0
     - 14,151
     - 8ec93c7
   * - :doc:`023-eco-signoff`
     - bb_band (eco)
     - GDS, SIGNOFF PASS; 29 cells added, 0 moved
     - +40.1
     - 0
     - +6.7
     - 0
     - 0
     - 14,151
     - 753c8a4
   * - :doc:`023-eco-signoff`
     - isfahan_bb (eco)
     - GDS, SIGNOFF FAIL (2 M5 shorts over u_band_l1); frozen, 0 changes
     - +73.2
     - 0
     - +4.4
     - 0
     - 0
     - 131,478
     - 753c8a4
   * - :doc:`024-eco-abstract`
     - bb_band (eco)
     - GDS, SIGNOFF PASS; 29 cells added, 0 moved, around the top's wires
     - +40.1
     - 0
     - +6.7
     - 0
     - 0
     - 14,151
     - 2b12d8c
   * - :doc:`024-eco-abstract`
     - isfahan_bb (eco)
     - GDS, SIGNOFF PASS; frozen, 0 changes
     - +73.2
     - 0
     - +4.4
     - 0
     - 0
     - 131,478
     - 2b12d8c
   * - :doc:`026-release`, clean checkout, release runs
     - bb_band
     - GDS, SIGNOFF PASS, release
     - +40.1
     - 0
     - +6.7
     - 0
     - 0
     - 14,151
     - c9c24f4
   * - :doc:`026-release`, clean checkout, release runs
     - isfahan_bb
     - GDS, SIGNOFF PASS, release
     - +73.2
     - 0
     - +4.4
     - 0
     - 0
     - 131,478
     - c9c24f4
   * - :doc:`026-release`, clean checkout, release runs
     - bb_band (eco)
     - GDS, SIGNOFF PASS, release; 29 cells added, 0 moved
     - +40.1
     - 0
     - +6.7
     - 0
     - 0
     - 14,151
     - c9c24f4
   * - :doc:`026-release`, clean checkout, release runs
     - isfahan_bb (eco)
     - GDS, SIGNOFF PASS, release; frozen, 0 changes
     - +73.2
     - 0
     - +4.4
     - 0
     - 0
     - 131,478
     - c9c24f4

Records without layout figures: :doc:`004-bench` (the testbench against the
RTL, and the faults it found), :doc:`006-mutants` (mutant runs at both
levels), :doc:`009-bench` (the testbench's run time and the checks of review
cases R13 and R14), :doc:`013-sizes` (cells by unit and the top's growth in
layout), :doc:`014-eco-function` (the eco revision's patches and
testbench), :doc:`011-drc` (the top's via spacing at the partitions' pin
edges), :doc:`018-eco-signoff` (the eco partition's whole run, SIGNOFF
PASS) and :doc:`025-request-order` (the refills run's check of repeated
loads, which catches mutant 31).
