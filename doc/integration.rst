..
   ============================================================================
   integration.rst: notes for the chip integrator
   ============================================================================

####################################
CarabidBeetle-EWC integration notes
####################################

1 Hand-off views
================

The channel is delivered as one hard macro, ``ewc``, in IHP SG13G2. It is
hardened flat with eight SRAM macros of the kit inside. ``make views`` writes
the views in the following table under ``build/ewc/views/`` from the final
database (``flow/views.mk``, ``flow/views.tcl``). Every figure in this
document comes from run r17 (commit b141fe4, RTL of commit bb13b84), which
is signed off, unless it names run r08.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File
     - Contents
   * - Layout
     - ``ewc.gds``
     - the final, filled layout as signed off, the SRAMs as kit cells
   * - Abstract
     - ``ewc.lef``
     - outline, pins, obstructions on Metal1 to Metal5 and TopMetal1
   * - Timing
     - ``ewc_slow.lib``, ``ewc_typ.lib``, ``ewc_fast.lib``
     - one Liberty view a corner, each written in an OpenROAD session that
       holds only that corner
   * - Netlist
     - ``ewc.v``
     - final netlist with the SRAMs, scan chains, clock trees and antenna
       diodes as instances, without fill cells
   * - Parasitics
     - ``ewc_slow.spef``, ``ewc_typ.spef``, ``ewc_fast.spef``
     - one extraction of the final layout with the kit's rules, capacitance
       scaled by 1.12 at slow, 1.0 at typical and 0.88 at fast
   * - Constraints
     - ``ewc_func_<corner>.sdc``, ``ewc_shift_<corner>.sdc``
     - standalone constraints of each mode at each corner (section 6)

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The netlist keeps the 171 antenna diodes, because the
parasitics name their pins. The parasitics are those of sign-off: the same
extraction rules, the kit's cut resistances and the same capacitance scaling,
written as scaled values so that any SPEF reader takes them.

The tables of sections 2, 4, 5 and 6 are printed by two scripts, from the
repository, after ``make views``::

   openroad -no_splash -exit scripts/view_lef_pins.tcl     (VIEW_LEF=build/ewc/views/ewc.lef)
   tclsh scripts/view_check_timing.tcl build/ewc/views build/ewc/results/6_final.odb build/ewc/view_check

The second reads the views, the final database and the project SDC in 17
timing sessions, four at a time. It fails on a missing figure, on a warning
while constraints are read, and where a standalone SDC gives other worst
slacks than the project SDC.

2 Outline and pins
==================

The outline is 2,089.79 x 1,313.62 um (die) around a core of 2,069.28 x
1,288.98 um. The channel is one stage of a west-to-east pipeline: the pixel
stream enters on the west edge, the edge map and records leave on the east
edge, and AXI4-Lite, clocks, resets and test pins are on the south edge.

The pins of the abstract, read back from ``ewc.lef`` by
``scripts/view_lef_pins.tcl``, are given in the following table. Positions are
the range of pin centers along the side, from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Shapes
     - From (um)
     - To (um)
     - Pins
   * - east
     - Metal3
     - 84
     - 932.82
     - 1002.54
     - edge_data[*] (48), edge_ready, edge_valid, rec_data[*] (32), rec_ready, rec_valid
   * - over the block
     - TopMetal1
     - 58
     - -
     - -
     - VSS, VDD
   * - south
     - Metal2
     - 120
     - 1536.48
     - 1650.72
     - axi_clk, axi_rst_n, clk, rst_n, s_axi_araddr[*] (8), s_axi_arready, s_axi_arvalid, s_axi_awaddr[*] (8), s_axi_awready, s_axi_awvalid, s_axi_bready, s_axi_bresp[*] (2), s_axi_bvalid, s_axi_rdata[*] (32), s_axi_rready, s_axi_rresp[*] (2), s_axi_rvalid, s_axi_wdata[*] (32), s_axi_wready, s_axi_wstrb[*] (4), s_axi_wvalid, scan_en, scan_in[*] (8), scan_out[*] (8), test_mode
   * - west
     - Metal3
     - 36
     - 596.82
     - 626.22
     - pix_data[*] (32), pix_eol, pix_ready, pix_sof, pix_valid

Every signal pin is 0.2 um wide and reaches 0.72 um into the outline. The
abstract obstructs the whole outline on Metal1 to Metal5, and TopMetal1
everywhere except the supply straps. TopMetal2 carries no pin and no
obstruction, so the chip may route and strap over the whole block on
TopMetal2 and on nothing below it.

3 Supplies
==========

