Base revision with spare cells
==============================

The flow of release 1.1 builds spare islands after global placement
(flow/hooks/spares.tcl, scripts/spare_plan.py, flow/spares.json). The RTL,
floorplan generator, pins and every other stage are those of release 1.0.
The machine had been replaced since 1.0 and build/ was empty, so every stage
ran from synthesis. Synthesis gave the same outline as 1.0's layout (die
205.362 x 266.76 um).

Four placements
---------------

Each of the first three stopped, and each stop changed the stage:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Spare flops
     - Stop
     - Change
   * - SDFHx1, dont_touch when built
     - ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance
       spare_s18_sdfhx1_0``: the scan stitch could not connect SI
     - dont_touch only after the stitch
   * - SDFHx1, dont_touch after the stitch
     - ``[WARNING ODB-1211] InsertBufferBeforeLoads: Load pin
       'spare_s15_sdfhx1_0/SI' is dont_touch`` and ``[ERROR RSZ-3006]``: the
       placement repair could not buffer a scan hop into a spare
     - flops free of dont_touch
   * - SDFHx1, free
     - ``[WARNING DPL-0005] Overlap check failed (2).
       spare_s01_sdfhx1_0 (SDFHx2_ASAP7_75t_L) overlaps spare_s01_bufx2_1``:
       repair sized two FIRM spare flops up for their long scan hops (one to
       SDFHx3_ASAP7_75t_R), and they overlapped their neighbours
     - SDFHx4, the largest scan flop, free of dont_touch
   * - SDFHx4, free
     - none
     -

A first version of the plan chose islands greedily over 34 um; it stopped
on 654 bins of cells in the lanes' middle, about 36 um from either strip of
the FMA band, which no candidate place reached. The strips now first get ten
islands each at an even pitch, and the choice runs to 38.5 um.

The placement (``make place NUM_CORES=8``)::

   spare plan: 72195 cells, 2660 candidate places, 4 cluster and 32 spread islands
   [INFO FLW-1006] spares: 36 islands, 608 gates, 44 flops, 80 tie cells (220 cells in eco_cluster)
   [INFO FLW-0916] scan chain 0 on clk: 1006 flops
   [INFO FLW-0916] scan chain 8 on reg_clk: 78 flops

The chains on clk hold 8,043 flops, 44 of them spares. ``make spare-check``
on the placed database::

   islands: 36 (4 cluster, 32 spread); spare cells 732, 1.01% of 72314 other logic cells
   spares: free flops 44, free gates 608
   reach: 72314 cells checked, farthest from an island 37.2 um (u_ystore/_2864_ at (81.5, 9.9))
   check_spares: PASS (0 problems)

The same check with ``--radius 30`` failed (10,555 cells without an island
within 30 um), as a check on a bad input should. On the clock tree's
database (4_cts.odb) it passed against the placed database: every spare in
its place with its master, every spare flop clocked from clk through buffers
only.

Routing and sign-off
--------------------

``make final NUM_CORES=8`` from the clock tree on (flow inputs of commit
5594a82) took 2 h 23 min. Global routing ended with 0 overflow. The
detailed route took 110 minutes at a peak of 34 GB::

   [INFO DRT-0199]   Number of violations = 27054.
   [INFO DRT-0199]   Number of violations = 3962.
   [INFO DRT-0199]   Number of violations = 2893.
   [INFO DRT-0199]   Number of violations = 101.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0962] hold swap: 0 endpoints within 1.0 ps, 0 cells to swap, 0 endpoints without a candidate

``make signoff-level LEVEL=spmm NUM_CORES=8 SIGNOFF_FLAGS=--record`` on
commit 8c2b710 (26 minutes, alone on the machine for its first 17) gave::

   SIGNOFF PASS spmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff spmm: 8 passed, 0 failed

and rewrote runs/signoff.csv. The project's own scripts all passed: scan
shift of 9 chains with 8,121 flops, four-state, 423 of 423 pins in order,
SLVT 13.89% of 79,617 logic cells, starting utilization 51.9% (53.7%
routed), the clock report, and the spare check on the final database
against the placed one::

   start: 732 spare cells in .../base/3_place.odb, 732 found unchanged in master, place and orientation
   islands: 36 (4 cluster, 32 spread); spare cells 732, 0.93% of 78881 other logic cells
   reach: 78881 cells checked, farthest from an island 37.2 um (u_ystore/_2864_ at (81.5, 9.9))
   check_spares: PASS (0 problems)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - 1.0 (route_third)
     - 1.1 (spares_first)
   * - setup slack, SS
     - +16.8 ps
     - +23.2 ps
   * - hold slack, worst corner
     - +1.9 ps
     - +2.5 ps (FF)
   * - clock-pin slew, TT
     - 36.2 ps
     - 34.1 ps
   * - static IR drop, VDD and VSS
     - 0.44% and 0.45%
     - 0.44% and 0.38%
   * - power on the workload, TT
     - 96.8 mW
     - 97.3 mW
   * - wire length
     - 500,958 um
     - 501,955 um
   * - placed cells
     - 78,518 logic cells
     - 79,617 logic cells (732 spares)
   * - clk skew, SS and FF (scripts/clock_report.py)
     - 75.9 and 53.7 ps
     - 93.0 and 63.3 ps

The spares cost 0.068 mW, the clock of the 44 spare flops (the sign-off's
power/instances.tsv). The clock skew, a plan target that was open in 1.0,
is worse on this tree: its earliest and latest registers are functional
ones (u_issue/issued_value[30] and u_ystore g_entry[2].data[85]), not
spares, and the tree differs from route_third's because the placement
around the islands does. It stays open in signoff/pending (clock_skew).

.. image:: img/spares_first.png
   :width: 410
