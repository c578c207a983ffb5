..
   ============================================================================
   r29_release_1_2.rst: release 1.2 run, base and window ECO in one piece
   ============================================================================

#############################################
r29: release 1.2 from an empty build folder
#############################################

Run r29 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit
afed64b in a clean clone with an empty ``build/``, from 11:24:35 to 16:39:14
(5 h 14 min 39 s, exit status 2, since the ECO is not signed off). Nothing
else ran on the machine during it. The flow is that of commit 02444fe (run
r27) with the views step of the ECO corrected.

Stage times
===========

=====================================  ==========  ============
Step                                   Ended       Time
=====================================  ==========  ============
Base synthesis                         11:26:17    1 min 42 s
Floorplan, placement                   11:29:25    3 min 26 s
Tree                                   11:33:58    4 min 33 s
Global route                           11:40:09    6 min 11 s
Detailed route with antennas           12:25:31    45 min 22 s
ECO rounds, final stage                12:55:08    29 min 37 s
Finish                                 12:58:08    3 min
Sign-off, checks and views of the base 13:48:46    50 min 38 s
Window source and synthesis            13:50       about 2 min
Patch stage                            14:16       about 26 min
Two frozen rounds                      15:31       about 75 min
Finish of the ECO                      15:35       about 4 min
ECO sign-off, own checks and views     16:39:14    about 64 min
=====================================  ==========  ============

The first column of stage ends is read from the stamps of ``build/ewc`` and
``build/window``.

Results
=======

::

   SIGNOFF PASS ewc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ewc_window (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

The base's own checks all pass (floorplan, supplies, reset, scan, clocks,
latency). The ECO's sign-off gives the figures of run r27 to the last digit:
recovery -1.2538 ns on 65 reset endpoints, setup -0.36826 ns on 3
endpoints, clock slew 406.39 ps at typical on 116 pins, and
``s_axi_awaddr[3]`` to ``[5]`` without port buffers. The ``runs/signoff.csv``
that the run wrote equals the committed file, so the flow repeats exactly
at 8 threads. The ECO's own checks pass except the scan flush::

   FAIL chain 0 ends at a net with 0 scan sinks (u_engines.g_engine\[0\].u_engine.tap_lower_rise_q\[10\])
   FAIL not every flip-flop is on a chain
   FAIL chain 0: 680 flip-flops traced, 747 reported, in another order

The tracer follows a scan path through at most eight buffers, inverters or
delay cells. The named object is the net, not the register. The frozen
rounds repair hold with buffers only (delay cells are kept out of that
repair), so a chain of more than eight buffers on one shift path is one
candidate cause; the net was not inspected.

The ECO's views were built this time (``make window-views``), and
``make compare-lef`` passes::

   242 pins compared, size 2089.79 BY 1313.62
   obstruction lines: 184 and 184, 0 gone and 0 new
   LEF COMPARISON PASS

Next attempt
============

A fourth attempt was written but not run, since the run took the session's
time: it legalizes the new logic and registers first, then splits each
gate's new registers by their legal places into leaves of at most eight
within 120 um, hangs gate copies only on trunk nets below the fanout limit,
gives each leaf's registers their own reset and shift-enable buffer fed
from a tree net below that limit, moves new port loads behind the port
buffers, and holds ``scan_en`` low during every setup repair.
