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
document comes from run r36, a build of commit 7454d26 from an empty folder
that is signed off, with the views of commit 862689b.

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
(1.32 V, -40 C). The netlist keeps the 143 antenna diodes, because the
parasitics name their pins. The parasitics are those of sign-off: the same
extraction rules, the kit's cut resistances and the same capacitance scaling,
written as scaled values so that any SPEF reader takes them.

The tables of sections 2, 4, 5 and 6 are printed by two scripts, from the
repository, after ``make views``::

   openroad -no_splash -exit scripts/view_lef_pins.tcl     (VIEW_LEF=build/ewc/views/ewc.lef)
   tclsh scripts/view_check_timing.tcl build/ewc/views build/ewc/results/6_final.odb build/ewc/view_check

The second reads the views, the final database and the project SDC in 24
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
Rail      Block drop (r36)      Limit       Left to the chip's grid
========  ====================  ==========  =============================
``VDD``   0.063% (0.75 mV)      3%          2.937% (35.2 mV at 1.2 V)
``VSS``   0.085% (1.02 mV)      3%          2.915% (35.0 mV at 1.2 V)
========  ====================  ==========  =============================

4 Clocks and resets
===================

``clk`` runs at 142 MHz (7.04 ns). ``axi_clk`` runs at 71 MHz (14.08 ns) and
must be divided by the chip from the source of ``clk``, so that its rising
edges are aligned with those of ``clk``. The block times every path between
the two clocks as a synchronous path.

``clk`` enters the block through an ``sg13g2_buf_16`` fixed at its pin, and
``axi_clk`` through a chain of ``sg13g2_buf_4`` (seven in run r36) followed
by its own ``sg13g2_buf_16``. The chain holds the mean register arrival of
``axi_clk`` within 150 ps of that of ``clk`` at slow and fast, with an
``sg13g2_buf_4`` driving each clock pin, as the constraints assume. Below the
pin buffers each clock has a buffered trunk, and every register hangs three
cells below a sink of that trunk: a clock gate (or an ``sg13g2_buf_1`` that
stands in for one above free-running registers), an ``sg13g2_buf_4`` driver
and an ``sg13g2_buf_2`` leaf. The SRAM clock pins are taken from higher up
the trunk, and are clocked 0.38 ns to 0.70 ns before their capture registers
at slow.

The insertion delays and the skew that the chip must hold between the two
clock pins are given in the following table, made by
``scripts/view_check_timing.tcl``. The means are over the registers of each
clock, SRAMs aside, from the block's pin with no driver, which is how the
Liberty views see the pins. With the ``sg13g2_buf_4`` drivers, sign-off
measured means of 1.846 ns (``clk``) and 1.887 ns (``axi_clk``) at slow,
1.174 ns and 1.169 ns at typical, and 0.797 ns and 0.780 ns at fast. The
driver adds more to ``clk``, whose pin carried 19 fF at slow in run r23 (the
input of its ``sg13g2_buf_16`` and the wire), than to ``axi_clk``, whose pin
carried 12 fF. The skew limits come from the worst setup and hold slacks of the
paths between the two clocks, with the drivers of the constraints.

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
     - 1.785
     - 1.847
     - 62
     - 3.722 / 0.553
     - 3.068 / 0.555
     - 553
     - 555
   * - typ
     - 1.138
     - 1.145
     - 7
     - 4.969 / 0.372
     - 4.658 / 0.282
     - 372
     - 282
   * - fast
     - 0.776
     - 0.767
     - -9
     - 5.662 / 0.242
     - 5.505 / 0.13
     - 242
     - 130

``axi_clk`` must therefore reach its pin at most 109 ps before and at most
280 ps after ``clk`` reaches its own, at the fast corner, and within the
wider limits of the other corners.

