1.0 GHz grade: first full pass
==============================

The grade (spmm_1ghz) was taken from its placement (runs/grade_trial.rst)
through the clock tree, routing and GDS with ``make final LEVEL=spmm_1ghz
NUM_CORES=8`` on commit 7173d12, whose grade inputs are those of the later
commits, and then through the whole ``signoff run signoff/spmm_1ghz.toml``
and the project's own scripts with ``make signoff-level LEVEL=spmm_1ghz``.
The scan chains are those of the placement: eight on clk of 1,244 and 1,245
flops and one of 78 on reg_clk, 10,034 flops in all with the spare flops.

Flow
----

.. list-table:: Stage results at SS (flow's own reports)
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Notes
   * - Placement, after the tree stage's repair on a copy
     - +0.037 ps (ideal clocks)
     - runs/grade_trial.rst
   * - Clock tree, before repair
     - -377.1 ps
     - 228 ps of setup skew into the y store's clock gates
   * - Clock tree, after repair
     - +0.048 ps
     - 2,536 cells resized, 224 buffers, 3,526 hold buffers
   * - Global route, before repair
     - -78.7 ps
     - 0 overflow
   * - Global route, after repair
     - +0.026 ps
     - 82 hold buffers
   * - Detailed route
     - not timed
     - 116.6 minutes, peak 38.1 GiB, violations 32,237, 5,439, 4,086, 142,
       6 and 0 by iteration
   * - Hold swaps on the routed layout
     - not timed
     - 3 flops swapped to RVT (hold_swap.txt)
   * - Final report (extracted)
     - -3.38 ps (TNS -4.9 ps)
     - u_regport/request_address[4] to u_csr/access_address[4], a
       reg_clk to clk crossing under set_max_delay of 1.0 ns

Clock tree
----------

The tree was built as in the base and misses the grade's budgets of 450 ps
mean insertion and 40 ps of skew at SS. ``scripts/clock_report.py`` with
placement parasitics on 4_cts.odb:

.. list-table::
   :header-rows: 1

   * - Pins, SS, late
     - Min
     - Mean
     - Max
     - Skew
   * - Registers (9,956)
     - 584.1
     - 650.6
     - 769.4
     - 185.3
   * - Clock gate inputs (168)
     - 490.9
     - 552.8
     - 617.4
     - 126.5
   * - Macros (18)
     - 594.3
     - 652.9
     - 786.9
     - 192.6

The latest register is a spare flop (spare_s21_sdfhx4_0). To find what sets
these figures, the tree builder was run alone on the placed database with
grade/tree_trial.tcl (as ``make grade-tree-trial`` runs it), before the
flow's split, balance and repair, at 2 threads:

.. list-table::
   :header-rows: 1

   * - Builder arguments
     - Registers mean
     - Registers skew
     - Gate inputs
     - Delay buffers
   * - The flow's (gates clustered by 4 within 30 um)
     - 544.8
     - 125.3
     - 344.1 to 508.2
     - 67
   * - The builder's default clustering of the gates
     - 533.7
     - 126.4
     - 341.4 to 489.6
     - 62
   * - The flow's with -balance_levels
     - 544.8
     - 125.3
     - 344.1 to 508.2
     - 67

The builder times the clock gates as macros and builds their tree first,
then delays the root of the ungated registers' tree to their latency. On
the path into u_ystore/seed_valid the clock passes five of those delay
buffers (about 100 ps) before the register tree, and four of the balance's
delay buffers after the leaf. The gates' tree therefore sets the insertion,
and the spread of its arrivals sets the skew. Neither setting tried moves
it by more than 11 ps, so the grade needs a trunk of its own to the gates'
inputs; that is left to the closure of the grade.

Sign-off
--------

``make signoff-level LEVEL=spmm_1ghz NUM_CORES=8`` on commit de59880 ran the
whole sign-off (34 minutes) beside the project's own scripts::

   figures: bench_nnz_per_kcycle=966 bench_cycles=36023 synth_cells=95621 die_area_um2=59971
   core_area_um2=58909 cell_area_um2=13671 wire_length_um=5.8173e+05 power_mw=120.13 period_ns=1
   setup_slack_ns=-0.003385 hold_slack_ns=-0.001546 timed_endpoints=44424 exceptions=20
   excepted_endpoints=300 max_delays_ns=1 die_aspect=1.2996
   SIGNOFF FAIL spmm_1ghz (not signed off): 27 passed; failed: slack, record; not applicable:
   frozen, antenna, rebuilt, levels, faults

   fail setup/func/SS: -0.003385 ns (at least 0), u_fma_array/g_lane[2].u_lane/u_tree_stage.q[88]
     to u_fma_array/g_lane[2].u_lane/g_level[0].g_node[1].g_add.u_add.u_middle_stage.q[34];
     2 of 22039 endpoints miss, by 0.004899 ns in all
   fail hold/func/FF: -0.001546 ns, u_mfifo/input_word[39] to u_mfifo/g_stage[0].word[39];
     1 of 22035 endpoints miss (hold/shift/FF the same)
   error run: runs/signoff.csv has no row for spmm_1ghz: run once with --record, and commit it

Every other check passed, among them the bench (16 of 16 runs at 1.0 ns,
966 nonzeros per 1,000 cycles), coverage, mutants (27 of 30 and 18 of 20
caught), gatesim (24 of 24), equivalence and the RTL comparison against the
grade's RTL, crossings, clocks, electrical, IR (0.52% on VDD and 0.44% on
VSS), DRC on 124 of the die's 616 windows, LVS and the goals (die aspect
1.2996). The mutants that survive are those of the base (a NaN payload bit,
the test enable of the clock gates, pair 3's write enable) and one in the
grade's fp_add, which ``make grade-unit`` catches on a copy of the grade's
RTL with the mutation (mutant_lost_b_1ghz in signoff/pending). The record
check needs a row of runs/signoff.csv, which is written once the grade is
closed.

.. list-table:: Own scripts on the grade
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - pass, 9 chains and 10,034 flops
   * - four-state (grade's RTL at depth 6)
     - pass, no control output unknown after reset
   * - pin order
     - pass, 423 of 423 pins
   * - Vt mix
     - pass, SLVT 13.63% of 102,553 logic cells
   * - utilization
     - pass, 51.9% at the start, 52.9% placed, 54.6% routed
   * - clock report
     - ran; 539.6 ps mean insertion over 9,956 registers, 99.1 ps of skew at
       SS and 62.6 ps at FF, against the plan's 450, 40 and 25 ps
   * - spares
     - fail, 130 placed cells and 184 final cells over 40 um from an island
       (farthest 46.8 and 47.1 um), repair buffers of the y store along the
       south edge of the y row; the 620 spares are unchanged from placement

The clock report's figures come from sign-off's extracted parasitics and are
lower than the tree stage's placement estimate above (650.6 ps and 185.3 ps).

.. image:: img/grade_first_pass.png

The routed layout keeps the placement's bands and columns. The misses are
a few picoseconds of setup and hold, the tree, the spare reach and the
record, none of them in the RTL, so the grade's RTL stands frozen at commit
a1ab9a9. Each miss is a row of signoff/pending for the grade's closure.
