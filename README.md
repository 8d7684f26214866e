# ambertrace-spmm

spmm is the sparse-matrix multiply engine of a block-Krylov solver accelerator,
64 of which sit on one chip. It multiplies one 1,024-row block of a sparse
matrix, sent as a stream of nonzeros in 1,024-column tiles, by four FP32
right-hand-side vectors. Each nonzero gathers the four x values of its column
from a double-buffered x tile store of eight 256x128 macros, four FMA lanes
accumulate the row's sums, and the sums are seeded from and written back to a
y partial-sum store of eight 256x64 macros, which is read out on the result
port at the end of the block. A two-macro FIFO takes the matrix stream, and a
register port on its own clock gives status, error flags and counters. The
block is implemented flat in ASAP7 at 850 MHz with 18 fakeram macros.

![routed layout, cells coloured by unit](runs/img/spares_first.png)

The layout picture (base revision of release 1.1, runs/spares_first.rst)
shows the bands from north to south (FIFO macros and the stream units, the x
row of eight banks, the FMA band with one column for each lane, the y row,
the register port) with the standard cells coloured by unit and the spare
islands ringed in black.

The specification is in doc/ (interface.rst: everything seen at the ports and
registers, for both revisions; plan.rst: the implementation, floorplan,
clocking and budgets; design_review.rst: the review findings and what covers
each; integration.rst: the hand-off views for the chip; release.rst: the
release notes).

**Release 1.1** (doc/release.rst, tag v1.1): spare cells in the base
revision and the ECO as a metal-only change on them. `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` from a clean checkout of commit cdb888f
built both revisions from synthesis (3 h 40 min) and gave SIGNOFF PASS for
spmm (29 checks) and for spmm_eco (30 checks, the frozen base layers and
placement among them) with the release bars, the project's own scripts
passing at both levels. Four more drc draws (`--seed` 11 to 14) passed on
each level's final layout, and `make handoff` built the views of both
revisions (runs/release_1_1.rst). The base has 36 spare islands (732 spare
cells, runs/spares_first.rst); the ECO revision uses 56 of them and retires
1 cell, with 0 instances added, removed, resized or moved
(runs/eco_metal.rst).

**1.0 GHz grade** (sign-off level spmm_1ghz, the implementation plan, Speed grade at
1.0 GHz): the base revision's function at FMA_DEPTH 6 with clk at 1.0 ns, from
its own design file, SDC, flow variant and sign-off configuration, and the
grade's RTL changes as a patch on a copy of rtl/ (grade/rtl.patch). Its first
full pass ran from synthesis to GDS and through the whole `signoff run` and
the project's own scripts (runs/grade_first_pass.rst). The die is 214.812
by 279.180 um (59,971 um2, 1.30 to 1) at 51.9% starting utilization. The
sign-off (make signoff-level LEVEL=spmm_1ghz on commit de59880) gave SIGNOFF FAIL with 27 checks
passed: setup misses by 3.4 ps on 2 endpoints and hold by 1.5 ps on 1, and
the grade's first record is not written yet. The project's own scripts pass
but for the spare reach (184 cells over 40 um from an island after repair),
and the tree misses its budgets (539.6 ps mean insertion and 99.1 ps of skew
at SS against 450 and 40). Each miss is a row of signoff/pending. The
grade's RTL needs no change for these misses, so it is frozen (below).

**Release 1.0** (doc/release.rst, tag v1.0): `signoff run --release` gave
SIGNOFF PASS for spmm and for spmm_eco on commit 01782ae. Its base revision
has no spare cells, and its ECO revision adds 40 cells and removes 1
(runs/route_third.rst, runs/eco_first.rst).

## Targets and results

Release 1.0's base figures come from the flow on commit e3d41dd at
FMA_DEPTH 4 (runs/route_third.rst), from the SIGNOFF PASS run on its final
database (from commit fbb676b), and from the project's own scripts on the
same database; its ECO figures from `make eco-bench`, the ECO layout stage on
commit 141164d (runs/eco_first.rst) and the SIGNOFF PASS run on its final
database, from the same commit. Release 1.1's figures come from `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release` on a clean checkout of commit cdb888f (SIGNOFF
PASS and the own scripts at both levels, runs/release_1_1.rst), whose
databases are the same as those of the flow on commit 5594a82
(runs/spares_first.rst) and the ECO layout stage on commit 8c2b710
(runs/eco_metal.rst), and from `make eco-bench` on commit 8c2b710 (every
run passes on the ECO RTL; workload 966 nonzeros per 1,000 cycles; the fill
waits at most 24 cycles on the ECO revision and 128 on the base).
The 1.0 GHz grade's figures come from its first full pass: the flow on
commit 7173d12 and `make signoff-level LEVEL=spmm_1ghz` on commit de59880
(runs/grade_first_pass.rst), with the grade's inputs unchanged in between.
The fakeram timing views are typical only, so every path that touches a
macro is an estimate.

