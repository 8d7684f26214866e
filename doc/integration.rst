Integration notes
=================

spmm is hardened as one flat level and placed 64 times on the chip. This page
gives what the chip needs from the block and what the block needs from the
chip. The port behaviour is specified in the interface specification, and the
floorplan, clocking and budgets in the implementation plan.


Views
-----

Each revision is handed over as the files below. ``make handoff`` builds them
from the revision's final database into build/handoff/base, and
``make handoff FLOW_VARIANT=eco`` into build/handoff/eco. The target needs only
what ``make final`` leaves in the flow's results and takes about five minutes
on four threads. It ends with a table of the main figures of the timing views.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - spmm.gds
     - Layout, the flow's final GDS
   * - spmm.v
     - Netlist without supply connections, the flow's final netlist
   * - spmm_pg.v
     - The same netlist with VDD and VSS connected at every cell, written by
       the hand-off because the flow writes none
   * - spmm.lef
     - Abstract with outline, pins and obstructions
   * - spmm_SS.lib, spmm_TT.lib, spmm_FF.lib
     - Timing views of the functional mode, cell spmm in the library
       spmm_REVISION_CORNER (spmm_base_SS, for example)
   * - spmm_SS.spef, spmm_TT.spef, spmm_FF.spef
     - Extracted parasitics of spmm.v
   * - func.sdc, shift.sdc
     - The block's constraints of each mode, as signed off
   * - SHA256SUMS
     - Checksums of the files above

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Corner
     - Standard cells
     - Conditions
   * - SS
     - ASAP7 NLDM libraries, LVT, RVT and SLVT, SS
     - 0.63 V, 100 C
   * - TT
     - The same at TT
     - 0.70 V, 25 C
   * - FF
     - The same at FF
     - 0.77 V, 0 C

The fakeram macros have only a typical view (0.70 V, 25 C), which is read at
every corner.

The parasitics are extracted by OpenROAD with the platform's RCX rules. The
rules hold one process corner, so the three SPEF files are one extraction under
each corner's name. Net names match spmm.v, and the slashes in the clock tree's
net names are escaped. Read in OpenSTA with spmm.v, a SPEF annotates every
driver except the clock tree builder's 616 dummy loads, whose outputs are
unconnected. On the base database this extraction is identical to the
flow's own, and net for net to the sign-off run's, which writes the same names
with another hierarchy divider.

The abstract is written by write_abstract_lef with -bloat_occupied_layers, so
each layer that the block uses (M1 to M9 and the Vt layers) is one obstruction
over the whole block. The chip cannot route across the block anyway, since its
signals fill M2 to M7 and its power mesh fills M8 and M9. Keeping the chip's
wires off the block also keeps the block's extracted parasitics, and with them
the timing views, valid. The detailed form would only open slivers between the
block's own wires, and on the base database it had 99,012 rectangles in 4.1 MB
against 65 kB.


Timing views
------------

Each corner's view is written by write_timing_model in an OpenROAD session of
its own, with only that corner's libraries and SPEF loaded. In a session that
held both SS and FF, the FF view took the slow clock-to-output (clk to
yr_valid 592.5 ps against 358.6 ps from its own session), which would hide
hold misses at the chip.

The views are written from a copy of func.sdc without its set_driving_cell
line, which ``make handoff`` keeps in the hand-off's work folder.
write_timing_model adds the input driver to every arc, the clock pins'
included. With the driver, the clk insertion delay grew by 12 ps, the clock to
yr_valid by 14 ps and the reg_clk arcs by up to 25 ps at SS. Without it, the
chip times its own driver into the pin capacitance of the view.

The views contain the insertion delay of clk and reg_clk (clock tree path
arcs), setup and hold of each input against its clock, and clock-to-output of
each output as a table over the load. Their figures count from the clock edge
at the block's clock pin, and they carry no OCV derate and no clock
uncertainty, because write_timing_model sets the SDC's derates aside. The chip
applies its own. Note also the following:

- Setup and hold are single values, taken with an ideal edge at the pin.
- Clock-to-output is the latest arrival. The earliest is not in the views, so a
  hold check at a chip register that the block feeds reads the latest figure.
- rst_n and reg_rst_n have only a setup arc, from their 1,176 ps bound, and no
  hold check.
- scan_en and test_mode are held at 0, so they and scan_in have no arcs, while
  scan_out has clock-to-output arcs. Scan shift has no view. It is timed on
  spmm.v and the SPEF with shift.sdc.

The figures below come from ``make handoff`` (commit 9c446e6) on the final
database of the release 1.1 base revision (runs/spares_first.rst), the
database that the base revision's sign-off reads. Clock-to-output is read at
5 fF, the port load of the SDC, and each row gives the worst pin of the
interface. The table is the summary that the target prints.

