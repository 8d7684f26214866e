Implementation plan
===================

The engine is one hardened level, built flat in ASAP7 at 850 MHz with
OpenROAD-flow-scripts. It holds 18 fakeram macros and about 50,000 synthesized
logic cells. Nonzero words pass from the matrix FIFO through the decoder to
issue, which starts the gather of the word's column from the x tile store. The
gathered column and the nonzero's value enter four FMA lanes, one for each
vector. Each lane accumulates the row in slot registers and adds the slots and
the row's seed in a pipelined tree. The row's result is written back to the y
store, and after the block's last tile the drain sends the y store on the result
stream and clears it. The behaviour at the ports and registers is given in the
interface specification. This plan covers how the engine is built.

Figures marked as planned are the targets before the first synthesis and
placement. The run records in ``runs/`` replace them with measured figures.
Figures that rest on the typical-only fakeram views or on unplaced synthesis are
estimates and are marked as such.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Unit
     - Instance
     - Module
     - Contents
   * - Matrix input FIFO
     - u_mfifo
     - mfifo
     - 512 words in two fakeram_256x64 (u_ram_even.u_macro for even entries,
       u_ram_odd.u_macro for odd entries), an input register, and a four-word
       flop stage at the output that words bypass the macros into
   * - Nonzero decoder
     - u_nzdec
     - nzdec
     - Field checks, row pointer, row, tile and block ends, error flags
   * - Issue
     - u_issue
     - issue
     - Holds or issues the head word, books seed reads, tracks buffers and
       drains
   * - Bank select
     - u_xbank_select
     - xbank_select
     - Gives each x bank to a gather or a fill write
   * - x tile store
     - u_xstore
     - xstore
     - Eight fakeram_256x128 (g_bank[b].u_bank.u_macro, b = 0 to 7, bank b
       holding the columns c with c mod 8 = b), fill skid, buffer writes, pair
       read muxes
   * - FMA array
     - u_fma_array
     - fma_array
     - Lanes g_lane[k].u_lane (fma_lane, k = 0 to 3), each with a D-stage FMA,
       D slot registers and an adder tree, and the seed queue
   * - y partial-sum store
     - u_ystore
     - ystore
     - Eight fakeram_256x64 in four pairs (g_pair[p].u_low.u_macro and
       g_pair[p].u_high.u_macro, p = 0 to 3), seed reads, write-back, drain,
       clear
   * - Register port
     - u_regport
     - regport
     - reg_clk side of the handshake and its crossing
   * - Registers
     - u_csr
     - csr
     - Core-side registers and counters
   * - Reset synchronizers
     - u_core_reset, u_reg_reset
     -
     - One for clk, one for reg_clk

Macros, clock gates and synchronizers are reached only through the wrappers
sram_256x128, sram_256x64, clock_gate (an ICGx1_ASAP7_75t_R) and sync_bit (two
stages, no reset). Row r lives in y pair r mod 4 at address r div 4. The pair's
low macro holds vectors 0 and 1 and its high macro vectors 2 and 3. A fakeram's
read data is valid only in the cycle after the read, and each read is captured
in that cycle.


Pipeline and latency
--------------------

Edges are counted from E0, the clk edge at which the matrix port accepts the
word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Step
   * - E0
     - Word in the FIFO input register
   * - E1
     - Word in the FIFO flop stage, past the macros while that stage has room
   * - E2
     - Word decoded
   * - E3
     - Word issued, x bank address and read enable at the bank
   * - E4
     - x bank read
   * - E5
     - x word, value and addend in FMA stage 1
   * - E5+D
     - FMA result in its slot register
   * - E5+D+1
     - The row's D slots and its seed in the tree input register
   * - E5+D+7
     - Tree done, three levels of two-stage adders
   * - E5+D+8
     - y write

From acceptance to the y write the row's last nonzero therefore takes D + 13
cycles, which is 17, 18 and 19 cycles at D = 4, 5 and 6. Three levels cover the
tree's five to seven inputs at all three depths. Once a word has issued it does
not stall, because the FMA, the slot registers, the tree and the write-back run
at fixed latency. A hold before issue delays the words queued behind it by one
cycle for each hold cycle. A backlog does not add the macros' read latency,
because the words leave the FIFO through the flop stage. This is the basis of
the latency bound in the interface specification, which leaves one to three
cycles of margin at the three depths.


Accumulation slots
------------------

A sum fed back every cycle cannot close through a five-stage FMA at 1.176 ns, so
a row is spread over D slots. Nonzero i of a row uses slot i mod D. Its addend
is +0 for i < D, and otherwise the value of slot i mod D, forwarded from the FMA
output when nonzero i - D leaves the FMA in the same cycle. Because at most one
nonzero issues a cycle, nonzero i - D has always left the FMA when nonzero i
enters it. A hold or a gap in the stream then costs one cycle and leaves the
order unchanged, and the reference model is bit exact whatever the holds.

One cycle after the row's last result is written, the D slots and the seed are
copied into the tree input register. Slots that the row did not reach are taken
as +0. The next row's first D nonzeros take +0 as their addend, and the slots
can be overwritten at the same edge as the copy.


Seed reads and the seed queue
-----------------------------

A row in a later tile of a block needs its seed from the y store. Write-backs
land D + 10 cycles after the issue of the row's last nonzero (E3 to E5+D+8).
When issue issues a row's first nonzero it books the seed read on the row's pair
for a fixed cycle soon after, and any write-back that could take the pair in
that cycle comes from a nonzero that has already issued. If the pair is already
booked by a write-back in that cycle, issue holds the word for a cycle. A run of
one-nonzero rows on one pair (advance 4) therefore issues one row every two
cycles, with write-backs and seed reads taking alternate cycles.

