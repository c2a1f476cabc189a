isfahan-bb
==========

isfahan-bb is the four-band interference-mitigating GNSS baseband of a survey
receiver chip, in ASAP7 at 1.023 GHz. Each band (L1/E1, L2, L5/E5a, E6) has
its own copy of the hardened partition `bb_band`, which blanks pulses,
whitens the samples against narrowband interference with an adaptive 12-tap
filter, keeps a 1,024-sample history and correlates it against 48 channels
in three time-shared lanes. The top level, `isfahan_bb`, holds the four
partitions, the sample FIFOs from the ADC clock, the code server that feeds
every channel its spreading code, the host link with its configuration
decoder and dump merger, and the 1 ms time base.

![Routed top level](runs/img/isfahan_bb_route_022.png)

The RTL of both levels was frozen at commit `1dd937d` and changed after
release 1.0 to mend five faults (run record 022); the partition's die is
145.58 x 97.20 um and the top's 512.78 x 256.40 um (see the specification,
RTL freeze). Later RTL changes need a reason from a report, a review or a
failing test.

Targets and results
-------------------

Setup at SS 0.63 V 100 C and hold at FF, with 5% derates and the SDC's
uncertainty. Routed figures are from the sign-off command's whole runs of
the base revision in run record 022, made by `make own-checks` with
`--record` on commit `8ec93c7`, unless marked "flow". Each names its run
record in `runs/` and the commit that reproduces it.

| Target | Limit | bb_band | isfahan_bb | Run, commit |
|---|---|---|---|---|
| Placed WNS within 5% of the period | no worse than -49 ps | 0 (+55.3 ps, flow) | 0 (+95.7 ps, flow) | 022; 8ec93c7 |
| Routed setup, `clk_core` 977.5 ps | slack >= 0 | +40.1 ps | +73.2 ps | 022; 8ec93c7 |
| Routed hold, every corner | >= 0 beyond 8 ps | +6.7 ps | +4.4 ps | 022; 8ec93c7 |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | 022; 8ec93c7 |
| Static IR drop | 1% / 2% | 0.95% (VDD), 0.82% (VSS) | 0.87% (VDD), 0.81% (VSS), with each partition's 29.1 mW | 022; 8ec93c7 |
| DRC beyond a stock block's, LVS | none, clean | none, clean (DRC on 36 of 150 windows) | none, clean (DRC on 271 of 1,352 windows; the pin edges in full in 011) | 011, 022; 8ec93c7 |
| Port buffers (sign-off) | every port | pass | pass | 022; 8ec93c7 |
| Cells (estimate, ceiling) | 24,000 / 13,000 (48,000 / 26,000) | 29,131 synthesized, 35,059 routed | 23,365 synthesized, 32,486 routed (over 26,000) | 022; 8ec93c7 |
| `LANES` | 3 to 6, nearest 24,000 cells | 3 | 3 | 001; 0b88d61 |
| Partition utilization, aspect | 52%, 1.5:1 | 54.4% placed, 1.50:1 | | 022; 8ec93c7 |
| Top aspect | 2:1 | | 2.00:1 (512.8 x 256.4 um) | 003; 213aa61 |
| Channels between partitions | at most 12 um | | 11.66 um | 022; 8ec93c7 |
| SLVT share (own check) | at most 35% | 6.8% routed | 2.6% routed | 022; 8ec93c7 |
| Coverage, lines and branches | 90% | 99.8%, 98.4% | 99.6%, 98.6% | 022; 8ec93c7 |
| Mutants caught (all, control) | 85%, 70% | 90%, 75%; 93.3%, 75% with the check of run record 025 | 100%, 95% | 022; 8ec93c7; 025; fcb76a7 |
| Sustained channels per lane | at least 16 | | 192 / (4 x 3) = 16 | 022; 8ec93c7 |
| Testbench runs, time together | at most 12, under 40 s | | 11 runs (12 in the eco revision); 25.5 s in the partition's run, 33.6 s in the top's | 022; 8ec93c7 |
| Flat timing at SS and FF (own check) | slack >= 0 | +40.1 ps setup at SS, +4.5 ps hold at FF, between registers of both levels timed flat | | 022; 8ec93c7 |
| Eco revision: cells added, moved | at most 150, 400 | 29, 0; SIGNOFF PASS | frozen, 0 changes; SIGNOFF PASS | 024; 2b12d8c |

