First complete ECO layout
=========================

The ECO revision's layout stage (``make eco-layout NUM_CORES=8
ECO_THREADS=8``) on the base revision's final database of route_third, with
flow/eco_route.tcl as committed in 141164d. The stage took 33.5 minutes, its
detailed route 18.5 minutes at a peak of 32.5 GB.

Why the earlier ECO route stopped
---------------------------------

In route_third the stage's incremental detailed route began with 688
violations, kept 122 M1 and 446 M2 spacing violations unchanged through two
passes, and stopped in its third on DRT-1231, on a scan-in pin in FMA lane 0
at (48.4, 71.0) um, far from the new cells (100 to 114, 236 to 242 um).

A probe ran the same incremental detailed route on the unchanged base layout
(fill removed, global route opened and closed incrementally, no edit, two
passes). It read 565 violations in both passes: 122 M1 and 443 M2 spacing,
every one on a net of the clock tree (430 against VDD or VSS, 135 against a
signal net or a cell's pin). The base's own detailed route had ended with 0.
287 of the tree's nets carry the tree's non-default rules
(CTS_NDR_0 to CTS_NDR_138: the LEF width, double spacing, 36 nm on M1 to M3).
Read back from the database, the pin-access wires of those nets break the
double spacing beside the rails, which the router cannot mend, and its
repair of them ripped up untouched nets nearby (one violation lay about 2.5 um
from the flop of the DRT-1231 stop) until one had no access point. Sign-off
holds these nets to the LEF spacing (its routing check says so in a note),
and its drc and routing checks passed on the base.

The fix, in flow/eco_route.tcl: the rule is taken off the 287 nets for the
detailed route and put back on them after it, so the router judges the old
wires as sign-off does, and the database keeps the tree's rules.

The run
-------

Log lines of the stage::

   [INFO FLW-0976] eco: 40 cells added (5 flops), 1 removed
   [INFO FLW-0978] eco: flops on clknet_leaf_12_clk_regs (clkbuf_leaf_12_clk_regs, 16 sinks before, 3.1 um away)
   [INFO FLW-0980] eco: flops stitched into chain 4 after u_issue/tile_buffer$_SDFFE_PN0P_
   [INFO FLW-0982] eco: 71 nets touched, 30 wires removed
   [INFO FLW-0990] eco route: 69 nets for the detailed router
   [INFO FLW-0995] eco route: non-default rule off on 287 nets for the detailed route
   [INFO DRT-0199]   Number of violations = 123.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0962] hold swap: 2 endpoints within 1.0 ps, 0 cells to swap, 2 endpoints without a candidate

The hold-swap stage's own timing (the flow's extraction, more pessimistic
than sign-off's by about 7 ps on these paths in route_third) read -5.0 ps and
-2.3 ps on the two scan-in hops into lane 2's and lane 3's sum stage, whose
capture flops are RVT since route_third and have no slower flavor; in
route_third the same stage read -9.3 ps where sign-off read -2.3 ps, and
sign-off read +1.9 ps after the swap. Sign-off decides.

Instances against the base (scripts/eco_count.py,
build/flow/reports/asap7/spmm/eco/disturbed.txt)::

   cells_added 40
   cells_removed 1
   cells_resized 0
   cells_moved 0
   disturbed 41 of at most 250
   filler added 73 removed 87 (not counted)

Total wire length 501,170 um after the ECO route (500,958 um in the base's
sign-off figures).

Sign-off
--------

``make signoff-level LEVEL=spmm_eco NUM_CORES=8 SIGNOFF_FLAGS=--record`` on
the stage's final database, on commit 141164d, 22 minutes, alone on the
machine but for ``make handoff FLOW_VARIANT=eco`` at 4 threads. It gave::

   SIGNOFF PASS spmm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff spmm_eco: 7 passed, 0 failed

Lines of its log (build/own/spmm_eco/signoff-run.log)::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: ... setup_slack_ns=0.016837 hold_slack_ns=0.002925 ... eco_disturbed_cells=41

Items read from its report: equiv proved 8,082 of 8,082 registers and 164 of
164 outputs of the final netlist equal to the resynthesized patched netlist;
rtl compared that netlist with the patched RTL (scan_en = 0, test_mode = 0,
scan outputs not compared, and 4 of 26,964 compare points on 20,000 random
cycles, as in the base); frozen found 0 changes of ports, pins, pin order,
outline and clock tree, with the five new flops allowed by the except list;
hold +2.9 ps at SS on scan_in[6] into lane 2's sum stage (base +1.9 ps), +3.0
ps at FF on one scan hop into u_xstore/fill_word[8]; setup +16.8 ps; clock-pin
slew 36.2 ps at TT; IR 0.44% (VDD) and 0.45% (VSS); power 96.78 mW on the
workload; coverage 699 of 699 lines and 286 of 286 branches; mutants 28 of 30
and 18 of 20 with the same four survivors as the base.

The own scripts on the final database: scan shift of 9 chains with 8,082
flops, four-state, 423 of 423 pins in order, SLVT 14.10% of 78,557 logic
cells, starting utilization 52.0% (53.4% routed), and the clock report with
clk skew 75.9 ps at SS and 53.7 ps at FF, as in the base.

Hand-off views
--------------

``make handoff FLOW_VARIANT=eco NUM_CORES=4`` (3 minutes) built the views
into build/handoff/eco. Against the base's views of route_third, every figure
of the summary table (scripts/handoff_summary.py) moved by at most 0.23 ps
(the fill inputs' hold at SS, 293.80 to 294.03 ps).

.. image:: img/eco_first.png
   :width: 410