The seed waits in the seed queue until its row enters the tree. An entry is
taken when the row's first nonzero issues and freed when the row's last nonzero
reaches the tree input register, D + 3 cycles after its issue. The worst case is
a run of one-nonzero rows on different pairs at one row a cycle, which has D + 3
rows in that span. The queue has D + 6 entries (10 at D = 4), three more than
such a run needs, so the full-queue hold does not slow it. First-tile rows also take an entry, with a seed of +0,
to keep the queue in row order.


Throughput
----------

The x fill sets a floor on the rate. A fill write to a bank waits in a cycle in
which a gather reads that bank, and a gather on random columns reads a given
bank in one cycle of eight. A beat then takes 8/7 cycles on average, and a
tile's 1,024 beats take about 1,170 cycles. A tile with fewer nonzeros than that
waits for the next tile's fill and cannot run at one nonzero a cycle.

With 4,096 nonzeros a tile in the reference workload, each tile's fill completes
well inside the previous tile. The estimate below counts the cycles lost over
the run of 32,768 nonzeros. The measured rate from the workload run replaces it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Cause
     - Cycles lost (estimate)
   * - First fill, if the matrix stream starts with it. The FIFO takes about
       520 words and then waits for the 1,024 beats of the first tile.
     - about 510
   * - Pair bookings. About one cycle in four carries a write-back, and its row
       lies on the starting row's pair about one time in four. One row start in
       sixteen is held, in the six tiles that read seeds.
     - about 380
   * - Block boundary. The next block's row 0 waits for the drain to start and
       clear it.
     - about 20
   * - Tile boundaries. A new tile starts at low rows while the rows still in
       flight are near 1,023.
     - close to 0

The rate is then about 32,768 / 33,680 = 0.97 when the stream starts together
with the first fill, and about 0.99 when the first tile is filled before the
stream starts. Both are above the required 0.9. The drain does not limit the
rate, because it reads and clears one row a cycle while a tile of this workload
opens a row about every four cycles.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - clk
     - reg_clk
     - Held inputs
   * - func
     - 1.176 ns
     - 5.0 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - 10.0 ns
     - 10.0 ns
     - scan_en = 1, test_mode = 1

The two clocks are asynchronous in both modes. Setup uncertainty is 35 ps and
hold uncertainty 8 ps on both clocks in both modes. Each mode has a separate
constraint file. clk enters at the middle of the north edge. The macro clock
pins hang on the register clock tree rather than on a separate macro tree. Wide
register groups are clock gated through the clock_gate wrapper.

The macro clock pins are taken off the clock net before the tree is built.
Afterwards each macro gets a BUFx12f beside its clock pin, fed from the net
that drives the leaf buffer of the nearest ungated flop, so that the macro is
clocked with its neighbouring flops. In the first routed run a BUFx4f there
drove the 25 fF clock pin in 58 ps at FF, the macros were clocked 489 ps
against 444 ps for the registers at SS, and hold failed on the FIFO macro's
write data. Clock wires are estimated on M5.

Legalizing moves tree buffers that the builder put inside the macro rows to a
row's edge. In the second routed run such buffers drove leaves up to 110 um
away, and 26 register clock pins missed the 60 ps slew limit at TT. Before
the macros are hung on, every clock net whose farthest sink is more than
36 um (a leaf) or 80 um (between tree buffers) from its driver is split. A
copy of the driver, fed from the same net, is placed among the far sinks and
drives them, so that the branch keeps its number of stages. The root's own
net is not split. The split runs again after the delay buffers below.

The tree builder balances each clock gate's subtree well, but the clock gates
themselves were clocked from 243 to 404 ps at SS, so the registers behind
them spread from 379 to 542 ps. After the tree is built, delay buffers
(BUFx2) are inserted ahead of each early clock gate, ungated leaf buffer and
macro buffer, until its registers' median arrival reaches the arrival that all
but the latest twentieth of the registers reach.

The skew target on clk is 50 ps at SS over all registers and macros of one
mode, and 30 ps at FF. A scan hop between two flops has only the flop's
clock-to-output delay of about 45 ps at FF against 8 ps of hold uncertainty
and the hold time, so a hop whose two clocks are within 30 ps at FF needs no
hold buffer. At SS, 50 ps of skew is 4% of the period, within the margin
that the timing budgets leave on the FMA stages. The flow stitches each chain
so that the flops of one clock branch follow each other, and a hop crosses
between branches at most once for each branch and chain.

For the flow's hold repair only, the macros' clock pins carry 23 ps of hold
uncertainty on top of the clock's 8 ps. The fakeram hold time is 50 ps at
every corner and the fill path to the write data is short. In the second
routed run seven write-data inputs, repaired to the flow's 10 ps margin at
global route, missed hold by up to 3.9 ps at FF after routing. The handed-over
constraint files do not hold this margin.

The flow reads flow/flow.sdc, which sources the functional constraints and
leaves scan_en and test_mode free, so that hold repair covers the shift
paths. It drops only their setup checks at the core clock, because they are
constants in func and are timed at 100 MHz in shift. The handed-over
constraint files hold each mode's constraints alone.


Crossings and resets
--------------------

The registers and counters live in the clk domain. The reg_clk side holds the
request (write, address and data) in reg_clk registers and raises a request
level, which crosses into clk through a sync_bit. The core side samples the
request when it sees the level, performs the access, holds the read data in clk
registers and raises an acknowledge level, which returns through a sync_bit on
reg_clk. Both data crossings are qualified by the synchronized level. The held
word has therefore been stable for at least two periods of the receiving clock
when it is sampled. The held request and the held read data have no reset, to
avoid a reset on one side changing data that the other side may be sampling.

Each crossing path, and each path from an asynchronous input to its first
flip-flop, is constrained by a set_max_delay of 1.176 ns. This keeps the skew
between a held word and its level far below the two receiving periods. These
paths have no hold check, because the receiving side samples only after the
synchronized level, and none of them is a false path for setup.

