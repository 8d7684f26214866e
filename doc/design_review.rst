Design review
=============

Each finding below is a concrete case worked through the implementation plan,
with the change that was made to the plan. R11 and R12 are two further cases on
the plan's drain and block-boundary rules. R13 to R17 come from the first
routed layout, and E1 to E3 from the review of the ECO revision's change.
S1 to S10 come from an independent review of the spare cells and the
metal-only ECO of release 1.1, and S11 from the hand-off views of its ECO
revision. G1 to G5 come from the design of the 1.0 GHz grade
(spmm_1ghz), and V1 to V16 from an independent review of its plan, which
worked the cases from the requirements and the plan alone. Bench runs are those of the
testbench (tb/spmm_tb.sv). Flow results are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - R1
     - One-nonzero rows with advance 4 (rows 0, 4, 8 and so on, all on y pair
       0) issue one a cycle. After about fourteen rows each cycle of pair 0
       is a write-back, which always wins, so the later seed reads miss the
       fixed-latency tree. Advance 2 fails the same way at D = 5.
     - high
     - Issue books the seed read on the row's pair when it issues the row's
       first nonzero and holds for a cycle when the pair is booked. Such a run
       then issues a row every two cycles.
     - Bench run onenz with advance 4 and advance 2 at FMA_DEPTH 4, 5 and 6,
       compared bit exact with the model
   * - R2
     - At D = 5 a row of three nonzeros accepted at t, t+1 and t+3 entered
       the slots at positions (p0 + i) mod D. The one-cycle gap grew to four,
       and the row was written 21 cycles after acceptance. The ECO's one-cycle
       fill win would likewise have cost D cycles.
     - high
     - Each lane keeps D slot registers indexed by i mod D, with forwarding
       from the FMA output. A hold or a gap costs one cycle and the order
       is fixed.
     - Bench run gaps (m_valid gaps inside rows), and bench run dense on the
       ECO revision for a one-cycle gather stall
   * - R3
     - The 17-cycle count assumed that words bypass the FIFO macros. A word
       that finds one word queued passes through the macros and is written
       19 to 21 cycles after acceptance, and any hold leaves such a backlog
       while the source sends a word a cycle.
     - high
     - A four-word flop stage at the FIFO output takes words past the macros.
       The bound of 20 holds for a word accepted with no hold since the FIFO
       was last empty, and each later hold cycle adds one.
     - The RTL latency assertion, active in all bench runs, including the
       runs at FMA_DEPTH 6
   * - R4
     - A four-tile block of 1,200 nonzeros a tile ran at 0.81 nonzeros a
       cycle, because the drain held issue for 1,024 cycles and the wait at a
       tile boundary covered all rows. The plan derived no rate.
     - high
     - The next block's first tile runs during the drain with a seed of +0,
       and each row waits only until the drain has cleared it. At a new tile
       only rows with a write-back still in flight wait. The rate and the fill
       floor of about 1,170 nonzeros a tile are derived.
     - Bench run workload, which reports the accepted rate as the figure
       bench_nnz_per_kcycle, at least 900
   * - R5
     - rst_n asserts after the core has loaded the read data and raised its
       acknowledge, before reg_clk has seen it. The reset clears the data at an
       unrelated clk edge while the reg_clk side samples it. reg_rst_n likewise
       clears the held address and data while the core may still sample them.
     - high
     - The held request and the held read data have no reset. After reg_rst_n
       the reg_clk side waits for the acknowledge to fall, and the core
       completes an access that it has sampled.
     - Bench runs reset_core, reset_reg and reset_both, each reset at its
       minimum length starting in each cycle of a register read and of a
       write
   * - R6
     - m_valid and m_ready are high in the cycle in which the synchronized
       rst_n reaches the logic. The source counts a transfer that the reset
       drops, and xf_ready loses a fill beat the same way.
     - medium
     - m_ready, xf_ready and rp_ack fall in the same cycle in which the
       synchronized reset of the logic behind them asserts.
     - Bench runs reset_core, reset_reg and reset_both, asserting each reset
       with m_valid and xf_valid high and making an access in the first cycle
       after each reset ends
   * - R7
     - A word with advance 0 after an end of row reopens a row whose sum is
       already in the tree, and the later rows take wrong seeds. End of
       block without end of tile was undefined.
     - medium
     - Both are malformed words with a defined outcome and an error flag, with
       the other four cases, in the interface specification.
     - Bench run malformed, one case for each malformed word
   * - R8
     - The FMA band held 45,000 of the planned cells in 193 by 50 um, 65% at
       the start and 75 to 85% after scan and repair, while the north and
       south bands stayed near 5%.
     - high
     - Each band is sized from the cells placed in it after the first
       synthesis, with no band above about 55% at the start. The FMA band
       grows to about 62 um.
     - First placement's density by band
   * - R9
     - The cell plan summed to 50,500 logic cells and left out about 11,500
       back-end buffers (hold buffers on the 1,844 macro inputs and on scan
       paths), so the sizing rule would always choose D = 4.
     - medium
     - The 50,000 counts synthesized logic cells, and the buffers are budgeted
       and reported apart. FMA_DEPTH is chosen from the synthesized count and
       the FMA's timing.
     - First synthesis's cell count by unit
   * - R10
     - About 35 mW of logic in the FMA band of 193 by 50 um is about
       3.6 W/mm\ :sup:`2`, and the kit's figures scale to a static drop of 3.4
       to 6.5% there, against 3%.
     - medium
     - The FMA band gets denser straps, the supply is fed at the M9 straps, and
       the drop is first estimated on the placed database.
     - Static IR estimate on the first placed database, then the sign-off IR
       check on the routed one
   * - R11
     - Block A has ended and its drain has stopped at row 11 because yr_ready
       is low. Block B's first tile uses only rows 0 to 10 and runs to its
       end. The fill of B's second tile completes, and its first word opens
       row 500. With the drain hold only in a block's first tile, that word
       issues with A's undrained sum for row 500 as its seed. A's result for
       row 500 then reads A plus B, and B's part is lost when the drain clears
       the row.
     - high
     - The drain hold applies in all tiles of the following block.
     - Bench run drain, case (a)
   * - R12
     - A short block B (one nonzero in row 0, with end of block) ends while
       A's drain is near row 20. Restarting the drain loses A's remaining rows,
       and ignoring the end loses B's results. Block C's rows then look cleared
       by A's drain although B's drain has still to read them.
     - high
     - An end of block waits as pending until the running drain finishes, and
       its drain then starts at row 0. Words of the block after the pending
       one wait for that drain to clear their rows. A block's words wait while
       two earlier blocks are undrained.
     - Bench run drain, case (b)
   * - R13
     - At FMA_DEPTH 4 the placer pulled lanes 2 and 3 into the north band and
       the x-row channels and left the east third of the FMA band empty. The
       FMA band kept 68% of its own cells, and lane 3's sum-to-normalization
       path missed setup by 6.8 ps at SS with a start flop driving 12.7 fF.
     - medium
     - Each lane gets a column of the FMA band as a placement region during
       global placement, removed before repair and legalization.
     - Floorplan check on the placed database (lane cells by column, none
       north of the x row); second routed run
   * - R14
     - The tree builder clocked the 136 clock gates from 243 to 404 ps at SS,
       so registers behind them spread from 379 to 542 ps, and hold repair
       took 6,350 buffers, most on scan hops between branches.
     - high
     - Delay buffers ahead of early clock gates, leaves and macro buffers
       bring each branch's median to a common arrival; scan chains keep the
       flops of one branch together; a skew target of 50 ps at SS and 30 ps
       at FF.
     - Clock gate balance record; clock report on the second routed run
   * - R15
     - A BUFx4f driving a macro's 25 fF clock pin took 58 ps at FF, so the
       FIFO macro was clocked late and hold failed by 5.1 ps on its write
       data in both modes.
     - medium
     - The macro clock buffers are BUFx12f, and a repair stage on the
       extracted routed layout fixes the last hold and slew misses.
     - Second routed run, hold at FF
   * - R16
     - Synthesis merged neighbouring words of register arrays into wide words,
       so their flops were named by the wide word, and the register comparison
       with the RTL paired the wrong flops (2,588 registers).
     - medium
     - Register arrays are mapped word by word ahead of synthesis.
     - signoff rtl on the synthesized and the routed netlists
   * - R17
     - func.sdc removed the functional case analysis when the flow set a
       switch, so the handed-over constraints depended on an environment
       variable.
     - low
     - func.sdc and shift.sdc hold each mode's constraints alone; the flow
       reads its own flow.sdc, which sources func.sdc and frees the test
       ports.
     - signoff sdc and constrained on the second routed run
   * - R18
     - Legalizing moved clock tree buffers out of the macro rows, up to
       110 um from their sinks, so 26 register clock pins missed the clock
       slew limit at TT and nine leaf-buffer inputs saw over 0.32 ns.
     - medium
     - Clock nets whose far sinks lie over 36 um (leaves) or 80 um (between
       tree buffers) from their driver get a copy of the driver among the far
       sinks, before and after the balance.
     - signoff clocks and electrical on the third routed run
   * - R19
     - The macros' write-data inputs have a 50 ps hold time, and the flow's
       repair at its 10 ps margin left seven of them 3.9 ps short at FF after
       routing.
     - medium
     - The flow's repair carries 23 ps of extra hold uncertainty at the
       macros' clock pins. The handed-over constraints do not.
     - signoff slack on the third routed run
   * - R20
     - Two short paths still missed hold by up to 2.3 ps after routing.
     - low
     - A stage on the routed layout moves one flop or gate of each such path
       to a slower threshold voltage, with no placement or routing change.
     - signoff slack and lvs on the third routed run
   * - R21
     - The ECO's incremental detailed route on the routed base stopped on
       DRT-1231. Read back from the database, the tree nets' pin-access
       wires break the double spacing of the tree's non-default rule (565
       markers on the unchanged base), which the router cannot mend, and its
       repair of them ripped up untouched nets.
     - medium
     - Incremental detailed routes take the rule off the tree nets and put it
       back after; sign-off holds these nets to the LEF spacing.
     - the ECO layout stage and signoff routing, drc and lvs of spmm_eco
       (eco_first)
   * - E1
     - ECO revision: the skid holds two beats of the next fill when the
       buffer becomes free, and the first write is denied 24 times. xf_ready
       stays low for 25 consecutive cycles, while the specification said at
       most 24.
     - low
     - The specification gives at most 25 cycles and says when the 25th
       occurs. The RTL is unchanged.
     - Bench run dense on the ECO revision, full-skid case (exactly 25
       cycles)
   * - E2
     - Both revisions: the specification freed a buffer for filling in the
       cycle after its last word issued. The last word gathers in that cycle,
       and the buffer is free only from the next one, so FILL_WAIT_COUNT and
       the cycle xf_ready rises differ by one from the text.
     - low
     - The specification frees the buffer from the cycle after the last
       word's gather. The RTL is unchanged.
     - Bench run dense, release case (FILL_WAIT_COUNT 0 and xf_ready low in
       the fifth cycle after the last word's acceptance alone), on both
       revisions
   * - E3
     - The plan sized the seed queue at D + 3 entries; the RTL has D + 6.
     - low
     - The plan gives D + 6 entries, three more than a run of one-nonzero
       rows needs.
     - No test of its own; a correction of the text to the RTL that every
       bench run uses
   * - S1
     - Spare flops made dont_touch in the spare stage, before the scan
       stitch: the stitch then connects their SI pins and placement stops on
       ODB-0369. Made dont_touch after the stitch instead, placement repair
       could not buffer the hop into their SI (RSZ-3006), and left free as
       SDFHx1 they were sized up for their long scan hops, after which the
       FIRM cells overlapped their neighbours (DPL-0033).
     - high
     - Spare flops are FIRM but not dont_touch, and they are SDFHx4, the
       largest scan flop, so that no repair sizes one up. Gates and tie cells
       stay dont_touch.
     - make spare-check in CI (placed database) and make spares on each
       level's final database, which compares every spare's master, place
       and orientation with the placed database
   * - S2
     - A spare flop on a gated clock leaf. Handled: before the tree its
       clock pin is on the clk port's net, the tree builder builds below each
       existing net, and the clock split and balance copy or insert buffers
       on the same branch, so no pin moves behind a clock gate.
     - none
     - none
     - make spares on each level's final database: every spare flop's clock
       must reach clk through buffers only; frozen clock_tree in the ECO
       sign-off
   * - S3
     - A used spare gate with fewer pins used than it has, or a pin that the
       mapping ties to a constant. Each gate goes to a spare of its own
       master, so no pin floats, but a pin written as a constant was dropped
       and stayed tied low.
     - low
     - scripts/eco_spares.py fails unless every pin of a mapped gate is
       named with a net, and scripts/check_spares.py fails on a used gate
       with an input still on a tie net.
     - make spares LEVEL=spmm_eco; equiv of spmm_eco
   * - S4
     - The retired cell. A gate's inputs go to the nearest tie net and its
       output is left open. A retired flop would lose its clock leaf and
       break its scan chain.
     - low
     - scripts/eco_spares.py refuses to retire a flop or clock gate.
     - make spares LEVEL=spmm_eco (--retired: every input tied, no load on
       the output)
   * - S5
     - Scan shift through a used spare flop. Handled: only D is rewired, SI,
       SE, CLK and the hop from QN stay, so the base's chain report stays
       true. QN now also drives the new logic.
     - none
     - none
     - make scan-shift LEVEL=spmm_eco; sign-off slew and timing of
       spmm_eco
   * - S6
     - Hold on a long wire to a spare. The mapping minimizes wire, but no
       limit applies; in a trial 14 of 68 used spares had over 40 um of net,
       and the shortest new paths join spare flops in two islands through two
       gates, thin at FF.
     - medium
     - The stage reports setup and hold before and after the route; a miss
       is mended by another spare, the layers or a spare buffer, never a new
       cell or a threshold-voltage swap.
     - setup and hold of spmm_eco at every corner in sign-off
   * - S7
     - The removed cell's output, and outputs that the mapping joins to
       another net (assign statements from Yosys). No spare drives such a
       net, so its base loads would be left undriven.
     - medium
     - The base loads of a joined output move to the net it stands for, and
       scripts/eco_apply.tcl fails on a changed net with loads and not
       exactly one driver.
     - FLW-987 in the ECO stage; equiv of spmm_eco
   * - S8
     - Cells added after placement (tree, repair and hold buffers) are not in
       the plan's choice of islands; about 6% of the free row area, in the
       north-east and south-east corners, lies over 40 um from every island.
     - low
     - The check runs on the final database too, so a late cell there fails
       the sign-off of its level.
     - make spares on each level's final database
   * - S9
     - A spare used twice, or spread spares spent without notice.
     - low
     - A spare is free only while its inputs are tied and its output drives
       nothing, and the stage reports spares used outside the cluster.
     - the summary of scripts/eco_spares.py (eco_spares.json)
   * - S10
     - A new flop behind a clock gate or on reg_clk would be mapped onto an
       ungated clk spare and load every cycle. Not the case for the
       denied-fill count, which is ungated.
     - low
     - none for this revision; a later ECO with a gated register needs a
       spare of its own behind that gate.
     - equiv of spmm_eco, which proves clock gates as enables
   * - S11
     - A spare tie cell whose every tied input the ECO takes keeps an output
       net with the driver alone. In the ECO of 1.1 that is
       spare_c0_tielo_2; the extractor writes no parasitics for the net and
       ``make handoff FLOW_VARIANT=eco`` failed on the driver.
     - low
     - the hand-off view script sets aside a driver whose net has no load
       and no wire and prints it; the net stays in the netlists
       (doc/integration.rst, Revisions).
     - ``make handoff FLOW_VARIANT=eco`` on commit 9c446e6 (prints the one
       driver and writes the views); the same script fails on a SPEF with
       one loaded net removed

   * - G1
     - The grade's lane, synthesized alone at 1.0 ns, reaches its latest
       register input at 829.8 ps (a tree adder's middle stage) against the
       704 ps limit.
     - high
     - The grade's RTL computes both alignments in fp_add and reduces the
       FMA's partial products with 4:2 compressors, as a patch on a copy
       (grade/rtl.patch). The lane's worst input falls to 758.6 ps, and the
       period is judged on the placed database with SLVT.
     - make grade-unit-timing; tests/unit/fma.sh on the grade's RTL; the
       grade's placed timing (runs/grade_trial.rst)
   * - G2
     - A change for the grade in rtl/ or in the base's flow settings changes
       the released 850 MHz netlist and databases.
     - high
     - The grade's changes stand in grade/, in its own design file, SDC and
       flow variant; rtl/ and the 850 MHz stamps' inputs stay as released.
     - 1_2_yosys.v and 1_synth.odb of spmm and spmm_eco from this tree and
       from tag v1.1 compared (runs/grade_trial.rst)
   * - G3
     - At the base's band limit of 55% the floorplan script grows the
       grade's outline to 50.9% starting utilization, outside 52% plus or
       minus 1.
     - medium
     - grade/floorplan.py runs the base script with the band limit at 60%;
       the outline stays at 51.9% and the FMA band starts at 57.0%.
     - make utilization on the grade
   * - G4
     - The grade's FMA band is 88.56 um tall, so the middle of the lanes lies
       41.04 um from the strips above and below them, past the 40 um reach
       of the spare islands.
     - medium
     - A spare row of 4.32 um across the middle of the band, outside the
       lane columns, with islands at an even pitch along it.
     - make spare-check and make spares on the grade
   * - G5
     - Timing-driven global placement keeps its buffers, which join no lane
       column, and the columns pushed 2,701 of them into the x row and the
       north band; the lanes' worst placed path was -1,300.9 ps.
     - high
     - The grade's placement keeps none of those buffers
       (GPL_KEEP_OVERFLOW = 0); repair buffers the nets after the columns
       are released.
     - the grade's placed timing by register group (runs/grade_trial.rst)
   * - V1
     - Three rows on one y pair, the third held two cycles by the seed
       bookings of the first two, write back 21 cycles after acceptance at
       depth 6, over 20.
     - holds
     - The bound counts hold cycles apart (w - a <= 20 + H), so that row has
       a bound of 22. The plan's latency paragraph now says so.
     - the write-back assertion in every bench run at depth 6 (signoff
       bench of spmm_1ghz)
   * - V2
     - Six of the nine register groups of the lane miss 704 ps without SLVT,
       and no step can fail once the period is judged on the placed
       database.
     - medium
     - The placed worst path must come within about 5% of the period before
       the first full pass, else the RTL changes again.
     - the grade's placed timing (runs/grade_trial.rst); sign-off slack at SS
   * - V3
     - The unit trial's lane (24,802 cells) and the flow's (19,524 logic
       cells) are different netlists, so the trial's timing does not
       describe the placed lane.
     - medium
     - The plan says the trial compares rtl/ with the grade's RTL and sizes
       nothing; the band is sized from the flow's netlist.
     - make cell-count LEVEL=spmm_1ghz; the grade's placed timing
   * - V4
     - The spare row is counted as free in the FMA band's 57%, so the lane
       columns start near 60%, at the band limit.
     - medium
     - The plan states the columns' start. The placement and global route
       of the first pass show whether the columns crowd.
     - global route overflow and the routed layout of the grade
   * - V5
     - The farthest point of a lane from an island with the spare row.
     - holds
     - About 32 um against 38.5 um for the choice and 40 um for the check.
     - make spares on the grade
   * - V6
     - The bench starts reg_clk 1.3 ns late, so at a 1.0 ns clk every reg_clk
       edge falls 0.3 ns after a clk edge, and the crossings see one
       alignment where the base's period drifted through several.
     - medium
     - None in this grade's first pass, since the testbench is kept as it is.
       Listed as open (bench_phase_1ghz in signoff/pending).
     - sign-off's crossing check (structural)
   * - V7
     - Reset length at 1.0 ns: 20 ns needed for the clocks and pipelines.
     - holds
     - 40 ns holds; it is 40 clk periods at 1.0 ns.
     - the bench's reset runs at 1.0 ns
   * - V8
     - m_ready and xf_ready pass the reset gate, driven from the core reset
       register, not a pin register alone; about 150 ps of margin remains
       of 495 ps.
     - low
     - None unless sign-off shows a miss.
     - sign-off setup at SS on the grade
   * - V9
     - The ports' inside shares (545, 495, 435 and 2,465 ps).
     - holds
     - none
     - sign-off setup at SS on the grade
   * - V10
     - Scan shift and hold at FF with the grade's tree.
     - holds
     - none
     - scripts/scan_shift.py on the grade's final netlist; sign-off hold
   * - V11
     - With the base's tree method the latest registers arrived at 542 ps
       on a smaller die, so 450 ps of insertion is not reached by building
       the tree as in the base.
     - medium
     - The budget is derived from the period (trunk and branch) and stays.
       The first pass measures the tree built as in the base, and a miss
       stands in signoff/pending with its figure.
     - make clock-report on the grade
   * - V12
     - Paths that part at the root open 10% of the whole insertion, 45 ps.
     - low
     - Those are the macro paths, whose budget is 725 ps. The plan says so.
     - sign-off setup at SS
   * - V13
     - The grade's skew figure counts registers and not the macros' clock
       pins.
     - low
     - The macros hang on the register tree next to their nearest leaf;
       their setup and hold are in sign-off's timing.
     - sign-off setup and hold on the macro pins
   * - V14
     - The plan's power table gives the base's macro power, not the
       specification's 2.36 and 1.42 mW for the grade.
     - low
     - The grade's power table is added (about 93 mW, estimate).
     - sign-off power and ir on the grade
   * - V15
     - The die growth was worked from the base's planned 205.1 by 266.5 um.
     - low
     - The plan names the base's die, 205.362 by 266.760 um.
     - none
   * - V16
     - The tree and schedule sections held no figures.
     - low
     - Filled from the first pass.
     - none
