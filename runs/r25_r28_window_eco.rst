..
   ============================================================================
   r25_r28_window_eco.rst: column window ECO, three attempts and release 1.2
   ============================================================================

##################################################################
r25 to r28: the column window as an ECO on release 1.1's layout
##################################################################

Release 1.2 adds the column window (specification, sections 3.11 and 4) as a
functional ECO on run r23's final database. The RTL, bench, case and model
changes are ``eco/window.patch``; ``flow/eco_patch.py`` finds the changed and
new cones between release 1.1's synthesis and the patched copy's,
``flow/eco_window.tcl`` applies them by name, and two frozen rounds
(``flow/eco_frozen.tcl``, ``flow/frozen_repair.tcl``) repair against the
extraction with every start cell in place. Three attempts were made. None
signs the ECO off; the base of the release run signs off unchanged.

1 Attempts
==========

**Attempt 1 (run r25, commit dbd45df, on a copy of run r23's build).** The
window gate was plain RTL. ABC mapped the limit check again with the gate
folded in, so the patch copied 1,023 logic cells and removed 368, and the
stage-6 cones alone took about 450 new cells. Reuse of layout nets was first
decided on values under random patterns; the equivalence check failed on 9
registers until every reused net was proved by Yosys's SAT solver and ties
were taken only from tie cells (``eco_patch: 221 nets of the layout reused,
0 refuted by proof``, then ``equiv`` passed). Setup after the patch stage's
repair on placement parasitics was -0.719 ns; the routed extraction read
-4.328 ns, since the new comparator chain crossed 200 um twice on nets of up
to 0.2 pF. The first frozen round reached -2.656 ns after repair with 74
sizings of start cells reverted, and its detailed route began with 10,991
violations; the run was stopped there. Run r26, a clean clone of bffb953,
was stopped during its base ECO stage to free the cores.

**Attempt 2 (run r27, commit 02444fe, the release run).** The gate of each
lane became a kit cell (``ewc_window_gate``), so synthesis keeps release
1.1's limit check whole and the patch reuses its gates: 561 new logic cells,
181 removed, 21 new cells in the stage-6 cones. ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` of a clean clone with an empty ``build/`` ran in one
piece from 05:56 (start), through the base's SIGNOFF PASS, to the ECO's
sign-off. The same ECO stages, run ahead on run r23's build in
``/work/main``, gave the same figures an hour earlier.

::

   SIGNOFF PASS ewc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail recovery/func/slow_1p08V_125C: -1.2538 ns (at least 0), u_reset_sync.stage2_n$_DFF_P_/Q to u_pairing.stage1_group[3]$_DFF_PN0_/RESET_B; 65 of 704 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.36826 ns (at least 0), u_pairing.width_max[0]$_DFF_PN1_/Q to u_pairing.stage6_count[2]$_DFF_PN0_/D; 3 of 11470 endpoints miss
   fail slew/func/typ_1p20V_25C: 406.39 ps (at most 150), u_control.pending_window[5]$_DFFE_PP_/CLK; 116 of 5408 pins over
   fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axi_awaddr[3], s_axi_awaddr[4], s_axi_awaddr[5]
   SIGNOFF FAIL ewc_window (not signed off): 26 passed; failed: slack, clocks, electrical

Equivalence, RTL check, gate simulation (24 runs), frozen (7 of 7, 181
removed cells and the added registers and clock cells listed), routing,
antennas, DRC, LVS, IR drop and both power goals pass. The own checks pass
except the scan flush: chain 0 ends after
``u_engines.g_engine[0].u_engine.tap_lower_rise_q[10]`` (680 of 747 flops
traced). The patch stage's database passes the flush (5,408 flops, 0 wrong
bits), so the first frozen round breaks the chain; the cause was not found.

The ECO's ``make window-views`` step did not write its views: its recursive
call followed the base's stamp chain in ``build/window`` and rebuilt release
1.1's stages there (the run ahead on run r23's build did the same, so the LEF
it compared was a base layout). The Makefile now takes the ECO's finish
stamp as made (``-o``); that was not rerun. Run r27 was stopped at 09:35 during that step, after its
ECO sign-off and own checks, so its make target gave no exit status.

The causes, read from the paths: the new registers were hung on leaves
before legalization, which moved some by up to 219 um, so new leaves spread
over 350 um; the new registers' reset and shift-enable loads, taken from the
nearest nets of those buffer trees, made the rounds' repair rebuild the reset
tree, and a new ``sg13g2_buf_1`` there drives 0.30 pF; the flow times
``scan_en`` free in the functional mode, which sign-off holds low, so the
setup repair spent its moves on shift-enable paths (up to -0.69 ns) and the
start-cell sizings they asked for were reverted (49 and 48 in the two
rounds); and three new gates sat on the port nets ahead of the hold cells.

**Attempt 3 (run r28, on the result of attempt 2).** ``flow/eco_window_fix.tcl``
moves the new port loads behind the port cells, splits each driver's new
registers again by their legal places into leaves of at most eight within
120 um (with a copy of the gate where a driver would pass eight leaves),
and repairs once more with ``scan_en`` held low for setup. It was run by hand
through the flow's ``run`` target on a copy of the attempt's final database,
then finished and checked with ``--only slack,clocks,electrical,equiv,routing,antenna``:

::

   fail setup/func/slow_1p08V_125C: -0.37307 ns (at least 0), u_pairing.width_max[0]$_DFF_PN1_/Q to u_pairing.stage6_count[2]$_DFF_PN0_/D; 2 of 11476 endpoints miss
   fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_leaf_34_clk_trunk/X 10 (at most 8), clkbuf_leaf_32_clk_trunk/X 9 (at most 8)
   fail slew/func/typ_1p20V_25C: 161.82 ps (at most 150), u_pairing.in_window[0]$_DFF_P_/CLK; 8 of 5408 pins over

Recovery and port buffers clear, the clock slew falls from 406 to 162 ps,
and setup stays at -0.373 ns. The gate copies of the fix load two trunk
leaf nets past the fanout limit. The stage is not in the make flow, and DRC,
LVS and the frozen check were not run on its result.

2 Before and after
==================

The figures of the ECO in run r27 are given against run r23 (release 1.1) in
the following table, all from sign-off.

=================================  ================  ================
Figure                             r23               r27 (ECO)
=================================  ================  ================
Setup, func at slow                +0.068 ns         -1.254 ns (recovery), -0.368 ns (setup)
Hold, fast                         +0.097 ns         +0.094 ns
Power, clock network               89.93, 11.88 mW   90.34, 12.01 mW
Cells added, removed, resized      n/a               1,400, 181, 41
Cells moved, nets routed again     n/a               0, 3,485
Utilization                        56.4%             57.1%
Wire length                        2,388,745 um      2,586,076 um
IR drop, VDD                       0.076%            0.081%
Clock slew at typical              122 ps            406 ps
Scan flops, chain lengths          5,276             5,408 (747 x 6, 748, 178)
=================================  ================  ================

Stage times of the ECO on 8 threads (the run ahead on run r23's build):
synthesis of the patched copy 1 min 20 s, patch stage about 16 min, frozen
rounds about 30 and 35 min, finish 4 min, sign-off 32 min (DRC 28 min).

3 Open
======

The ECO is not signed off after three attempts. Each miss stands in
``signoff/pending``. The next attempt hangs the new registers after
legalization, gives them reset and shift-enable buffers of their own, times
``scan_en`` as sign-off does in every repair, and finds where the first
frozen round breaks chain 0.
