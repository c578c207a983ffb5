..
   ============================================================================
   r16_r17_signoff.rst: clean build of df65f18, final stage, sign-off
   ============================================================================

##############################################################
r16 and r17: clean build of df65f18, ECO stages and sign-off
##############################################################

Commit df65f18 makes every SRAM input buffer that the tree stage counts, and
no longer keeps them from repair. It was cloned into an empty folder with an
empty ``build/``, and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was
started there at 15:35:51 UTC. The target ran in one piece through the
first ECO round and stopped in the second, on a crash of the resizer. The
rest was run in the same build folder with the fixes of the commits named
below, and the build is therefore not one piece of one commit.

1 Stage times
=============

The stages took the times in the following table (8 threads, with other
runs beside them from the ECO stage on).

==============================  ================  ==========================
Stage                           Elapsed           End (UTC), commit
==============================  ================  ==========================
Synthesis                       1 min 29 s        15:37:20, df65f18
Floorplan                       15 s              15:37:35
Global placement                2 min 17 s        15:39:52
Resizing, detailed placement    45 s              15:40:37
Clock tree and repair           4 min 31 s        15:45:08
Global route and repair         16 min 13 s       16:01:21
Detailed route, antennas, fill  50 min 43 s       16:52:04
ECO round 1, with extraction    22 min 1 s        17:14:05
ECO round 2 (crashed)           about 20 min      17:35
ECO round 2, with extraction    14 min 58 s       17:51:24, 5732d2d
Final stage (crashed)           about 8 min       17:59
Final stage, r16                8 min 14 s        18:08:28, c39e496
Final stage, r17                about 11 min      18:11, b141fe4 (6 threads)
Finish                          2 min 53 s        18:11:21 (r16)
==============================  ================  ==========================

2 From the tree to the first ECO round
======================================

All 350 SRAM input buffers were made at the tree (``[INFO FLW-0945] 350
buffers ahead of SRAM input pins``, no RSZ-3015 line). The tree read setup
-0.292 ns and hold +0.099 ns with placement estimates, the same figures as
runs r11 and r13, and global route had no overflow. Detailed routing began
with 19,371 violations, against 54 in run r13, from the rows of buffers at
the SRAM pin edges, and ended with 0 after four optimization passes. Its
antenna repair took four rounds on one net (50 min 43 s in all, against
37 min 34 s in run r13).

The first ECO round read -0.112 ns of setup and -0.018 ns of hold on the
routed layout's extraction, removed 5 of the 18 ``axi_clk`` balance buffers
(``axi_clk`` was 0.660 ns late at slow), inserted 247 hold buffers and routed
623 nets again. Its antenna repair needed two rounds.

3 Two crashes in the resizer
============================

The second round read +0.058 ns of setup and +0.091 ns of hold. Its setup
repair, working for margin only, crashed in its first move:

::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin

Commit 5732d2d repairs setup in the ECO rounds only while it misses. The
second round was run again by hand with that commit (8 hold buffers, 48 nets
routed again), and the stage stamped as done. The final stage, started by
``make signoff``, found no SRAM input pin over 0.40 ns, gave the ``rst_n``
delay cell its longer master, and crashed in the first resize of its setup
repair (-0.006 ns at ``u_edge_buffer.u_head_gate``):

::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The global router's callbacks on the netlist were live in a session whose
router had no state. Two ways out were run side by side on copies of the
same repaired database:

- Run r16, commit c39e496: the final stage without setup repair. ``make
  signoff`` went on from there (2 nets routed again).
- Run r17, commit b141fe4: the final stage inside ``global_route
  -start_incremental`` and ``-end_incremental``, as for an ECO on a routed
  block, with setup sizing. The resize went through and read +0.058 ns
  before routing, and 4 nets were routed again to 0 violations. ``make
  signoff`` of b141fe4 went on from there.

4 Sign-off
==========

Run r16's sign-off was stopped after its timing checks, once run r17's had
passed them. It had read:

::

   FAIL  slack        41 of 42 items passed, 139 s
           fail setup/func/slow_1p08V_125C: -0.070536 ns (at least 0), edge_ready to u_edge_buffer.u_head_gate.u_cell/GATE; 1 of 11069 endpoints miss, by 0.07054 ns in all

The path runs from ``edge_ready`` through a ``buf_1`` that the first ECO
round's hold repair put on the port's net (``hold21595``, 74 fF, 0.45 ns at
slow) into the head clock gate of the edge buffer. The final stage's own
extraction had read -0.006 ns there, so on this input-port path the flow was
65 ps optimistic.

Run r17's sign-off (18:12 to 18:51 UTC, 8 threads) passed:

::

   PASS  slack        42 of 42 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 141 s
   PASS  lvs          11 of 11 items passed, 665 s
   PASS  drc          3 of 3 items passed, 2188 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ewc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's folder;
it passes in the project's checkout (``signoff run signoff/ewc.toml --only
lock``). The main figures are given in the following table, against the
sign-offs of runs r12 and r13.

==========================================  ==============  ==============  ==============
Figure (sign-off)                           r12             r13             r17
==========================================  ==============  ==============  ==============
Setup, func, slow                           -0.0018 ns      -0.0056 ns      +0.058 ns
Hold, func, fast                            not read        +0.073 ns       +0.093 ns
Hold, shift, fast                           -0.0223 ns      +0.0078 ns      +0.0097 ns
SRAM input slew, worst at slow              0.928 ns        under 0.595 ns  0.367 ns
Clock slew at typical                       not read        not read        61 ps
IR drop, VDD                                not read        0.204%          0.206%
DRC markers                                 not reached     0               0
LVS                                         not reached     1 short         pass
Power at typical                            not read        123.7 mW        123.8 mW
==========================================  ==============  ==============  ==============

The worst setup path is the one of runs r12 and r13, from
``u_pairing.stage1_edge[0]`` into the offset term of the distance lanes
(+0.058 ns), and the worst hold is ``axi_rst_n`` into its synchronizer in
shift mode at fast (+0.0097 ns). The own checks were run by the target after
the sign-off; see section 5.

5 Own checks and views
======================

``make checks`` passed every check (floorplan, supplies, reset, scan,
clocks, latency). Their main figures are given in the following table.

======================  ===========================================================
Check                   Figure (run r17)
======================  ===========================================================
Floorplan               outline set by coordinates; utilization 53.1% synthesized,
                        54.2% placed after scan, ties and port buffers
Scan                    8 chains: 7 of 731 or 732 flip-flops on ``clk``, 158 on
                        ``axi_clk``; 5,276 scan flip-flops, all on chains
Clocks, slow            ``axi_clk`` mean 2.707 ns, 14.2 ps before ``clk`` (2.721 ns);
                        every SRAM clock 184 to 543 ps ahead of its capture
                        registers' mean
Clocks, fast            ``axi_clk`` 64.1 ps before ``clk``; every SRAM clock ahead,
                        the closest by 4 ps
Latency                 531 cycles, at most 534
======================  ===========================================================

``make views`` then wrote the hand-off views, whose comparison with the
layout is in the integration notes.
