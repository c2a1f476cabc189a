Functional ECO on the routed partition
======================================

The ``eco`` revision's change to the whitening filter's update enable (see
the specification, Revisions) was made by the ECO stage on the routed
``base`` partition, ``build/bb_band/11_final.odb`` as the committed flow
rebuilt it. The stage read the patched netlist of ``make eco-synth`` and
wrote the revision's routed database. The base's own final and view steps
then filled it and wrote its netlist, abstract and timing views. The top was
not laid out again. Its GDS was merged with the new partition, and its
timing was read with the new views. The base partition and the top were
those built from commit ``e8b9174``. The ECO's files are those of the working
tree on that commit. The ECO's steps ran again on commit ``a20f3c7``, whose
final step extracts through ``extract_routed``, and gave the same routed
database, final DEF and netlists byte for byte. Every make run used
``THREADS=8``.

Change
------

The patched netlist has 26,756 instances against the base's 26,720. Its
registers pair with the layout's by name, and four are new, the pause count
``u_frontend.u_whiten.pause_count[0..3]``. The stage copied the fan-in cones
of the tap macro's write enable (``wen_in``) and of the four new data pins
from the patched netlist, 24 gates fed by 10 nets of registers and ports
that the layout already has. The old enable logic was then unread and was
swept, one gate and the four hold buffers that the base had put on that
path. The new flops were placed as scan flops (``SDFHx1``) at the mean of
the pins they join, and every new cell was legalized with all other cells
locked::

    new registers: u_frontend.u_whiten.pause_count[0]$_DFFE_PP_, ... [3]$_DFFE_PP_
    cone: 24 cells, 10 inputs
    swept: 5 cells
    u_frontend.u_whiten.pause_count[0]$_DFFE_PP_ on clock net clknet_leaf_29_clk_core,
      driven by clkbuf_leaf_29_clk_core (BUFx12_ASAP7_75t_L)
    scan: the new registers follow u_frontend.u_whiten.slot_q\[7\]$_DFFE_PP_ on chain 1
    scan: chain 1 has 896 registers, last g_lane\[0\].u_lane.pending_next_half\[3\]$_DFF_P_

The four flops joined the leaf that clocks most of the registers feeding
the count, ``update_active`` of the update stage among them, so that no
clock buffer was added. They were linked into chain 1 behind the
nearest chain register, which lengthened that chain from 892 to 896. The
other seven chains are as stitched.

After the first detailed route the write enable read -11.9 ps of hold,
because the swept hold buffers had delayed it. One ``HB2xp67`` was put in
front of the pin, which brought it to +19.0 ps after the second route. Every
other end that the change feeds met hold by 6 ps or more on the first route.

Disturbance
-----------

The stage compares every cell but the fillers with the base, and stops with
an error above 150 cells added or 400 moved, once after legalization and
again after routing. ``build/eco/bb_band/reports/eco_changes.rpt``::

    cells added 29, removed 5, resized 0, moved 0; nets rerouted 51 (38 taken up by the change)
    outline, rows and pins unchanged

The 29 cells are the 24 cone gates, the 4 flops and the delay cell. The
stage took up the wires of 38 nets and routed them again: the nets of the
cones and of the inputs they read, the nets that lost a load to the sweep,
the clock leaf, the scan links and the scan enable, and the write enable's
net around the delay cell. 51 nets differ from the base in their wires, the
new and the removed nets included.

Timing and routing
------------------

Flow figures of the final steps, on the router's extracted wires, three
corners in one session. Hold slack includes the SDC's 8 ps of uncertainty,
and the partition keeps 6 ps beyond it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``eco``
   * - setup slack SS / TT / FF (ps)
     - +30.5 / +268.9 / +342.4
     - +30.5 / +268.8 / +342.3
   * - hold slack SS / TT / FF (ps)
     - +14.0 / +11.9 / +7.9
     - +14.1 / +12.0 / +7.9
   * - cells (without taps and fillers)
     - 32,486
     - 32,510
   * - cell area (um2)
     - 5,118.7
     - 5,121.8
   * - wire length (um)
     - 196,953
     - 197,154
   * - vias
     - 331,804
     - 332,172
   * - router violations
     - 0
     - 0