``rst_n`` and ``axi_rst_n`` are asynchronous and may change at any time. Each
is taken by a two-stage synchronizer in its own domain, so the block enters
and leaves reset two cycles after the pin changes. Each must be held low for
at least three cycles of its clock, with that clock running. The wire from
each reset pin to the first stage of its synchronizer is bounded to 7.04 ns,
ignoring clock latency, and has no hold check. In shift mode the resets go
straight from the pins to the registers.

Every output falls at a reset through a path from a clock edge that is held
to its output budget. ``pix_ready``, ``edge_valid`` and ``rec_valid`` take the
internal reset of ``clk`` through a gate, and the AXI4-Lite readies and valids
that of ``axi_clk``, while the registers behind them are cleared on the clock
(specification, section 6). No register cleared through its reset pin reaches
a port or the other domain, which ``make reset-paths`` checks on the final
layout with the timer's clear arcs on. The interface datasheet (section 3.3)
counts a transfer met by a reset of ``clk`` as lost.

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

The Liberty views are made at least as pessimistic as the flat block, at
every port and transition, for setup and hold, in func and shift mode, by
``scripts/view_margins.py``, the last step of ``make views``. It reads the
layout of the run that makes the views, so every run's views get margins of
their own. It times the flat block (the final database with the views'
parasitics and the project SDC, as sign-off times it) and each corner's
timing model, as ``write_timing_model`` wrote it, in a wrapper netlist, port
by port, and writes the view from the model:

* The 5% on-chip variation of the constraints is folded into the load
  dependence of every clock-to-output table, about the port's load of the
  table above: 1.05 times the slope for the longest path and 0.95 times for
  the shortest, so that the view follows the flat block at other loads too.
  ``write_timing_model`` leaves most of the variation out of the arcs; the
  rest of it, which rests on the clock insertion (1.85 ns on average for
  ``clk`` at slow) at the launching, capturing and reference registers, is
  taken up by the margins below.
* Beside each clock-to-output arc, which holds the longest path, the view has
  an arc of the same pins for the shortest path, which a timer takes for
  hold. The model held the longest path only and gave it for hold too, which
  left hold at the receiver of ``pix_ready``, driven by several registers
  through logic, 1.89 ns optimistic at slow. OpenSTA keeps only one of two
  arcs with the same pins, type and condition, and takes an arc without a
  condition only where no arc with one applies, so the two arcs carry the
  conditions ``scan_en | !scan_en`` (longest) and ``test_mode | !test_mode``
  (shortest), which hold in every mode and keep both arcs enabled; a timer
  then takes the larger of the two for setup and the smaller for hold.
* In shift mode each reset goes straight from its pin through a gate to the
  valids and readies of its domain (``axi_rst_n`` to ``s_axi_awready``,
  ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``,
  ``rst_n`` to ``pix_ready``, ``edge_valid`` and ``rec_valid``), whose worst
  paths in that mode start at the pin, and which the model, having no arcs
  from input to output, did not time. The view has a longest and a shortest
  arc from the reset to each of them, under the condition ``test_mode``, so
  that they are off in func mode with ``test_mode`` held low. Without them,
  the margins would have raised the clock-to-output arcs of these outputs by
  several nanoseconds (7.4 ns to 7.8 ns in run r23), in func mode too. Where
  the worst path from a reset in shift mode is such an arc, the reset's
  margin goes on that arc, since a check margin would not move it.
* ``rst_n`` and ``axi_rst_n`` get hold arcs, for the removal checks of shift
  mode, where the resets reach the registers straight from the pins. In func
  mode the flat block bounds each reset to 7.04 ns up to the first stage of
  its synchronizer, an internal pin that a view cannot name, and the model
  timed the reset against the capture clock period instead (8.71 ns
  optimistic at ``axi_rst_n`` at slow). The view holds the bound as the setup
  arc of the reset, raised until its slack is no larger than the flat block's.