| target | specification | 1.0 base (spmm) | 1.0 ECO (spmm_eco) | 1.1 base (spmm) | 1.1 ECO (spmm_eco) | 1.0 GHz grade, first pass (spmm_1ghz) |
|---|---|---|---|---|---|---|
| function, bit exact against the model | all bench runs pass | 16 of 16 bench items on the RTL; gatesim 24 of 24 on the final netlist | every bench run passes on the ECO RTL (make eco-bench); gatesim 24 of 24 on the final netlist | 16 of 16 bench items on the RTL; gatesim 24 of 24 on the final netlist | every bench run passes on the ECO RTL (make eco-bench); gatesim 24 of 24 on the final netlist | 16 of 16 bench items on the grade's RTL at depth 6 and 1.0 ns; gatesim 24 of 24 on the final netlist |
| sustained rate, random-sparsity workload | at least 0.9 nonzeros a cycle | 0.966 (`bench_nnz_per_kcycle` 966) | 0.966 (make eco-bench) | 0.966 (`bench_nnz_per_kcycle` 966) | 0.966 (make eco-bench and sign-off) | 0.966 (`bench_nnz_per_kcycle` 966) |
| fill write after 24 denials | ECO only | not in this revision (starvation of 128 cycles shown) | fill wins after exactly 24 denials (make eco-bench) | not in this revision | fill wins after exactly 24 denials (make eco-bench) | not in this grade (base function) |
| write-back within 20 cycles of the last nonzero | RTL assertion on every write-back | holds in every bench run | holds in every bench run, the stall counted | holds in every bench run | holds in every sign-off bench run | holds in every bench run at depth 6 (19 cycles without holds) |
| coverage of lines and branches | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90% | 93.3% and 90% | 93.3% and 90% | 93.3% and 90% | 90% of 30 and 90% of 20 (27 and 18; signoff mutants pass) |
| core clock 850 MHz at SS with OCV | setup slack not negative | +16.8 ps | +16.8 ps | +23.2 ps | +23.2 ps | 1.0 GHz: -3.4 ps on 2 of 22,039 endpoints (open) |
| hold at every corner | not negative | +1.9 ps (worst over SS, TT and FF, both modes) | +2.9 ps (worst over SS, TT and FF, both modes) | +2.5 ps (FF; worst over SS, TT and FF, both modes) | +2.6 ps (worst over SS, TT and FF, both modes) | -1.5 ps at FF on 1 endpoint, func and shift (open) |
| register port 200 MHz, scan shift 100 MHz | setup and hold met | met (shift mode +1.9 ps hold at SS) | met (shift mode +2.9 ps hold at SS) | met (shift mode +2.5 ps hold at FF) | met | met apart from that one hold miss, which is also in shift |
| clock-pin slew | 60 ps at TT | met, worst 36.2 ps | met, worst 36.2 ps | met, worst 34.1 ps | met, worst 34.1 ps | met (signoff clocks 16 of 16) |
| slew, capacitance | Liberty limits | met | met | met | met | met (signoff electrical 13 of 13) |
| netlist against RTL, equivalence | signoff rtl, equiv | pass | pass (against the patched RTL) | pass | pass (against the patched RTL) | pass (rtl and equiv, against the grade's RTL) |
| crossings, structure, constraints | signoff | pass | pass | pass | pass | pass |
| DRC, LVS, routing | clean | 0 router violations; DRC (the tool's sample of 114 of 567 windows) and LVS pass (no antenna rules in the kit) | 0 router violations; DRC (the same sample) and LVS pass | 0 router violations; DRC (114 of 567 windows, and four more draws of 114) and LVS pass | 0 router violations; DRC (the same sample, and four more draws) and LVS pass | 0 router violations; DRC (124 of 616 windows) and LVS pass |
| static IR drop | at most 3% per rail | 0.44% (VDD) and 0.45% (VSS) | 0.44% (VDD) and 0.45% (VSS) | 0.44% (VDD) and 0.38% (VSS) | 0.44% (VDD) | 0.52% (VDD) and 0.44% (VSS) |
| outline | die 54,100 to 55,250 um2, 1.25 to 1.35 | 54,782 um2, 1.299 (205.362 x 266.76 um) | same outline (frozen) | 54,782 um2, 1.299 (205.362 x 266.76 um), as in 1.0 | same outline (frozen) | not in the grade's limits yet; 59,971 um2, 1.30 (214.812 x 279.180 um) |
| disturbed instances | ECO only, at most 250 | not applicable | 41 (40 added, 1 removed, 0 resized, 0 moved); pins, outline and clock tree unchanged (signoff frozen) | not applicable | 0 (0 added, 0 removed, 0 resized, 0 moved); base layers, placement, pins, outline and clock tree unchanged (signoff frozen); 380 nets rerouted | not applicable |
| Vt mix | SLVT at most 28% of cells | 14.09% of 78,518 logic cells | 14.10% of 78,557 logic cells | 13.89% of 79,617 logic cells | 13.89% of 79,617 logic cells | 13.63% of 102,553 logic cells |
| starting utilization | 52% | 51.9% at the start, 53.4% routed | 52.0% at the start, 53.4% routed | 51.9% at the start, 53.7% routed | as the base (no cell changed) | 51.9% at the start, 54.6% routed |
| west-edge pin order | matrix, fill, result, LSB first from the north | 423 of 423 pins in order | 423 of 423 pins in order | 423 of 423 pins in order | 423 of 423 pins in order | 423 of 423 pins in order |
| scan | 8 clk chains and 1 reg_clk chain shift | 9 chains, 8,077 flops shift on the final netlist | 9 chains, 8,082 flops shift on the final netlist | 9 chains, 8,121 flops (44 of them spares) shift on the final netlist | 9 chains, 8,121 flops shift on the final netlist, the 5 used spare flops included | 9 chains, 10,034 flops (37 of them spares) shift on the final netlist |
| control outputs after reset | never unknown (four-state) | none unknown | none unknown | none unknown | none unknown | none unknown (grade's RTL at depth 6) |
| logic cells (synthesized) | about 50,000 planned, corrected to 69,199 | 69,136 without buffers, 74,369 with them (signoff size; limit 100,000) | 69,263 without buffers, 74,488 with them | 69,136 without buffers, 74,369 with them | 69,263 without buffers, 74,488 with them | 88,710 without buffers, 95,621 with them (signoff size; the grade's limit 172,000) |
| clock skew on clk (plan target) | 50 ps at SS, 30 ps at FF | 75.9 ps and 53.7 ps (open) | 75.9 ps and 53.7 ps (open) | 93.0 ps and 63.3 ps (open) | 93.0 ps at SS (open) | grade's budgets 40 ps at SS and 25 ps at FF, mean insertion 450 ps: 99.1 ps, 62.6 ps and 539.6 ps (open) |
| power, workload | none set | 96.8 mW | 96.8 mW | 97.3 mW | 97.3 mW | 120.1 mW |
| spare cells | base: an island within 40 um of every cell, at most 2% of the logic cells; ECO cluster at least twice each mapped kind and 10 scan flops | none | none | 36 islands, 732 cells (0.93% of 78,881 other logic cells), farthest cell 37.2 um; cluster 56 INV, 40 NOR2, 32 NAND2 and 12 each of AOI21, OAI21 and scan flops against the mapping's 16, 14, 10, 2, 5 and 5 | 56 used (51 gates, 5 flops), all in the cluster; 1 cell retired; check_spares PASS against the placed base | 29 islands, 620 cells (0.61%); 184 cells of the final layout over 40 um from an island, farthest 47.1 um (open) |

## What is closed and what is open

Closed: the specification and review tables, the reference model for both
revisions, the RTL at full size with every macro, the self-checking bench
with coverage and mutants, the constraints for both modes (each mode's file
holds its constraints alone, the flow reads flow/flow.sdc), the flow to GDS
(scan grouped by clock branch, lane columns, a clock tree with balanced clock
gates, split long clock nets and the macros on the register tree, routing on
M2 to M7, threshold-voltage swaps for the last hold misses, fill), the
crossing list, the RTL comparison, timing, clock and slew checks of the
base and ECO revisions, `make signoff` for both levels with the project's own
scripts, the hand-off views (`make handoff`), and the ECO revision's
specification, patches, bench runs and layout stage.

RTL freeze: the RTL is frozen at commit 7a219d8; the files in rtl/ have not
changed since. The ECO revision changes it only through eco/rtl.patch. The
1.0 GHz grade's RTL (rtl/ with grade/rtl.patch) is frozen at commit a1ab9a9,
the last change to grade/rtl.patch; its first full pass calls for no RTL
change.

Closed in 1.0: SIGNOFF PASS of the base revision (runs/route_third.rst) and
of the ECO revision (runs/eco_first.rst), and the hand-off views of both.

Closed in 1.1: the spare stage and its check (`make spare-check` in CI,
`make spares` among the own scripts), the ECO stage as a metal-only change
on the spares, the design review of both (S1 to S11), SIGNOFF PASS of both
revisions with the release bars from one `make signoff` on a clean
checkout, four more drc draws on each level, the hand-off views of both
revisions and the release note.

Open, each a row of signoff/pending with its figure and cause: the plan's
clock skew target (best 75.9 ps at SS against 50, in 1.0, after three
attempts; 93.0 ps on the 1.1 base), four mutant survivors, the counter
ranges and the counter clear against single events that no bench reaches.
The post-route repair stage with incremental
routing (`make route_fix`) is not on the way to `make final`.

1.0 GHz grade (spmm_1ghz), first pass. Closed: the grade's inputs (design
file, SDC by mode, flow variant, sign-off configuration), its RTL as a
patch on a copy with the 850 MHz netlists and final base database shown
unchanged against release 1.1 (runs/grade_trial.rst; the ECO revision's
final database was not rebuilt), the plan's section and its review (G1 to
G5, V1 to V16), the trial synthesis and placement, and the first full pass
to GDS with the whole sign-off run and the own scripts
(runs/grade_first_pass.rst). CI runs `signoff run --early` on the grade's
synthesized netlist. Open, each a row of signoff/pending: setup (-3.4 ps)
and hold (-1.5 ps) at sign-off, the first record, the tree's budgets, the
spare reach after repair, one more surviving mutant in the grade's fp_add
(caught by the unit bench, make grade-unit), and the bench's single
reg_clk alignment at 1.0 ns. The outline joins the grade's limits at its
closure.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the asap7
platform (`$FLOW_HOME`), OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, Python 3 and GNU make.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/spmm.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the flow checks, `signoff run --early` on the
placed database, the floorplan and scan check, the spare check, and
synthesis of the 1.0 GHz grade with `signoff run --early` on its netlist.
Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the bench at FMA_DEPTH 4, 5 and 6 and runs every run |
| `make cases` | regenerates tests/cases from the reference model |
| `make unit` | the unit benches of the FIFO, decoder, x store, register port, issue, y store and FMA array |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow, a database after each |
| `make cts`, `make global_route`, `make route`, `make hold_swap`, `make final` | clock tree, routing, the hold swaps on the routed layout, fill, final report and GDS |
| `make spare-check` | the spare check on the placed database (also in CI) |
| `make signoff` | the flow to GDS for both revisions and the 1.0 GHz grade, then for each level the whole `signoff run` and the project's own scripts (scan shift, four-state, pin order, Vt mix, utilization, clock report, spares); the detailed routes (32.9 GiB for spmm, 38.1 GiB for the grade) and the sign-off runs (about 21 GB) take turns through a lock, about 6 h 45 min in all (the implementation plan, Sign-off schedule; release 1.1's two levels took 3 h 40 min) |
| `make signoff-level LEVEL=spmm_1ghz` | the same for the grade on its existing final database |
| `make grade-unit`, `make grade-unit-timing`, `make grade-tree-trial` | the FMA unit benches, a lane's synthesis timing at 1.0 ns, and the tree builder alone, on the grade |
| `make signoff-level LEVEL=spmm_eco` | sign-off and own scripts of one level on its existing final database |
| `make cell-counts` | synthesis at FMA_DEPTH 4, 5 and 6 with cell counts by unit |
| `make handoff` | GDS, netlists, LEF abstract, SPEF and Liberty views at SS, TT and FF, SDC of each mode, into build/handoff |
| `make picture` | the layout with cells coloured by unit |
| `make eco-rtl`, `make eco-bench` | the ECO revision's patched copy, and its bench runs with the starvation run on both revisions |
| `make eco-layout` | the ECO revision's synthesis and its layout stage on the base revision's final database (the patch mapped onto spare cells, a metal-only change), into build/flow/results/asap7/spmm/eco |

A stage is redone when the content of its inputs changes, not their dates.
build/ is a link to a folder outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level bench and the project's own macro and clock-gate models |
| model/ | the reference model and the case generator |
| tests/ | cases/ (generated test inputs and expected results), unit/ (unit benches), fourstate/ (reset simulation), scan/ (cut-chain test of the scan script) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS configuration, floorplan generator, pin file, grid and hooks |
| scripts/ | flow checks, pin, floorplan, Vt, utilization and spare checks, the spare plan, scan-shift simulation, clock report, IR estimate, cell counts, hand-off views, GDS comparison apart from write dates |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| eco/ | the ECO revision: RTL and bench patches, and make fragments for its bench and its layout stage (eco/stage.mk with scripts/eco_* and flow/eco_route.tcl) |
| runs/ | the table of runs and a record of each run that decided something, and signoff.csv, the recorded sign-off figures |
| doc/ | the specification |