rst_n and reg_rst_n each pass a reset synchronizer (u_core_reset on clk,
u_reg_reset on reg_clk) of two sync_bit stages and an output register. The
output register drives the synchronous resets of its domain and the gates on
m_ready, xf_ready and rp_ack. These outputs then fall in the cycle in which the
reset reaches the logic. All flip-flops have synchronous resets, because the
ASAP7 scan flops have no asynchronous reset. Both clocks therefore run during
reset.

The minimum reset length follows from the synchronizer and the handshake. A
level that changes is seen through two stages at most three periods of the
receiving clock later, counting one period of phase and one lost to a metastable
first sample. A reset therefore reaches its logic after more than two and at
most four periods, and the logic is in reset for at least the pin's low time
less two periods. On reg_clk that is L - 10 ns for a low time L.

Within that time the reg_clk side must see the handshake settle, so that a
request in the first cycle after the reset is served at once.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step after the reg_clk reset takes effect
     - Periods
     - Time
   * - Request level falls and is seen by the core
     - 3 clk
     - 3.5 ns
   * - Core completes an access it had sampled and lowers its acknowledge
       (planned)
     - 2 clk
     - 2.4 ns
   * - Acknowledge fall is seen on the reg_clk side
     - 3 reg_clk
     - 15.0 ns
   * - Total
     -
     - 20.9 ns

L - 10 ns >= 20.9 ns gives L >= 30.9 ns, which is rounded up to eight reg_clk
periods, 40 ns. The core reset is held for at least 40 ns less two clk periods,
37.6 ns. That covers the core reset's case, in which the cleared acknowledge
must be seen on the reg_clk side (15.0 ns) and a reg_clk response seen back in
the core (5.0 ns and 3.5 ns), 23.5 ns in all. The same 40 ns, 34 clk periods, is
therefore stated for both resets and for both together.


Scan
----

Each flip-flop is an SDFH scan flop of the same drive and Vt as the flop it
replaces. The clk flip-flops form chains 0 to 7 (scan_in[7:0] to scan_out[7:0]),
one for each of eight stripes of equal flop count from west to east. Each chain
runs south along its stripe and back north, which puts both ends near the test
pins on the north edge. The reg_clk flip-flops form chain 8, so no chain mixes
clocks and no lockup latch is needed. The macros are not on the chains.

Clock gates are ICG cells whose test enable is driven by scan_en or test_mode,
so gated flip-flops shift too. A synchronizer's first stage is always followed
in its chain by the second stage of the same synchronizer. It does not end a
chain, and its output reaches no other flip-flop. Because the resets are
synchronous, shifting needs no reset control. The RTL ties scan_out low and the
flow stitches the chains after global placement. The chain lengths follow from
the first synthesis.


Floorplan
---------

The macros cover 18,258 um\ :sup:`2`, eight 256x128 macros of 16.72 by
84 um (11,236 um\ :sup:`2`) and ten 256x64 macros of 16.72 by 42 um
(7,022 um\ :sup:`2`). The standard cells are estimated at 7,000 um\ :sup:`2`
(about 0.14 um\ :sup:`2` a cell, planned). At 52% starting utilization over
macros and cells together the core needs about 48,600 um\ :sup:`2`, which at
1.3 to 1 with the west edge long gives about 193 by 251 um.