* Then every arc and transition gets a margin, the difference between the
  view and the flat block plus 5 ps, wherever the view is not at least 4 ps
  more pessimistic in either mode: setup and hold constraints of the inputs
  raised, longest delays raised and shortest lowered. One view serves both
  modes, so the mode that needs the larger margin sets it, and the view is
  more pessimistic in the other (up to 295 ps at ``axi_rst_n`` in shift mode
  at slow, where func mode's reset timing sets the arc).

After each change the views are timed again in the wrapper, until no port and
transition of either mode is less than 4 ps more pessimistic than the flat
block (on run r36's layout, four rounds of 2,683, 110, 12 and 12 changes
and a fifth that found none). The step fails if that is not reached, and where
the flat block checks a port that a view does not. The comparisons, the
margins and the timing models are kept under ``build/ewc/view_margins/``
(``comparison.tsv``, ``margins.tsv``, ``ewc_<corner>.model.lib``), and the
log is ``build/ewc/logs/views_margins.log``.

The margins hold at the drivers and loads of the constraints: an
``sg13g2_buf_4`` at every input, the loads of the table above in func mode, and
20 fF (30 fF at the edge and record outputs) in shift mode. The input
constraints are single values, independent of the input slew, as
``write_timing_model`` writes them, so an input driven more weakly than by an
``sg13g2_buf_4`` is not covered and must be timed flat. The views are
pessimistic against the flat block of the layout they were made from, with
the hand-off constraints; they carry no margin for a later layout.

No port is timed flat: every port and transition that the flat block checks,
in either mode, is checked by the views, and none of them optimistically. In
chip timing, ``test_mode`` and ``scan_en`` should be set to the constants of
each mode, as the standalone constraints do; left free, every arc stays
enabled, which is more pessimistic still.

The worst port slack of each interface, flat on the final database with
sign-off's constraints and parasitics and through the Liberty view in a
wrapper netlist, is given in the following table for both modes and every
corner, made by ``scripts/view_check_timing.tcl`` (``make check-views``) on
the views of run r36. The wrapper has
the block's ports, the same clocks and port budgets, with each reference pin
replaced by its clock arrival in the flat block under the view's own
constraints, which have no clock drivers, and without the derates, which the
margins hold. The pessimism is the flat slack less the view's.

=====  ======  =========  =========  ================  ================  ==============  ===============  ===============  ==============
Mode   Corner  Interface  Direction  Setup, flat (ns)  Setup, view (ns)  Pessimism (ps)  Hold, flat (ns)  Hold, view (ns)  Pessimism (ps)
=====  ======  =========  =========  ================  ================  ==============  ===============  ===============  ==============
func   slow    Pixels     input      0.155             0.150             5               0.638            0.633            5
func   slow    Pixels     output     0.825             0.820             5               0.729            0.724            5
func   slow    Edge map   input      1.269             1.264             5               0.342            0.337            5
func   slow    Edge map   output     0.638             0.633             5               0.644            0.639            5
func   slow    Records    input      0.279             0.274             5               1.024            1.019            5
func   slow    Records    output     0.910             0.905             5               0.614            0.609            5
func   slow    AXI4-Lite  input      4.353             4.348             5               0.372            0.367            5
func   slow    AXI4-Lite  output     6.582             6.577             5               0.515            0.510            5
func   slow    rst_n      input      2.492             2.487             5               -                0.826            -
func   slow    axi_rst_n  input      1.495             1.490             5               -                0.377            -
func   slow    Scan       input      3.643             3.638             5               0.570            0.565            5
func   slow    Scan       output     4.104             4.099             5               0.730            0.725            5
func   typ     Pixels     input      1.476             1.471             5               0.387            0.382            5
func   typ     Pixels     output     1.926             1.921             5               0.444            0.439            5
func   typ     Edge map   input      2.112             2.107             5               0.202            0.197            5
func   typ     Edge map   output     1.673             1.668             5               0.391            0.386            5
func   typ     Records    input      1.356             1.351             5               0.620            0.615            5
func   typ     Records    output     1.724             1.719             5               0.369            0.364            5
func   typ     AXI4-Lite  input      5.913             5.908             5               0.222            0.217            5
func   typ     AXI4-Lite  output     7.265             7.260             5               0.282            0.277            5
func   typ     rst_n      input      3.657             3.652             5               -                0.472            -
func   typ     axi_rst_n  input      2.522             2.517             5               -                0.231            -
func   typ     Scan       input      4.356             4.351             5               0.329            0.324            5
func   typ     Scan       output     4.619             4.614             5               0.432            0.427            5
func   fast    Pixels     input      2.215             2.210             5               0.250            0.245            5
func   fast    Pixels     output     2.544             2.539             5               0.283            0.278            5
func   fast    Edge map   input      2.578             2.573             5               0.109            0.104            5
func   fast    Edge map   output     2.261             2.256             5               0.250            0.245            5
func   fast    Records    input      1.975             1.970             5               0.392            0.387            5
func   fast    Records    output     2.175             2.170             5               0.220            0.215            5
func   fast    AXI4-Lite  input      6.808             6.803             5               0.115            0.110            5
func   fast    AXI4-Lite  output     7.640             7.635             5               0.173            0.168            5
func   fast    rst_n      input      4.312             4.307             5               -                0.270            -
func   fast    axi_rst_n  input      3.108             3.103             5               -                0.123            -
func   fast    Scan       input      4.731             4.726             5               0.184            0.179            5
func   fast    Scan       output     4.904             4.899             5               0.257            0.252            5
shift  slow    Pixels     input      28.315            28.310            5               0.638            0.633            5
shift  slow    Pixels     output     21.707            21.702            5               0.768            0.763            5
shift  slow    Edge map   input      29.729            29.724            5               0.342            0.337            5
shift  slow    Edge map   output     21.439            21.432            7               0.644            0.639            5
shift  slow    Records    input      29.039            29.034            5               1.024            1.019            5
shift  slow    Records    output     21.984            21.979            5               0.614            0.609            5
shift  slow    AXI4-Lite  input      27.873            27.868            5               0.372            0.367            5
shift  slow    AXI4-Lite  output     22.516            22.509            7               0.514            0.510            4
shift  slow    rst_n      input      21.439            21.432            7               0.831            0.826            5
shift  slow    axi_rst_n  input      22.516            22.226            290             0.382            0.377            5
shift  slow    Scan       input      30.011            30.006            5               0.570            0.565            5
shift  slow    Scan       output     30.472            30.467            5               0.730            0.725            5
shift  typ     Pixels     input      29.636            29.631            5               0.387            0.382            5
shift  typ     Pixels     output     22.518            22.513            5               0.468            0.463            5
shift  typ     Edge map   input      30.572            30.567            5               0.202            0.197            5
shift  typ     Edge map   output     22.363            22.358            5               0.391            0.386            5
shift  typ     Records    input      30.116            30.111            5               0.620            0.615            5
shift  typ     Records    output     22.699            22.694            5               0.369            0.364            5
shift  typ     AXI4-Lite  input      29.433            29.428            5               0.222            0.217            5
shift  typ     AXI4-Lite  output     23.025            23.020            5               0.282            0.277            5
shift  typ     rst_n      input      22.363            22.358            5               0.477            0.472            5
shift  typ     axi_rst_n  input      23.025            23.020            5               0.236            0.231            5
shift  typ     Scan       input      30.724            30.719            5               0.329            0.324            5
shift  typ     Scan       output     30.987            30.982            5               0.432            0.427            5
shift  fast    Pixels     input      30.375            30.370            5               0.250            0.245            5
shift  fast    Pixels     output     22.966            22.961            5               0.299            0.294            5
shift  fast    Edge map   input      31.038            31.033            5               0.109            0.104            5
shift  fast    Edge map   output     22.877            22.872            5               0.250            0.245            5
shift  fast    Records    input      30.735            30.730            5               0.392            0.387            5
shift  fast    Records    output     23.091            23.086            5               0.220            0.215            5
shift  fast    AXI4-Lite  input      30.328            30.323            5               0.115            0.110            5
shift  fast    AXI4-Lite  output     23.305            23.300            5               0.173            0.168            5
shift  fast    rst_n      input      22.877            22.872            5               0.275            0.270            5
shift  fast    axi_rst_n  input      23.305            23.300            5               0.128            0.123            5
shift  fast    Scan       input      31.099            31.094            5               0.184            0.179            5
shift  fast    Scan       output     31.272            31.267            5               0.257            0.252            5
=====  ======  =========  =========  ================  ================  ==============  ===============  ===============  ==============

The check compares every port and transition, for setup and hold, and fails
where a view is optimistic or does not check what the flat block checks. Its
summary is given in the following table. The least pessimism is 4 ps or
5 ps, the margin of 5 ps less the rounding of the slacks to 1 ps, and hold is
5 ps or 6 ps pessimistic at every port. The largest setup pessimism is at the
resets in shift mode, whose arcs serve both modes (see above). Among the
other ports it is at most 11 ps (``rec_data[27]`` at slow).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Port checks compared
     - Setup pessimism, least (ps)
     - Setup pessimism, largest (ps)
     - Hold pessimism, least (ps)
     - Hold pessimism, largest (ps)
     - Optimistic
     - Not in the view
   * - func
     - slow
     - 932
     - 4
     - 11 (rec_data[27])
     - 5
     - 6 (edge_data[24])
     - 0
     - 0
   * - func
     - typ
     - 932
     - 4
     - 7 (rec_data[28])
     - 5
     - 6 (edge_data[38])
     - 0
     - 0
   * - func
     - fast
     - 932
     - 5
     - 6 (edge_data[28])
     - 4
     - 5 (pix_valid)
     - 0
     - 0
   * - shift
     - slow
     - 936
     - 4
     - 295 (axi_rst_n)
     - 4
     - 6 (edge_data[39])
     - 0
     - 0
   * - shift
     - typ
     - 936
     - 4
     - 22 (rst_n)
     - 5
     - 6 (scan_out[1])
     - 0
     - 0
   * - shift
     - fast
     - 936
     - 5
     - 16 (axi_rst_n)
     - 4
     - 6 (pix_ready)
     - 0
     - 0

The timing models as ``write_timing_model`` wrote them were optimistic at
every corner and mode. The following table, from the log of
``scripts/view_margins.py`` on run r36's layout, gives per transition the
worst optimism of the model and its port, the same at the ports that are
neither resets nor outputs that a reset reaches in shift mode, the flat
block's checks that the model did not make (the removal checks of the resets
in shift mode), and the least and largest pessimism of the view.

