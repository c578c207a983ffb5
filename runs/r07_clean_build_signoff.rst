..
   ============================================================================
   r07_clean_build_signoff.rst: make signoff from a clean clone, frozen RTL
   ============================================================================

#####################################################################
r07: the frozen RTL from an empty build, and its complete sign-off
#####################################################################

Commit 50c2645 (RTL of commit 7244764) was cloned into an empty folder with an
empty ``build/`` and an empty HOME, and ``make signoff NUM_CORES=8`` was
started there. It ran every stage to the routed, filled database. Before its
ECO stage went further than loading the database, the run was stopped (the
ECO script of 50c2645 routes over the stored wires of the unchanged nets,
which on run r05's database gave 109,684 violations within a third of the
router's first pass; see run r08), and the routed database was copied and
finished (density fill, final report, GDS) with the flow's own targets on 4
threads. The complete ``signoff run signoff/ewc.toml -j 4`` was then run on
it. This record is that layout, without the ECO stage.

Flow changes against run r05
============================

- ``flow/clock_fix.tcl`` after the tree: a local buffer for each group of
  clock sinks more than 70 um from their leaf driver, and each SRAM's clock
  pins on a buffer of their own fed from the first net up the tree that lies
  0.10 ns ahead of the mean arrival at the SRAM's capture registers.
- Repair margins: hold 0.10 ns, slew and capacitance 20%.
- RTL 7244764: the pairing unit compares each width against both limit pairs
  and selects the results by the gap tag.

Stage times
===========

On 8 threads, with other runs beside it on the machine.

===================================  ==============
Stage                                Elapsed
===================================  ==============
Synthesis (Yosys)                    2 min 33 s
Floorplan, macros, taps, grid        21 s
Global placement and pins            3 min 19 s
Resizing, detailed placement         1 min 43 s
Clock tree and its repair            6 min 42 s
Global route and its repair          16 min 45 s
Detailed route and antenna rounds    1 h 12 min 23 s
Fill                                 5 s
Start to routed database             1 h 44 min 17 s
===================================  ==============

The tool's lines
================

.. code-block:: text

   [INFO FLW-0940] 29 leaf buffers for the far sinks of 25 clock nets
   [INFO FLW-0944] u_front.u_row_buffers.u_rb1.u_macro: clock was at 3.073 ns, capture mean 2.847 ns;
                   tapped from delaynet_140_clk at 2.559 ns
   [INFO FLW-0931] 16 balance buffers: mean arrival of axi_clk 2.960 ns at slow and 1.270 ns at fast
   after the tree (placement parasitics): worst slack max -0.107, worst slack min 0.100
   global route: 0 overflow; repair_timing final WNS -0.314 ns, hold +0.100 ns
   detailed route: 0 violations

Sign-off
========

Finishing took 4 min 44 s. ``signoff run signoff/ewc.toml -j 4`` then ran to
its end in 1 h 9 min 20 s (00:43 to 01:52 UTC, with the ECO stage of run r08
beside it) and gave
``SIGNOFF FAIL``: 26 checks passed, ``slack`` and ``electrical`` failed (the
``pix_ready`` output budget had no pending row, and the pending row for
capacitance had nothing left under it), ``clocks`` stayed open, and
``record`` could not run, since ``runs/signoff.csv`` holds no row yet. The
pending file of commit 50c2645 was the one in force.

==============  ========  =======================================================================
Check           Result    Figure
==============  ========  =======================================================================
slack           fail      setup -0.887 ns at slow, 12 endpoints, 2.757 ns in all
                          (``u_pairing.stage1_edge[1]`` to
                          ``u_pairing.u_distance.stage2_offset_term[31]``); ``pix_ready`` output
                          budget -0.139 ns at slow; hold -0.041 ns at fast (6 endpoints, RB1
                          write data); shift mode hold -0.212 / -0.136 / -0.114 ns at slow /
                          typical / fast on ``rst_n`` to the first synchronizer stage
clocks          open      slew 310.0 ps against 150 ps at typical, 162 of 5,053 clock pins
electrical      fail      4 SRAM write-data pins at up to 0.709 ns against 0.595 ns at slow;
                          capacitance passes
drc             pass      862 KLayout rules, 0 markers (density not checked by the command)
lvs             pass      11 of 11
rtl, equiv      pass      124 of 124 outputs, 5,113 registers equal to the RTL
gatesim         pass      20 of 20
coverage        pass      100% of 873 lines, 99.4% of 320 branches
mutants         pass      30 of 30 (all), 19 of 20 (control)
power, ir       pass      124.2 mW at typical on the workload run; 0.25% drop on VDD
record          error     ``runs/signoff.csv`` has no row yet
==============  ========  =======================================================================

=======================  ==========================
Figure                   Value
=======================  ==========================
Core                     2,069.28 x 1,288.98 um (2.667 mm2)
Die                      2,089.79 x 1,313.62 um (2.745 mm2)
Starting utilization     52.2% (floorplan, IFP-0104)
Placed cells             56,138
Utilization, routed      61.8%
Cells (size check)       32,131 of 64,000
Wire length              2,867,430 um
=======================  ==========================

The project's own checks on this layout:

.. code-block:: text

   scripts/check_scan.sh 6_final.odb: 8 chains, 5,053 scan flip-flops, chain order as stitched,
       0 wrong bits at scan_out on every chain: SCAN CHECK PASS
   scripts/check_clocks.tcl with sign-off's slow extraction: 3 clock faults
       FAIL balance slow: axi_clk mean 3.142 ns, clk mean 2.733 ns, axi_clk +408.8 ps from clk
       PASS balance fast: axi_clk +70.1 ps from clk
       FAIL sram u_front.u_gradient_rows.u_gm1.u_macro/A_CLK and B_CLK slow: +19 ps from the
            mean of 32 capture registers; the other 30 SRAM clock pins and corners lie 9 to
            294 ps ahead of their capture registers (run r06: up to 471 ps behind)

Diagnosis
=========

The clock slew misses are leaves whose sinks lie 190 to 440 um from their
buffers on the final layout, and already at the tree: the far-leaf step found
only 29 groups, because it looked registers up in the database by the timer's
name, and the database escapes the brackets in its instance names, so every
register with an index was skipped. Commit 0ba9b5f maps the pins through the
timer; on this run's tree it adds 514 buffers on 315 clock nets (reach raised
to 100 um), not yet run through routing.

The setup misses moved from the gap tag (run r06) to ``stage1_edge`` into the
distance lanes' ``stage2_offset_term``, the same cone as run r04. In the ECO
stage's own extraction this layout read -0.887 ns, as sign-off did.

The shift-mode hold at the first ``rst_n`` synchronizer stage grew to
-0.212 ns at slow; the ECO stage puts a delay cell there. The func-mode hold
misses are the RB1 write-data pins at the fast corner.