The width is also bounded by the macro rows. A facing pair is 2 x 16.72 + 10 =
43.4 um wide, and four pairs with three back-to-back halos of 2.5 um take 181.3
um. The rows are placed against the east side. A strip of standard-cell rows at
least 14 um wide, plus the 2 um halo, stays free at the west edge for the pin
registers and the fill skid. The core is therefore at least 197.3 um wide. The
area then gives a height of about 246 um, and the core is planned at about 198
by 246 um (1.24 to 1). After the first synthesis the floorplan script sets the
outline and each band from the synthesized cells, so that no band starts above
about 55%. With the depth-4 netlist (about 10,000 um\ :sup:`2` of cells once
every flip-flop is counted at its scan twin's area) it sets the die to 205.1 by
266.5 um, 1.30 to 1, at 52% utilization.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Band, north to south
     - Height
     - Contents
   * - North
     - about 46 um
     - FIFO macro pair at the west, decoder, issue, bank select, registers
   * - x row
     - 84 um and halos
     - Four facing pairs of x banks
   * - FMA band
     - about 62 um
     - Bank read mux, lanes 0 to 3 from west to east, slot registers, trees,
       seed queue
   * - y row
     - 42 um and halos
     - Four facing pairs of y macros
   * - South
     - about 10 um
     - Drain and yr output registers at the west, register port and
       synchronizers

The macro rows have halos of 2 um above and below. The north band is at least as
tall as the FIFO macros and their halo, and the FMA band takes the height left
over.

Each FMA lane has a column of its own in the FMA band, a quarter of the band's
width, lane 0 at the west. A lane's x operand comes from the bank mux under the
x row at the top of its column, and its slot and tree registers sit at the
bottom, over the y row. Strips of 4.3 um under the x row and 2.2 um over the y
row stay outside the columns for the bank mux, the array control and the seed
path. The columns are placement regions during global placement only. They are
removed before repair and legalization, so that the buffers of repair and of
the clock tree can sit anywhere. Without them the placer pulled lanes 2 and 3
into the north band and the x-row channels and left the east third of the band
empty (record of the depth-4 placement), which set the worst path and the IR
hot spot. The FMA band holds about 45,000 of the planned cells, about 6,300
um\ :sup:`2` in about 198 by 62 um, or 51% at the start (planned).

In a facing pair the west macro is mirrored (MY, pins east) and the east macro
is unmirrored (R0, pins west). The pins face the 10 um channel, which holds the
pair's address, write and read-select cells. Neighbouring pairs stand back to
back. The FIFO macros form a facing pair of the same kind in the north band. No
macro is rotated. The channels are also the vertical routes between the bands,
and M5 to M7 cross the macros, which block M1 to M4.

The west edge carries, from north to south, m_data[0] to m_data[63], m_valid,
m_ready, then xf_data[0] to xf_data[127], xf_valid, xf_ready, then yr_data[0] to
yr_data[127], yr_valid, yr_ready. The matrix group faces the north band, the
fill group the x row, and the result group the y row and the south band. The
register port, reg_clk and reg_rst_n sit on the south edge. clk, rst_n and the
test ports sit on the north edge. Pins use M4 on the west edge and M5 on the
north and south edges. The committed pin file holds this order, and a script
checks the placed pins against it.

Signals route on M2 to M7. M8 and M9 carry only power.


Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, and a mesh on M7, M8 and M9. The
macros have separate grids on M5 and M6 down to their M4 power pins, and the
halos keep their signal pins reachable. The supply enters at the M9 straps,
which are the block's power pins. The M5 straps over the macros leave the
macros' signal pin edge clear.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - Power (estimate)
   * - Eight 256x128 macros at 2.0 mW
     - 16 mW
   * - Ten 256x64 macros at 1.2 mW
     - 12 mW
   * - Logic
     - about 40 mW
   * - Total
     - about 68 mW

The FMA band draws about 35 mW of the logic power in 198 by 62 um, about 3
W/mm\ :sup:`2` against 1.4 W/mm\ :sup:`2` averaged over the die (estimate). The
FMA band therefore gets a second set of M6 straps halfway between the regular
ones. The first IR estimate (runs/) moved the grid to M5 straps at a 2.7 um
pitch, M7 straps centred in every macro channel, and M8 and M9 at 5.4 and 10.8
um over the whole core. Because the block is hardened as one level, the 3% limit applies
to the block's grid from the M9 pins down, 21 mV on each rail at 0.7 V. The
budget is planned as about a third each for the M7 to M9 mesh, the M5 and M6
straps with their vias, and the M1 and M2 rails. The first static IR estimate on
the placed database checks the strap density before routing.


Timing budgets
--------------

The core period of 1,176 ps less 35 ps of setup uncertainty leaves 1,141 ps,
which the 5% OCV derate brings to about 1,085 ps of delay. The fakeram views are
typical only. Their figures carry a 10% derate, and each path through a macro is
an estimate until the views change.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Path
     - Budget
   * - Flip-flop to flip-flop on clk
     - 1,141 ps less derate, clock-to-output and setup
   * - fakeram clock to output
     - 218 ps typical, 240 ps with the 10% derate
   * - fakeram setup and hold
     - 50 ps each, 55 ps with the derate
   * - Macro output to flip-flop
     - 1,141 - 240 = 901 ps
   * - Flip-flop to macro input
     - 1,141 - 55 = 1,086 ps
   * - x bank to FMA stage 1
     - One cycle (E4 to E5), with the pair mux in the channel and the 4:1 mux
       in the FMA band
   * - Matrix stream
     - 420 ps outside on the m\_ ports, 721 ps inside. Inputs are registered
       at the pins, and m_ready comes from a register and the reset gate.
   * - x fill
     - 470 ps outside on the xf\_ ports, 671 ps inside
   * - y result
     - 530 ps outside on the yr\_ ports, 611 ps inside. yr_data and yr_valid
       come from registers at the pins.
   * - Register port
     - 2.5 ns outside of 5 ns on the rp\_ ports, 2,465 ps inside
   * - Other ports in func
     - 420 ps outside
   * - Crossings and asynchronous inputs
     - set_max_delay of 1.176 ns
   * - Scan shift
     - 2.5 ns outside on all ports at 10 ns

Hold is checked at the fast corner with 8 ps of uncertainty. The macro inputs
need the hold buffers counted below.


Cell plan
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Logic cells (planned)
   * - FMA lanes, four FMAs
     - 22,000
   * - Trees, four lanes of D adders
     - 20,000
   * - Slot registers and seed queue
     - 3,000
   * - x store control, fill and read mux
     - 2,500
   * - FIFO, decoder, issue
     - 1,500
   * - y store control and drain
     - 1,500
   * - Register port
     - 1,000
   * - Total at D = 5
     - 51,500

The planned total is 3% above the 50,000 of the estimate. The count is of
synthesized logic cells. The back end adds buffers that are
budgeted and reported apart from it. Each of the 1,844 macro signal inputs is
planned to take about five hold buffers, and the scan paths about 2,300, about
11,500 in all (estimate). The macro inputs are counted from the views, clock
pins excluded.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Macro
     - Count
     - Inputs each
     - Inputs
   * - fakeram_256x128
     - 8
     - 8 + 128 + 1 + 1
     - 8 x 138 = 1,104
   * - fakeram_256x64
     - 10
     - 8 + 64 + 1 + 1
     - 10 x 74 = 740
   * - Total
     - 18
     -
     - 1,844

The inputs are the address, the write data, the write enable and the chip
enable. Five buffers on each give 9,220, and with the scan paths 11,520.

The flow may use LVT, RVT and SLVT cells. SLVT is limited to 28% of the cells,
and its share is reported after synthesis and after repair.

FMA_DEPTH is chosen after the first synthesis. The depth within 4 to 6 whose
synthesized count comes nearest 50,000 is taken, provided that the FMA meets
the core budget at that depth at the slow corner. The latency bound and the
throughput hold at any of the three depths.

The first synthesis (record of the synthesized cell count by unit in runs/)
gave the counts below, in logic cells with flip-flops and without buffers.
Every depth is well above the estimate, almost all of it in the lanes: an FP32
adder with its two pipeline stages and clock gates takes about 2,300 cells
against the 1,000 planned, and an FMA about 7,500 against 5,500, of which the
multiplier is about 4,100. Depth 4 comes nearest, and its lane meets the
synthesis budget (worst register input 808 ps against 880 ps), so FMA_DEPTH is
4. The planned size is corrected to the depth-4 figure, 69,199 logic cells and
5,209 buffers, and the back-end buffers stay budgeted apart. Since register
arrays are mapped word by word in synthesis, so that their flops keep the RTL's
names, depth 4 gives 69,136 logic cells and 5,228 buffers. The specification's
ceiling of 100,000 cells is twice the estimate, because synthesis settings
alone move the count by half, and the corrected size is well within it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Planned
     - D = 4
     - D = 5
     - D = 6
   * - FMA array
     - 45,000
     - 58,989
     - 65,987
     - 76,163
   * - x store and bank select
     - 2,500
     - 2,842
     - 2,842
     - 2,841
   * - FIFO, decoder, issue
     - 1,500
     - 3,023
     - 3,050
     - 3,080
   * - y store and drain
     - 1,500
     - 2,465
     - 2,492
     - 2,463
   * - Register port
     - 1,000
     - 1,863
     - 1,863
     - 1,863
   * - Top and reset synchronizers
     - 0
     - 17
     - 17
     - 17
   * - Total
     - 51,500
     - 69,199
     - 76,251
     - 86,427


Spare cells
-----------

The base revision carries spare cells, so that a later functional change can
be made in the metal and via layers alone, keeping the base layers' masks.
A flow stage after global placement (flow/hooks/spares.tcl, with the places
chosen by scripts/spare_plan.py and the mix in flow/spares.json) builds them
in islands and fixes them in place before detailed placement.

Mix. A small fix usually adds or inverts a term of a condition (NAND2, NOR2
and INV), adds an AND-OR or OR-AND term or a select (AOI21, OAI21, AOI22),
compares or flips a bit (XOR2, XNOR2), repairs a slow or long net (BUF) or
adds a state bit (a scan flop). Every spare is of the LVT flavor, the gates
at the x1 drive (BUF at x2) and the flops SDFHx4, the largest scan flop, so
that repair never sizes a spare flop up for its scan hop. Each spread island
holds 2 NAND2, 2 NOR2, 1 AOI21, 1 OAI21, 1 AOI22, 1 XOR2, 1 XNOR2, 2 INV and
2 BUF, one scan flop and one TIELO for every 24 tied inputs (two an island):
16 cells.

Cluster. The known change, the denied-fill count, maps onto the spare mix as
51 gates (16 INV, 14 NOR2, 10 NAND2, 5 OAI21, 3 XOR2, 2 AOI21, 1 XNOR2) and
5 flops, read from the ECO stage's mapping on a placed base with the spares
in it. A first trial mapping, which also kept gates whose outputs nothing
read, gave 63 gates (24 INV, 16 NOR2, 13 NAND2), and the cluster was sized on
it. The ECO cluster holds four islands of 14 INV, 10 NOR2, 8 NAND2, 3 AOI21,
3 OAI21, 2 AOI22, 2 XOR2, 2 XNOR2, 4 BUF and 3 scan flops (56, 40, 32, 12,
12, 8, 8, 8, 16 and 12 in all), at least twice each count of either mapping
and 12 scan flops, with 4 tie cells an island.

Spread. Every standard cell must have an island within 40 um. The FMA lanes'
columns are kept free of spares, so the spread islands stand in the strips of
the FMA band above and below the lane columns, in the macro rows' channels
and strips, and along the edges of the north and south bands. The middle of
the lanes lies about 36 um from either strip, so each strip first gets ten
islands at an even pitch of about 20 um, which keeps every point of the lanes
within 38.5 um of one; the other islands are then chosen greedily over the
placed cells within 38.5 um, and an island that no cell needs is dropped. The
1.5 um between the choice and the check is for the cells that detailed
placement and repair move. On the first placement with spares this gave 32
spread islands and 732 spare cells in all (608 gates, 44 flops and 80 tie
cells), about 1% of the logic cells against the 2% allowed.

Rules. Every gate input is tied low through its island's tie cells, outputs
stay open, and every spare, tie cells included, is FIRM and dont_touch, so
that no later step moves, sizes or removes it. The spare flops are scan flops
with D tied and SE on scan_en, clocked from the clk port's net, which feeds
only ungated sinks before the tree is built, so that the tree builder gives
them ungated leaves: a flop that may join new logic must run whenever that
logic can change. They are FIRM but not dont_touch, because the tree builder
must connect their clock pins and repair must be able to buffer their scan
hops. The scan stitch after placement takes them into the chains like any
other clk flop, so using one changes only its D and Q wiring. scripts/check_spares.py checks the islands, their mix, the
share, the rules above and the 40 um reach on the placed database, and on the
final database also that every spare is where and what it was when placed.

ECO readiness
-------------

In the base revision a tile whose nonzeros gather one bank in each cycle blocks
the fill writes to that bank until the tile ends, so the next tile waits for its
fill. The ECO revision bounds this with a 5-bit count of consecutive denied fill
writes in xbank_select, as given in the interface specification under
Fill writes and gathers on one bank. It is about 60 gates and 5 flip-flops,
and one more term in the issue hold. The forced hold costs one
cycle like any other hold, and the latency bound still holds.

The ECO is a script on the routed base database, and from release 1.1 on a
metal-only change: macros, pins, the clock tree, the placement and the base
layers (every cell and its place, fill included) stay frozen, so that the
base's masks below the first metal can be kept if the change comes after
they are made. The base therefore places xbank_select and the issue hold
logic as one cluster in the north band, above the middle of the x row, in a
region sized for 40% density with the ECO's cells included, and puts the
cluster's spare islands there (Spare cells). It also keeps setup slack on
the path from xbank_select into the issue hold.

The stage (eco/stage.mk) compares the resynthesized ECO netlist with the base
layout and finds the functional patch, with the registers' names
(scripts/eco_patch.py). scripts/eco_spares.py synthesizes the patch's new
gates again with the spare mix as the only cells (Yosys and ABC on the slow
LVT Liberty of those cells), gives each gate the free spare of its kind and
each new flop the free spare flop that adds the least wire to what it
connects to, and retires the one cell that the patch removes: its pins leave
their nets, its inputs go to the nearest spare tie net and its output stays
open. A used spare flop keeps its clock leaf and its place in its scan chain;
its D leaves the tie net, and its QN net, which carries the chain on, also
feeds the new logic. scripts/eco_apply.tcl applies this on a copy of the base
layout, fails if any instance was added, moved, turned or resized, and
routes only the changed nets. Routing is incremental: global routing keeps
every net's guides, only the nets whose pins changed lose their wires, and
the tree nets' double-spacing rule is taken off for the detailed route and
put back after it, because the router cannot judge the tree's old pin-access
wires against that rule (design review R21). Timing misses on the longer
wires to spares are to be fixed by the choice of spare, the layers or spare
buffers, never by new cells; the threshold-voltage swap of the base flow is
not used, since implants are base layers.

On the base of release 1.1 (runs/eco_metal.rst) the patch mapped onto 51
spare gates and 5 spare flops, all in the cluster, one cell was retired, 93
nets were touched and routed again with 0 violations, and no instance was
added, removed, resized or moved. In release 1.0 the stage added the patch's
cells instead: in its first
complete run (runs/eco_first.rst) the patch added 40 cells and removed 1, the
flops went on clknet_leaf_12_clk_regs 3.1 um away and into chain 4, and the
route ended with 0 violations.


Speed grade at 1.0 GHz
----------------------

The chip's faster product runs the engine at 1.0 GHz. This grade (sign-off
level spmm_1ghz) has the base revision's function and ports, FMA_DEPTH 6,
and clk at 1.0 ns. Its own inputs are listed below. Everything else,
including rtl/, is shared with the 850 MHz grade, whose RTL, SDC, flow
settings and databases stay as released.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Input
     - Contents
   * - design_1ghz.json
     - Design and bench files from the grade's copy of the RTL, clk 1.0 ns,
       SPMM_FMA_DEPTH=6 for the design and the bench
   * - grade/rtl.patch
     - RTL changes for the grade, applied to a copy of rtl/ by make
       (build/grade/src)
   * - constraints/func_1ghz.sdc, constraints/shift_1ghz.sdc
     - The SDC by mode
   * - flow/config_1ghz.mk, flow/flow_1ghz.sdc
     - The flow variant (FLOW_VARIANT 1ghz): the base settings with the
       grade's synthesis clock, SDC, placement hook and floorplan
   * - grade/floorplan.py, grade/floorplan_rows.py, grade/spare_plan.py,
       grade/spares.tcl, grade/post_global_place.tcl
     - The grade's outline and spare row, on top of the base scripts
   * - signoff/spmm_1ghz.toml, signoff/spmm_1ghz.limits.toml
     - Sign-off configuration with the modes, macros, crossings and
       inserted scan ports of spmm, and the specification's limits

