Release notes
=============

1.1
---

Release 1.1 of spmm is the commit that adds this section, tagged v1.1. Its
release runs were made on commit cdb888f: one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` from a clean checkout, which built both revisions
from synthesis and ran ``signoff run --release`` and the project's own
scripts on each level (runs/release_1_1.rst). The commits after it change
the hand-off view script (a driver whose net has no load and no wire is set
aside), add scripts/gds_compare.py, put the cell_plan row back into
signoff/pending (no check of either level reads it as an item), and change
doc/, the README and runs/.

What changed from 1.0
  * The base revision carries 36 islands of spare cells (732 cells, 0.93% of
    the logic cells), placed by a stage after global placement
    (flow/hooks/spares.tcl, scripts/spare_plan.py, flow/spares.json) and
    checked by scripts/check_spares.py (doc/plan.rst, Spare cells).
  * The ECO revision is a metal-only change on the base: the patch is mapped
    onto 56 spares (51 gates, 5 flops) and 1 cell is retired with its inputs
    tied; no cell is added, moved, resized or removed, and signoff's frozen
    check keeps the base layers and the placement.
  * The function does not change: rtl/ is frozen at commit 7a219d8 and
    eco/rtl.patch is that of 1.0.

Revisions
  * spmm, the base revision: layout of runs/spares_first.rst, flow on
    commit 5594a82, built again from a clean checkout of cdb888f with the
    same databases.
  * spmm_eco, the ECO revision: the metal-only change of runs/eco_metal.rst
    on the base's final database, stage on commit 8c2b710, built again from
    the same clean checkout with the same databases.

Sign-off
  ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on commit cdb888f
  from a clean checkout, each level on its final database:

  .. code-block:: text

     SIGNOFF PASS spmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS spmm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Both compared their figures with runs/signoff.csv (record passed: 18 of 18
  and 19 of 19). Base: setup +23.2 ps, hold +2.5 ps, 97.3 mW on the
  workload. ECO: setup +23.2 ps, hold +2.6 ps, 97.3 mW, 0 instances
  disturbed, 380 nets rerouted, and signoff's frozen check found 0 changes
  in ports, pins, pin order, outline, clock tree, base layers and placement.
  The project's own scripts passed on both final databases in the same run
  (8 of 8 steps at each level, the sign-off run included).

Four more drc draws
  ``signoff run signoff/spmm.toml --only drc --seed N`` and the same for
  spmm_eco.toml, N = 11, 12, 13 and 14, each with its own ``--out``: all
  eight passed with 0 violations, each on 114 of the die's 567 windows
  (runs/release_1_1.rst lists them). They ran on the working tree's final
  layouts of the same commits, which scripts/gds_compare.py and the
  databases' sha256 show to be the same as the clean build's. How far the
  draws overlap was not counted.

Views
  ``make handoff`` and ``make handoff FLOW_VARIANT=eco``, run on commit
  ce215c3 in the same clean checkout, build, from each revision's final database, the GDS, the netlist with and
  without supply connections, the LEF abstract, the Liberty timing views and
  SPEF at SS, TT and FF, and the SDC of both modes (doc/integration.rst).
  The views are not committed. The ports, pin shapes, outline and base
  layers are the same in both revisions; the ECO views are within 0.4 ps
  of the base's in every figure of the views' summary.

Open in this release, each a row of signoff/pending with its figure and cause
  * the plan's clock skew target on clk (50 ps at SS, 30 ps at FF): 93.0 ps
    and 63.3 ps on the 1.1 base (best 75.9 ps and 53.7 ps, in 1.0), after
    three attempts;
  * four surviving mutants (test enable of the clock gates, a NaN payload
    bit, pair 3's write enable), with the reason no port shows them;
  * the counters' saturation and wrap, which no top-level bench run reaches,
    and a counter clear against single events that the ports do not show;
  * the specification's size limit (cells = 100000) misstates the
    requirements' plan of about 50,000 instances; the limit is kept as it
    is, the plan's size is corrected to 69,199 logic cells at FMA_DEPTH 4,
    and signoff's size check counts 74,369 cells (cell_plan).

Estimates and limits of the checks
  * The fakeram macros have typical-only timing views and no layout, so every
    path through a macro, the macros' power and the IR drop are estimates.
  * Each drc run ran its deck on 114 of the die's 567 windows.
  * signoff's rtl comparison holds scan_en and test_mode at 0, leaves the
    scan outputs out, and rests 4 of about 27,000 compare points on 20,000
    random cycles instead of a proof.
  * The kit has no antenna rules.
  * The ECO revision keeps one spare tie cell whose output net has no load
    (doc/integration.rst, Revisions).

1.0
---

Release 1.0 of spmm is the commit that adds these notes, tagged v1.0. Its
release sign-off runs were made on commit 01782ae; the commits after it change
only doc/, the README and runs/runs.csv.

Revisions
  * spmm, the base revision: RTL frozen at commit 7a219d8, layout of the third
    routed run (runs/route_third.rst), flow on commit e3d41dd.
  * spmm_eco, the ECO revision: the base with the denied-fill count in the
    bank select (eco/rtl.patch), laid out by the ECO stage on the base's
    final database (runs/eco_first.rst), flow on commit 141164d.

Sign-off
  ``signoff run signoff/spmm.toml --release`` and
  ``signoff run signoff/spmm_eco.toml --release`` on commit 01782ae, each on
  its level's final database:

  .. code-block:: text

     SIGNOFF PASS spmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS spmm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Both compared their figures with runs/signoff.csv (record passed: 18 and
  19 figures). Base: setup +16.8 ps, hold +1.9 ps, 96.8 mW on the workload.
  ECO: setup +16.8 ps, hold +2.9 ps, 96.8 mW, 41 instances disturbed.
  The project's own scripts passed on both final databases in the
  ``make signoff-level`` runs (runs/route_third.rst, runs/eco_first.rst).

Views
  ``make handoff`` and ``make handoff FLOW_VARIANT=eco`` build, from each
  revision's final database, the GDS, the netlist with and without supply
  connections, the LEF abstract, the Liberty timing views and SPEF at SS, TT
  and FF, and the SDC of both modes (doc/integration.rst). The views are not
  committed. The ports, pin shapes and outline are the same in both
  revisions.

Open in this release, each a row of signoff/pending with its figure and cause
  * the plan's clock skew target on clk (50 ps at SS, 30 ps at FF): 75.9 ps
    and 53.7 ps in both revisions, after three attempts;
  * four surviving mutants (test enable of the clock gates, a NaN payload
    bit, pair 3's write enable), with the reason no port shows them;
  * the counters' saturation and wrap, which no top-level bench run reaches.

Estimates and limits of the checks
  * The fakeram macros have typical-only timing views and no layout, so every
    path through a macro, the macros' power and the IR drop are estimates.
  * signoff's drc ran its deck on 114 of the die's 567 windows.
  * signoff's rtl comparison holds scan_en and test_mode at 0, leaves the
    scan outputs out, and rests 4 of about 27,000 compare points on 20,000
    random cycles instead of a proof.
  * The kit has no antenna rules.
