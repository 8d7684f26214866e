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

![routed layout](runs/img/route_first.png)

The specification is in doc/ (interface.rst: everything seen at the ports and
registers; plan.rst: the implementation, floorplan, clocking and budgets;
design_review.rst: the review findings and what covers each).

The design is not signed off. The first whole sign-off run on the routed
design gives SIGNOFF FAIL with the misses listed below and in signoff/pending.

## Targets and results

Routed figures come from the flow on commit 436c612 at FMA_DEPTH 4 and the
whole `signoff run` on its final database (runs/route_first.rst). Synthesis
figures come from runs/synth_cell_count.rst. The fakeram timing views are
typical only, so every path that touches a macro is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| function, bit exact against the model | all bench runs pass | 15 of 15 bench items, RTL; gatesim 22 of 22 on the synthesized and final netlists | signoff bench, gatesim |
| sustained rate, random-sparsity workload | at least 0.9 nonzeros a cycle | 0.966 (`bench_nnz_per_kcycle` 966) | bench run workload |
| write-back within 20 cycles of the last nonzero | RTL assertion on every write-back | holds in every bench run | bench |
| coverage of lines and branches | 90% | 100% and 100% | signoff coverage (in CI) |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90% | signoff mutants (in CI) |
| core clock 850 MHz at SS with OCV | setup slack not negative | -6.8 ps on one endpoint, TNS -6.8 ps (open) | route_first |
| hold at FF | not negative | -5.1 ps on four endpoints, TNS -12.5 ps (open) | route_first |
| register port 200 MHz, scan shift 100 MHz | setup and hold met | setup +951.6 ps in shift at SS; hold as above | route_first |
| clock slew | 60 ps (signoff, TT) | 77.8 ps on 48 of 8,077 clock pins (open) | route_first |
| data slew | Liberty limit 320 ps | 10 pins over at SS, worst 435 ps (open) | route_first |
| netlist against RTL | signoff rtl | 2,588 of 8,256 registers differ (open, not diagnosed) | route_first |
| equivalence, crossings, structure | signoff | pass | route_first |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass (no antenna rules in the kit) | route_first |
| static IR drop | at most 3% per rail | 0.49% (3.4 mV) at 96.2 mW | signoff ir |
| Vt mix | SLVT at most 28% of cells | 13.61% of 80,825 logic cells | scripts/check_vt_mix.py |
| starting utilization, outline | 52%, about 1.3:1 | 51.9% at the start, 53.8% routed; die 205.146 x 266.49 um (1.30:1) | scripts/check_utilization.py |
| west-edge pin order | matrix, fill, result, LSB first from the north | 423 of 423 pins in order on the final database | scripts/check_pins.py |
| scan | 8 clk chains and 1 reg_clk chain shift | 9 chains, 8,077 flops shift on the final netlist | scripts/scan_shift.py |
| control outputs after reset | never unknown (four-state) | none unknown in 2,000 clk and 500 reg_clk edges | tests/fourstate/run.sh |
| logic cells (synthesized) | planned about 50,000 | 68,728 logic cells (signoff count; 69,199 by the flow's count) | signoff size |
| power, workload | none set | 96.2 mW, 72.3 mW of it in the macros | signoff power |
| clock tree | none set | clk insertion 444 ps mean at SS, skew 107 ps; reg_clk 107 ps, skew 4 ps | scripts/clock_report.py |
| ECO revision | equivalent and signed off | not started | |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL at
full size with every macro, the self-checking bench with coverage and mutants
in CI, the constraints for both modes, the flow to GDS (scan, clock tree with
the macros on the register tree, routing on M2 to M7, fill), the crossing
list, and `make signoff` with the project's own scripts.

RTL freeze: the RTL is frozen at commit 7a219d8; the files in rtl/ have not
changed since. A later RTL change needs a reason from a report, a review or a
failing test.

Open, each a row of signoff/pending with its figure: setup and hold slack,
clock and data slew (to be fixed by a scripted ECO on the routed database),
the rtl comparison, the record of figures (runs/signoff.csv), the survivors of
the mutation check, bench gaps, and the misstated cell limit. The ECO
revision and the hand-off views (LEF and Liberty abstracts) are not started.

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
placed database, and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the bench at FMA_DEPTH 4, 5 and 6 and runs every run |
| `make cases` | regenerates tests/cases from the reference model |
| `make unit` | the unit benches of the FIFO, decoder, x store, register port, issue, y store and FMA array |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow, a database after each |
| `make cts`, `make global_route`, `make route`, `make final` | clock tree, routing, fill, final report and GDS |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own scripts (scan shift, four-state, pin order, Vt mix, utilization, clock report); about 2.5 hours on 8 threads |
| `make cell-counts` | synthesis at FMA_DEPTH 4, 5 and 6 with cell counts by unit |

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
| scripts/ | flow checks, pin, floorplan, Vt and utilization checks, scan-shift simulation, clock report, IR estimate, cell counts |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | the specification |
