..
   ============================================================================
   r36_reset_clear_on_clock.rst: layout with the crossing clears on the clock
   ============================================================================

########################################################################
r36: registers that reach another domain or a port, cleared on the clock
########################################################################

Run r33 showed that the clear which follows a reset's assertion reached the
other domain and the ports through the reset pins, a change that sign-off does
not time (``r33_r34_reset_clear_arcs.rst``). Timing those clear arcs in the
flow left paths inside ``clk`` that no layout can meet and crashed the ECO
rounds (runs r34, r35). Run r36 removes the cause instead. Commit 7454d26
clears on the clock, at the first edge after the internal reset asserts,
every register whose value reaches the other domain or a port, and gives
``pix_ready``, ``edge_valid``, ``rec_valid``, ``s_axi_bvalid`` and
``s_axi_rvalid`` the internal reset through a gate, so that they still fall at
the edge at which it asserts (specification, section 6). The same commit
builds the column window from synthesis, where it was an ECO on release 1.1's
layout, and ends every scan chain on a flop without a reset, since run r33
also found the clear of a chain's last flop at ``scan_out``.

1 Cause and check
=================

On release 1.1's synthesized netlist, 636 registers had a reset pin on a reset
net. Their fan-out to a port or to a register of the other clock held the
72 setting bits and four command bits (``axi_clk`` into ``clk``), 192 counter
bits, the two status bits and the flush state (``clk`` into ``axi_clk``),
the slave's response state (``axi_clk`` ports) and, behind ``pix_ready``,
``edge_valid`` and ``rec_valid``, the output buffer's occupancy, the record
FIFO's level and output state, ``in_service``, ``flush_running`` and the
issue stage's batch state. On commit 7454d26's netlist 387 registers keep a
reset pin on a reset net, and none of them reaches a port or the other clock.

``scripts/reset_paths.tcl`` now fails on any path through a reset pin, with
the clear arcs on, that ends at a port or at a register of the other clock.
On run r33's database and extraction (release 1.1's layout, func, slow) it
fails as it should:

::

   FAIL 8 classes through a reset pin reach a port or the other clock:
     max axi_clk to axi_clk port
     max axi_clk to clk register
     max clk to axi_clk register
     max clk to clk port
     min axi_clk to axi_clk port
     min axi_clk to clk register
     min clk to axi_clk register
     min clk to clk port

On run r36's final layout with sign-off's extraction (``make reset-paths``,
part of ``make checks``), every mode and corner passes:

::

   constraints/ewc_func.sdc at slow, clear arcs timed: 1
   reset pins on a reset net: 387
   setup: 3009 endpoints behind a reset pin
     clk to clk register           3009 endpoints, 698 negative, worst -4.206 ns ... lane_sum_right[39]$_DFF_P_/D
   hold: 3009 endpoints behind a reset pin
     clk to clk register           3009 endpoints,   0 negative, worst +1.486 ns ... stage6_measurements[1]$_DFF_PN0_/RESET_B
   PASS every path through a reset pin stays inside its own clock

Func at fast and shift at slow and fast pass the same way, with no negative
path. The paths that remain run inside ``clk`` and end at datapath registers,
registers held in the same reset, clock-gate enables and SRAM inputs. Sign-off
leaves them untimed, as the timer does by default, and whether a late change
there can matter is not checked (review finding R10). ``make
test-reset-paths``, in CI, runs the check on the placed database (pass) and
with the reset pin of ``u_edge_buffer.head_valid`` moved from its tie cell to
the ``clk`` reset net (fails on ``clk to clk port``).

2 Run
=====

``make finish NUM_CORES=8`` ran on commit 7454d26 from an empty build folder
from 13:38 to 15:31 UTC (synthesis, floorplan and placement were begun once
and restarted after the chain-end change), beside CI runs until 14:00. The
first ECO round read +0.256 ns of setup on its extraction; the second read
-1.807 ns on the ``scan_en`` input of a clock gate, which the flow times with
``scan_en`` free, and repaired it with 12 buffers; the final stage ended at
+0.118 ns. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` then ran on the
built stages from 15:32:

::

   PASS  drc          3 of 3 items passed, 3000 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ewc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make checks`` passed every own check (floorplan, supplies, four-state reset,
scan shift, clocks, latency and reset paths), and the release bars
(``signoff run --release``) ended ``SIGNOFF PASS ewc: 30 passed``, with the
record check finding 23 of 23 items equal to the record the run wrote. The
steps of ``make signoff`` (its stages had already been built by the ``make
finish`` above, so they took no time):

::

   Step                   Start     End       Time     Status
   base-stages            15:32:10  15:32:10  0:00:00  0
   base-verdict           15:32:10  16:22:22  0:50:12  0
   base-record            16:22:22  16:22:24  0:00:02  2
   base-release           16:22:24  16:41:19  0:18:55  0
   base-checks            16:22:22  16:31:13  0:08:51  0
   base-views             15:32:10  15:42:47  0:10:37  2

Two steps of that run failed.
``make compare-record`` found 7 of 21 figures different from the committed
record, which held run r23's, as expected of a new layout; the record written
by the run is committed with this file. ``make views`` stopped: its margin
step left ``rst_n`` 3 ps more pessimistic than the flat block in shift mode,
short of its 5 ps guard, because the worst path from ``rst_n`` now runs
through the new gate to ``edge_valid`` and a check margin does not move it.
Commit 862689b puts that margin on the input-to-output arc instead, and
``make views`` on the same database then converged in 4 rounds.

3 Before and after
==================

The figures of run r36 are given against run r23 (release 1.1) in the
following table, all from sign-off.

=======================================  =====================  =====================
Figure                                   r23                    r36
=======================================  =====================  =====================
Setup, func at slow                      +0.068 ns              +0.155 ns
Hold, fast                               +0.097 ns              +0.082 ns
Worst output path, func at slow          n/a                    +0.638 ns (reset to ``edge_valid``)
Recovery, func at slow                   n/a                    +0.566 ns
Port register skew, ``clk`` at slow      0.311 ns               0.277 ns
Mean insertion, slow                     1.917 ns               1.847 ns
Clock slew at register pins, typical     122 ps                 125 ps
Power, clock network                     89.9 mW, 11.9 mW       89.6 mW, 11.8 mW
Synthesized cells, registers             45,459                 45,728, 5,400
Standard-cell area, utilization          772,642 um2, 56.4%     783,545 um2, 56.8%
Wire length                              2,388,745 um           2,434,518 um
IR drop, VDD                             0.076%                 0.085%
DRC, LVS                                 clean                  clean
Clear arcs to a port or the other clock  found (run r33)        none
=======================================  =====================  =====================
