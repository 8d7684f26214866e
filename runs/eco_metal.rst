Metal-only ECO on the spare cells
=================================

The ECO revision's layout stage of release 1.1 (``make eco-layout
NUM_CORES=8`` on commit 8c2b710) on the final database of the base with
spare cells (runs/spares_first.rst). It took 42.7 minutes, its detailed
route 23 minutes at a peak of 35.7 GB.

The patch and its mapping
-------------------------

scripts/eco_patch.py found the same patch as in 1.0 (35 gates, 5 flops, the
AND5 u_issue/_1131_ removed), now against a base with 44 unpaired spare
flops::

   eco patch: 8082 registers, 0 paired with a base register of another name, 5 new, 44 of the base unpaired
   eco patch: 40 cells added (5 registers), 1 removed, 9 nets or pins given a new function
   eco spares: the patch adds 35 gates and 5 flops, removes 1
   eco spares: mapped to 51 gates: AOI21x1 2, INVx1 16, NAND2x1 10, NOR2x1 14, OAI21x1 5, XNOR2x1 1, XOR2x1 3
   eco spares: 56 spares used (5 flops, 0 outside the cluster), 1 cells retired, 50 new nets

Every used spare is in the ECO cluster. The mapping's own wire estimate
(half-perimeter of each used spare's nets) is over 40 um for 8 of the 56,
at most 72.6 um (spare_c2_oai21x1_2). The first trial of the mapping, on the
placed base, had kept gates whose outputs nothing read (63 gates, five of
them driving nothing, which scripts/check_spares.py failed); the module now
passes out only the nets that base pins, new flops or ports read.

The change on the base
----------------------

Log lines of the stage::

   [INFO FLW-0976] eco: 56 spares used, 1 cells retired
   [INFO FLW-0982] eco: 93 nets touched, 43 wires removed
   [INFO FLW-0990] eco route: 92 nets for the detailed router
   [INFO FLW-0995] eco route: non-default rule off on 287 nets for the detailed route
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 0.
   ECO COUNT PASS: 0 instances disturbed (0 added, 0 removed, 0 resized, 0 moved), at most 250

and the count against the base (build/flow/reports/asap7/spmm/eco/disturbed.txt)::

   cells_added 0
   cells_removed 0
   cells_resized 0
   cells_moved 0
   filler added 0 removed 0 (not counted)

The stage's own checks, which stop it on a miss, passed: no instance was
added, moved, turned or resized (FLW-985 and FLW-986), and every changed net
with loads has exactly one driver (FLW-987). The fill stayed as it was, and the threshold-voltage swap
of the base flow is no longer part of the stage. Total wire length 502,292
um after the route (base 501,955 um at sign-off).

Sign-off
--------

``make signoff-level LEVEL=spmm_eco NUM_CORES=8 SIGNOFF_FLAGS=--record`` on
commit 8c2b710 (25 minutes, with ``make eco-bench`` and a layout picture
beside it at one thread each) gave::

   SIGNOFF PASS spmm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff spmm_eco: 8 passed, 0 failed

and wrote the spmm_eco rows of runs/signoff.csv. Items read from its report:
frozen found 0 changes in each of ports, pins, pin order, outline, clock
tree, base layers and placement, with no except entry; its figures are
cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 380 (the 92 nets of the change and neighbours that the router
moved). equiv proved 8,103 of 8,103 registers' next states and 164 of 164
outputs equal to the resynthesized patched netlist; rtl compared the final
netlist with the patched RTL (8,335 of 8,339 next states proved, 0
differences in 64 random runs of 20,000 cycles). Setup +23.2 ps at SS, hold
+2.6 ps, clock-pin slew 34.1 ps at TT, IR 0.44%, power 97.28 mW on the
workload; lvs found 0 opens in 80,301 nets and 0 shorts; drc ran on the
same 114 of 567 windows as every run; coverage 699 of 699 lines and 286 of
286 branches; mutants 28 of 30 and 18 of 20 with the same survivors.

The own scripts on the final database all passed: scan shift of 9 chains
with 8,121 flops (the five used spare flops included), four-state with the
patched RTL, 423 of 423 pins in order, SLVT 13.89% of 79,617 logic cells,
utilization, the clock report (clk skew 93.0 ps at SS, as in the base), and
the spare check against the base's placed database::

   start: 732 spare cells in .../base/3_place.odb, 732 found unchanged in master, place and orientation
   spares: free flops 39, free gates 557, retired 1, used flops 5, used gates 51
   check_spares: PASS (0 problems)

``make eco-bench`` on the same commit passed every run on the ECO RTL, with
the workload at 966 nonzeros per 1,000 cycles and, in the starvation run,
the fill waiting at most 24 cycles on the ECO revision (128 waits of 24)
against 128 cycles on the base RTL::

   starve: eco revision, FILL_WAIT_COUNT 3100, longest fill wait 24 cycles, 128 waits of 24
   starve: base revision, FILL_WAIT_COUNT 3978, longest fill wait 128 cycles, 0 waits of 24

.. image:: img/eco_metal.png
   :width: 410
