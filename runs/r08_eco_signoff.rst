..
   ============================================================================
   r08_eco_signoff.rst: the ECO stage on run r07's layout, and its sign-off
   ============================================================================

#########################################################
r08: the ECO stage on the routed database of run r07
#########################################################

In the clean clone of run r07, stopped after its route stage, the checkout
was moved to commit 63e9ce7 (ECO stage of 9d322b4: repair against the
layout's own extraction, then a new global and detailed route of every
signal net) and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was
started again. The stamps of synthesis to route held, so it ran the ECO
stage, finishing, the complete ``signoff run --record`` and ``make checks``.

Trials on run r05's database
============================

The ECO stage was tried on the routed database of run r05 before this run.
Each trial is given in the following table.

==========================================  ==============================================================
Trial                                       Result
==========================================  ==============================================================
Incremental global route around the         repair ran on wire-load models for the changed nets (EST-0027);
repair, wires of changed nets cleared       the router stopped on stored wires of SRAM and port nets read
                                            back as non-orthogonal (DRT-1010)
Placement estimates for the changed nets    the incremental global route stopped the repair (GRT-0703, no
with the incremental global route           segment at a pin position)
New global route of every net, stored       109,684 violations within a third of the router's first pass
wires of unchanged nets kept
Incremental global route, wires of          109,684 violations within a third of the first pass
changed, SRAM and port nets cleared
As above, guides of the kept nets removed   425,687 violations after the first pass (222,381 shorts on
                                            Metal3, 111,917 minimum areas on Metal2)
Every signal wire cleared, new global       routed to 0 violations, antenna rounds incremental (the form
route                                       in the flow)
==========================================  ==============================================================

Stage times
===========

==============================  ==============
Stage                           Elapsed
==============================  ==============
ECO stage                       1 h 20 min 2 s (00:38:50 to 01:58:52 UTC)
Finishing                       3 min 46 s
Sign-off                        57 min 22 s (02:02:38 to 03:00:00 UTC)
Own checks                      2 min 33 s, to the clock check
Part two in all                 2 h 23 min 42 s
==============================  ==============

With the first part of run r07 (1 h 44 min 17 s from an empty ``build/`` to
the routed database), ``make signoff`` from a clean clone took 4 h 7 min 59 s on
8 threads, with other runs on the machine beside it.

The tool's lines
================

.. code-block:: text

   ECO routed, extracted             worst slack max -0.887  tns max -9.733  worst slack min -0.064
   [INFO FLW-0950] axi_clk +0.409 ns from clk at slow and +0.125 ns at fast, 16 balance buffers
   [INFO FLW-0951] 3 balance buffers removed (0.131 and 0.053 ns each), expected error 0.035 ns
   repair_design: 83 resized, 30 buffers in 93 nets
   repair_timing -setup: final WNS -0.041 ns (placement estimates for the changed nets)
   repair_timing -hold: 115 hold buffers, final +0.101 ns
   [INFO FLW-0952] 56088 signal nets to route again
   detailed route: 0 violations; antenna rounds: 0 violations; [INFO ANT-0001] Found 0 pin violations
   ECO after the ECO, extracted      worst slack max -0.952  tns max -19.801  worst slack min 0.044

Sign-off
========

``signoff run signoff/ewc.toml -j 8 --record`` started at 02:02:38 UTC. The
pending file of commit 63e9ce7 was the one in force, so its rows for hold and
capacitance, under which nothing failed any more, fail as rows to remove.

==============  ========  =======================================================================
Check           Result    Figure
==============  ========  =======================================================================
slack           fail      setup -0.541 ns at slow, 5 endpoints, 1.753 ns in all
                          (``u_pairing.stage1_edge[1]`` to
                          ``u_pairing.u_distance.stage2_offset_term[31]``); hold met in both
                          modes at every corner; output budgets met; the pending row for hold
                          has nothing under it
clocks          open      slew 384.0 ps against 150 ps at typical, 154 of 5,053 clock pins
electrical      fail      2 SRAM enable pins of OE0 (``A_REN``, ``A_MEN``) at 0.606 ns against
                          0.595 ns at slow; capacitance passes, so its pending row fails
routing         fail      8,754 minimum-area markers on Metal2, 786 on Metal3, 231 on Metal4,
                          13 spacing markers on Metal2: no wire has a patch
antenna         pass
lvs             pass      11 of 11
rtl, equiv      pass
gatesim         pass      20 of 20
coverage        pass
mutants         pass
power, ir       pass      0.22% drop on VDD (2.66 mV), 0.19% on VSS
drc             fail      38,416 Metal2, 3,891 Metal3 and 1,142 Metal4 minimum-area markers
                          (M2.d, M3.d, M4.d), 6 Metal2 spacing markers (M2.b)
==============  ========  =======================================================================

``SIGNOFF FAIL``: 23 checks passed; routing, drc, slack and electrical
failed; clocks stayed open; ``record`` wrote 21 figures to
``runs/signoff.csv`` (committed with this record). ``lock`` was not
applicable in the clone's folder. Placed cells 56,446, utilization 62.0%,
power 124.3 mW on the workload run at typical (clock 41.7 mW, SRAMs
37.1 mW).

``make checks`` then ran from the same target: floorplan 95 of 95, supplies,
four-state reset (RTL and netlist) and scan shift through all eight chains
passed; the clock check, which reads parasitics estimated from placement in
the target, found ``axi_clk`` 271 ps ahead of ``clk`` at the fast corner and
stopped the target before the latency check. With sign-off's extraction the
same check passes the balance (below). The target reads no extraction yet.

The project's own clock check on this layout, given sign-off's slow
extraction (the script reads that one file at both corners, so the fast
figures carry the slow corner's capacitance):

.. code-block:: text

   PASS balance slow: axi_clk mean 2.755 ns, clk mean 2.708 ns, axi_clk +46.9 ps from clk
   PASS balance fast: axi_clk mean 1.182 ns, clk mean 1.252 ns, axi_clk -70.1 ps from clk
   FAIL sram u_front.u_gradient_rows.u_gm1.u_macro/A_CLK and B_CLK slow: +24 ps from the mean
        of 32 capture registers; the other SRAM clock pins lead theirs
   2 clock faults

Diagnosis
=========

Against run r07's layout, sign-off's setup went from -0.887 to -0.541 ns and
from 12 to 5 endpoints, hold is met in both modes at every corner (the
shift-mode reset input included), the ``pix_ready`` budget is met, and the
capacitance limits hold. The stage's own closing extraction read -0.952 ns of
setup on the new wires, against sign-off's -0.541 ns; the difference is not
explained yet.

The routing check failed on 8,754 minimum-area markers on Metal2, 786 on
Metal3 and 231 on Metal4, and 13 Metal2 spacing markers. Sign-off's note
names the cause: no wire has a patch, because extract_parasitics drops them,
and the stage wrote its database after its closing extraction. Commit
8147ad4 writes the database first; the stage has not been run again.

Clock slew rose to 384 ps at typical on 154 pins: the stage does not touch
clock nets, and the new route of the long leaves of run r07's tree is no
shorter. The far-leaf fix of commit 0ba9b5f acts at the tree, before this
stage.
