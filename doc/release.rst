Release notes
=============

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
