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
document comes from run r23, a clean build of commit e7be2ba that is signed
off.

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
(1.32 V, -40 C). The netlist keeps the 134 antenna diodes, because the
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
Rail      Block drop (r23)      Limit       Left to the chip's grid
========  ====================  ==========  =============================
``VDD``   0.076% (0.92 mV)      3%          2.924% (35.1 mV at 1.2 V)
``VSS``   0.062% (0.75 mV)      3%          2.938% (35.3 mV at 1.2 V)
========  ====================  ==========  =============================

4 Clocks and resets
===================

``clk`` runs at 142 MHz (7.04 ns). ``axi_clk`` runs at 71 MHz (14.08 ns) and
must be divided by the chip from the source of ``clk``, so that its rising
edges are aligned with those of ``clk``. The block times every path between
the two clocks as a synchronous path.

``clk`` enters the block through an ``sg13g2_buf_16`` fixed at its pin, and
``axi_clk`` through a chain of ``sg13g2_buf_4`` (eight in run r23) followed
by its own ``sg13g2_buf_16``. The chain holds the mean register arrival of
``axi_clk`` within 150 ps of that of ``clk`` at slow and fast, with an
``sg13g2_buf_4`` driving each clock pin, as the constraints assume. Below the
pin buffers each clock has a buffered trunk, and every register hangs three
cells below a sink of that trunk: a clock gate (or an ``sg13g2_buf_1`` that
stands in for one above free-running registers), an ``sg13g2_buf_4`` driver
and an ``sg13g2_buf_2`` leaf. The SRAM clock pins are taken from higher up
the trunk, and are clocked 0.35 ns to 0.65 ns before their capture registers
at slow.

The insertion delays and the skew that the chip must hold between the two
clock pins are given in the following table, made by
``scripts/view_check_timing.tcl``. The means are over the registers of each
clock, SRAMs aside, from the block's pin with no driver, which is how the
Liberty views see the pins. With the ``sg13g2_buf_4`` drivers, sign-off
measured means of 1.915 ns (``clk``) and 1.987 ns (``axi_clk``) at slow,
1.228 ns and 1.235 ns at typical, and 0.844 ns and 0.829 ns at fast. The
driver adds more to ``clk``, whose pin carries 19 fF at slow (the input of
its ``sg13g2_buf_16`` and the wire), than to ``axi_clk``, whose pin carries
12 fF. The skew limits come from the worst setup and hold slacks of the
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
     - 1.859
     - 1.944
     - 85
     - 3.846 / 0.614
     - 2.937 / 0.587
     - 614
     - 587
   * - typ
     - 1.195
     - 1.210
     - 15
     - 5.006 / 0.406
     - 4.523 / 0.273
     - 406
     - 273
   * - fast
     - 0.824
     - 0.815
     - -9
     - 5.67 / 0.28
     - 5.431 / 0.109
     - 280
     - 109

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
  rest of it, which rests on the clock insertion (1.86 ns on average for
  ``clk`` at slow) at the launching, capturing and reference registers, is
  taken up by the margins below.
* Beside each clock-to-output arc, which holds the longest path, the view has
  an arc of the same pins for the shortest path, which a timer takes for
  hold. The model held the longest path only and gave it for hold too, which
  left hold at the receiver of ``pix_ready``, driven by several registers
  through logic, 1.79 ns optimistic at slow. OpenSTA keeps only one of two
  arcs with the same pins, type and condition, and takes an arc without a
  condition only where no arc with one applies, so the two arcs carry the
  conditions ``scan_en | !scan_en`` (longest) and ``test_mode | !test_mode``
  (shortest), which hold in every mode and keep both arcs enabled; a timer
  then takes the larger of the two for setup and the smaller for hold.
* In shift mode ``axi_rst_n`` goes straight to ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready``, whose worst paths in that mode start
  at the pin, and which the model, having no arcs from input to output, did
  not time. The view has a longest and a shortest arc from ``axi_rst_n`` to
  each of them, under the condition ``test_mode``, so that they are off in
  func mode with ``test_mode`` held low. Without them, the margins would have
  raised the clock-to-output arcs of these outputs by 7.4 ns to 7.8 ns, in
  func mode too.
* ``rst_n`` and ``axi_rst_n`` get hold arcs, for the removal checks of shift
  mode, where the resets reach the registers straight from the pins. In func
  mode the flat block bounds each reset to 7.04 ns up to the first stage of
  its synchronizer, an internal pin that a view cannot name, and the model
  timed the reset against the capture clock period instead (8.76 ns
  optimistic at ``axi_rst_n`` at slow). The view holds the bound as the setup
  arc of the reset, raised until its slack is no larger than the flat block's.
