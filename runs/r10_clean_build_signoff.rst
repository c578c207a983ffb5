..
   ============================================================================
   r10_clean_build_signoff.rst: make signoff of commit 0d65115 from a clean clone
   ============================================================================

######################################################################
r10: make signoff of commit 0d65115 from a clean clone, and sign-off
######################################################################

Commit 0d65115 was cloned into an empty folder with an empty ``build/`` and
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was started there at
04:41:20 UTC. The commit holds the settings queue of commit 3fcf6f2 (frames
of one to three rows) and the flow changes of commits 6f29c21 to a162f11:
the outline set by coordinates, estimates scaled to the extraction,
timing-driven placement, clock gates moved to their registers, an
obstruction-aware tree, SRAM input buffers, the delay cells ahead of the
reset synchronizers at the tree stage, and the ECO stage in two rounds that
routes only the nets it changes.

The target stopped in the second ECO round, 2 h 37 min 27 s after its start:

::

   [INFO FLW-0950] axi_clk -0.044 ns from clk at slow and -0.094 ns at fast, 13 balance buffers
   repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 141 EST-0104

The first round's database (``5_4_eco_first.odb``) was then copied to
``5_route.odb``, the ECO stage's stamp was set by hand, and ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` was started again in the same clone at
07:38:08 UTC. It ran the finish stage, the complete ``signoff run --record``,
``make checks`` and ``make views``. The run is therefore not the one-piece
rebuild asked for: its layout has one ECO round, not two. Commit 33eb909
removes the placement estimate ahead of reading the extraction; the second
round, rerun on this run's first-round database with that change, passed
its repair (18 slew violations, 3 buffers).

Stage times
===========

The stages took the times in the following table (8 threads; other runs of
up to 4 threads beside it).

==============================  ==================================
Stage                           Elapsed (end, UTC)
==============================  ==================================
Synthesis                       2 min 48 s (04:44:08)
Floorplan                       27 s (04:44:35)
Global placement (timing)       5 min 27 s (04:50:02)
Detailed placement              1 min 23 s (04:51:25)
Clock tree and repair           10 min 16 s (05:01:41)
Global route and repair         20 min 40 s (05:22:21)
Detailed route, antennas, fill  1 h 26 min 24 s (06:48:45)
ECO round 1                     28 min 39 s (07:17:24)
ECO round 2                     stopped after 1 min 23 s (07:18:47)
Finish (part two)               2 min 59 s (07:41:07)
Sign-off (part two)             about 55 min, DRC 54 min 51 s
Own checks                      about 3 min (08:39:22)
Views                           5 min 20 s (08:44:42)
Part two in all                 1 h 6 min 33 s
==============================  ==================================

Timing through the flow
=======================

The following table gives worst setup at slow and hold at fast at each
stage, with the estimate or extraction that the stage reads.

=====================================  ==================  ============  ============
Stage                                  Parasitics          Setup         Hold
=====================================  ==================  ============  ============
Tree, before repair                    placement           -2.252 ns     -0.705 ns
Tree, after repair                     placement           -0.284 ns     +0.065 ns
Global route, after repair             global route        -0.261 ns     met
Routed                                 extraction (ECO)    -0.480 ns     -0.051 ns
ECO round 1                            extraction (ECO)    +0.123 ns     +0.072 ns
Sign-off                               sign-off            +0.123 ns     +0.072 ns
=====================================  ==================  ============  ============

At the tree, 209 of the 214 setup misses were in the new settings queue,
from ``pix_valid`` through the front's flow control to the queue's gate
enables and data selects (-0.272 ns). Commit 8560d06 takes the pop from a
register and the data select without the frame-start strobe; the same flow
on that RTL left one miss at the tree (-0.292 ns, the ``axi_rst_n`` delay
cell path) and the same one at global route (-0.258 ns). The routed
layout's worst paths ran through weak cells driving long routed nets (an
``a21o_1`` on 249 fF, 1.32 ns) in pairing's stage 6, which the first ECO
round repaired.

Clock-pin slew at typical was 42 ps at worst on the tree (placement
estimate, none of 5,291 register clock pins over 150 ps), and 68 ps after
routing at sign-off.

Sign-off
========

The complete ``signoff run signoff/ewc.toml --record`` ended SIGNOFF FAIL
with 21 checks passed. Its lines for the failing and open checks were:

::

   FAIL  grid         6 of 7 items passed, 143 s
           fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late): reset_hold_axi19649/VDD, reset_hold_axi19649/VSS, reset_hold_clk19648/VDD, reset_hold_clk19648/VSS
   OPEN  electrical   17 of 19 items passed, 173 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_front.u_row_buffers.u_rb0.u_macro/A_ADDR[6] 0.6491 ns (at most 0.5952), u_front.u_row_buffers.u_rb2.u_macro/A_ADDR[6] 0.6484 ns (at most 0.5952)
   FAIL  slack        42 of 43 items passed, 179 s
           fail pending/setup/*: nothing fails under the pending row ewc:slack:setup/*: remove the row
   FAIL  clocks       16 of 17 items passed, 319 s
           fail pending/slew/*: nothing fails under the pending row ewc:clocks:slew/*: remove the row
   ERROR ir           0 of 1 items passed, 354 s
           error run: the current of reset_hold_axi19649, reset_hold_clk19648 cannot be counted, since their supply pins are on no supply net
   FAIL  routing      6 of 7 items passed, 573 s
           fail pending/rules/*: nothing fails under the pending row ewc:routing:rules/*: remove the row
   FAIL  drc          3 of 4 items passed, 3291 s
           fail pending/*: nothing fails under the pending row ewc:drc: remove the row

So slack, clocks, routing and DRC failed only on pending rows of run r08
that no longer matched a miss; those rows are removed. The real misses are
two, each with one cause:

- The two delay cells ahead of the reset synchronizers are marked
  dont_touch at the tree stage, and ``global_connect`` skips such cells
  (``[WARNING ODB-0383] reset_hold_clk19648 is marked do not touch and will
  be skipped in global connection``), so their supply pins stayed on no net.
  The grid and IR checks fail on them. Commit ae8bb4f joins the supplies
  before marking the cells.
- The setup repair at the tree removed 321 of the 337 buffers that the flow
  had put ahead of SRAM input pins (16 left in ``4_cts.odb``), so RB0 and
  RB2 ``A_ADDR[6]`` were driven by a ``buf_4`` 450 um away through 236 fF
  of wire. The second ECO round, rerun on this run's first-round database
  with commit 33eb909, left them at 0.65 ns. Commit e2f3dc7 keeps the
  buffers from repair.

  Correction (run r13): the 321 buffers were never made. The lookup of the
  SRAM pins escaped their brackets and found no bus pin, and
  ``insert_buffer`` did nothing with a warning (RSZ-3015); the 16 buffers
  found are those of pins without a bus index. Fixed in ba9411b.

The figures of the run are given in the following table.

==============================  ============================================
Figure                          Run r10
==============================  ============================================
Setup, func, slow               +0.123 ns (RB0 read data into capture_stored)
Hold, func, fast                +0.072 ns
Hold, shift, fast               +0.013 ns (rst_n into its first stage)
Clock-pin slew at typical       68 ps at worst (r08: 384 ps)
Clock latency, slow             clk 2.707 ns, axi_clk 2.663 ns (means)
Routing, DRC, LVS               0 router violations, 0 DRC markers, 11 of 11
Power, typical workload         122.2 mW (clock 43.7, SRAMs 37.0)
Cells, area                     45,325 synthesized, 856,137 um2 of cells
Utilization                     59.5% placed
Bench, coverage, mutants        15 of 15 items; 100% lines, 99.4% branches
==============================  ============================================

``runs/signoff.csv`` is renewed from this run (``--record``).

Own checks
==========

``make checks`` ran every check: floorplan (98 of 98), supplies, reset
(RTL and netlist), scan (8 chains, 5,275 flip-flops, 0 wrong bits) and
latency (531 cycles) passed. The clock check failed at both corners on the
SRAM clock pins: those of five SRAMs arrive after the mean of their capture
registers, by up to 284 ps at slow (OE1) and 169 ps at fast (OE0), while
``axi_clk`` is balanced to ``clk`` (-44 ps at slow, -94 ps at fast).
Sign-off's setup and hold are met on every SRAM path.

ECO round 2 on this database
============================

With commit 33eb909, the second round ran on this run's first-round
database by hand (2 threads): 14 hold endpoints, 15 hold buffers and 3
slew buffers, 21 cells and 44 nets routed again, 0 routing and 0 antenna
violations. Extracted as sign-off does, the result read +0.073 ns of setup
and +0.099 ns of hold, with the two address pins still at 0.65 ns. It was
not signed off.


Not checked here
================

The second ECO round did not run in this build. ``make views`` built every
view after the checks (GDS, LEF, Liberty and SPEF at three corners,
netlist, standalone SDC for both modes at three corners); the view checks
(``scripts/view_check_timing.tcl``, ``view_lef_pins.tcl``) were not run on
them, and ``doc/integration.rst`` still names run r08.