=====  ======  =====  ==========================  =====================  =====================  ==========================  ============================
Mode   Corner  Check  Model, worst optimism (ps)  Model, elsewhere (ps)  Model, checks missing  View, least pessimism (ps)  View, largest pessimism (ps)
=====  ======  =====  ==========================  =====================  =====================  ==========================  ============================
func   slow    setup  8709 (axi_rst_n)            252 (s_axi_araddr[2])  0                      4                           11 (rec_data[27])
func   slow    hold   1885 (pix_ready)            295 (pix_eol)          0                      5                           6 (scan_out[2])
func   typ     setup  7990 (axi_rst_n)            153 (s_axi_araddr[2])  0                      4                           7 (rec_data[27])
func   typ     hold   1127 (pix_ready)            181 (rec_data[3])      0                      5                           6 (s_axi_rdata[27])
func   fast    setup  7604 (axi_rst_n)            98 (s_axi_araddr[2])   0                      5                           6 (s_axi_rdata[5])
func   fast    hold   701 (pix_ready)             118 (rec_data[3])      0                      4                           5 (scan_out[7])
shift  slow    setup  9048 (rst_n)                252 (s_axi_araddr[2])  0                      4                           295 (axi_rst_n)
shift  slow    hold   1888 (pix_ready)            295 (pix_eol)          4                      4                           6 (rec_data[9])
shift  typ     setup  8632 (rst_n)                153 (s_axi_araddr[2])  0                      4                           22 (rst_n)
shift  typ     hold   1129 (pix_ready)            181 (rec_data[3])      4                      5                           6 (scan_out[1])
shift  fast    setup  8412 (rst_n)                98 (s_axi_araddr[2])   0                      5                           16 (axi_rst_n)
shift  fast    hold   701 (pix_ready)             118 (rec_data[3])      4                      4                           6 (pix_ready)
=====  ======  =====  ==========================  =====================  =====================  ==========================  ============================