make selects the grade with LEVEL=spmm_1ghz.

Clocks and budgets at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modes are those of the base. In func clk runs at 1.0 ns and reg_clk at
5.0 ns, so reg_clk is 5 clk periods where the base has 4.25. In shift both
run at 10 ns. The port delays are those of the 850 MHz grade, counted from
the mean arrival of the built tree, so the inside share of each port shrinks
by the 176 ps of the period. Crossings and the asynchronous resets are bounded
by set_max_delay of 1.0 ns.

The period of 1,000 ps less 35 ps of setup uncertainty leaves 965 ps, about
917 ps of delay after the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Path
     - Budget at 1.0 ns
   * - Flip-flop to flip-flop on clk
     - 965 ps less derate, clock-to-output and setup
   * - Macro output to flip-flop
     - 965 - 240 = 725 ps
   * - Flip-flop to macro input
     - 965 - 55 = 910 ps
   * - Matrix stream
     - 420 ps outside on the m\_ ports, 545 ps inside
   * - x fill
     - 470 ps outside on the xf\_ ports, 495 ps inside
   * - y result
     - 530 ps outside on the yr\_ ports, 435 ps inside
   * - Register port
     - 2.5 ns outside of 5 ns on the rp\_ ports, 2,465 ps inside
   * - Other ports in func
     - 420 ps outside, 545 ps inside
   * - Crossings and asynchronous inputs
     - set_max_delay of 1.0 ns
   * - Scan shift
     - 2.5 ns outside on all ports at 10 ns