::

   figure                                         spmm_base_SS  spmm_base_TT  spmm_base_FF  order
   clk insertion, latest (ps)                           492.16        375.44        309.20  falls
   clk insertion, earliest (ps)                         362.39        276.37        224.82  falls
   reg_clk insertion, latest (ps)                        60.56         47.12         40.15  falls
   clk pin capacitance (fF)                              18.32         18.67         19.23  rises
   reg_clk pin capacitance (fF)                           5.58          5.76          6.03  rises
   clk to yr_valid (ps)                                 584.42        431.17        345.14  falls
   clk to m_ready (ps)                                  646.83        472.13        376.84  falls
   m_valid setup (ps)                                   -34.49        -60.73        -72.31  falls
   m_valid hold (ps)                                    210.45        170.33        155.32  falls
   xf_data[0] setup (ps)                               -172.49       -153.58       -141.13  rises
   xf_data[0] hold (ps)                                 265.22        211.12        186.39  falls
   matrix inputs setup, worst (ps)                      -34.49        -60.73        -72.31  falls
   matrix inputs hold, worst (ps)                       268.01        214.58        189.50  falls
   fill inputs setup, worst (ps)                         13.85         -1.57        -10.42  falls
   fill inputs hold, worst (ps)                         284.54        225.07        195.70  falls
   yr_ready setup, worst (ps)                           -31.88        -45.76        -44.51  mixed
   yr_ready hold, worst (ps)                            277.66        211.40        174.72  falls
   register port inputs setup, worst (ps)               258.04        185.51        150.42  falls
   register port inputs hold, worst (ps)                 25.84         23.63         23.64  mixed
   clk to m_ready, xf_ready, latest (ps)                676.47        509.77        414.50  falls
   clk to result outputs, latest (ps)                   611.71        443.62        348.25  falls
   reg_clk to register port outputs, latest (ps)        226.72        158.51        119.71  falls

Delays fall from SS to FF, and the pin capacitances rise, as the ASAP7 input
capacitances do. The clk pin capacitance is 18 fF (20 fF in release 1.0),
against 3 fF in the first routed run, where the port drove a BUFx10 that
repair had inserted. What the
port drives in this run was not read further. Setup at the pin is the data
path and the flip-flop's setup less the insertion delay, so it moves with
whichever of the two paths falls faster.


Port budgets
------------

The block is closed against the budgets below, which are the delays outside
the block in func.sdc. Each counts from the mean clock arrival at the block's
registers, with a BUFx2_ASAP7_75t_L driving every input and 5 fF on every
port. The minimum delay outside is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Interface
     - Ports
     - Outside, at most
   * - Matrix stream
     - m_valid, m_data, m_ready
     - 420 ps
   * - x fill
     - xf_valid, xf_data, xf_ready
     - 470 ps
   * - y result
     - yr_valid, yr_data, yr_ready
     - 530 ps
   * - Register port
     - rp_req, rp_write, rp_addr, rp_wdata, rp_ack, rp_rdata
     - 2,500 ps
   * - Test, clk chains
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - 420 ps
   * - Test, reg_clk chain
     - scan_in[8], scan_out[8]
     - 420 ps

The views count from the clock pin, so a view's figure is the budgeted one
plus the insertion delay. The chip must therefore clock the registers that
exchange data with the block about as late as the block's own registers, which
the clock tree path arcs give. The large hold figures at the pins come from
this insertion delay and are met when the chip's registers are clocked as late
as the block's. m_ready, xf_ready, yr_valid, yr_data, rp_ack and rp_rdata come
from flip-flops (m_ready, xf_ready and rp_ack through one gate with the
synchronized reset), and the matrix word and the fill beat enter registers at
the pins.

The handed-over SDC files source the sign-off tool's helper
(/opt/signoff/sdc.tcl), which measures the mean clock arrival at the
registers, so reading them needs that tool installed.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - m_data[0] to m_data[63], m_valid, m_ready, xf_data[0] to xf_data[127],
       xf_valid, xf_ready, yr_data[0] to yr_data[127], yr_valid, yr_ready,
       north to south
   * - North
     - M5
     - clk (at the middle), rst_n, scan_en, test_mode, scan_in[8:0],
       scan_out[8:0]
   * - South
     - M5
     - rp_req, rp_write, rp_addr[5:0], rp_wdata[31:0], rp_ack, rp_rdata[31:0],
       reg_clk, reg_rst_n

Each signal pin is a 0.024 by 0.192 um shape at the block's edge. The outline
is 205.362 by 266.76 um. Signals route on M2 to M7 inside the block. M8 and M9
carry only the block's power, and the M9 straps are its supply pins.


Clocks and resets
-----------------

clk runs at 850 MHz (1.176 ns) and reg_clk at 200 MHz (5.0 ns) in functional
mode, asynchronous to each other. In scan shift both run at 100 MHz. The setup
uncertainty is 35 ps and the hold uncertainty 8 ps on both clocks.

rst_n resets the core and reg_rst_n the register port. Both are active low and
asynchronous, and each passes a reset synchronizer inside the block, so the
chip may drive them from any clock domain or from a pad. Each reset must be
held low for at least 40 ns, which is 34 clk cycles and 8 reg_clk cycles, and
both clocks must run during either reset, because every flip-flop has a
synchronous reset. No port takes a transfer while the logic behind it is in
reset. m_ready and xf_ready are low while the synchronized core reset is
asserted and rise within 8 clk cycles after rst_n rises, and rp_ack is low
while the synchronized register port reset is asserted.


