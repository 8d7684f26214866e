Third routed run
================

``make final NUM_CORES=8`` on commit e3d41dd, from synthesis (a comment
change in constraints/func.sdc made every stage run again, with the same
synthesis and placement as route_second). The clock tree and everything after
it changed:

* clock nets split where their far sinks lie over 36 um (leaves) or 80 um
  (between tree buffers) from their driver (flow/hooks/clock_split.tcl);
* 23 ps of hold uncertainty at the macros' clock pins for the flow's own
  repair only;
* a stage after routing, hold_swap, that moves one cell of each remaining
  short path to a slower threshold voltage, with no cell moved and no wire
  routed again.

Then ``make signoff-level LEVEL=spmm`` (the whole ``signoff run`` and the
project's own scripts) on the final database.

Three whole sign-off runs were made on this layout. The first, before
hold_swap (``-j 8``), gave SIGNOFF FAIL with only hold open: -2.3 ps at SS
and -0.08 ps at FF on two endpoints. Clocks, electrical, drc, lvs, gatesim,
mutants, equiv and rtl passed; clocks and electrical failed only on their
pending rows, which are now removed. The second, on the final database after
hold_swap (``-j 1 --record``, one check at a time because an ECO detailed
route shared the machine), had reported 24 checks, all PASS, when the
session ended, and died with it. The third, on the same final database, was
``make signoff-level LEVEL=spmm NUM_CORES=8 SIGNOFF_FLAGS=--record`` on
commit fbb676b with the Makefile's SIGNOFF_FLAGS added (20 minutes), alone on
the machine. It gave::

   SIGNOFF PASS spmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff spmm: 7 passed, 0 failed

with the project's own scripts (scan shift, four-state, pin order, Vt mix,
utilization, clock report) all passing, and wrote runs/signoff.csv. Lines of
its log (build/own/spmm/signoff-run.log)::

   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 114 of the die's 567 windows; --seed draws others
         note: 120644 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   figures: ... power_mw=96.774 period_ns=1.176 setup_slack_ns=0.01684 hold_slack_ns=0.001931 ...

The rtl check's notes: compared only with scan_en = 0 and test_mode = 0, the
scan outputs not compared, and 4 of 26,949 compare points (bit 143 of each
lane's product stage) rest on 20,000 random cycles rather than a proof. The
drc check ran its deck on 114 of 567 windows, the tool's sample.

Figures read from the third run's reports: worst setup slack +16.8 ps (SS,
func), worst hold slack +1.9 ps (SS, func and shift), worst register
clock-pin slew at TT 36.2 ps, static IR drop 0.44% (VDD) and 0.45% (VSS).

