..
   ============================================================================
   r12_eco_signoff.rst: ECO stage and sign-off of commit adbcfb7
   ============================================================================

###########################################################
r12: ECO stage and sign-off of commit adbcfb7 on r11's route
###########################################################

Commit adbcfb7 differs from run r11's commit bebf7e1 in the ECO stage's hold
repair, which no longer uses delay cells, and in documents. It was cloned
into a new folder whose ``build/ewc`` was copied from run r11 without the ECO
stage's files. The Makefile's stages are stamped by the content of their
inputs, so ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, started at
11:30:07 UTC, took synthesis to routing from run r11 unchanged and ran the
ECO stage, the finish stage, the complete sign-off, the own checks and the
views. The layout up to routing is therefore run r11's, built in one piece
from an empty folder, and the run is not a clean rebuild of one commit in
one piece.

``signoff run signoff/ewc.toml --release`` was started beside it, with its
own output folder, as soon as the final database was written.

1 Stage times
=============

The stages took the times in the following table (8 threads, with the
release run of 6 threads beside the sign-off).

==============================  ==================================
Stage                           Elapsed (end, UTC)
==============================  ==================================
ECO round 1                     32 min 47 s (12:02:54)
ECO round 2                     23 min 20 s (12:26:14)
Finish                          2 min 53 s (12:29:07)
==============================  ==================================

2 ECO rounds
============

The first round repaired the same 62 slew misses and two setup endpoints as
in run r11. Its hold repair, without delay cells, inserted 365 buffers where
run r11's had inserted 159 cells, and 810 nets were routed again. The second
round's extraction read:

::

   ECO routed, extracted
   worst slack max -0.030
   tns max -0.030
   worst slack min 0.035
   u_front.u_row_buffers.u_rb0.u_macro/B_DIN[9]    0.60    1.07   -0.47 (VIOLATED)

The hold buffers ahead of SRAM write-data pins carried long wires, and nine
SRAM input pins exceeded their slew limit. The second round repaired 30 slew
misses (7 cells resized, 6 buffers), the two setup endpoints, and 10 hold
endpoints with 16 buffers, and routed 83 nets again.

Worst setup at slow and hold at fast are given in the following table.

=====================================  ==================  ============  ============
Stage                                  Parasitics          Setup         Hold
=====================================  ==================  ============  ============
Routed (run r11)                       extraction (ECO)    -0.096 ns     -0.051 ns
ECO round 1, run r11 (delay cells)     extraction (ECO)    -0.487 ns     +0.031 ns
ECO round 1, this run (buffers)        extraction (ECO)    -0.030 ns     +0.035 ns
=====================================  ==================  ============  ============

3 Sign-off
==========

The sign-off run had reported the following groups when the machine
stopped, during its DRC and LVS checks; its report, its record of figures,
the own checks and the views were never written, and its build folder was
lost with the machine. The figures are those that its log had printed.

Passed: design, size, bench, structure, placement, antenna, crossings,
coverage, equiv, grid, parasitics, corners, macros, constrained, clocks,
exceptions, sdc, gatesim, power, routing, mutants, ir, rtl.

Failed:

==============  ===============================================================  ===========================
Check           Figure                                                           Limit
==============  ===============================================================  ===========================
electrical      SRAM input slew: RB0 ``B_DIN[9]`` 0.928 ns, RB2 ``B_DIN[23]``    0.595 ns at slow,
                0.908 ns; 6 pins over at slow, 2 at typical                      0.476 ns at typical
slack           setup func at slow -0.0018 ns, ``u_pairing.stage1_edge[0]``      >= 0
                into ``u_pairing.u_distance.stage2_offset_term[30]``
slack           hold shift at fast -0.0223 ns, ``rst_n`` into                    >= 0
                ``u_reset_sync.stage1_n``
==============  ===============================================================  ===========================

Not reached: DRC, LVS and the record of figures.

4 Causes and fixes
==================

- SRAM input slew: the first ECO round's hold buffers ahead of SRAM
  write-data pins stand where the repair put them, on the driver's side of
  the net (RB0 ``B_DIN[9]`` driven from 275 um); the second round resized
  and buffered 30 of the misses but left six. The tree stage's rule, a
  buffer at the pin edge for every input whose driver lies further than
  40 um, is applied again after the ECO rounds, in a stage of its own
  (``flow/eco_final.tcl``).
- Hold of ``rst_n`` in shift mode: the ECO rounds repair the functional
  mode, in which the reset inputs are bounded by a maximum delay only. In
  shift mode ``rst_n`` is timed as a synchronous input, and the
  ``dlygate4sd1_1`` ahead of the first synchronizer stage left 22 ps short.
  The final stage gives that cell the longest delay master
  (``sg13g2_dlygate4sd3_1``); the functional bound left 2.03 ns at slow.
- Setup -0.0018 ns: the final stage repairs setup by sizing and pin swaps
  only, with a margin of 0.05 ns, so that no buffer with unknown wires
  enters.

The final stage was committed as e56f008 and 15ef770 and is first built by
run r13.