* Then every arc and transition gets a margin, the difference between the
  view and the flat block plus 5 ps, wherever the view is not at least 4 ps
  more pessimistic in either mode: setup and hold constraints of the inputs
  raised, longest delays raised and shortest lowered. One view serves both
  modes, so the mode that needs the larger margin sets it, and the view is
  more pessimistic in the other (up to 1.15 ns at ``rst_n`` in func mode and
  654 ps at ``axi_rst_n`` in shift mode, both at slow, where the other mode's
  reset timing sets the arc).

After each change the views are timed again in the wrapper, until no port and
transition of either mode is less than 4 ps more pessimistic than the flat
block (on run r23's layout, three rounds of 2,741, 54 and 6 changes and a
fourth that found none). The step fails if that is not reached, and where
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
the views of run r23. The wrapper has
the block's ports, the same clocks and port budgets, with each reference pin
replaced by its clock arrival in the flat block under the view's own
constraints, which have no clock drivers, and without the derates, which the
margins hold. The pessimism is the flat slack less the view's.

=====  ======  =========  =========  ================  ================  ==============  ===============  ===============  ==============
Mode   Corner  Interface  Direction  Setup, flat (ns)  Setup, view (ns)  Pessimism (ps)  Hold, flat (ns)  Hold, view (ns)  Pessimism (ps)
=====  ======  =========  =========  ================  ================  ==============  ===============  ===============  ==============
func   slow    Pixels     input      0.244             0.239             5               0.398            0.393            5
func   slow    Pixels     output     0.905             0.900             5               0.742            0.737            5
func   slow    Edge map   input      0.588             0.583             5               0.959            0.954            5
func   slow    Edge map   output     1.923             1.918             5               0.650            0.645            5
func   slow    Records    input      0.146             0.027             119             1.237            1.232            5
func   slow    Records    output     1.784             1.779             5               0.496            0.491            5
func   slow    AXI4-Lite  input      4.012             4.007             5               0.415            0.410            5
func   slow    AXI4-Lite  output     6.480             6.475             5               0.473            0.468            5
func   slow    rst_n      input      2.409             1.290             1119            -                0.765            -
func   slow    axi_rst_n  input      1.385             1.380             5               -                0.417            -
func   slow    Scan       input      3.708             3.703             5               0.586            0.581            5
func   slow    Scan       output     4.033             4.028             5               0.505            0.500            5
func   typ     Pixels     input      1.475             1.470             5               0.240            0.235            5
func   typ     Pixels     output     2.015             2.009             6               0.447            0.442            5
func   typ     Edge map   input      1.702             1.697             5               0.539            0.534            5
func   typ     Edge map   output     2.473             2.468             5               0.398            0.393            5
func   typ     Records    input      1.288             1.228             60              0.748            0.743            5
func   typ     Records    output     2.327             2.322             5               0.305            0.299            6
func   typ     AXI4-Lite  input      5.773             5.768             5               0.242            0.237            5
func   typ     AXI4-Lite  output     7.203             7.198             5               0.266            0.261            5
func   typ     rst_n      input      3.597             2.835             762             -                0.415            -
func   typ     axi_rst_n  input      2.461             2.456             5               -                0.241            -
func   typ     Scan       input      4.388             4.383             5               0.307            0.302            5
func   typ     Scan       output     4.549             4.544             5               0.321            0.316            5
func   fast    Pixels     input      2.193             2.188             5               0.148            0.143            5
func   fast    Pixels     output     2.609             2.604             5               0.289            0.284            5
func   fast    Edge map   input      2.330             2.325             5               0.308            0.303            5
func   fast    Edge map   output     2.787             2.782             5               0.248            0.243            5
func   fast    Records    input      1.923             1.904             19              0.478            0.473            5
func   fast    Records    output     2.617             2.612             5               0.190            0.185            5
func   fast    AXI4-Lite  input      6.716             6.711             5               0.131            0.126            5
func   fast    AXI4-Lite  output     7.615             7.610             5               0.155            0.150            5
func   fast    rst_n      input      4.263             3.740             523             -                0.207            -
func   fast    axi_rst_n  input      3.055             3.050             5               -                0.133            -
func   fast    Scan       input      4.750             4.745             5               0.154            0.149            5
func   fast    Scan       output     4.854             4.849             5               0.200            0.195            5
shift  slow    Pixels     input      28.404            28.399            5               0.398            0.393            5
shift  slow    Pixels     output     29.016            29.011            5               0.782            0.776            6
shift  slow    Edge map   input      29.048            29.043            5               0.959            0.954            5
shift  slow    Edge map   output     30.384            30.378            6               0.650            0.645            5
shift  slow    Records    input      28.906            28.787            119             1.237            1.232            5
shift  slow    Records    output     30.544            30.539            5               0.496            0.491            5
shift  slow    AXI4-Lite  input      27.532            27.527            5               0.415            0.410            5
shift  slow    AXI4-Lite  output     22.658            22.653            5               0.473            0.468            5
shift  slow    rst_n      input      27.663            27.658            5               0.770            0.765            5
shift  slow    axi_rst_n  input      22.658            22.116            542             0.422            0.417            5
shift  slow    Scan       input      30.076            30.071            5               0.586            0.581            5
shift  slow    Scan       output     30.402            30.396            6               0.506            0.500            6
shift  typ     Pixels     input      29.635            29.630            5               0.240            0.235            5
shift  typ     Pixels     output     30.143            30.138            5               0.472            0.466            6
shift  typ     Edge map   input      30.162            30.157            5               0.539            0.534            5
shift  typ     Edge map   output     30.933            30.928            5               0.398            0.393            5
shift  typ     Records    input      30.048            29.988            60              0.748            0.743            5
shift  typ     Records    output     31.087            31.082            5               0.304            0.299            5
shift  typ     AXI4-Lite  input      29.293            29.288            5               0.242            0.237            5
shift  typ     AXI4-Lite  output     23.113            23.108            5               0.266            0.261            5
shift  typ     rst_n      input      29.208            29.203            5               0.420            0.415            5
shift  typ     axi_rst_n  input      23.113            23.108            5               0.246            0.241            5
shift  typ     Scan       input      30.756            30.751            5               0.307            0.302            5
shift  typ     Scan       output     30.917            30.912            5               0.321            0.316            5
shift  fast    Pixels     input      30.353            30.348            5               0.148            0.143            5
shift  fast    Pixels     output     30.748            30.743            5               0.306            0.301            5
shift  fast    Edge map   input      30.790            30.785            5               0.308            0.303            5
shift  fast    Edge map   output     31.247            31.242            5               0.248            0.243            5
shift  fast    Records    input      30.683            30.664            19              0.478            0.473            5
shift  fast    Records    output     31.377            31.372            5               0.190            0.185            5
shift  fast    AXI4-Lite  input      30.236            30.231            5               0.131            0.126            5
shift  fast    AXI4-Lite  output     23.363            23.358            5               0.155            0.150            5
shift  fast    rst_n      input      30.113            30.108            5               0.212            0.207            5
shift  fast    axi_rst_n  input      23.363            23.358            5               0.138            0.133            5
shift  fast    Scan       input      31.118            31.113            5               0.154            0.149            5
shift  fast    Scan       output     31.222            31.217            5               0.200            0.195            5
=====  ======  =========  =========  ================  ================  ==============  ===============  ===============  ==============

