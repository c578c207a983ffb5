..
   ============================================================================
   r33_r34_reset_clear_arcs.rst: reset assertion paths timed
   ============================================================================

###############################################
r33 and r34: timing the clear of the resets
###############################################

Each internal reset asserts on an edge of its own clock, and the registers
behind it then clear through their ``RESET_B`` pins. The change that reaches
the other domain or a port is the clear arc of those pins, which OpenSTA
leaves out of path timing unless ``sta_preset_clear_arcs_enabled`` is set.
The constraints never set it, so sign-off checked only recovery and removal
at each ``RESET_B``. ``scripts/reset_paths.tcl`` (``make reset-paths``) lists
the paths through the reset pins by launch clock, capture clock and kind of
endpoint, with the clear arcs timed or, with ``PATHS_DEFAULT=1``, as the
timer has them by default.

1 Run r33: release 1.1's layout
===============================

Run r33 is commit f52f88b (release 1.1's flow) built from an empty build
folder at 8 threads, 08:05 to 09:40 UTC beside run r34, with sign-off's
extraction from ``signoff run signoff/ewc.toml --only
corners,parasitics,slack,clocks,electrical,constrained,exceptions,sdc,crossings``
(``-j 4``) read with the constraints of commit e7395ee, which set the
variable. Without the clear arcs, only the 636 reset pins on a reset net are
found, as recovery and removal endpoints (func, slow):

::

   setup: 636 endpoints behind a reset pin
     axi_clk to axi_clk register     82 endpoints,   0 negative, worst +9.406 ns ... error_clear_command[1]$_DFF_PN0_/RESET_B
     clk to clk register            554 endpoints,   0 negative, worst +2.553 ns ... u_pairing.stage1_group[3]$_DFF_PN0_/RESET_B

With them, func at slow:

::

   setup: 3772 endpoints behind a reset pin
     axi_clk to axi_clk port          9 endpoints,   0 negative, worst +5.384 ns ... to s_axi_wready
     axi_clk to axi_clk register    259 endpoints,   0 negative, worst +7.802 ns ... g_setting[1].g_lane[0].g_used.u_gate.u_cell/GATE
     axi_clk to clk register        160 endpoints,   0 negative, worst +0.472 ns ... u_counters.g_counter[3].count[3]$_DFF_PN0_/D
     clk to axi_clk register         32 endpoints,   0 negative, worst +0.960 ns ... u_axi_slave.s_axi_rdata[1]$_SDFF_PN0_/D
     clk to clk port                  5 endpoints,   3 negative, worst -1.734 ns ... to pix_ready
     clk to clk register           3307 endpoints, 391 negative, worst -2.511 ns ... u_row_buffers.sum_current[37]$_DFF_P_/D

The three ports that miss are ``pix_ready`` (-1.734 ns), ``rec_valid``
(-1.363 ns) and ``edge_valid`` (-0.140 ns). On ``rec_valid`` the reset
leaves the synchronizer at 2.418 ns, passes the mux of the test bypass and
five buffers (one ``sg13g2_buf_8``, four ``sg13g2_buf_1`` placed by repair)
and reaches ``u_record_fifo.rec_valid`` at 4.933 ns, whose clear and output
buffer end at 6.404 ns against 5.041 ns required. ``pix_ready`` comes from
``u_edge_buffer.full`` through four gates, which leave no room for the 2 ns
of the reset tree. Inside the ``clk`` domain the misses end at datapath
registers (the row buffers' sums and differences, the engines' crossing
numerators), counters, clock-gate enables and SRAM addresses. Func at fast,
and shift at slow and fast, have no negative path; hold is met in every mode
and corner (worst +0.212 ns, shift at fast). Sign-off of the same layout with
those constraints:

::

   FAIL  slack        40 of 42 items passed, 139 s
     fail setup/func/slow_1p08V_125C: -2.5107 ns (at least 0), u_reset_sync.stage2_n$_DFF_P_/Q to
          u_front.u_row_buffers.sum_current[37]$_DFF_P_/D; 391 of 11200 endpoints miss, by 364 ns in all
     fail output_setup/func/slow_1p08V_125C: -1.7339 ns (at least 0), u_reset_sync.stage2_n$_DFF_P_/Q to
          pix_ready; 3 of 132 endpoints miss, by 3.236 ns in all

The other eight checks of that run passed (crossings, parasitics,
electrical, corners, clocks, exceptions, constrained, sdc).

2 Run r34: the flow with the clear arcs timed
=============================================

Run r34 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit
e7395ee in a clean clone with an empty build folder, started at 08:35 UTC.
Every stage set the variable (the SDC files and ``PLATFORM_TCL``). Synthesis
gave the same database as run r33, and the floorplan's repair already sized
one buffer differently. The stages ended at 08:37 (synthesis), 08:38
(floorplan), 08:43 (placement), 08:44, 08:49 (tree), 08:59 (global route) and
09:31 (route). The first ECO round read +0.183 ns of setup on its
extraction, and the second -0.657 ns on 39 endpoints, whose first being
``u_pairing.u_gate_limits.u_cell/GATE``. Its setup repair then crashed on its
first move, a buffer removal:

::

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    ...
    7# rsz::UnbufferMove::doMove(sta::Path const*, float)

The run stopped there (09:51), and no sign-off ran.

3 Outcome
=========

The constraints and the flow went back to release 1.1's (commit e0f4ea3),
so the delivered layout and its sign-off are unchanged, and the clear of the
resets remains untimed by sign-off. The findings for the fix are:

* the crossings into the other domain meet on release 1.1's layout
  (+0.472 ns and +0.960 ns at slow);
* the ports need their reset registers on a short branch of their own, and
  ``pix_ready`` also needs less logic behind ``u_edge_buffer.full``, or those
  registers cleared synchronously with the valids gated at the port;
* the paths inside one domain cannot be met by layout alone, since the
  synchronizer's clock-to-output, the bypass mux and the tree come on top of
  paths that already fill the period, so they need an exception with its
  proof, or the variable must be limited to the crossing and port paths;
* the ECO rounds must repair setup by sizing alone on a routed database.

4 Run r35: setup repair without buffer removal
==============================================

Run r35 is run r34's build resumed at the ECO stage (12:51 UTC), with the
rounds' setup repair given ``-skip_buffer_removal`` (a local commit on top of
e7395ee, not kept). The rounds read the same slacks as in run r34 (+0.183 ns,
then -0.657 ns on 39 endpoints), and the second round's repair crashed again
on its first move, now a buffer insertion:

::

   repair_timing ... -setup -skip_buffer_removal -verbose
   [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    5# rsz::Rebuffer::rebufferPin(sta::Pin const*)
    6# rsz::BufferMove::doMove(sta::Path const*, float)

So the ECO rounds can only size on the routed database here, as the
window's frozen rounds do in their last pass (``-sequence sizeup,swap
-skip_buffering -skip_gate_cloning``), and the reset branches must be built
before routing.