The port paths start and end at registers next to the pins, so their inside
shares hold a clock-to-output, the pin wire and a setup at most.

Synthesis is held to a register-input arrival of 704 ps at SS. The base held
880 ps at 1,176 ps and kept 296 ps for the tree, the OCV derate, the
uncertainty and placement. The grade keeps the same 296 ps.

Depth and latency
~~~~~~~~~~~~~~~~~

At depth 6 the row's last nonzero takes D + 13 = 19 cycles from acceptance to
the y write (Pipeline and latency), against the bound of 20 cycles. The
bound counts hold cycles apart (w - a <= 20 + H in the interface
specification, Latency), so a held row keeps the same one cycle of margin
however many holds it meets. One more
register stage may be spent in the grade, in the tree, which then takes 20
cycles and leaves no margin. The tree's seven inputs (six slots and the seed)
still need three levels of adders. The grade's RTL adds no stage, so its
latency is 19 cycles.

RTL
~~~

The grade's RTL changes are a patch on a copy of rtl/ (grade/rtl.patch), so
the 850 MHz netlist stays as released. They shorten the logic inside the
existing stages and add no register stage.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Change
   * - fp_add
     - Both alignment shifts are computed and the exponent compare selects
       one, in place of a swap ahead of one shifter. The rounding carry
       selects the precomputed exponent and flags.
   * - fp_fma
     - The multiplier's partial products are reduced by a tree of 4:2
       compressors, with the addend joining at the second level, in place
       of carry-save rows. The rounding carry selects the exponent and flags,
       and the decode compares the product's exponent with the addend's
       limit directly.

