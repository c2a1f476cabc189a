Static IR drop at the top
=========================

The top's whole sign-off run of run record 008 failed ``ir`` on both rails.
The supply grid and the bump map were changed (commit ``da4aded``), the top
was built again from synthesis to GDS with ``make isfahan_bb-final
THREADS=8`` on the partition's routed outputs of ``main``, and the drop was
judged by ``signoff run signoff/isfahan_bb.toml --only ir``. The layout of
``main`` (commit ``e8b9174``) was built and judged the same way, as the
reference. The machine was heavily loaded during these runs, and one drop
analysis of a rail took about 35 minutes.

Before
------

::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.5034 % (at most 2), 24.5 mV at u_code_server.code_bank[1].u_code_store.u_macro (8.36, 181.872)
          fail drop/VSS: 2.6413 % (at most 2), 18.5 mV at u_merger.u_buffer.u_macro (504.296, 197.04)

The rebuilt reference read the same VDD figure (``Worstcase IR drop:
2.45e-02 V``, ``Percentage drop : 3.50 %``, 33.1 mW in all). Its VSS
analysis was stopped unfinished to free the machine, so the VSS figure above
is the one of run record 008.

Diagnosis
---------

Both worst points lie at the middle of an SRAM against the die's edge. Each
SRAM draws 2.88 mW on the workload (``power/instances.tsv``), about 4.1 mA,
and the five SRAMs of the west wing together 20.6 mA. Three parts of the old
grid added up on the way from the bumps to these SRAMs:

* The bump columns started 12 um from the west edge (VSS) and ended 26 um
  from the east edge (VDD), so the west SRAMs were 29 um from the nearest VDD
  column and the dump buffer 42 um from the nearest VSS column. That current
  ran sideways on M8 straps of 1.6 um, one a rail every 25 um, at about
  0.25 ohm/um.
* Each bump was a single 1.6 um source on its M9 strap, so the whole bump's
  current crowded into one point of a strap of 0.4 ohm a square.
* Over an SRAM the M4 supply pins met the grid only through two core M5
  straps of 0.12 um a rail, each joined to M6 by vias of two cuts at
  11.8 ohm a cut.

Fix
---

The bump map is symmetric about the die: 20 columns 26 um apart (52 um for
each rail), the outer VSS column 9.4 um from the west edge and the outer VDD
column 9.4 um from the east edge, in five rows 50 um apart about the middle of
the die's height. Every wing SRAM now has a bump of each rail within about 27
um of its middle. The two bumps whose pads would cover the PLL keep-out are
left out. Each bump is given to the analysis as its 16 um pad on the strap,
five points from one edge of the pad to the other, written by
``scripts/bump_sources.py``. The map stands in the integration guide, section
Supply.

M8, which carries no signal, has its straps at 12.5 um for each rail. Over
each SRAM the macro grid has its own M5 straps of 0.216 um every 2.88 um,
joined to the SRAM's M4 pins and to the core's M6 straps, in place of the
core's 0.12 um straps. This grid ends 1 um into the 2 um halo: with the full
halo, the rails of the first rows beside two SRAMs lost their vias up, as
the floorplan step warned.

.. image:: img/isfahan_bb_west_grid.png

The picture shows the supply straps from M5 up over the west wing (x 0 to 70
um, y 120 to 240 um) in the routed layout of this run, drawn by
``flow/image.tcl`` with ``IMAGE_AREA="0 120 70 240"`` and
``IMAGE_RESOLUTION=0.05`` and shrunk to 700 pixels by
``scripts/small_png.py``. M9 is green, M8 purple, M7 pink, M6 blue and the
SRAMs' M5 straps red. The two code memories on the left stand against the west
edge.

Figures
-------

The analyses of the new grid read, for VDD and then VSS::

    Total power      : 3.30e-02 W
    Worstcase IR drop: 7.66e-03 V
    Percentage drop  : 1.09 %

    Total power      : 3.30e-02 W
    Worstcase IR drop: 8.51e-03 V
    Percentage drop  : 1.22 %

The lowest VDD voltage, 0.692341 V, is still at the middle of
``u_code_server.code_bank[1].u_code_store.u_macro`` (8.36, 181.872 um), and
the average drop fell from 3.88 to 0.70 mV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``e8b9174``)
     - After (``da4aded``)
   * - drop on VDD (sign-off, at TT)
     - 3.50%, 24.5 mV at the west code memory
     - 1.09%, 7.66 mV at the same memory
   * - drop on VSS (sign-off, at TT)
     - 2.64%, 18.5 mV at the dump buffer
     - 1.22%, 8.51 mV at the dump buffer
   * - global route overflow (last pass)
     - 1 track
     - 2 tracks
   * - router violations
     - 0
     - 0
   * - setup slack at SS, TT, FF (flow, after routing)
     - +115.9, +231.2, +278.8 ps
     - +58.6, +211.9, +264.8 ps
   * - hold slack at SS, TT, FF (flow, after routing)
     - +26.4, +14.3, +8.0 ps
     - +27.3, +15.0, +8.0 ps
   * - cells (flow, routed)
     - 29,633
     - 29,673

The overflow of both builds lies in the spine (x 228 to 347 um, y 133 to
144 um), away from the changed straps, and detailed routing cleared it in
both. The worst setup path at SS moved to the code server
(``u_code_server.step_a[20]`` to ``u_code_server.f_a[5]``), whose launch
clock arrives 61 ps after its capture clock. The new M5 straps over the
SRAMs change the placer's routing estimate there, and the clock tree came out
differently. Setup is still met at every corner in the flow.

Not checked
-----------

The run's report (``build/signoff/ir-work``) read::

    FAIL  ir           2 of 3 items passed, 4818 s
            fail pending/*: nothing fails under the pending row isfahan_bb:ir: remove the row

Both drop items passed (1.0941% on VDD, 1.2161% on VSS at
``u_merger.u_buffer.u_macro``), and the row was removed from the pending
list. The group was not run again after that.

No whole sign-off run was made on the new grid. ``drc``, ``lvs``,
``routing`` and ``slack`` of the sign-off command were not run on it, and
the flow's own ``drt::check_drc`` on the final database found no violation.
A run of ``routing`` was started and stopped unfinished to free the machine
for the drop analysis. The partition was not changed, so its 0.95% stands.
The split of the gain between the bump map, the pad model and the straps
was not measured.
