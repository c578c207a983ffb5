..
   ============================================================================
   r09_correlation_and_trials.rst: flow timing against sign-off, and trials
   ============================================================================

#########################################################
r09: flow timing against sign-off, and trials on r07/r08
#########################################################

These trials ran on the databases of runs r07 (routed, before the ECO stage)
and r08 (final, after it), RTL 7244764, to find why the flow's figures
differed from sign-off's and to try the fixes before a new build. Each
session read the project SDC after ``set ::clock_tree_built 1`` with clocks
propagated, as sign-off does.

Routed timing
=============

Sign-off extracts the layout once with the kit's rules and its own cut
resistances, and scales the capacitance by 1.12 at the slow corner and 0.88
at the fast one. The ECO stage of run r08 extracted in the same session in
which it had just routed and filled, and its closing report read -0.952 ns
where sign-off read -0.541 ns on the database. The extraction rewrites the
wires in memory and drops the router's minimum-area patches, and the
figures on that in-memory state were wrong. Extracted in a session of its
own, after the database was read back, the same layout agreed with
sign-off, as the following table shows.

================================================  ==============  ==============
Session (run, database)                           Setup, slow     Hold, fast
================================================  ==============  ==============
Sign-off, r07 routed                              -0.887 ns       -0.041 ns
ECO stage's extraction, own session, r07 routed   -0.887 ns       -0.041 ns
Sign-off, r08 final                               -0.541 ns       met (+0.060)
Sign-off's SPEF in a flow session, r08 final      -0.541 ns       +0.060 ns
Flow extraction after read-back, r08 final        -0.541 ns       +0.044 ns
ECO stage's closing report, r08 (same session)    -0.952 ns       +0.044 ns
================================================  ==============  ==============

The 16 ps of hold at fast between sign-off's SPEF and the flow's own
extraction of r08 are not explained. The ECO stage now extracts in a session
of its own, with sign-off's cut resistances set explicitly
(``flow/eco_extract.tcl``), and writes its database without any extraction
after routing. On r07 that extraction matched sign-off at both corners.

Estimates before routing
========================

On run r08's final layout, the placement estimate read +0.015 ns of setup,
against -0.541 ns at sign-off. Per net, the nominal extraction held more
capacitance than the placement estimate, and sign-off's corner factor comes
on top, as the following table shows (nets of run r08, capacitance without
pins, resistance summed over segments).

===========================  =======  =================  =================
Nets                         Count    C extracted / est  R extracted / est
===========================  =======  =================  =================
Signal, under 5 fF           37,811   1.013              3.372
Signal, 5 to 20 fF           11,406   1.037              1.685
Signal, 20 to 60 fF          4,068    1.101              0.914
Signal, 60 fF and more       966      1.106              0.569
Clock                        2,085    1.282              0.988
===========================  =======  =================  =================

The RC product of the long nets came to 0.64 of the estimate, and that of
the short ones, whose resistance is mostly vias, to 1.7 to 3.0.
``flow/parasitics.tcl`` now scales the wire capacitance for placement
estimates by 1.07 (signal) and 1.28 (clock) times the corner's factor, and
the layer capacitance for global-route estimates by the corner's factor
alone, with 0.6 of the platform's layer resistance. The following table
gives the estimates on the same layout.

===============================  ====================  ====================
Estimate on r08's final layout   Setup, slow           Hold, fast
===============================  ====================  ====================
Sign-off                         -0.541 ns             +0.060 ns
Placement, platform RC           +0.015 ns             -0.038 ns
Placement, project RC            -0.356 ns             -0.073 ns
Global route, first scaling      -0.730 ns             -0.159 ns
Global route, resistance x0.6    -0.688 ns             +0.013 ns
Global route, project RC         -0.525 ns             +0.027 ns
===============================  ====================  ====================

The global-route estimate, on which the last repair before routing runs,
now agrees with sign-off within 16 ps of setup and 33 ps of hold. The
placement estimate is still 185 ps short of sign-off's setup figure; its
remaining difference is not explained.

Timing-driven placement
=======================

``GPL_TIMING_DRIVEN = 1`` had been off with the comment that it failed with
scan flops on this kit. On run r07's placement inputs, the placer finished
(230 s) and scan stitching then stopped:

::

   Took 230 seconds: global_placement -density 0.6 ... -routability_driven -timing_driven
   source flow/scan_stitch.tcl
   Error: global_place.tcl, 78 invalid command name "NULL"

The placer keeps its own repair, which removed the buffers between the
scan_out tie cells and their ports, so the stitch found a tie cell where it
expected a buffer. The stitch now puts a buffer of its own on the port in
that case (eight, one per chain, in the trial), and timing-driven placement
is on.

ECO stage
=========

An incremental global route from the stored guides stopped at the first
removed balance buffer, as it had in run r08's trials:

::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 143 GRT-0703

A plain ``global_route`` after the repair routes only the nets without
wires, and the detailed router keeps the stored wires of the others. On run
r07's routed database, with the extraction from a session of its own, the
stage repaired 350 cells and routed 894 nets again. The detailed router went
from 4,799 violations to 0 in five passes, and three antenna rounds ended
with 0 violations, in 34 min 49 s on 8 threads (1 h 20 min in run r08,
where every net was routed again). The earlier trials had extracted in the same session
before routing, which is the likely cause of their 109,684 and 425,687
violations; it was not tried again to confirm.

The result, extracted in a session of its own as sign-off does, is given in
the following table.

=====================================  ============  ============
r07 routed database                    Before        After
=====================================  ============  ============
Setup, slow                            -0.887 ns     -0.149 ns
Setup TNS                              -9.734 ns     -0.255 ns
Hold, fast                             -0.041 ns     +0.016 ns
SRAM write-data pin slew (RB0, RB2)    0.71 ns       0.92 ns
=====================================  ============  ============

The nets that the repair changed were estimated from placement and then
routed with detours at the SRAM pin edge, so two write-data nets came out
slower. The stage now runs two rounds, the second on the extraction of the
first round's layout.

Tree-stage trial
================

The working tree that became commit 6f29c21, without that commit's SRAM
input walk and delay-cell protection, ran from an empty folder to the global
route stage on the RTL at 7244764, 4 threads. Its log gave the following lines.

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2089.790 1313.620 ) um
   [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2079.360 1300.320 ) um
   [INFO FLW-0946] 117 clock gates moved to the centre of their registers
   [INFO FLW-0940] 483 leaf buffers for the far sinks of 302 clock nets
   [INFO FLW-0945] 0 buffers ahead of SRAM input pins

After the tree and its repair the placement estimate read -0.196 ns of setup
(TNS -0.316 ns) and +0.093 ns of hold. The SRAM input step found no macro
through the timer's is_macro filter; it now walks the database's macros and
placed 330 buffers on the same tree. The reset-synchronizer delay cells
were removed by the setup repair's unbuffering; they are now kept with
set_dont_touch. The trial was stopped in the global route stage's repair,
whose first estimate read -1.603 ns with the first layer scaling.

Not checked here
================

The trials did not run sign-off, DRC or LVS on the ECO stage's result, and
the tree-stage trial did not reach routing.