A lane at depth 6 was synthesized alone at 1.0 ns on the slow LVT and RVT
cells, without SLVT (tests/unit/fma_timing, make grade-unit-timing,
runs/grade_trial.rst). The latest register inputs by group, in ps at SS:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Register group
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
   * - Cells
     - 22,895
     - 24,802

The grade's lane is 55 ps over the 704 ps limit without SLVT. The unit
synthesis maps with ABC's area script, which maps for delay, on two
threshold voltages, and its lane has more cells than the flow's (19,524 logic
cells a lane with SLVT, Cell count at depth 6), so it compares rtl/ with the
grade's RTL and does not size anything. The flow may use SLVT (at most 28% of
the cells), so the period is judged on the placed database at SS with scan
flops, clock gates, OCV and uncertainty, where the worst path must come
within about 5% of the period before the first full pass
(runs/grade_trial.rst).

Cell count at depth 6
~~~~~~~~~~~~~~~~~~~~~

The grade's synthesis (make cell-count LEVEL=spmm_1ghz, runs/grade_trial.rst)
gives the counts below, in logic cells with flip-flops and without buffers,
beside the 850 MHz synthesis of the same depth from rtl/ (Cell plan). The
grade's RTL and its faster synthesis clock add 2.6%, almost all in the lanes.
The planned size of the grade is this figure, 88,710 logic cells and 6,906
buffers, about 12,300 um\ :sup:`2` of cells with every flip-flop counted at
its scan twin's area.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - D = 6 at 1,176 ps
     - Grade
     - Flip-flops (grade)
   * - FMA array
     - 76,163
     - 78,451
     - 7,839
   * - x store and bank select
     - 2,841
     - 2,841
     - 275
   * - FIFO, decoder, issue
     - 3,080
     - 3,082
     - 703
   * - y store and drain
     - 2,463
     - 2,456
     - 756
   * - Register port
     - 1,863
     - 1,863
     - 418
   * - Top and reset synchronizers
     - 17
     - 17
     - 6
   * - Total
     - 86,427
     - 88,710
     - 9,997

Outline
~~~~~~~

The grade keeps the base's floorplan: the same bands from north to south,
macro rows, lane columns, pin sides and west-edge order (Floorplan). The
floorplan script sizes the outline from the grade's synthesized cells at 52%
starting utilization and 1.3 to 1. The FMA band holds about seven eighths of
the grade's cells, while the macro rows keep their height and hold few. At
the base's band limit of 55% the outline would grow to 50.9% to fit the FMA
band, so the grade's script (grade/floorplan.py) sets the band limit to 60%,
and the search for the lowest limit that fits gives the FMA band the height
that is left.

For the grade's synthesized cells (30,563 um\ :sup:`2` with the macros) the
script sets the die to 214.812 by 279.180 um (59,971 um\ :sup:`2`), 1.30 to 1,
at 51.9% starting utilization. The macro rows need 197.3 um of width as in the
base, so the die is 9.5 um wider and 12.4 um taller than the base's
(205.362 by 266.760 um).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - Band
     - Height
     - Cells (um\ :sup:`2`)
     - Free (um\ :sup:`2`)
     - Start
   * - North
     - 44.01 um
     - 746.6
     - 7,535.0
     - 9.9%
   * - x row
     - 88.02 um
     - 340.7
     - 4,696.7
     - 7.3%
   * - FMA band
     - 88.56 um
     - 10,707.2
     - 18,789.5
     - 57.0%
   * - y row
     - 46.17 um
     - 458.1
     - 2,463.6
     - 18.6%
   * - South
     - 10.26 um
     - 52.0
     - 2,181.8
     - 2.4%

The FMA band starts at 57.0% where the base's started at about 51%. The
spare row is counted as free area in that figure but holds only islands, so
the lane columns start at about 60% (four columns of 53.16 by 77.76 um). The
placement density is 0.67 and the ECO cluster is sized as in the base
(28.40 by 14.31 um at 40%). The spare row lies 41.04 um above the lanes'
bottom and 41.04 um below their top.

Spare cells
~~~~~~~~~~~

The spare islands follow the base plan (Spare cells): the same mix, rules,
ECO cluster and 40 um reach. The grade's FMA band is taller, so the middle
of the lanes would lie more than 40 um from the strips above and below them.
A row 4.32 um tall across the middle of the band is therefore kept out of
the lane columns (grade/floorplan_rows.py), each lane column is split around
it, and the row gets islands at an even pitch along its length
(grade/spare_plan.py) before the greedy choice of the rest.

Power
~~~~~

The grade keeps the base's grid. The specification gives the macros 2.36 and
1.42 mW at 1.0 GHz, and the logic scales with the clock and the cell count.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - Power (estimate)
   * - Eight 256x128 macros at 2.36 mW
     - 18.9 mW
   * - Ten 256x64 macros at 1.42 mW
     - 14.2 mW
   * - Logic, the base's 40 mW times 1.18 for the clock and 1.28 for the cells
     - about 60 mW
   * - Total
     - about 93 mW

The FMA band grows with the logic, so its density stays near the base's
3 W/mm\ :sup:`2` and the grid is not changed. Sign-off's static IR check on
the grade's layout measures it.

