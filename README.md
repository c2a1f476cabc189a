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

![Routed top level](runs/img/isfahan_bb_route.png)

The RTL of both levels is frozen at commit `1dd937d`; the partition's die is
143.15 x 97.20 um and the top's 512.78 x 256.40 um (see the specification,
RTL freeze). Later RTL changes need a reason from a report, a review or a
failing test.

Targets and results
-------------------

Setup at SS 0.63 V 100 C and hold at FF, with 5% derates and the SDC's
uncertainty. Routed figures are from the sign-off command's whole runs of
run record 008 unless marked "flow", with extracted wires. Each names its
run record in `runs/` and the commit that reproduces it.

| Target | Limit | bb_band | isfahan_bb | Run, commit |
|---|---|---|---|---|
| Placed WNS within 5% of the period | no worse than -49 ps | 0 (+59.2 ps) | 0 (+103.0 ps) | 002, 003; 213aa61 |
| Routed setup, `clk_core` 977.5 ps | slack >= 0 | +36.9 ps | +85.5 ps | 008; d57e109, f7a02bf |
| Routed hold, every corner | >= 0 beyond 8 ps | +7.2 ps | +9.7 ps | 008; d57e109, f7a02bf |
| Router violations, overflow | 0, 0 | 0, 0 | 0 after detailed routing (55 tracks at global route) | 007; d57e109 |
| Static IR drop | 1% / 2% | 0.95% | 3.50% (VDD), over the limit | 008; d57e109, f7a02bf |
| Cells (estimate, ceiling) | 24,000 / 13,000 (48,000 / 26,000) | 26,716 synthesized, 32,486 routed | 20,498 synthesized, 31,423 routed (over 26,000) | 007; d57e109 |
| `LANES` | 3 to 6, nearest 24,000 cells | 3 | 3 | 001; 0b88d61 |
| Partition utilization, aspect | 52%, 1.5:1 | 52.9% placed, 1.47:1 | | 007; d57e109 |
| Top aspect | 2:1 | | 2.00:1 (512.8 x 256.4 um) | 003; 213aa61 |
| Channels between partitions | at most 12 um | | 11.8 um | 007; d57e109 |
| SLVT share (own check) | at most 35% | 5.2% routed | 3.0% routed | 007; d57e109 |
| Coverage, lines and branches | 90% | 99.8%, 98.1% | 99.6%, 98.3% | 008; d57e109, f7a02bf |
| Mutants caught (all, control) | 85%, 70% | 90%, 75% | 100%, 95% | 008; d57e109, f7a02bf |
| Sustained channels per lane | at least 16 | | 192 / (4 x 3) = 16 | 008; d57e109 |
| Testbench runs, time together | at most 12, under 40 s | | 10 runs, about 62 s (saturation alone 37 s) | 008; 9303334 |
| Flat timing at SS and FF (own check) | slack >= 0 | +36.9 ps setup, +7.2 ps hold (both inside a partition) | | 008; f7a02bf |

What is closed and what is open
-------------------------------

Both levels are built from the frozen RTL to routed databases and GDS, and
each has a whole sign-off report (run record 008). Nothing is signed off.
The partition passes 27 of its 28 judged groups, the top 25 of 29; flat
timing across the hierarchy passes at SS and FF, and so does every own check
on both levels. Open, each with its figure in `signoff/pending`:

- the partition's gate-level runs, which failed on a bench fault that was
  fixed after its whole run (a gatesim-only run then passed), and with it the
  top's `levels` check,
- the top's GDS of that run, which held the mirrored partitions one block
  height too low; the merge is fixed, LVS on the new GDS passes, and DRC on
  it leaves 8 V4 spacing markers at the north partitions' pin edge,
- static IR drop at the top, 3.50% on VDD against 2%, at the SRAMs on the
  die's west and east edges,
- global-route overflow north of the PLL keep-out (55 tracks), which
  detailed routing clears, the top's own cells (31,423 routed against the
  26,000 of twice the estimate), and the bench's 62 s against 40 s.

The project's own checks cover what the sign-off command leaves out: the
floorplan checks (utilization, keep-out empty on every layer, channels, pin
sides and order), the SLVT share, scan shift through the partition's 8
chains and the top's 37, the four-state reset check, and flat timing with the
clock arrival at the registers on both sides of each partition edge. Each is
shown failing on a bad input from `tests/cases/`.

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
runs the four-state reset check on both levels' RTL, shows each of those own
checks failing on its bad input, and runs the early sign-off on the placed
partition and the top's synthesized netlist. CI runs it through `.ci/run`.

`make signoff` is the sign-off of a clean checkout. It builds both levels to
GDS, runs the sign-off command on the partition and then on the top, and
runs the project's own checks of what the command does not measure, each
with its bad input.

| Command | What it does |
|---|---|
| `make bb_band`, `make isfahan_bb` | one level from synthesis to placed timing and a picture; each stage is redone only when its inputs change |
| `make bb_band-final`, `make isfahan_bb-final` | on through the clock tree, hold repair, routing and GDS |
| `make bb_band-abstract` | the partition's LEF and its timing views, one corner a session |
| `make signoff` | both levels to GDS, both sign-off runs, and every own check |
| `make bb_band-check`, `make isfahan_bb-check` | floorplan and scan targets of the placed level |
| `make floorplan-checks` | the partition's floorplan targets, and the top's on its routed layout (keep-out empty on every layer, channels, pin sides and order) |
| `make check-cells-LEVEL` | SLVT share and utilization of a routed level |
| `make LEVEL-scan-shift` | every scan chain of a level traced and flushed in simulation |
| `make LEVEL-reset-x` | four-state simulation of a level's RTL: no control output unknown after reset |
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
| `flow/` | layout scripts per stage and per level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and records with pictures |
| `tools/` | tool settings, synthesis script and tool notes |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
