Function of the eco revision
============================

The ``eco`` revision suppresses the whitening filter's tap updates for every
blanked sample and the 12 samples after it (see Revisions in the
specification). Its RTL, reference model and testbench changes are the
patches in ``eco/``, which ``make eco-sources`` applies to a copy of ``rtl/``,
``model/`` and ``tb/`` in ``build/eco/src``. All figures here are from the
working tree on top of commit e8b9174. The sign-off run, the reset check and
the base bench used the testbench as it now stands. The own Verilator builds
of the patched bench and of the eco run on the ``base`` RTL were made from an
earlier state of the base testbench, whose later changes are in other runs.

Pause logic
-----------

The RTL adds a 4-bit ``pause_count`` to the update stage of ``bb_whiten`` and
takes the tap macro's write enable low while the sample's blank flag
(``update_blank``, already there for ``BLANKED_COUNT``) is set or the count is
not zero. The count is loaded at the end of the sample's last write cycle, so
all 12 writes of a sample see one decision. The model gets the same rule
behind ``PAUSE_ON_BLANK``, and counts suppressed updates for the bench's
messages.

In the routed ``base`` partition (``build/bb_band/11_final.odb`` and
``final.v``) the update stage's registers are clocked from plain leaf buffers
of the ``clk_core`` tree, not from an integrated clock gate::

    update_blank  SDFHx1 clock clknet_leaf_40_clk_core from clkbuf_leaf_40_clk_core BUFx8,  35 pins
    update_active SDFHx1 clock clknet_leaf_29_clk_core from clkbuf_leaf_29_clk_core BUFx12, 39 pins
    apply_valid   SDFHx1 clock clknet_leaf_29_clk_core from clkbuf_leaf_29_clk_core BUFx12, 39 pins
    update_adapt  SDFHx1 clock clknet_leaf_30_clk_core from clkbuf_leaf_30_clk_core BUFx8,  34 pins

The filter's clock gates drive only its data words (``update_regressor``, for
example, is clocked by ``u_update_regressor_gate``). The specification now
states this, and the count's flops join one of these leaf nets.

Directed run
------------

``+test=eco`` starts half the channels of every band and places single-sample
pulses by generator index: every 40 samples on band 0, pairs 1, 2, 5, 11, 12,
13 and 14 samples apart on band 1, pulses stretched by ``BLANK_HOLD`` = 2 on
band 2 and random gaps on band 3. Bands 0 and 2 take a pulse three samples
before the stream stops, so that a window is open (9 and 11 samples left)
when the core reset comes. After the reset the first sample of bands 1 to 3
is a pulse, band 3 has another on that window's last sample, and the traffic
plan runs again. Every dump is checked against the model through the ports.

Results
-------

The sign-off command's function groups on the ``eco`` revision
(``signoff run signoff/bb_band_eco.toml --only design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed, 58 s
    PASS  bench        14 of 14 items passed, 1501 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1533 s
    PASS  mutants      2 of 2 items passed, 3811 s
            note: survivor 108 (control): bb_lane.v:507: bit 0 of a constant inverted in 'if (load_acc_low) begin'
    SIGNOFF PARTIAL bb_band-eco (not signed off): 4 passed

Coverage is 99.79% of lines (949 of 951) and 98.31% of branches (465 of
473). No line or branch of the pause logic is among those missed. Mutants
are 30 of 30 caught over all modules and 19 of 20 in control logic. Two of
the draw fall in the new logic and both are caught: 95 (``update_last`` never
rises, so the count never moves, caught by ``codes``) and 105
(``update_paused`` stuck at 1, no tap is ever written, the run hangs). The
survivor 108 is in a lane's accumulator load, outside the change.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL
     - Result
   * - bench, ten base runs (Verilator, own build)
     - ``base``
     - all pass, 109.7 s together on the loaded machine
   * - bench, ten base runs and ``eco`` (Verilator, own build)
     - ``eco``
     - all pass, 132.0 s together, ``eco`` 2.7 s with 260 dumps checked
   * - ``+test=eco`` (Verilator)
     - ``base``
     - fails, 215 errors, the first a dump of band 2 ending at sample 207
   * - ``+test=eco`` (simulator, ``make test-eco-bench``)
     - ``base``
     - fails, 230 errors
   * - four-state reset check (``make bb_band-eco-reset-x``)
     - ``eco``
     - passes, 3,000 cycles, 20 reads, 0 faults
   * - synthesis (``make eco-synth``)
     - ``eco``
     - 26,752 cells and 4 macros, 36 more than ``base``

In the simulator the eco run on the ``base`` RTL fails in its first dumps::

    BENCH FAIL 5792000: dump band 1 channel 2 generation 0 end 198: expected end 198 E -106,-58 P -122,-78 L -84,-24 sat 0, received end 198 E -115,-65 P -125,-83 L -87,-29 sat 0
    BENCH FAIL: 230 errors

Synthesis of the patched partition, with the settings of the base, against
the base's netlist (``build/bb_band/1_synth.v``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells with macros
     - Registers
     - Estimated setup slack (ps)
   * - ``base``
     - 26,720
     - 7,133
     - 4
   * - ``eco``
     - 26,756
     - 7,137
     - 2

The 4 new registers are the count's ``DFFHQNx1`` flops. The other 32 cells are spread over the whole netlist,
because synthesis maps the partition again from the start, so they are no
measure of what the ECO on the routed database adds.

Mutants of the pause logic
--------------------------

The sign-off command draws its mutants over all modules, so few land in the
new logic. Eight were made by hand on a copy of the patched ``bb_whiten.v``
and run through ``+test=eco`` in the simulator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Errors
   * - window of 11 samples
     - 215
   * - window of 13 samples
     - 218
   * - blanked sample's own update not suppressed
     - 215
   * - a blank inside a window does not restart it
     - 145
   * - count without reset (four states)
     - 180
   * - count without reset, starting at 0 (two states)
     - 30, all on band 0 after the core reset
   * - count moved on every write cycle
     - 229
   * - count never moved down
     - 228
   * - write enable not gated
     - 230

Every one fails the run. Started from zero, the count without its reset is
caught only after the core reset that lands inside a window, which is why the
run has one.

Checks of the build
-------------------

``make test-eco-sources`` applies ``tests/cases/eco_stale.patch``, the
whitening patch with one changed context line, which ``patch`` takes with its
default fuzz. The copy, which applies patches without fuzz, stops::

    Hunk #1 FAILED at 126.
    the eco copy stopped at the stale patch, as it must

``eco/design_file.py`` given a prefix with no copy behind it stops with
``missing in the patched copy`` and writes no design file.

Not checked
-----------

The top's sign-off configuration for the revision was run with its design
group alone, which passes (14 of 14 items). Its bench, coverage and mutants
groups were not run, and neither were the partition's gate-level runs. The
equivalence of the ECO netlist and the layout of the ECO are not part of this
record. The bench on the ``eco`` revision takes 11 runs and 52 s in the
sign-off command's build, over the 40 s aimed at, as the base's ten runs
already are. The survivor 108 outside the change got no new test here.