Clock tree
~~~~~~~~~~

The tree is built as in the base (macro clock pins taken off before the tree
and hung on the register tree after it, leaves of at most 16 sinks within
30 um, clock wires estimated on M5). Its budgets are derived from the period.
The skew budget keeps the base's share of the period, 50 ps of 1,176 ps at SS
and 30 ps at FF, which gives 40 ps at SS and 25 ps at FF at 1.0 ns. The
insertion budget bounds what the OCV derate costs on the tree. A launch and
a capture register share the tree down to the gate or buffer where their
branches part, and past it the late and early derates open 10% of the branch
delay. The tree is given 7% of the period at SS, 70 ps, of which the skew
takes 40 ps and the derate 30 ps, so a branch below its parting point may
take 300 ps. Registers of one lane or one unit part at their clock gate or
below it, under a trunk of about 150 ps from the clk pin across the north
band, which gives 450 ps of insertion. Paths that part at the root (an x bank
clocked by its own macro buffer against a lane's first stage) can open 45 ps,
within the macro paths' own budget of 725 ps. The base's tree had 502 ps of
mean insertion at SS over a die 12.4 um shorter.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Check
   * - Mean insertion at the registers
     - 450 ps
     - none
     - clock report
   * - Skew over the registers
     - 40 ps
     - 25 ps
     - clock report

The first pass built the tree as in the base and missed both budgets
(runs/grade_first_pass.rst). On the tree stage's database, from placement
parasitics, the registers' clock arrived at 650.6 ps on average at SS, from
584.1 to 769.4 ps (185.3 ps of skew), and the 168 clock gates' inputs at
490.9 to 617.4 ps. The tree builder alone (make grade-tree-trial, before the
flow's split, balance and repair) already gives 544.8 ps on average and
125.3 ps of skew, with the gates' inputs at 344.1 to 508.2 ps. The builder
times the gates as macros, builds their tree first, and delays the root of
the ungated registers' tree to match it (67 delay buffers, about 100 ps in
front of the register tree). The gates' own tree therefore sets the
insertion, and the spread of its arrivals sets the skew that the balance
then spends delay on. The builder's defaults for clustering the gates gave
533.7 ps and 126.4 ps, and -balance_levels changed nothing. Meeting 450 ps
and 40 ps needs a trunk of the project's own to the gates' inputs, which
is the next step for the grade's closure and has not been tried.

Sign-off schedule
~~~~~~~~~~~~~~~~~

make signoff builds the three levels from synthesis and signs each off. Each
stage's elapsed time and peak memory come from the flow's logs of the runs
in runs/grade_first_pass.rst (scripts/stage_memory.py), at 8 threads a run.
The two levels ran side by side on one machine with other jobs, so the times
are somewhat longer than a run alone would take.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - spmm minutes
     - spmm peak GiB
     - spmm_1ghz minutes
     - spmm_1ghz peak GiB
   * - Synthesis
     - 5.4
     - 0.8
     - 6.7
     - 0.9
   * - Floorplan and grid
     - 3.5
     - 1.1
     - 3.8
     - 1.2
   * - Placement
     - 13.2
     - 1.9
     - 41.6
     - 2.1
   * - Clock tree with repair
     - 9.3
     - 2.6
     - 39.9
     - 2.8
   * - Global route with repair
     - 11.1
     - 3.6
     - 30.4
     - 4.3
   * - Detailed route
     - 99.2
     - 32.9
     - 116.6
     - 38.1
   * - Fill, final report and GDS (hold swaps not timed)
     - 9.4
     - 4.0
     - 10.4
     - 4.7

Every stage but the detailed route stays under 5 GiB, so those stages of the
three levels can run side by side. The detailed route peaks at 32.9 GiB for
spmm and 38.1 GiB for the grade, and two routes do not fit in the machine's
47 GiB together. The router cuts the
die into route boxes and works them in four checkerboard batches in each
iteration. Every box of a batch keeps its wires and checks in memory until
the whole batch ends, and only then are its violations counted, which is
why the route log counts new violations only at 30, 60, 80 and 100% of
iteration 0. The base route's memory rose from 3.2 to 24.0 GiB within the
first batch, before the 30% line (a sample every 30 s), reached 30.4 GiB by
the end of iteration 0 and its peak of 32.9 GiB in iteration 1, whose
batches were again the whole die. The peak is therefore set by the die's
area and the shapes in a quarter of it, not by the thread count or by the
number of nets to route, and the ECO's incremental route visits every box in
its first iteration as well. The installed router has no setting for the
batch size.

The grade's sign-off run took 34 minutes at 8 jobs, and the machine's used
memory rose to 24.7 GB during it (about 21 GB above the idle machine, a
sample every 30 s), so a sign-off run does not fit beside a route or a
second sign-off run either. The routes and the sign-off runs of the three
levels therefore hold one lock (build/heavy.lock) one at a time, and every
other stage runs beside them. make signoff starts the grade and the base
together. With the stage times above the heavy steps fall as below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Step holding the lock
     - Start (h:min)
     - End (h:min)
   * - spmm detailed route
     - 0:43
     - 2:22
   * - spmm_1ghz detailed route (the grade reaches it at 2:02)
     - 2:22
     - 4:18
   * - spmm_eco route (the ECO stage reaches it at about 2:45)
     - 4:18
     - about 4:58
   * - spmm_1ghz sign-off run
     - 4:58
     - 5:33
   * - spmm sign-off run
     - 5:33
     - 6:08
   * - spmm_eco sign-off run
     - 6:08
     - 6:43

A clean make signoff of the three levels therefore takes about 6 h 45 min on
this machine. The ECO route and the base and ECO sign-off times are taken
from release 1.1 (runs/release_1_1.rst) and rounded up to the grade's 35
minutes; they were not measured in this pass.