``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps, which run north
to south over the core, 4 um wide. The straps of one net are 75.6 um apart,
and the two nets alternate, 37.8 um apart. ``VDD`` has 27 straps and ``VSS``
28, and ``VSS`` has three shorter pin shapes over the SRAMs at the north and
south edges. The chip must connect every strap from TopMetal2 along its
length.

The block's own static drop, from its TopMetal1 pins with ideal supplies, is
given in the following table together with the share of the 3% limit that is
left to the chip's grid, since the two drops add.

========  ====================  ==========  =============================
Rail      Block drop (r17)      Limit       Left to the chip's grid
========  ====================  ==========  =============================
``VDD``   0.206% (2.47 mV)      3%          2.794% (33.5 mV at 1.2 V)
``VSS``   0.176% (2.11 mV)      3%          2.824% (33.9 mV at 1.2 V)
========  ====================  ==========  =============================

4 Clocks and resets
===================

``clk`` runs at 142 MHz (7.04 ns). ``axi_clk`` runs at 71 MHz (14.08 ns) and
must be divided by the chip from the source of ``clk``, so that its rising
edges are aligned with those of ``clk``. The block times every path between
the two clocks as a synchronous path. Its ``axi_clk`` tree was balanced to its
``clk`` tree with an ``sg13g2_buf_4`` driving each clock pin, as the
constraints assume.

The insertion delays and the skew that the chip must hold between the two
clock pins are given in the following table, made by
``scripts/view_check_timing.tcl``. The means are over the registers of each
clock, SRAMs aside, from the block's pin with no driver, which is how the
Liberty views see the pins. With the ``sg13g2_buf_4`` drivers, sign-off
measured means of 2.721 ns (``clk``) and 2.707 ns (``axi_clk``) at slow,
1.742 ns and 1.690 ns at typical, and 1.203 ns and 1.139 ns at fast. The
driver adds more to ``clk``, whose pin carries 0.18 pF, than to ``axi_clk``.
The skew limits come from the worst setup and hold slacks of the paths
between the two clocks, with the drivers of the constraints.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk, mean (ns)
     - axi_clk, mean (ns)
     - axi_clk after clk (ps)
     - clk into axi_clk, setup / hold (ns)
     - axi_clk into clk, setup / hold (ns)
     - axi_clk may be late by (ps)
     - axi_clk may be early by (ps)
   * - slow
     - 2.462
     - 2.668
     - 206
     - 3.31 / 0.741
     - 2.797 / 0.487
     - 741
     - 487
   * - typ
     - 1.608
     - 1.668
     - 60
     - 4.561 / 0.497
     - 4.526 / 0.263
     - 497
     - 263
   * - fast
     - 1.132
     - 1.127
     - -5
     - 5.276 / 0.353
     - 5.405 / 0.106
     - 353
     - 106

``axi_clk`` must therefore reach its pin at most 106 ps before and at most
353 ps after ``clk`` reaches its own, at the fast corner, and within the
wider limits of the other corners.

``rst_n`` and ``axi_rst_n`` are asynchronous and may change at any time. Each
is taken by a two-stage synchronizer in its own domain, so the block enters
and leaves reset two cycles after the pin changes. Each must be held low for
at least three cycles of its clock, with that clock running. The wire from
each reset pin to the first stage of its synchronizer is bounded to 7.04 ns,
ignoring clock latency, and has no hold check. In shift mode the resets go
straight from the pins to the registers.

5 Port timing
=============

The port budgets of the CarabidBeetle-EWC interface datasheet (section 1) are
given again in the following table. They count from the mean clock arrival at
the block's port registers. The input and output delays in the constraints are the chip's
side of each budget, and every minimum delay is 0 ns.

====================================  ================  ============  ======
Ports                                 Delay             Clock         Load
====================================  ================  ============  ======
``pix_*``                             3.2 ns            ``clk``       10 fF
``edge_*``                            3.5 ns            ``clk``       30 fF
``rec_*``                             3.8 ns            ``clk``       30 fF
``s_axi_*``                           5.6 ns            ``axi_clk``   20 fF
``rst_n``                             1.408 ns (20%)    ``clk``
``axi_rst_n``                         2.816 ns (20%)    ``axi_clk``
``scan_in[6:0]``, ``scan_out[6:0]``   1.408 ns (20%)    ``clk``       20 fF
``scan_in[7]``, ``scan_out[7]``       2.816 ns (20%)    ``axi_clk``   20 fF
====================================  ================  ============  ======

Every input is driven by an ``sg13g2_buf_4``. In shift mode every port has
8 ns, 20% of the 40 ns shift period.

