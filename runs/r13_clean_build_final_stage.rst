..
   ============================================================================
   r13_clean_build_final_stage.rst: runs r13 to r15, the final ECO stage
   ============================================================================

##################################################################
r13 to r15: clean builds up to the final ECO stage
##################################################################

Commit 15ef770 adds the final ECO stage (``flow/eco_final.tcl``) to the flow
of run r12. It was cloned into an empty folder with an empty ``build/``, and
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was started there at
13:05:26 UTC. The target stopped in the final ECO stage; section 3 gives the
stage, done again by hand with the fixes of commit ba9411b, and its sign-off.

1 Stage times and figures
=========================

The stages took the times in the following table (8 threads). The machine
was a new one, and ran each stage faster than in run r11.

==============================  ==================================
Stage                           Elapsed (end, UTC)
==============================  ==================================
Synthesis                       1 min 10 s (13:06:36)
Floorplan                       12 s (13:06:48)
Global placement                2 min 3 s (13:08:51)
Resizing, detailed placement    48 s (13:09:39)
Clock tree and repair           3 min 34 s (13:13:13)
Global route and repair         11 min 22 s (13:24:36)
Detailed route, antennas, fill  37 min 40 s (14:02:16)
ECO round 1, with extraction    24 min 43 s (14:26:59)
ECO round 2, with extraction    17 min 16 s (14:44:15)
Final ECO stage                 stopped after 10 min (14:55)
==============================  ==================================

The run repeated runs r11 and r12 figure for figure up to the final stage, as
runs at a fixed thread count do: setup -0.292 ns and hold +0.100 ns at the
tree with placement estimates, -0.096 ns and -0.051 ns on the routed layout's
extraction, 810 nets routed again in the first ECO round, and -0.030 ns and
+0.035 ns with the same nine SRAM input slew misses ahead of the second.

2 The final stage's two faults
==============================

The stage stopped on the delay cell ahead of the ``rst_n`` synchronizer,
which the tree stage keeps from repair:

::

   [ERROR ODB-0368] Attempt to change master of dont_touch instance reset_hold_clk19240
   Error: eco_final.tcl, 93 ODB-0368

Before that, it had counted 315 buffers ahead of SRAM input pins, and its
log held 315 lines of ``[WARNING RSZ-3015] insertBufferBeforeLoads: no loads
specified`` after as many ``STA-0363`` lines (``pin
'u_front.u_gradient_rows.u_gd.u_macro/B_ADDR\[6\]' not found``). The lookup
of ``flow/sram_inputs.tcl`` escaped the brackets of the pin names, which the
timer keeps unescaped, so it found no bus pin and ``insert_buffer`` did
nothing. The tree stage's log of this run and of run r11 holds 334 such
warnings: of the 350 buffers counted there, only the 16 on pins without a
bus index were ever made. Every SRAM slew miss since the buffers were
introduced (runs r10 to r12) had this cause.

Commit ba9411b looks the pins up by their plain names, checks each insertion
on the database and stops the stage if one did not take, picks the pins of
the final stage by their slew on the extraction (over 0.40 ns at slow or
fast) instead of their driver's distance, and lifts the delay cell's
``dont_touch`` for its new master. A trial of the stage's edits on this run's
repaired database, without routing, gave:

::

   ECO repaired, extracted
   worst slack max -0.002
   worst slack min 0.099
   [INFO FLW-0945] 21 buffers ahead of SRAM input pins
   [INFO FLW-0953] reset_hold_clk19240 is now sg13g2_dlygate4sd3_1
   [INFO RSZ-0043] Swapped pins on 2 instances.
   ECO edited, before routing (new nets without parasitics)
   worst slack max 0.088
   worst slack min 0.031
   [INFO FLW-0952] 22 cells new, moved or resized; 44 nets to route again

3 The final stage by hand, and its sign-off (not one piece)
===========================================================

In the same clone, checked out at ba9411b, the final stage, the finish stage
and a sign-off run without the record (``--out build/signoff/preview``, 6
threads) were run by hand on this run's repaired database, beside run r14
and then run r15. The final stage took 11 min 20 s and routed its 44 nets
to 0 violations.