The worst setup path is the base's own, in the filter's product stage, and
the worst hold end is unchanged. The first detailed route of the change left
14 violations (12 on M2, 2 on M4) after its first iteration and none after
the second, and the router's check of the final database found none. The route did not stop on
an inaccessible pin (DRT-1231), so the stage's retry was not exercised.

At the top, the frozen layout was extracted by OpenROAD's extractor, as the
top's final step now extracts it, and timed once with the ``eco`` views and
once with the ``base`` views. Both read the same slack at every corner:
setup +119.8, +230.4 and +277.4 ps, hold +26.2, +13.8 and +7.3 ps at SS, TT
and FF. With the router's extraction both had read +115.8, +231.2 and
+278.8 ps, and +26.4, +14.3 and +8.0 ps.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the ECO netlist with the patched RTL (``make bb_band-eco-equiv``)
     - equivalent, exit 0, with ``scan_en`` held low
   * - scan shift (``make bb_band-eco-scan-shift``)
     - pass, 8 chains, 7,137 registers, chain 1 of 896
   * - ``make test-bb_band-eco``, stage limited to 20 added cells
     - stopped before routing: "the change adds 28 cells and moves 0, over 20 and 400"
   * - ``make test-bb_band-eco-scan-shift``, base stitch record
     - chain 1 alone failed (896 traced, 892 stitched)
   * - sign-off, ``--only layout,timing,equiv,frozen,goals``
     - 16 checks passed, and ``routing`` passed in a run of its own (below)

Sign-off
--------

``signoff run signoff/bb_band_eco.toml --only layout,timing,equiv,frozen,goals
--out build/signoff/eco-layout`` was run on the filled database and its GDS,
with the patched netlist as ``files.synth`` and the base's final DEF as the
start of ``[frozen]``. It ended ``SIGNOFF FAIL`` on ``routing`` alone::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 4 changes
    ERROR routing      5 of 6 items passed
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 40 STEP 2428 ;
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
          cells_added: 29 (at most 150)
          cells_moved: 0 (at most 400)

The four changes that ``frozen.except`` allows on the clock tree are the new
flops on the leaf. Sign-off counts the same 29 cells added, 5 removed, none
moved and 51 nets rerouted as the stage. Against the ``base`` figures in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``base``
     - ``eco``
   * - setup slack, func SS (ps)
     - +36.9
     - +36.9
   * - hold slack, FF (ps)
     - +7.2
     - +7.2
   * - power at TT on the workload (mW)
     - 28.27
     - 28.47
   * - wire length (um)
     - 196,953
     - 197,154

Hold at SS and TT was +13.5 and +12.5 ps. The worst hold path, in the
lanes, and the worst setup path are the base's own.

The rules item of ``routing`` could not run in that run, because the machine
ran out of memory and its checker was killed. ``--only routing`` was run
again with ``--out build/signoff/eco-routing``. The first of those runs timed
out after 30 minutes under the load of other runs, and the second passed::

    PASS  routing      6 of 6 items passed, 307 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

At its first tile size the checker marked 52 places in the west half, which
holds every new cell, and 9 in the east half, each equal in type, nets and
place to one in the ``base`` partition's own run. None of them showed again
at the second tile size, so sign-off counts 0 violations.

Not run or not checked
----------------------

Of the partition's sign-off, only the groups above were run. The function
groups (bench, coverage, mutants, gate-level simulation), the logic checks
other than ``equiv`` and ``frozen``, DRC and LVS of the ``eco`` GDS and the
record were not. The top's ``eco`` configuration was not run at all, so its
GDS was merged but not checked. The top's layout of commit ``a20f3c7``, with
its new scan walk and hold margin, was not yet built, so the ``eco`` top's GDS
and timing above are those of the earlier top and must be made again on it. The ``base`` figures of the comparison come
from ``runs/signoff.csv``, because the ``base`` partition's new whole run had
not ended. The stage's stop on moved cells was not shown failing, since the
change moves none, and its retry after DRT-1231 was not exercised. The
hand-off views of the ``eco`` revision were not written.