.. list-table::
   :header-rows: 1

   * - Figure
     - route_second
     - route_third
   * - setup slack at SS
     - +18.4 ps
     - +16.8 ps
   * - hold slack
     - -3.9 ps at FF, 7 endpoints; -4.6 ps at SS, 1 endpoint
     - +1.9 ps at SS (scan_in[6] into lane 2's sum stage), every corner and mode met
   * - clock-pin slew at TT, worst
     - 77.4 ps, 26 pins over 60 ps
     - 36.2 ps, none over
   * - slew over 0.32 ns at SS
     - 6 clock-buffer inputs, up to 0.324 ns
     - none
   * - hold buffers (tree step and global route)
     - 2,991 and 381
     - 2,870 and 85
   * - clock delay buffers (balance)
     - 810
     - 1,357
   * - clk skew at SS, FF (own clock report)
     - 108.7, 88.6 ps
     - 75.9, 53.7 ps
   * - clk registers at SS (late arrival)
     - 453 to 562 ps
     - 476.6 to 552.4 ps
   * - detailed route
     - 85 min, 0 violations
     - 84 min, 0 violations
   * - power
     - 96.1 mW
     - 96.8 mW (before the hold swaps)

The project's own scripts on the final database all pass: scan shift through
9 chains and 8,077 flops, four-state, pin order (423 of 423), Vt mix (SLVT
14.09% of 78,518 logic cells), utilization (51.9% at the start, 53.4% final)
and the clock report.

Clock tree
----------

In route_second, legalizing had moved tree buffers out of the macro rows, up
to 110 um from their sinks, and 26 register clock pins missed the 60 ps
slew limit at TT. The first version of the split also split the root net,
which hung copies of level-1 buffers on the clock port 145 um apart, and it
counted CTS's dummy loads (clkload*) as tree buffers, so leaves with a dummy
load kept the 80 um limit. That tree was stopped at global route. The
committed version leaves the root's net alone, counts a buffer without an
output net as a load, and legalizes before each pass. It split 41 nets and
moved 8 drivers before the balance and 3 nets after it. The placement
estimate at TT, with the same script on both trees, gave 31 ps at the worst
register clock pin against 87.6 ps on route_second's tree.

After routing, sign-off's clock checks pass at every corner and mode, and the
slew limit on data pins is met everywhere. The spread of the clk registers
fell from 108.7 to 75.9 ps at SS and from 88.6 to 53.7 ps at FF, which still
misses the plan's target of 50 and 30 ps. What is left comes from the clock
gates' own arrivals (107.6 ps over the 136 gate outputs at SS), which the
balance aligns only to the arrival that all but the latest twentieth of the
registers reach. The target stays in signoff/pending (clock_skew) with the
three attempts of route_first, route_second and this run.

Hold
----

With the macro-pin margin, the seven x-bank write-data misses of route_second
are gone. The routed layout, before hold_swap, missed hold on two endpoints:

* -2.3 ps at SS on scan_in[6] into u_fma_array/g_lane[2].u_lane/
  u_fma.u_sum_stage.q[32]/SI (func and shift). The path is the port and one
  RVT hold buffer. The capture flop is clocked 78 ps after the register the
  port budget refers to.
* -0.08 ps at FF on the scan hop u_mfifo/input_word[23] to
  u_xstore/fill_word[8]/SI.

hold_swap extracts the routed layout, lists the endpoints within 1 ps of a
hold miss at the flow's two corners, and for each picks the first cell
(capture flop first, then the path's cells) that has a slower flavor and
setup slack to spare (60 ps for a flop, 30 ps for a gate). It found three
endpoints and moved three SDFHx1 capture flops from LVT to RVT: the two
above and u_fma_array/g_lane[3].u_lane/u_fma.u_sum_stage.q[23]. In STA on
the signed-off parasitics, the RVT flop's shorter SI hold time took the
first endpoint from -2.3 to +1.9 ps at SS, with 104 ps of setup left on its
D input and 72 ps on its output.

The first version wrote the database from the session that had extracted the
layout. extract_parasitics rewrites the routed wires in memory (net
u_ystore/net6093 went from 189 wire entries to 84), and sign-off's LVS then
found 10 wires of the database missing from the GDS on M2. The stage now
writes only the list of swaps in the extraction session, and a second
session applies it to the routed database, whose wires stay as routed.
The same rewrite happens in route_fix, which extracts before it routes, and
may be part of why its detailed route diverged in route_second.

ECO revision
------------

``make eco-layout NUM_CORES=8 ECO_THREADS=8`` on this run's final database.
The patch from the resynthesized ECO netlist added 40 cells (the 5 flops of
the denied-fill count among them) and removed 1. The flops went on
clknet_leaf_12_clk_regs, 3.1 um away, which had 16 sinks, and were stitched
into chain 4 after u_issue/tile_buffer. Incremental global routing left 69
nets without wires for the detailed router, which kept the guides of every
net. Its passes ended with 688, 590 and (third pass) no result: it stopped on
DRT-1231, a scan-in pin of u_fma_array/g_lane[0].u_lane/g_seed[9].u_stage.q[10]
without an access point, on a net the patch had not touched. By then the
router had taken every wire out of the database, so routing that net again in
the same session left 79,843 nets to route, a full detailed route, and the
run was stopped. The stage now writes the nets of such pins to a file and
make runs the stage again from the base layout with them released too. That
retry has not been run. An earlier run of the stage, on the database before
the hold swaps, was killed for memory in its second pass while a sign-off run
was started beside it.

The stage's first pass on this database had 211 violations at 30%, against
888,158 for route_fix on route_second, which had extracted the layout (and
so rewritten its wires) before routing.

.. image:: img/route_third.png
   :width: 410