The worst port slack of each interface, through the Liberty view in a
wrapper netlist and flat on the final database with sign-off's constraints and
parasitics, is given in the following table, made by
``scripts/view_check_timing.tcl``. The wrapper has the block's ports, the same
clocks and port budgets, with each reference pin replaced by its clock
arrival in the flat block under the view's own constraints, which have no
clock drivers. Differences above 10 ps are marked with an asterisk.

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface
     - Direction
     - Setup, flat (ns)
     - Setup, view (ns)
     - Difference (ps)
     - Hold, flat (ns)
     - Hold, view (ns)
     - Difference (ps)
   * - slow
     - Pixels
     - input
     - 0.150
     - 0.152
     - 2
     - 0.601
     - 0.785
     - 184 (*)
   * - slow
     - Pixels
     - output
     - 0.869
     - 1.103
     - 234 (*)
     - 0.873
     - 2.343
     - 1470 (*)
   * - slow
     - Edge map
     - input
     - 0.182
     - 0.352
     - 170 (*)
     - 0.645
     - 0.917
     - 272 (*)
   * - slow
     - Edge map
     - output
     - 1.954
     - 2.079
     - 125 (*)
     - 0.466
     - 0.672
     - 206 (*)
   * - slow
     - Records
     - input
     - 0.618
     - 0.616
     - -2
     - 0.431
     - 0.862
     - 431 (*)
   * - slow
     - Records
     - output
     - 1.610
     - 1.660
     - 50 (*)
     - 0.834
     - 1.122
     - 288 (*)
   * - slow
     - AXI4-Lite
     - input
     - 3.578
     - 3.896
     - 318 (*)
     - 0.554
     - 0.753
     - 199 (*)
   * - slow
     - AXI4-Lite
     - output
     - 6.439
     - 6.568
     - 129 (*)
     - 0.457
     - 0.697
     - 240 (*)
   * - slow
     - rst_n
     - input
     - 1.607
     - 4.405
     - 2798 (*)
     - -
     - -
     - -
   * - slow
     - axi_rst_n
     - input
     - 0.609
     - 10.279
     - 9670 (*)
     - -
     - -
     - -
   * - fast
     - Pixels
     - input
     - 2.301
     - 2.315
     - 14 (*)
     - 0.224
     - 0.303
     - 79 (*)
   * - fast
     - Pixels
     - output
     - 2.593
     - 2.682
     - 89 (*)
     - 0.313
     - 0.902
     - 589 (*)
   * - fast
     - Edge map
     - input
     - 2.154
     - 2.224
     - 70 (*)
     - 0.206
     - 0.306
     - 100 (*)
   * - fast
     - Edge map
     - output
     - 2.827
     - 2.876
     - 49 (*)
     - 0.167
     - 0.259
     - 92 (*)
   * - fast
     - Records
     - input
     - 2.063
     - 2.087
     - 24 (*)
     - 0.147
     - 0.301
     - 154 (*)
   * - fast
     - Records
     - output
     - 2.424
     - 2.453
     - 29 (*)
     - 0.337
     - 0.434
     - 97 (*)
   * - fast
     - AXI4-Lite
     - input
     - 6.441
     - 6.569
     - 128 (*)
     - 0.151
     - 0.232
     - 81 (*)
   * - fast
     - AXI4-Lite
     - output
     - 7.570
     - 7.622
     - 52 (*)
     - 0.162
     - 0.262
     - 100 (*)
   * - fast
     - rst_n
     - input
     - 3.900
     - 5.000
     - 1100 (*)
     - -
     - -
     - -
   * - fast
     - axi_rst_n
     - input
     - 2.725
     - 10.762
     - 8037 (*)
     - -
     - -
     - -

The Liberty views agree with the flat block within 2 ps for setup at the
pixel and record inputs at slow. Every other figure of the views is
optimistic against the flat block, by 14 ps to 318 ps for setup and by 79 ps
to 431 ps for hold, leaving the hold of ``pix_ready`` and the resets aside. The views are therefore fit for
planning, and the block's ports must be timed for sign-off on the netlist
with the parasitics and the standalone constraints. The differences have
three causes.

* ``write_timing_model`` leaves most of the 5% on-chip variation out of the
  view's arcs, although the session that writes them holds it. The flat
  block applies it to the whole clock insertion (2.46 ns on average for
  ``clk`` at slow), at the launching or capturing register and at the
  reference register alike. In a separate run at slow on run r08's layout,
  with the derates
  removed from the constraints of both the view and the flat block, the two
  agreed within 5 ps at every output for setup and hold (the hold of
  ``pix_ready`` aside), for setup at the pixel inputs and for hold at the
  pixel and AXI4-Lite inputs. The other inputs still differed there, with
  the view pessimistic for setup and optimistic for hold: ``edge_ready`` by
  21 ps and 24 ps, ``rec_ready`` by 107 ps and 94 ps, and the AXI4-Lite
  inputs by 40 ps for setup. These were not traced further.