The final stage added 21 buffers ahead of SRAM input pins and gave the
``rst_n`` delay cell its longer master. Its setup repair swapped the pins of
two gates, after which its own figures, with the new nets unextracted, read
+0.088 ns of setup and +0.031 ns of hold. Sign-off read the following
(15:15 to 15:52 UTC).

::

   FAIL  slack        41 of 42 items passed, 191 s
           fail setup/func/slow_1p08V_125C: -0.005575 ns (at least 0), u_pairing.stage1_edge[0]$_DFF_P_/Q to u_pairing.u_distance.stage2_offset_term[30]$_DFF_P_/D; 1 of 11069 endpoints miss, by 0.005575 ns in all
   FAIL  lvs          10 of 11 items passed, 736 s
           fail shorts: 1 shorts: _04475_ [_44431_/Y (1035.84, 727.65)] with _20892_ [_61955_/Y (1062.00, 746.55)]
   PASS  drc          3 of 3 items passed, 2244 s
   SIGNOFF FAIL ewc (not signed off): 26 passed; failed: lvs, slack, record; not applicable: lock, frozen, rebuilt, levels, faults

The record failed only because the run was made without ``--record`` on a
record of run r10's figures. Against run r12, the final stage mended the
SRAM input slews and the shift-mode hold, as given in the following table.

==========================================  ==================  ==================
Figure (sign-off)                           Run r12             This run
==========================================  ==================  ==================
Setup, func, slow                           -0.0018 ns          -0.0056 ns
Hold, func, fast                            not read            +0.073 ns
Hold, shift, fast                           -0.0223 ns          +0.0078 ns
SRAM input slew, worst at slow              0.928 ns            under 0.595 ns
DRC, kit decks                              not reached         0 markers
LVS                                         not reached         1 short
==========================================  ==================  ==================

The path that misses setup is the one that run r12 missed: an ``xnor2_1``
with 48 fF of wire ahead of four repeaters (1.22 ns of wire buffers). The
pin swaps of the final stage did not gain on the routed wires what the
stage's own figures promised. The two shorted nets were not touched by any
ECO stage: their wires and the gate that both reach (``_63444_``, a
``nor3_1`` whose pins B and C take one net each, 0.41 um apart) are the same
in the routed database before the ECO stage.

The nets do not touch in the GDS. Their Via1 cuts on pins B and C stand
0.22 um apart (1063.62 to 1063.81 and 1064.03 to 1064.22 um, at y 731.2 um),
which is the minimum Via1 spacing, and a trace of Metal1 to Metal5 in KLayout
keeps the nets apart, as the kit's DRC deck does. The join is made when the
LVS extraction reads the GDS: the kit's magic import rule for Via1 (layer
``m2c``: grow 5, grow 105, shrink 105, shrink 95, grow 95 nm) closes every
gap of up to 0.21 um, so two cuts of different nets at the minimum spacing
become one contact, and the extracted netlist merges the gate's pins B and
C. The router had moved both vias 35 nm off their pin access points, towards
each other. Rerouting the two nets would most likely give the same
geometry, since pin access is deterministic and the spacing is legal; moving
one via onto its access point (0.255 um apart) would remove the join.

4 Runs r14 and r15
==================

Commit ba9411b was cloned into an empty folder and ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` started at 15:00:29. With the lookup
fixed, the tree stage made all 350 SRAM input buffers, and its hold repair
then stopped:

::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_front.g_lane\[0\].u_lane.magnitude\[0\]$_SDFF_PN1_/Q'.
   Error: cts.tcl, 90 RSZ-3009

The net's only load was an SRAM input buffer, which the tree stage keeps from
repair, and hold repair does not buffer a net whose loads are all kept.
Commit 5d3388f freed the SRAM input buffers while the tree stage's and the
ECO rounds' hold repair ran. Run r15, a clean build of that commit started
at 15:14:05, passed the tree (setup -0.292 ns, hold +0.099 ns) and stopped
in the global route stage's repair, whose hold repair is the flow's own:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_input_22719451/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net15908

The SRAM input buffers had been kept from repair because run r10 had been
read as losing 321 of them to the setup repair; section 2 shows that they
were never made. Commit df65f18 therefore no longer keeps them, and the final
ECO stage buffers any SRAM pin whose extracted slew is high. Run r16 builds
that commit.
