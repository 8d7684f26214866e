Release 1.1 runs
================

The runs that release 1.1 rests on: one ``make signoff`` from a clean
checkout, four more drc draws on each level's final layout, and the hand-off
views of both revisions. The layouts are those of runs/spares_first.rst (base)
and runs/eco_metal.rst (ECO), built again here; their pictures are
runs/img/spares_first.png and runs/img/eco_metal.png.

make signoff from a clean checkout
----------------------------------

A clone of commit cdb888f with build/ linked to an empty folder, then::

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

Every stage ran from synthesis, with nothing else on the machine but the drc
draws below (six threads) and, during the ECO revision's sign-off, a CI dry
run. The whole command took 3 h 40 min. From the stage logs: floorplan to placement 15 minutes, clock tree
8.5 minutes, global route 11.2 minutes (0 overflow), detailed route 86.5
minutes at a peak of 34.2 GB (violations 27,054, 3,962, 2,893, 101, 8
and 0, as in spares_first), fill, hold swap (nothing to swap) and final
report; the base GDS 2 h 4 min after the start. The ECO stage took 40
minutes with the same log lines as runs/eco_metal.rst::

   eco spares: mapped to 51 gates: AOI21x1 2, INVx1 16, NAND2x1 10, NOR2x1 14, OAI21x1 5, XNOR2x1 1, XOR2x1 3
   eco spares: 56 spares used (5 flops, 0 outside the cluster), 1 cells retired, 50 new nets
   [INFO FLW-0982] eco: 93 nets touched, 43 wires removed
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 0.
   ECO COUNT PASS: 0 instances disturbed (0 added, 0 removed, 0 resized, 0 moved), at most 250

The databases are the same as those of the working tree that
spares_first and eco_metal signed off: sha256 of 6_final.odb 77e307a9...
(base) and 64fe6404... (ECO) in both builds, and 6_final.v and 6_final.def
the same files. The GDS files differ only in their write dates:
``scripts/gds_compare.py`` found 0 differing records of 12,735,834 (base)
and of 12,740,220 (ECO). The same comparison of the base GDS against the ECO
GDS fails. Every ODB from synthesis to global route was compared as well
and is the same.

The sign-off of each level, with the release bars (``--release``), and the
project's own scripts beside it::

   SIGNOFF PASS spmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff spmm: 8 passed, 0 failed
   SIGNOFF PASS spmm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff spmm_eco: 8 passed, 0 failed

Both compared their figures with runs/signoff.csv (record passed: 18 of 18
for spmm, 19 of 19 for spmm_eco). Base: setup +23.2 ps (0.023227 ns),
hold +2.5 ps (0.002452 ns), 97.28 mW on the workload, wire length 5.0195e5
um. ECO: setup +23.2 ps (0.023224 ns), hold +2.6 ps (0.002599 ns), 97.28
mW, wire length 5.0229e5 um; frozen found 0 changes in each of ports, pins,
pin order, outline, clock tree, base layers and placement; cells_added,
cells_removed, cells_resized and cells_moved 0, nets_rerouted 380. The own scripts on the base: scan shift of 9 chains with
8,121 flops, four-state, 423 of 423 pins, SLVT 13.89% of 79,617 logic
cells, starting utilization 51.9%, the clock report (skew on clk 93.0 ps at
SS, as in spares_first) and the spare check (36 islands, 732 cells, farthest
cell 37.2 um). The own scripts on the ECO revision passed as well:
the scan shift of 9 chains with 8,121 flops, the used spare flops included,
and the spare check against the placed base (farthest cell 37.2 um). The
spmm sign-off took 22 minutes and the spmm_eco sign-off 28, the latter with
the CI dry run beside it.

Four more drc draws
-------------------

``signoff run signoff/spmm.toml --only drc --seed N -j 3 --out
build/signoff/drc_spmm_sN`` for N = 11 to 14, and the same for
spmm_eco.toml, each in a folder of its own. They ran on the working tree's
final layouts of the same commits, whose GDS and databases are the same as
the clean build's (above); each report records the sha256 of the GDS and ODB
it read. Each draw ran the deck on 114 of the die's 567 windows; how far the
draws overlap each other and the sign-off's own draw was not counted.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 20 14

   * - Level
     - Seed
     - Violations
     - Markers in rules that stock blocks break (not judged)
     - Minutes (3 threads)
   * - spmm
     - 11
     - 0
     - 126,572
     - 26.5
   * - spmm
     - 12
     - 0
     - 121,455
     - 25.4
   * - spmm
     - 13
     - 0
     - 126,577
     - 28.6
   * - spmm
     - 14
     - 0
     - 127,005
     - 24.1
   * - spmm_eco
     - 11
     - 0
     - 126,574
     - 26.1
   * - spmm_eco
     - 12
     - 0
     - 121,453
     - 28.9
   * - spmm_eco
     - 13
     - 0
     - 126,578
     - 25.1
   * - spmm_eco
     - 14
     - 0
     - 127,011
     - 22.9

Every draw gave PASS for its three items (GDS wires, GDS cells, deck).

Hand-off views
--------------

``make handoff NUM_CORES=4`` and ``make handoff NUM_CORES=4
FLOW_VARIANT=eco`` on commit ce215c3, in the same clean checkout after the
sign-off, took 8.5 minutes for both and wrote every view. The summaries
printed there are the same, figure for figure, as those of the same targets
in the working tree on commit 9c446e6.
The first try of the ECO views stopped on the view script's own check: the
spare tie cell spare_c0_tielo_2, all of whose tied inputs the ECO took,
keeps a net with no load and no wire, and the SPEF has nothing for it. The
script now sets such a driver aside and prints it (commit 9c446e6), and
still fails when a loaded net's parasitics are missing (tried on a copy of
the ECO SPEF with one net removed). The views' figures are in
doc/integration.rst (Timing views); the ECO views are within 0.4 ps of the
base views in every figure of the summary.
