..
   ============================================================================
   r30_r31_window_closure.rst: window ECO causes found and fixed
   ============================================================================

###########################################################
r30 to r32: closing the window ECO on release 1.1's layout
###########################################################

Release 1.2's ECO ended open (runs r27 and r29). These runs trace its causes
and try the reworked ECO stage, with the base rebuilt from an empty build
folder on commit 6e5f357 at 8 threads (20:52 to 21:47 UTC, 55 min on this
machine against 1 h 34 min in run r29). Its base sign-off, ``signoff run
signoff/ewc.toml -j 4`` on that build without ``--record``, ended:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ewc: 30 passed; not applicable: frozen, rebuilt, levels, faults

so the base repeats run r23 (setup +0.068334 ns, hold +0.097291 ns, 89.931
mW) within the record check's bounds.

1 Run r30: the broken chain of release 1.2
==========================================

Run r30 is release 1.2's ECO (commit 6e5f357) run again on that base, patch
stage and first frozen round, in a clone of its own at 8 threads. On the
first round's database the tracer of release 1.2 stops where runs r27 and
r29 stopped::

   FAIL chain 0: 680 flip-flops traced, 747 reported, in another order
   chain 0: length 680, 268 bits checked at scan_out, 168 wrong
   SCAN CHECK FAIL

The reworked tracer, which follows any chain of buffers, inverters and delay
cells, traces every chain of the same database and the flush passes::

   5408 flip-flops on chains, 5408 scan flip-flops, 0 others
   chain 0: length 747, 201 bits checked at scan_out, 0 wrong
   SCAN CHECK PASS

The shift path from ``u_engines.g_engine[0].u_engine.tap_lower_rise_q[10]``
to the new register ``u_pairing.column_last[6]`` runs through nine
repeaters, eight ``sg13g2_buf_1`` hold cells and one ``sg13g2_buf_8``
(``hold20573``, ``hold20523``, ``hold20574``, ``hold20445``, ``hold20524``,
``wire20208``, ``hold20525``, ``hold20446``, ``hold20526``). The old tracer
followed eight. The chain was whole, and the miss was the check's. The hold
repair of the rounds bans delay cells, so it stacks ``sg13g2_buf_1`` cells
where a new flop's leaf is late against its chain neighbour's. The reworked
stage gives each new flop a scan input buffer of its own.

2 Run r31: the reworked ECO stage
=================================

Run r31 is the ECO stage of commit 3368b0d on that base: ``make
eco-window-rounds`` (patch stage and two frozen rounds), then ``make
eco-window-size window-finish``, at 8 threads, from 23:19 to 00:24 UTC.
Three earlier starts of the patch stage on the same day stopped in the
stage and are not runs of their own. Their causes shaped the stage:

- Resized start cells overlapped their locked neighbours (``DPL-0005``
  overlap check, 12 cells). A widened cell is now kept only where it fits
  its row, outside the macro halos, with no start cell or locked new cell
  beside it.
- Design repair in the rounds widened new registers that drive long nets,
  and the widened masters did not fit and were reverted, so 1.5 ns of slew
  stayed. Holding the new cells with ``dont_touch`` stopped the resizer on
  their pins (``ODB-1211``, ``RSZ-3006``), so the new registers and buffers
  instead keep free sites on their right at legalization.
- Hold repair stopped on a new flop's scan input hung on a start flop's
  output (``RSZ-3009``, no loads to buffer). Each new flop now takes its scan
  input through a buffer of its own, and a stop is retried once.

Stage times, at 8 threads, with run r32's stages beside the sign-off:

=====================================  ==========  ============
Step                                   Ended       Time
=====================================  ==========  ============
Patch stage                            23:35:15    15 min 49 s
Two frozen rounds                      00:07:51    32 min 36 s
Sizing pass                            00:22:26    14 min 35 s
Finish                                 00:24:33    2 min 7 s
ECO sign-off, 4 jobs                   00:51:33    26 min 52 s
ECO own checks                         00:53:16    1 min 43 s
=====================================  ==========  ============

Functional setup at slow, read by the stages with ``scan_en`` held low:

=================================================  ==========  ==========
State                                              WNS         TNS
=================================================  ==========  ==========
Patch stage, repaired, placement estimate          -0.130 ns   -0.247 ns
First round, extraction of the patch stage         -0.701 ns   -1.338 ns
First round, repaired                              +0.114 ns   0
Second round, extraction of the first round        +0.155 ns   0
Sign-off                                           +0.135 ns   0
=================================================  ==========  ==========