* Each clock-to-output arc holds the longest path only, which the view also
  gives for hold. Hold at the receiver of ``pix_ready``, which several
  registers drive through logic, comes out 1.47 ns optimistic at slow and
  0.59 ns at fast.
* The resets are bounded inside the block by their 7.04 ns maximum delay to
  the first synchronizer stage, which names an internal pin that a view
  cannot hold. The view times them against the capture clock period instead.

6 Constraints
=============

The block's own constraints, ``constraints/ewc_func.sdc`` and
``constraints/ewc_shift.sdc``, set every port budget from the mean clock
arrival at the registers of the layout, through the sign-off helper
(``/opt/signoff/sdc.tcl``), and read an environment variable of the flow. The
integrator has neither, so the hand-off constraints are written by the timer
instead: ``flow/views.tcl`` reads the final database and the corner's
parasitics, sources the project SDC, and writes the result with
``write_sdc``. Each budget then refers, through ``-reference_pin``, to the
clock pin of the register nearest the mean arrival at that corner, a pin of
the hand-off netlist. That register differs between corners, so each mode has
one file a corner. The files hold the clocks, port delays, loads, drivers,
case analysis and the reset exceptions with their reasons, and read no other
file.

Each standalone SDC was read in OpenSTA on the hand-off netlist with the
corner's parasitics, and the project SDC in OpenROAD on the final database,
as sign-off reads it. The worst slacks are given in the following table, made
by ``scripts/view_check_timing.tcl``. Neither read gave a warning, and the
worst slack of every port group is the same in both.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, project (ns)
     - Hold, project (ns)
     - Setup, standalone (ns)
     - Hold, standalone (ns)
     - Largest port group difference (ps)
     - Warnings
     - Worst slacks
   * - func
     - slow
     - 0.058
     - 0.211
     - 0.058
     - 0.211
     - 0
     - 0
     - equal
   * - func
     - typ
     - 1.445
     - 0.178
     - 1.445
     - 0.178
     - 0
     - 0
     - equal
   * - func
     - fast
     - 2.063
     - 0.093
     - 2.063
     - 0.093
     - 0
     - 0
     - equal
   * - shift
     - slow
     - 22.459
     - 0.149
     - 22.459
     - 0.149
     - 0
     - 0
     - equal
   * - shift
     - typ
     - 23.005
     - 0.067
     - 23.005
     - 0.067
     - 0
     - 0
     - equal
   * - shift
     - fast
     - 23.300
     - 0.010
     - 23.300
     - 0.010
     - 0
     - 0
     - equal

7 Test
======

In shift mode the tester drives ``clk`` and ``axi_clk`` in phase at 25 MHz,
with ``test_mode`` and ``scan_en`` high. Every flip-flop is a scan flip-flop,
and the clock gates pass the clock while ``scan_en`` is high. In functional
operation ``test_mode`` and ``scan_en`` must be held low. The chains are given
in the following table. The order of each chain is written by the flow to
``build/ewc/reports/scan_chains.txt``.

=======  ===========  ===================================  ================
Chain    Clock        Ports                                Flip-flops (r17)
=======  ===========  ===================================  ================
0        ``clk``      ``scan_in[0]``, ``scan_out[0]``      731
1        ``clk``      ``scan_in[1]``, ``scan_out[1]``      731
2        ``clk``      ``scan_in[2]``, ``scan_out[2]``      731
3        ``clk``      ``scan_in[3]``, ``scan_out[3]``      731
4        ``clk``      ``scan_in[4]``, ``scan_out[4]``      731
5        ``clk``      ``scan_in[5]``, ``scan_out[5]``      731
6        ``clk``      ``scan_in[6]``, ``scan_out[6]``      732
7        ``axi_clk``  ``scan_in[7]``, ``scan_out[7]``      158
=======  ===========  ===================================  ================

The SRAMs have no BIST connection at the block's ports, so their arrays are
tested from the functional ports.

8 Figures that rest on the SRAM views
=====================================

The SRAMs are timed with the kit's own Liberty views of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_2P_256x16_c2_bm_bist``,
at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast. The kit has no fast
SRAM view at -40 C, so the fast corner pairs the cells at -40 C with the
SRAMs at -55 C (``fast_1p32V_m55C``). Every figure at the fast corner that
includes an SRAM path, the hold slack of the SRAM inputs and the SRAM
clock-to-output delays inside ``ewc_fast.lib``, is therefore an estimate. The
slow and typical figures rest on SRAM views at the same voltage and
temperature as the cells.