In func mode the views check hold at ``rst_n`` and ``axi_rst_n``, with the
arcs of the removal checks of shift mode, which the flat block does not: it
has no clock edge to hold an asynchronous reset against. With the budgets'
minimum delay of 0 ns the views give 0.826 ns and 0.377 ns there at slow, and
0.270 ns and 0.123 ns at fast. The chip may leave that check out in func
mode (``set_false_path -hold`` from the reset pins), as the block's own
constraints do.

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
     - 0.155
     - 0.277
     - 0.155
     - 0.277
     - 0
     - 0
     - equal
   * - func
     - typ
     - 1.356
     - 0.158
     - 1.356
     - 0.158
     - 0
     - 0
     - equal
   * - func
     - fast
     - 1.975
     - 0.082
     - 1.975
     - 0.082
     - 0
     - 0
     - equal
   * - shift
     - slow
     - 21.439
     - 0.277
     - 21.439
     - 0.277
     - 0
     - 0
     - equal
   * - shift
     - typ
     - 22.363
     - 0.158
     - 22.363
     - 0.158
     - 0
     - 0
     - equal
   * - shift
     - fast
     - 22.877
     - 0.082
     - 22.877
     - 0.082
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
Chain    Clock        Ports                                Flip-flops (r36)
=======  ===========  ===================================  ================
0        ``clk``      ``scan_in[0]``, ``scan_out[0]``      746
1        ``clk``      ``scan_in[1]``, ``scan_out[1]``      746
2        ``clk``      ``scan_in[2]``, ``scan_out[2]``      746
3        ``clk``      ``scan_in[3]``, ``scan_out[3]``      746
4        ``clk``      ``scan_in[4]``, ``scan_out[4]``      746
5        ``clk``      ``scan_in[5]``, ``scan_out[5]``      746
6        ``clk``      ``scan_in[6]``, ``scan_out[6]``      746
7        ``axi_clk``  ``scan_in[7]``, ``scan_out[7]``      178
=======  ===========  ===================================  ================

Each chain ends on a flip-flop without a reset, so that no clear reaches
``scan_out``.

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

9 Changes from release 1.1
==========================

The column window of release 1.2, until then an ECO on release 1.1's layout,
is part of the RTL from which the layout of run r36 is built, together with
the clear on the clock of the registers that reach the other domain or a
port. What changes for the chip is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Change from release 1.1 (run r36)
   * - Register map
     - ``COLUMN_WINDOW`` at 0x1C (RW, reset 0x03FF0000), which gave DECERR up to
       release 1.1 (interface datasheet, section 3.2)
   * - ``ID``
     - reads 0x45574302; bits 7:0 are the revision
   * - Resets
     - the settings, counters, status and the state behind the valids and
       readies clear one clock edge after the internal reset asserts, while
       the valids and readies still fall at that edge (specification,
       section 6)
   * - Scan chains
     - 5,400 flops: chains 0 to 6 hold 746 each and chain 7 (``axi_clk``)
       178; every chain ends on a flop without a reset
   * - Outline and pins
     - unchanged: the same outline, pin placement script and pin order
