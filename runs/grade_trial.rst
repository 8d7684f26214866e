1.0 GHz grade: trial synthesis and placement
============================================

The grade (spmm_1ghz) was synthesized and placed from commit 7173d12, with
FMA_DEPTH 6, clk at 1.0 ns and grade/rtl.patch applied to a copy of rtl/.
These runs decided the grade's RTL and floorplan before the first full pass.

Lane synthesis
--------------

``make grade-unit-timing`` synthesizes one lane at depth 6 alone (Yosys and
ABC's area script, which maps for delay, on the slow LVT and RVT cells) and
times it at SS against the synthesis limit of 704 ps. The same script on
rtl/ gives the lane without the grade's changes
(``RTL_DIR=rtl PERIOD_PS=1000 LIMIT_PS=704 tests/unit/fma_timing/run.sh fma_lane 6``).
Both fail the limit, as the script reports::

   fma_lane depth 6: 22895 cells, 1867 flops, worst arrival 819.6 ps (limit 704)      (rtl/)
   fma_lane depth 6: 24802 cells, 1868 flops, worst arrival 758.6 ps (limit 704)      (grade)

.. list-table:: Latest register input by group, ps at SS
   :header-rows: 1

   * - Group
     - rtl/
     - Grade
   * - FMA product stage (adder_a)
     - 812.6
     - 758.6
   * - Tree adder, middle stage
     - 829.8
     - 754.3
   * - FMA product stage (adder_b)
     - 797.6
     - 730.5
   * - Tree adder, sum
     - 809.6
     - 728.8
   * - FMA normalize count
     - 748.6
     - 719.2
   * - Lane result
     - 789.4
     - 712.4
   * - FMA decode
     - 776.9
     - 682.4
   * - Addend
     - 803.5
     - 673.4
   * - Slot registers
     - 819.6
     - 626.6

The changes (both alignments in fp_add, a 4:2 compressor tree in the FMA's
multiplier, carry-selected rounding) take 71 ps off the worst input and add
8% of cells to the lane.

Full synthesis
--------------

``make synth LEVEL=spmm_1ghz`` with the flow's settings (LVT, RVT and SLVT,
ABC's delay script at 1,000 ps), counted by ``scripts/cell_count.tcl``:

.. list-table:: Synthesized cells by unit at depth 6
   :header-rows: 1

   * - Unit
     - Logic
     - Flip-flops
     - Buffers
   * - FMA array, four lanes
     - 78,451
     - 7,839
     - 5,884
   * - x store and bank select
     - 2,841
     - 275
     - 261
   * - FIFO, decoder, issue
     - 3,082
     - 703
     - 202
   * - y store and drain
     - 2,456
     - 756
     - 355
   * - Register port
     - 1,863
     - 418
     - 195
   * - Top and reset synchronizers
     - 17
     - 6
     - 9
   * - Total
     - 88,710
     - 9,997
     - 6,906

The floorplan script sized the die from these cells at 214.812 by 279.180 um,
1.30 to 1, 51.9% at the start, with the FMA band at 57.0%.

The 850 MHz grade
-----------------

The 850 MHz netlists were synthesized again from this tree and from a clean
checkout of tag v1.1 (``make synth`` and ``make eco-synth``, 3 and 4 threads).
1_synth.odb of spmm is the same file in both (sha256 e6541469...), as is that of
spmm_eco (70b4f85b...). The 1_2_yosys.v files differ only in the
checkout's path inside the source attributes: with those attributes taken
out they are the same (ad5f40ae... for spmm, 27ae5e68... for spmm_eco).

``make final NUM_CORES=8`` then rebuilt spmm from this tree to its final
database, whose sha256 is 77e307a949f6..., the figure that release 1.1 recorded
for its base (runs/release_1_1.rst). Its detailed route ended with 0
violations. The ECO revision's final database was not rebuilt in this pass,
because its route needs the memory that the grade's route held; its
synthesized netlist is the same as tag v1.1's (above).

Placement
---------

``make place LEVEL=spmm_1ghz NUM_CORES=8`` placed the grade on its
floorplan, with the lane columns during global placement, the spare islands
and the scan stitch, and timing-driven placement keeping none of its buffers
(GPL_KEEP_OVERFLOW = 0). An earlier placement of the same netlist that kept
them had 2,701 lane buffers pushed out of the columns into the x row and the
north band, and its worst placed path was -1,300.9 ps (tree adder middle
stage, -599.7 ps at the tree result, -548.1 ps at the slots); that
placement's database did not survive, and only its figures are quoted here.
Global placement took 22.7 minutes and the repair of slew and capacitance
14.9 minutes, which inserted 3,584 buffers.

``make place-timing LEVEL=spmm_1ghz`` reads 3_place.odb at SS with the
grade's func SDC (scan flops, clock gates, 5% OCV and the uncertainty in,
clocks ideal), and ``make place-timing-repaired`` does the same after a
setup repair on a copy (repair_timing_helper -setup), as the tree stage's
repair does. Worst slack by register group, ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Placed
     - After repair
   * - Tree adder, middle stage (1,920)
     - -304.3
     - 0.0
   * - FMA sum stage (728)
     - -287.7
     - 2.0
   * - Tree adder, result stage (1,536)
     - -189.3
     - 1.0
   * - Addend (256)
     - -66.0
     - 2.9
   * - Slot registers (1,536)
     - -55.1
     - 15.2
   * - Event counters (384)
     - -34.0
     - 8.5
   * - FMA product stage (1,340)
     - 33.1
     - 33.1
   * - Endpoints below 0 ps
     - 1,466 of 22,283
     - 0

The repair resized 1,460 cells (885 of them to another threshold voltage),
inserted 106 buffers and cloned 65 cells, and ended at +0.037 ps worst slack
and 0 failing endpoints, for 0.1% of area. The worst placed path is
therefore well within 5% of the period once repaired, and the grade's RTL
needs no further change before the first full pass.

.. image:: img/grade_place.png

The picture (3_place.odb) shows the four lane columns filling the FMA band,
with spare islands on the row across its middle, and the other units in
their bands as in the base.