The check compares every port and transition, for setup and hold, and fails
where a view is optimistic or does not check what the flat block checks. Its
summary is given in the following table. The least pessimism is 4 ps or
5 ps, the margin of 5 ps less the rounding of the slacks to 1 ps, and hold is
5 ps or 6 ps pessimistic at every port. The largest setup pessimism is at the
resets, whose arcs serve both modes (see above). Among the other ports it is
at ``rec_ready`` (119 ps at slow), where the timing model itself was already
that pessimistic and got no margin.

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
     - 1145 (rst_n)
     - 5
     - 6 (edge_data[42])
     - 0
     - 0
   * - func
     - typ
     - 932
     - 5
     - 782 (rst_n)
     - 5
     - 6 (rec_data[24])
     - 0
     - 0
   * - func
     - fast
     - 932
     - 5
     - 523 (rst_n)
     - 5
     - 6 (edge_data[16])
     - 0
     - 0
   * - shift
     - slow
     - 936
     - 4
     - 654 (axi_rst_n)
     - 5
     - 6 (pix_ready)
     - 0
     - 0
   * - shift
     - typ
     - 936
     - 5
     - 73 (axi_rst_n)
     - 5
     - 6 (pix_ready)
     - 0
     - 0
   * - shift
     - fast
     - 936
     - 5
     - 54 (axi_rst_n)
     - 5
     - 6 (pix_ready)
     - 0
     - 0

The timing models as ``write_timing_model`` wrote them were optimistic at
every corner and mode. The following table, from the log of
``scripts/view_margins.py`` on run r23's layout, gives per transition the
worst optimism of the model and its port, the same at the ports other than
the resets and the three outputs that ``axi_rst_n`` reaches in shift mode,
the flat block's checks that the model did not make (the removal checks of
the resets in shift mode), and the least and largest pessimism of the view.
The model's shift-mode setup at ``s_axi_wready`` was 7.51 ns optimistic at
slow.