What is closed and what is open
-------------------------------

Release 1.1 is commit `c9c24f4` (see the release note in
[doc/release.rst](doc/release.rst)). It mends the five faults found in
release 1.0 (commit `de3feeb`), each with a test that fails on the RTL of
1.0. `make signoff` with `--release` on a clean checkout of `c9c24f4` gave
SIGNOFF PASS in all four configurations, the base and `eco` revisions at
both levels, with the locked limits compared and every figure of
`runs/signoff.csv` unchanged; every own check passed and failed on its bad
input, and `make handoff` built the views of both revisions, the ECO delta
report included (run record 026). The layouts are those of run records 022
(base) and 024 (the eco partition), byte for byte.

The `eco` revision's ECO adds 29 cells and moves none, within the limits of
150 and 400, and its own checks (equivalence, scan shift, four-state reset,
cell limit) passed in the release run. The top is frozen around it, wires
too. The top routes over the partitions through the gaps of their abstract,
and the abstract writer merges shapes closer than twice its growth, so the
ECO stage routes with blockages around the top's wires where a new wire
would close such a gap (run record 024).

After 1.1, commit `fcb76a7` adds to `+test=refills` a check of loads that
ask again after a start's requests were dropped, which catches the
partition's mutant 31 (run record 025).

The top's wires were first mended by routing `net4095` again at the top
against the eco abstract. That metal change is no longer used; it runs at
commit `5d789e6`, and `flow/retired/isfahan_bb_eco_reroute.tcl` keeps its
script outside the build.

`signoff/pending` is empty; no check is waived.

What stays open without a pending row, since no limit misses:

- The top's own cells: 23,365 synthesized and 32,486 routed against the
  requirements' estimate of 13,000 and ceiling of 26,000; the specification
  explains the growth, most of it storage, and since 1.0 the decoder's run
  tags.
- Power and IR drop rest on typical-only SRAM views and the macros' stated
  power, and are estimates; so are paths through the SRAMs at SS and FF.
- The DRC deck samples windows: 36 of the partition's 150, 271 of the top's
  1,352. The partitions' pin edges were checked in full (run record 011).
- The partition's draw leaves 2 of 30 mutants and 5 of 20 control mutants
  uncaught (the `mutants` group of `make check` on commit `fcb76a7`, run
  record 025), and the top's draw 1 control mutant. Run records 006, 009 and 014 say,
  for the kinds seen before, what each changes and why the testbench does
  not see it; run record 022 lists the draw's survivors in the new logic.
  Survivor 102 (103 in the eco draw), a band register read taken as a
  channel command, cannot be seen at the top, which sends one read at a
  time; the partition's window check now catches it at bb_band's ports
  (run record 023), but the sign-off command runs mutants only against the
  top-level bench, so it still counts as a survivor there. Mutant 31,
  which holds a lane's odd request back a cycle, is now caught by
  `+test=refills`, which ends with loads that ask for both halves again
  (run record 025).
- The testbench's runs: 11 in the base revision and 12 in the eco one, the
  most the sign-off command allows. Together they took 45 to 63 s in the
  release runs (run record 026, on shared cores), against the 40 s asked
  for.
- The same-generation restart test times its restarts from a latency of 43
  cycles measured once, and no test makes the window flag a sample whose
  tail copy was not held (run record 022).
- The check of repeated loads in `+test=refills` catches mutant 31 only
  while some lane 1 start loses its late request, which depends on timing
  that the ports do not show, and the request-read probes before it keep a
  margin of about one cycle (run record 025).

Closed since run record 008: the partition's gate-level runs, the top's DRC
(the partition's cuts along its pin edge are in its abstract), its LVS and
`levels`, the global-route overflow at the top (0 before detailed routing),
the correlation of the top's hold with sign-off (the flow extracts the top
as sign-off does, with a margin of 4 ps), the port buffer on
`host_in_valid`, and the top's IR drop (run record 019).

