..
   ============================================================================
   r13_clean_build_final_stage.rst: make signoff of commit 15ef770, and r14
   ============================================================================

##################################################################
r13: make signoff of commit 15ef770 from a clean clone, and r14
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

SIGNOFF_PREVIEW_RESULTS

4 Run r14
=========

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
Commit 5d3388f frees the SRAM input buffers while hold repair runs, at the
tree and in the ECO rounds; hold repair only inserts cells, so the buffers
cannot be removed meanwhile. Run r15 builds that commit.
