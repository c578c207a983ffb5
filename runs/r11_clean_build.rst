..
   ============================================================================
   r11_clean_build.rst: make signoff of commit bebf7e1 from a clean clone
   ============================================================================

##########################################################
r11: make signoff of commit bebf7e1 from a clean clone
##########################################################

Commit bebf7e1 was cloned into an empty folder with an empty ``build/``, and
``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record --release"`` was started
there at 09:07:53 UTC. Besides the flow of run r10, the commit holds the
registered pop of the settings queue (8560d06) and its assertions (bb13b84),
the supplies of the reset delay cells joined before they are kept from
repair (ae8bb4f), the SRAM input buffers kept from repair (e2f3dc7), the ECO
stage without a placement estimate ahead of the extraction (33eb909), and the
SRAM clock taps 0.45 ns ahead of their capture registers (bebf7e1). Its
pending list was empty.

The flow ran in one piece through both ECO rounds and the finish stage. The
sign-off command then refused the two options together, so no sign-off ran:

::

   signoff run signoff/ewc.toml --out build/signoff/ewc -j 8 --record --release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that need no sign-off output passed (floorplan, supplies,
four-state reset, scan shift through 8 chains of 5,276 flip-flops). The
clock and latency checks failed because sign-off's extraction and report did
not exist. The target was stopped before the views. The record and the
release must be made in separate sign-off runs.

1 Stage times
=============

The stages took the times in the following table (8 threads).

==============================  ==================================
Stage                           Elapsed (end, UTC)
==============================  ==================================
Synthesis                       2 min 33 s (09:10:27)
Floorplan                       27 s (09:10:54)
Global placement                4 min 23 s (09:15:18)
Resizing, detailed placement    1 min 18 s (09:16:36)
Clock tree and repair           7 min 13 s (09:23:51)
Global route and repair         20 min 12 s (09:44:04)
Detailed route, antennas, fill  56 min 17 s (10:40:23)
ECO round 1                     22 min 53 s (11:03:16)
ECO round 2                     22 min 17 s (11:25:33)
Finish                          3 min 15 s (11:28:48)
==============================  ==================================

2 Clock tree
============

Every SRAM clock was tapped further up the tree than in run r10. The tap
lines of the tree stage read as follows (slow, placement estimates):

::

   [INFO FLW-0944] u_pairing.u_oe0.u_macro: clock was at 3.389 ns, capture mean 3.143 ns; tapped from delaynet_23_clk at 2.485 ns
   [INFO FLW-0944] u_pairing.u_oe1.u_macro: clock was at 3.211 ns, capture mean 3.144 ns; tapped from clknet_leaf_24_clk at 2.496 ns
   [INFO FLW-0945] 350 buffers ahead of SRAM input pins
   [INFO FLW-0931] 18 balance buffers: mean arrival of axi_clk 3.220 ns at slow and 1.366 ns at fast

The line counts 350 SRAM input buffers, but only 16 were made: the lookup
of the SRAM pins escaped their brackets, found none of the bus pins
(STA-0363), and ``insert_buffer`` then did nothing, with a warning only
(RSZ-3015, 334 times in the tree stage's log). This was found in run r13 and
is fixed in ba9411b. The lookup has been the same since the buffers were
introduced, so run r10's count of 337, of which 16 were found after the
tree, has the same cause: the other 321 were never made, and were not
removed by the setup repair as the record of run r10 and the comment in
``flow/cts_repair.tcl`` say. The SRAM clock arrivals after routing are given in the record
of run r12, which shares this run's layout up to routing.

At the tree, setup with placement estimates missed on one endpoint, the
``axi_rst_n`` path through the kept delay cell (-0.292 ns), and hold was met
with +0.100 ns. The queue endpoints of review finding R18 met with margin:
the enable of ``u_pending_gate`` +0.20 ns, ``pending_pop`` +0.77 ns and
``pending_count`` +0.81 ns. Global route had no overflow, and after its
repair the same reset path was the only miss (-0.258 ns). The routed layout,
extracted by the ECO stage, read -0.096 ns of setup and -0.051 ns of hold.

3 ECO rounds
============

The first round found ``axi_clk`` 0.675 ns late at slow against the
extraction and removed 5 of its 18 balance buffers. Its repair resized 37
cells, added 28 buffers for 62 slew misses and inserted 159 hold buffers.
The second round's extraction then read -0.487 ns of setup:

::

   Startpoint: pix_sof (input port clocked by clk)
   Endpoint: u_control.u_pending_gate.u_cell
        4    0.206    0.278    0.222    6.268 v pix_sof (in)
        1    0.129    0.679    1.280    7.548 v hold21124/X (sg13g2_dlygate4sd3_1)
        2    0.007    0.070    0.346    7.894 v input6605/X (sg13g2_buf_1)
                                       -0.549   slack (VIOLATED)

The input buffer of ``pix_sof`` stands 1,086 um from its pin, next to its
loads. Hold repair wanted 0.04 ns more on that net at fast (``error_status[0]``
at +0.059 ns against a margin of 0.1 ns) and placed a ``dlygate4sd3_1`` on
the driver's net, midway along the wire. The two new nets carry no extracted
parasitics in that session, so the repair did not see the 0.13 pF that the
delay cell drives, and the cell took 1.28 ns at slow. Before the round, the
same clock gate enable had +1.04 ns. The second round's setup repair could
neither remove the delay cell nor mend the path, and left -0.517 ns on the
two clock gates behind it (``u_pending_gate``, ``g_counter[3].u_gate``).

Worst setup at slow and hold at fast through the flow are given in the
following table, with the parasitics that each stage reads.

=====================================  ==================  ============  ============
Stage                                  Parasitics          Setup         Hold
=====================================  ==================  ============  ============
Tree, after repair                     placement           -0.292 ns     +0.100 ns
Global route, after repair             global route        -0.258 ns     met
Routed                                 extraction (ECO)    -0.096 ns     -0.051 ns
ECO round 1                            extraction (ECO)    -0.487 ns     +0.031 ns
=====================================  ==================  ============  ============

Commit adbcfb7 keeps delay cells out of the ECO stage's hold repair, so that
it uses buffers, which drive such a wire in a fraction of the time. Run r12
repeats the ECO stage and sign-off with it on this run's routed layout.

4 Not run
=========

Sign-off (see above), the clock and latency checks, and the views were not
run on this layout. Its last figures are those of the ECO stage's own
extraction in section 3.