``signoff run signoff/ewc_window.toml -j 4`` passed every check but the
record (``setup_slack_ns`` 0.135 against the -1.2538 of run r29) and the
rows of ``signoff/pending`` that nothing failed under any more::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   fail pending/recovery/func/slow_1p08V_125C: nothing fails under the pending row ewc_window:slack:recovery/func/slow_1p08V_125C: remove the row
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ewc_window:slack:setup/func/slow_1p08V_125C: remove the row
   fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ewc_window:clocks:slew/*/typ_1p20V_25C: remove the row
   fail pending/port_buffers: nothing fails under the pending row ewc_window:electrical:port_buffers: remove the row
   fail setup_slack_ns: 0.135, recorded as -1.2538 (within 0.141)
   SIGNOFF FAIL ewc_window (not signed off): 27 passed; failed: slack, clocks, electrical, record

The rows were removed, and the record is renewed by the release run's
``--record``. The own checks on the final database all pass (floorplan,
supplies, reset, scan, clocks at slow and fast, latency). The scan flush
traces 5,404 flops on 8 chains (743, 747 x 5, 748, 178) with 0 wrong bits.

Cells of the ECO by kind, from ``scripts/eco_cell_kinds.py`` on the stage
logs (sign-off counts 1,261 added, 159 removed, 12 resized, 0 moved and
2,969 nets rerouted)::

   Added cells                                          patch  patch repair       round 1       round 2        sizing   total
   logic                                                  544             0             0             0             0     544
   registers                                              128             0             0             0             0     128
   clock cells                                             70             0             0             0             0      70
   scan input, reset and shift-enable buffers             193             0             0             0             0     193
   ties                                                    60             0             0             0             0      60
   repair buffers                                           0            83             8             1             0      92
   hold cells                                               0            75            37            59             3     174
   all added                                              995           158            45            60             3    1261
   removed                                          159
   resized                                           48
   reverted                                          35
   moved                                              0

Of the 1,261 added cells, 544 are the new logic of the patch, 128 the new
registers and 70 clock cells (4 byte-lane gates, 2 gate copies with their
drivers, and new leaves). The 193 buffers are a scan input buffer for each
of the 128 new flops and a reset and a shift-enable buffer for each group.
The hold cells (174) pad shift paths into and out of the new flops and start
paths whose capture leaves took new registers. Release 1.2 added 1,400 cells
for 561 new logic cells.

=================================  =================  ==================  ==================
Figure                             r23 (base)         r27 (release 1.2)   r31
=================================  =================  ==================  ==================
Setup, func at slow                +0.068 ns          -0.368 ns           +0.135 ns
Recovery, func at slow             met                -1.254 ns           +0.529 ns
Hold, fast                         +0.097 ns          +0.094 ns           +0.100 ns
Clock slew at typical              122 ps             406 ps              125 ps
Mean insertion at slow             1.917 ns           n/a                 1.949 ns
Power, clock network               89.93, 11.88 mW    90.34, 12.01 mW     90.28, 12.01 mW
Utilization                        56.4%              57.1%               57.0%
Cells added, removed, resized      n/a                1,400, 181, 41      1,261, 159, 12
Cells moved, nets rerouted         n/a                0, 3,485            0, 2,969
Scan flops, chain lengths          5,276              5,408 (broken)      5,404 (743 to 748, 178)
=================================  =================  ==================  ==================


3 Run r32: the stage for the release run
========================================

Run r32 is the ECO stage of commit 1e15581, the one that the release run is
to use, in a clone of its own on a copy of the same base: ``make
window-finish`` at 8 threads from 00:12:36 (patch stage to 00:27:33, two
rounds to 00:52:46, sizing pass to 01:00:36, finish to 01:02:23, with run
r31's sign-off and a CI run beside it), then ``signoff run
signoff/ewc_window.toml -j 8`` with ``signoff/pending`` empty, 01:02:34 to
01:31:32. It adds two changes to run r31's stage. The registers keep their
free sites through the legalization of the clock cells and pin buffers, and
a new register whose wider master does not fit drives its net through a
buffer beside it (one, ``u_pairing_column_last_6___DFF_PN1__drive``, in the
first round)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       22 of 23 items passed, 0 s
           fail setup_slack_ns: 0.049083, recorded as -1.2538 (within 0.141)
   SIGNOFF FAIL ewc_window (not signed off): 29 passed; failed: record

Only the record fails, on release 1.2's recorded figure. Setup is +0.049 ns
at slow, from ``u_pairing.column_axis[1]`` into
``u_distance.stage2_offset_term[31]``, a path of release 1.1 whose nets
were routed again. Recovery is +2.166 ns, hold +0.101 ns at fast, clock
slew 125 ps at typical, mean insertion 1.948 ns at slow, power 90.26 mW
(clock 11.97 mW), utilization 57.0%, with 1,220 cells added, 159 removed,
12 resized, 0 moved and 2,890 nets rerouted. Every own check passes, and
the scan flush traces the chains of run r31 with 0 wrong bits::

   Added cells                                          patch  patch repair       round 1       round 2        sizing   total
   logic                                                  544             0             0             0             0     544
   registers                                              128             0             0             0             0     128
   clock cells                                             70             0             0             0             0      70
   scan input, reset and shift-enable buffers             193             0             0             0             0     193
   ties                                                    60             0             0             0             0      60
   repair buffers                                           0            83             3             1             0      87
   hold cells                                               0            75            37            26             0     138
   all added                                              995           158            40            27             0    1220
   removed                                          159
   resized                                           52
   reverted                                          32
   moved                                              0

The sizing pass of run r32 added no cell. Its 138 hold cells are 36 fewer
than run r31's.

4 Open
======

The release run of release 1.3 has not been made, so the ECO is not signed
off. Run r31's ECO stage is that of commit 3368b0d and run r32's that of
1e15581, and the release run is to use the latter. The overlapped ``make
signoff`` (finding W9) and its record comparison and release bars (W10)
were checked with stub recipes and a planted figure only::

   differs committed ewc,hold_slack_ns,0.097291
   differs written   ewc,hold_slack_ns,0.097301
   ewc figures differing: 1 of 21
   RECORD COMPARISON FAIL

The tracer's planted test (``make test-scan-trace``) follows twelve planted
repeaters and reports a planted open, on the final database of run r31's
base::

   SCANTRACE detour  chain 0:   731 flip-flops, to scan_out[0], inverted
   SCANTRACE break   chain 0:   365 flip-flops, to a net with 0 scan sinks (u_front.u_row_buffers.capture_stored\[0\])
   SCANTRACE PASS in 0.8 s

The old tracer fails the same test. The hold repair of the rounds stacks
``sg13g2_buf_1`` cells on shift paths (174 hold cells), which a delay cell
would do in fewer, and was left as it is. The 162 ps of attempt 3's fix
stage was not traced, since run r28's database was not kept.