The `eco` revision (Revisions in the specification) is built as patches in
`eco/` and a scripted ECO on the routed partition (run records 014 and 015).
`make signoff` runs it after the base, and `make handoff` writes the
hand-off views of both revisions.

The project's own checks cover what the sign-off command leaves out: the
floorplan checks (utilization, keep-out empty on every layer, channels, pin
sides and order), the SLVT share, scan shift through the partition's 8
chains and the top's 37, the four-state reset check, and flat timing with the
clock arrival at the registers on both sides of each partition edge, and
that both top configurations hold the bump map of `scripts/bump_sources.py`.
Each is shown failing on a bad input from `tests/cases/` or a scratch copy.

Required tools
--------------

- `signoff`, the installed sign-off command. It is the project's sign-off,
  configured in `signoff/` for each level; only SIGNOFF PASS counts.
- The synthesis, layout, simulation and equivalence tools, and their versions,
  are in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures
  and runs the floorplan and cell checks, OpenSTA the flat timing, and KLayout
  merges the GDS. The ASAP7 platform is taken from
  `$FLOW_HOME/platforms/asap7`.

Use
---

The test command is `make check`. It runs the sign-off command's lock,
design, bench, coverage and mutants groups at both levels, takes the
partition through placement with the flow's own stops (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an
unconnected supply), checks the placed floorplan, Vt share and scan chains,
flushes the chains in simulation, proves the placed netlist equal to the RTL,
runs the four-state reset check on both levels' RTL and the partition's
code window check, shows each of those own checks failing on its bad input,
and runs the early sign-off on the placed partition and the top's
synthesized netlist. CI runs it through `.ci/run`.

`make signoff` is the sign-off of a clean checkout. It builds both levels to
GDS, runs the sign-off command on the partition and then on the top, and
runs the project's own checks of what the command does not measure, each
with its bad input. It then makes the ECO on the routed partition, judges
the `eco` revision's partition and top with their own configurations, runs
the ECO's own checks and writes the hand-off views of both revisions.

| Command | What it does |
|---|---|
| `make bb_band`, `make isfahan_bb` | one level from synthesis to placed timing and a picture; each stage is redone only when its inputs change |
| `make bb_band-final`, `make isfahan_bb-final` | on through the clock tree, hold repair, routing and GDS |
| `make bb_band-abstract` | the partition's LEF and its timing views, one corner a session |
| `make signoff` | both levels to GDS, both sign-off runs and every own check, then the same for the `eco` revision and the hand-off views |
| `make bb_band-eco`, `make isfahan_bb-eco` | the ECO on the routed partition, its views and GDS, and the frozen top around it |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode of both levels and revisions, and the ECO's delta report |
| `make bb_band-check`, `make isfahan_bb-check` | floorplan and scan targets of the placed level |
| `make floorplan-checks` | the partition's floorplan targets, and the top's on its routed layout (keep-out empty on every layer, channels, pin sides and order) |
| `make check-cells-LEVEL` | SLVT share and utilization of a routed level |
| `make LEVEL-scan-shift` | every scan chain of a level traced and flushed in simulation |
| `make LEVEL-reset-x` | four-state simulation of a level's RTL: no control output unknown after reset |
| `make bb_band-window` | simulation of the partition's RTL from its ports: every refill of a half that the code window does not expect is counted in `REFILLS_DROPPED`, and two reads sent back to back while the dump link is held both answer |
| `make test-bb-band-window` | the window check on a lane that takes a repeated refill as a duplicate whatever its half, and on a command unit that passes a read to the sequencer as a channel command, where it must fail |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat at SS and FF, and the clock at the registers of paths across a partition's edge |
| `make test-...` | each own check on its bad input from `tests/cases/`, where it must fail |
| `make bb_band-equiv` | equivalence of the placed partition with the RTL |
| `scripts/run_bench.sh` | the testbench in Verilator, run by run, with times |

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, signal processing, review table |
| `rtl/` | RTL: `band/`, `top/`, `common/` wrappers, `macros/` simulation models |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per stage and per level; `retired/` holds a metal change that the layout no longer uses |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `eco/` | the `eco` revision's patches to the RTL, the reference model and the testbench |
| `runs/` | run table and records with pictures |
| `tools/` | tool settings, synthesis script and tool notes |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