Macros
------

The fakeram_256x128 and fakeram_256x64 views are typical only. The block's
sign-off times every path into and out of a macro with the typical view and a
10% derate at every corner, so the block's closure on those paths is an
estimate. The port arcs of the views start and end at flip-flops. On the base
database no path from an input ends at a macro and no path to an output starts
at one, so the figures of the timing views do not rest on the macros' delays.
The macros' clock pins hang on the register clock tree, so their typical pin
capacitance enters the insertion delay. The macro power (2.0 mW for each
256x128 and 1.2 mW for each 256x64) is an estimate as well.


Test
----

scan_en and test_mode are held low in functional operation. In scan shift
both are high, the clock gates pass the clock, and nine chains run from
scan_in[k] to scan_out[k]: chains 0 to 7 on clk and chain 8 on reg_clk. The
chain order is written by the flow with the placed database.


Power
-----

The block has one supply, VDD, and one ground, VSS. Its grid is built by the
power grid script of the flow as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails along the rows
   * - M5
     - 0.12 um
     - 2.7 um
     - Vertical straps
   * - M6
     - 0.288 um
     - 5.4 um
     - Horizontal straps, with a second set halfway between them over the
       FMA band
   * - M7
     - 0.544 um
     - a quarter of the macro pair pitch
     - Vertical straps, a VDD and VSS pair down the middle of each macro
       channel
   * - M8
     - 1.6 um
     - 5.4 um
     - Horizontal straps over the whole core
   * - M9
     - 1.6 um
     - 10.8 um
     - Vertical straps, the supply pins

The macros have grids of their own on M5 and M6 down to their M4 power pins.
The abstract gives 19 VDD and 19 VSS straps on M9, each 1.6 um wide,
running from y = 1.071 um to 266.48 um (VDD) and 265.689 um (VSS). The first VDD strap starts at x = 8.38
um and the first VSS strap at x = 2.98 um, and each repeats every 10.8 um. The
chip feeds the block through these straps only.

The block draws 97.3 mW on the sign-off workload (the bench's workload run,
func mode, TT, activity from a simulation without cell delays), measured by
the sign-off of the release 1.1 base revision (runs/spares_first.rst). The
chip's budget takes this figure 64 times. Its parts:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Part
     - mW
     - Rests on
   * - Macros, clock-pin energy and other internal power of the fakeram
       Liberty
     - 41.3
     - the fakeram models: 1.345 pJ on every clk edge, rising and falling,
       whether the macro is enabled or not
   * - Macros, switching of their pins and leakage
     - 3.1
     - the fakeram models (2.3 mW of it leakage)
   * - Macros, the specification's per-macro power (2.0 mW for each
       256x128, 1.2 mW for each 256x64), added by the sign-off
     - 28.0
     - the specification's figures
   * - Logic: clock tree (buffers and clock gates)
     - 7.0
     - ASAP7 Liberty and extracted wires
   * - Logic: flip-flops, their clock pins included
     - 6.2
     - ASAP7 Liberty and extracted wires
   * - Logic: gates
     - 11.8
     - ASAP7 Liberty and extracted wires

The macros take 72.3 mW and the logic 25.0 mW; leakage is 2.5 mW of the
total, nearly all of it in the macros. The plan's estimate before layout was
28 mW for the macros and about 40 mW for the logic. The macro part rests on
the typical-only fakeram views and is an estimate. The block's own static
drop is limited to 3% of the supply on each rail, counted from the M9
straps, and the chip's share of the drop comes on top of it.


Revisions
---------

The ECO revision (spmm_eco) adds a 5-bit count of consecutive denied fill
writes to the bank-select logic between the x banks. From release 1.1 it is a
metal-only change on the base: the base carries spare cells, the change uses
some of them and rewires its pins, and no cell is added, moved, resized or
removed, so the base layers (every cell and its place, fill included), the
macros, the pins, the clock tree and the outline are the same in both
revisions. The masks below the first metal of the base therefore serve the
ECO revision too. Its netlist, SPEF and timing views are its own, because
the used spares and the rerouted nets change paths and loads near the bank
select. The views of a revision are used only with that revision's GDS and
netlist, and the library names (spmm_base_SS, spmm_eco_SS) tell them apart.
The ECO views are built with ``make handoff FLOW_VARIANT=eco`` from the ECO's
final database. On release 1.1 (commit 9c446e6) every figure of the ECO
views' summary is within 0.4 ps of the base views' table above, the largest
difference being clk to m_ready and xf_ready at SS (676.86 ps against
676.47 ps).

In the ECO revision one spare tie cell, spare_c0_tielo_2, has lost every
input that it tied to the change, and keeps its output net with no load and
no wire. Its netlist and power netlist carry that net; the SPEF has nothing
for it, and the view's script sets such a driver aside, printing it, in the
way it sets aside the clock tree's dummy loads, whose outputs have no net.