=====  ======  =====  ==========================  =====================  =====================  ==========================  ============================
Mode   Corner  Check  Model, worst optimism (ps)  Model, elsewhere (ps)  Model, checks missing  View, least pessimism (ps)  View, largest pessimism (ps)
=====  ======  =====  ==========================  =====================  =====================  ==========================  ============================
func   slow    setup  8763 (axi_rst_n)            270 (s_axi_araddr[3])  0                      4                           1145 (rst_n)
func   slow    hold   1794 (pix_ready)            1794 (pix_ready)       0                      5                           6 (edge_data[6])
func   typ     setup  8031 (axi_rst_n)            161 (s_axi_araddr[3])  0                      5                           782 (rst_n)
func   typ     hold   1044 (pix_ready)            1044 (pix_ready)       0                      5                           6 (rec_data[24])
func   fast    setup  7639 (axi_rst_n)            102 (s_axi_araddr[3])  0                      5                           523 (rst_n)
func   fast    hold   638 (pix_ready)             638 (pix_ready)        0                      5                           6 (rec_data[17])
shift  slow    setup  8235 (axi_rst_n)            270 (s_axi_araddr[3])  0                      4                           654 (axi_rst_n)
shift  slow    hold   1795 (pix_ready)            1795 (pix_ready)       4                      5                           6 (scan_out[5])
shift  typ     setup  8134 (axi_rst_n)            161 (s_axi_araddr[3])  0                      5                           73 (axi_rst_n)
shift  typ     hold   1046 (pix_ready)            1046 (pix_ready)       4                      5                           6 (scan_out[2])
shift  fast    setup  8072 (axi_rst_n)            102 (s_axi_araddr[3])  0                      5                           54 (axi_rst_n)
shift  fast    hold   638 (pix_ready)             638 (pix_ready)        4                      5                           6 (s_axi_rdata[28])
=====  ======  =====  ==========================  =====================  =====================  ==========================  ============================

In func mode the views check hold at ``rst_n`` and ``axi_rst_n``, with the
arcs of the removal checks of shift mode, which the flat block does not: it
has no clock edge to hold an asynchronous reset against. With the budgets'
minimum delay of 0 ns the views give 0.765 ns and 0.417 ns there at slow, and
0.207 ns and 0.133 ns at fast. The chip may leave that check out in func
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
     - 0.068
     - 0.192
     - 0.068
     - 0.192
     - 0
     - 0
     - equal
   * - func
     - typ
     - 1.288
     - 0.151
     - 1.288
     - 0.151
     - 0
     - 0
     - equal
   * - func
     - fast
     - 1.923
     - 0.097
     - 1.923
     - 0.097
     - 0
     - 0
     - equal
   * - shift
     - slow
     - 22.658
     - 0.192
     - 22.658
     - 0.192
     - 0
     - 0
     - equal
   * - shift
     - typ
     - 23.113
     - 0.151
     - 23.113
     - 0.151
     - 0
     - 0
     - equal
   * - shift
     - fast
     - 23.363
     - 0.097
     - 23.363
     - 0.097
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
Chain    Clock        Ports                                Flip-flops (r23)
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

9 Release 1.2
=============

Release 1.2 adds the column window as a functional ECO on the layout of
release 1.1. Its views are to be written by ``make window-views`` under
``build/window/views/`` from the ECO's final database; in run r27 that step
rebuilt release 1.1's stages in the window's folder instead, so no view of
the ECO was made (the Makefile is fixed, not rerun). The ECO is
not signed off (``runs/r25_r28_window_eco.rst``), so those views serve
integration trials, and the signed-off hand-off stays that of release 1.1
(sections 1 to 8, run r23). What changes for the chip is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Change in release 1.2 (run r27)
   * - Register map
     - ``COLUMN_WINDOW`` at 0x1C (RW, reset 0x03FF0000), which gave DECERR up to
       release 1.1 (interface datasheet, section 3.2)
   * - ``ID``
     - reads 0x45574302; bits 7:0 are the revision
   * - Abstract
     - not compared: the ECO's abstract was not written in run r27. The ECO
       keeps ports, pins, pin order and outline (frozen check, 7 of 7)
   * - Scan chains
     - 5,408 flops: chains 0 to 5 hold 747, chain 6 holds 748 and chain 7
       (``axi_clk``) holds 178; the order is written to
       ``build/window/reports/scan_chains.txt``. Chain 0 is broken in run
       r27's final database (open item)
   * - Netlist
     - 1,400 cells added and 181 removed, 41 resized in place, no start cell
       moved
   * - Liberty
     - not written in run r27; the ECO misses setup and recovery at slow
       inside the block
   * - GDS
     - the routed ECO on the same outline; DRC and LVS pass (run r27)
   * - Power
     - 90.3 mW on the workload at typical, clock network 12.0 mW (89.9 and
       11.9 mW in run r23)
