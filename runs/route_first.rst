First routed run and whole sign-off
===================================

Flow on commit 436c612 at FMA_DEPTH 4 (8 threads), from the depth-4
placement through the clock tree, global and detailed routing, fill and GDS,
then ``make signoff`` on the final database. The sign-off configuration
already had the crossing entries added in the following commit.

.. image:: img/route_first.png

Clock tree
----------

The first tree put the 18 macros and the 136 clock gates on the tree
builder's macro tree. Hung afterwards on the nearest ungated leaf, a macro
pin 73 um from its leaf saw 546 ps of slew and a clock 750 ps late::

   22  131.66   77.76  133.20  510.73 ^ clkbuf_leaf_47_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                545.62  218.68  729.41 ^ u_ystore/g_pair[3].u_high.u_macro/clk (fakeram_256x64)

Each macro now gets its own BUFx4f beside its clock pin, fed from the net
that drives its nearest ungated leaf buffer (flow/hooks/post_cts.tcl). The
flow also drops the setup checks from scan_en and test_mode, which it leaves
free for hold repair; sign-off holds them by case analysis in func and times
them at 100 MHz in shift.

==============================  ============  ============
after the tree, before repair   first tree    macro buffers
==============================  ============  ============
worst setup slack (ps)          -329.1        -12.4
worst hold slack (ps)           -268.9        -89.4
setup skew, clk (ps)            398.0         289.0
hold buffers inserted           5,210         6,350
==============================  ============  ============

Most hold buffers sit on scan paths between gated and ungated flops.

Routing
-------

Global route: no overflow on any layer (M3 27% used, the highest), setup
+0.07 ps after repair, 54% utilization. Detailed route: 25,036 violations
after the first pass, 3,651 after the second, 0 at the end, in 79 minutes
and 32.5 GB.

Sign-off
--------

``signoff run signoff/spmm.toml`` whole, both modes, SS, TT and FF with
extracted parasitics::

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 10 pins over; worst u_fma_array/_297_/A 0.4348 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.006829 ns (at least 0), ...g_lane[3]...u_sum_stage.q[42] to ...u_normal_stage.q[36]
           fail hold/func/FF: -0.005079 ns (at least 0), u_mfifo/input_word[60] to u_mfifo/u_ram_even.u_macro/wd_in[60]; 4 of 18126 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 77.777 ps (at most 60), ...g_lane[0].u_lane/u_tree_stage.q[156]/CLK; 48 of 8077 pins over
   FAIL  rtl          4 of 6 items passed
           fail registers: 2588 of 8256 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for spmm
   SIGNOFF FAIL spmm (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, constrained, exceptions, sdc. Not applicable: frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults.

==================================  ==========================
figure                              value
==================================  ==========================
setup WNS / TNS, func SS            -6.8 ps / -6.8 ps (1 endpoint)
setup WNS, func TT / FF             +300.8 ps / +372.4 ps
setup WNS, shift SS / TT / FF       +951.6 / +1026.2 / +1066.6 ps
hold WNS / TNS, FF (func and shift) -5.1 ps / -12.5 ps (4 endpoints)
hold WNS, SS / TT                   +5.3 ps / +4.7 ps
global route overflow               0
router violations, DRC              0, 0 (120,389 markers in 17 rules that stock blocks break too)
static IR drop, worst rail          0.49% (3.4 mV)
power, workload                     96.2 mW (72.3 mW in the macros)
clock insertion, clk SS / FF        413 ps / 254 ps (mean)
clock skew, port skew               99 ps, 38 ps
clock slew, worst (TT)              77.8 ps
placed cells, logic cells           80,825 (all logic, tap and fill aside), 68,728
SLVT share of logic cells           13.61%
utilization, final                  53.8% (start 51.9%)
==================================  ==========================

The clock slews over 60 ps are on five leaf nets, three with a BUFx12f
driving 8 to 16 sinks and two lane-2 product-stage leaves with a BUFx8. The
data slew is one net in the FMA array. The setup miss is the lane 3 path
that already missed at placement. The four hold misses are matrix FIFO flops
into the even macro's write data at FF, 5 ps short of the macro's hold time.
All are to be fixed by a scripted ECO on the routed database, which is not
written yet.

The rtl check finds 2,588 registers whose next state differs from the RTL,
first in the issue unit, and 80 macro inputs. The same netlist passes equiv
against the synthesized netlist and gatesim with the bench, so the cause lies
between the RTL and the synthesized netlist as the check reads them. It has
not been diagnosed.

Own checks
----------

``make signoff`` also ran the project's scripts on the final database:
scan shift through all 9 chains (8,077 flops) of 6_final.v, pass, 99 s; the
four-state reset simulation on the RTL, pass; west-edge pin order, 423 of 423
pins, pass; Vt mix, pass; utilization, pass. The SDC sets no clock-path
slew limit, so no clock-slew script is run. The clock report
(scripts/clock_report.py, sign-off's extracted SPEF, one session per corner
and mode) gives, late arrival at the register clock pins of clk:

======================  =====================  =========  ===============
corner, mode            min / mean / max (ps)  skew (ps)  macros mean (ps)
======================  =====================  =========  ===============
SS, func                398 / 444 / 505        106.9      488.8
FF, func                243 / 271 / 330        87.3       296.6
SS, shift (1,023 pins)  438 / 466 / 505        67.0       488.8
FF, shift (1,023 pins)  267 / 292 / 330        63.6       296.6
======================  =====================  =========  ===============

reg_clk's 78 registers see 107 ps at SS and 60 ps at FF with 4 ps of skew.
In shift, test_mode holds the clock gates' SE at 1, and OpenSTA then passes
no edge through them, so 6,976 gated clock pins have no arrival in this
report. The signoff command times those registers on its own.

Not checked in this run: the ECO revision, the hand-off views (LEF and
Liberty abstracts), and the record of figures in runs/signoff.csv.
