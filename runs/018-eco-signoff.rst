Whole sign-off run of the eco partition
=======================================

``signoff run signoff/bb_band_eco.toml --record`` was run in the working
checkout at commit ``808d669`` on the ECO stage's partition (run record 015),
whose base partition is byte for byte that of run record 017. The patched
sources were made by ``make eco-sources`` and the layout by ``make
bb_band-eco bb_band-eco-abstract``, both with ``THREADS=8``.

Verdict ``SIGNOFF PASS`` in 36 minutes, 29 groups passed::

    PASS  frozen       6 of 6 items passed   ports, clock_tree, pins, pin_order, outline: 0 changes
    PASS  goals        6 of 6 items passed   cells_added 29 (at most 150), cells_moved 0 (at most 400)
    PASS  equiv        6 of 6 items passed   7137 of 7137 registers' next states proved equal
    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.0369 ns, u_frontend.u_whiten.regressor[4] to u_frontend.u_whiten.product_iq_low[28]
    PASS  gatesim      22 of 22 items passed   synth/test=eco passes from seed1, seed2, seed3, ones
    PASS  ir           2 of 2 items passed   drop/VDD: 0.95386 % (at most 1)
    PASS  coverage     3 of 3 items passed   lines 99.790 %, branches 98.309 %
    PASS  mutants      2 of 2 items passed   all 86.7 %, control 75 %
    SIGNOFF PASS bb_band-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence is with the patched RTL's synthesized netlist, which has 4
more registers than the base. Hold at FF is +7.2 ps and power 28.47 mW, as
in the base revision.

``make handoff-eco`` then wrote the eco revision's views and the ECO's delta
report from the two partition runs (``bb_band-base`` of run record 017 and
this one): 29 cells added, 5 removed, 0 resized, 0 moved and 51 nets
rerouted, with setup, hold and drop unchanged. With the ECO partition's
views the frozen top's flow timing at FF read hold +3.1 ps, one corner a
session.

Not checked
-----------

The top with the ECO partition (``signoff/isfahan_bb_eco.toml``) has had no
whole run, and the base top's own run still fails its static drop and port
buffer checks (run record 017), which the eco top shares. The mutant score
of all mutants is lower than the base's 90% on a different draw of 30; both
pass their bars.
