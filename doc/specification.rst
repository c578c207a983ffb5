..
   ============================================================================
   specification.rst: edge-width checker channel specification
   ============================================================================

#########################################
CarabidBeetle-EWC channel specification
#########################################

1 Design
========

The channel is one of four edge-width checkers in the image-processing ASIC of
a die-to-database photomask inspector. It receives one 1,024-pixel sub-swath of
the rasterized, anti-aliased 8-bit reference image at four pixels per clock,
finds every edge to 1/64 pixel along its normal, measures each feature width
and gap along the row and down the column, and reports the measurements that
fall outside the programmed limits. The channel is hardened flat as one IHP
SG13G2 macro with top module ``ewc``.

The main clock ``clk`` runs at 142 MHz (7.04 ns). The AXI4-Lite port runs on
``axi_clk`` at 71 MHz, divided by the chip from the same source and delivered
edge-aligned with ``clk``. The two clocks are therefore synchronous, and every
path between them is timed as an ordinary path.

The ports, the register map and the bus protocol are given in the
CarabidBeetle-EWC interface datasheet. This document defines what the channel
computes, bit-exactly, and when. The reference model in ``model/`` follows it
line by line.

Release 1.2 adds the column window, which limits the measurement records to a
range of columns (sections 3.11 and 4). The revision field of the ``ID``
register (bits 7:0) numbers the versions of the function seen at the ports and
registers. It reads 0x01 in releases 1.0 and 1.1, and 0x02 from release 1.2. A
release that changes only the layout keeps the revision.

1.1 Main figures
----------------

The main figures of the channel are given in the following table.

================================  ======================================
Figure                            Value
================================  ======================================
Row length                        1,024 pixels (256 groups of 4)
Pixel format                      8-bit unsigned grey level
Profile engines (P)               3
Throughput                        4 pixels per clock (568 Mpixel/s)
Edge-map latency                  at most 534 cycles (512 + 22)
Crossing resolution               1/64 pixel, along the edge normal
Measurement resolution            1/16 pixel
Longest row measurement           1,023 pixels
Longest column measurement        254 rows
Record FIFO                       16 records
Column window (release 1.2)       one range of columns a frame, 0 to 1023
Edge-map output buffer            2 words
================================  ======================================

2 Image stream
==============

2.1 Groups, rows and frames
---------------------------

A group is four horizontally adjacent pixels. Pixel 0 of a group is the
leftmost and sits in ``pix_data[7:0]``, pixel 3 in ``pix_data[31:24]``. Group
g of a row holds the pixels at columns 4g to 4g+3. A row is always 256 groups.
The channel counts groups itself, so the column of every accepted group is
known from its position in the stream.

A frame starts at an accepted group at column 0 that has ``pix_sof`` set.
The first group accepted after a reset of ``clk`` and the first group accepted
after a flush also start a frame, whether or not ``pix_sof`` is set. Rows are
numbered from 0 at the start of each frame. A frame ends where the next frame
starts, or where a flush starts. A frame holds one row or more. A frame of one,
two or three rows is processed like a taller one, with the border rules of
section 3.1 for its own height H, the settings copied at its own first group
(section 4) and its own frame index in the marker records. Such frames may
follow each other and normal frames back to back.

2.2 Markers that do not match the count
---------------------------------------

``pix_eol`` must be set on group 255 of every row and only there, and
``pix_sof`` may be set only on group 0. The channel never realigns its count to
the markers. The following table gives the action on a marker that does not
match the count.

===================================================  ==================================================
Case                                                 Action
===================================================  ==================================================
``pix_sof`` set on a group at column 1 to 255         ignored for framing, ``STATUS.SOF_ERROR`` is set
``pix_eol`` set on a group at column 0 to 254         ignored, ``STATUS.EOL_ERROR`` is set
``pix_eol`` clear on a group at column 255            ignored, ``STATUS.EOL_ERROR`` is set
===================================================  ==================================================

A row that the producer ends early is therefore completed by the first groups
of the next row, and every later row is shifted by the same amount until a flush
or a reset of ``clk``.

2.3 Flush
---------

The map of a frame's last two rows depends on the rows that follow. Those are
the first rows of the frames that follow, which enter with the border rules
of section 3.1, or flush padding, or both after a frame of one row. A flush is requested by writing 1 to
``CONTROL.FLUSH``. It starts at the next row boundary, which is immediately
when the next group to be accepted is at column 0, and otherwise after the
rest of the row has been accepted. The channel
then inserts three rows (768 groups) of padding at one group per cycle, with
``pix_ready`` low. Padding groups produce no map word and no record. After the
flush, every map word and record of the frame has been produced, and
``CONTROL.FLUSH`` and ``STATUS.FLUSH_BUSY`` read 0. The next accepted group
starts a frame.

3 Processing
============

Coordinates are x (column, 0 to 1023, east is +x) and y (row within the
frame, 0 to H-1, south is +y, the previous row is north). p(x, y) is the grey
level of a pixel.

3.1 Borders
-----------

Every read outside the frame uses the nearest position inside it: x below 0
reads column 0, x above 1023 reads column 1023, y below 0 reads row 0, and y
above H-1 reads row H-1. The rule applies to grey levels (gradients, samples
and the plateau test) and to gradient magnitudes (suppression).

3.2 Gradient
------------

The Sobel components are 11-bit signed values:

.. code-block:: text

   gx = p(x+1,y-1) + 2 p(x+1,y) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x-1,y) - p(x-1,y+1)
   gy = p(x-1,y+1) + 2 p(x,y+1) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x,y-1) - p(x+1,y-1)

Both lie within -1020 to +1020. The magnitude is M = min(``|gx| + |gy|``, 255), an
8-bit value.

3.3 Direction sector
--------------------

The gradient direction is quantized to 16 sectors of 22.5 degrees. Sector k is
centred on 22.5k degrees, counted counterclockwise from east, so that sector 4
points north (towards the previous row) and sector 12 points south. The
gradient points from dark to bright. With u = ``|gx|`` and v = ``|gy|``, the angle
from the x axis is first quantized within its quadrant:

=====================================  =====
Condition (first that holds)           j
=====================================  =====
256 v < 51 u                           0
256 v < 171 u                          1
256 v < 383 u                          2
256 v < 1287 u                         3
otherwise                              4
=====================================  =====

The constants are tan(11.25), tan(33.75), tan(56.25) and tan(78.75) degrees
in units of 1/256. The sector then follows from the signs:

=========================  ======================
Signs                      Sector k
=========================  ======================
gx >= 0 and gy <= 0        j
gx < 0 and gy <= 0         8 - j
gx < 0 and gy > 0          8 + j
gx >= 0 and gy > 0         (16 - j) mod 16
=========================  ======================

A zero gradient falls in sector 4. Its magnitude is 0.

3.4 Axis, polarity and neighbours
---------------------------------

Each sector has a measuring axis, a polarity, a suppression neighbour n+ (the
neighbouring pixel in the gradient direction, n- is the opposite one), a
sample step and a cosine. They are given in the following table. The sample
step (dx1, dy1, dx2, dy2) is in 1/8 pixel, with +y south, for a half-pixel
step (1) and a whole-pixel step (2) along the gradient. The cosine C is the
cosine of the angle between the gradient and the measuring axis in units of
1/512.

====  =======  ========  ==========  =====  =====  =====  =====  ====
k     Axis     Polarity  n+ (dx,dy)  dx1    dy1    dx2    dy2    C
====  =======  ========  ==========  =====  =====  =====  =====  ====
0     row      1         (+1, 0)     +4     0      +8     0      512
1     row      1         (+1, 0)     +4     -2     +7     -3     473
2     row      1         (+1,-1)     +3     -3     +6     -6     362
3     column   0         (0, -1)     +2     -4     +3     -7     473
4     column   0         (0, -1)     0      -4     0      -8     512
5     column   0         (0, -1)     -2     -4     -3     -7     473
6     row      0         (-1,-1)     -3     -3     -6     -6     362
7     row      0         (-1, 0)     -4     -2     -7     -3     473
8     row      0         (-1, 0)     -4     0      -8     0      512
9     row      0         (-1, 0)     -4     +2     -7     +3     473
10    row      0         (-1,+1)     -3     +3     -6     +6     362
11    column   1         (0, +1)     -2     +4     -3     +7     473
12    column   1         (0, +1)     0      +4     0      +8     512
13    column   1         (0, +1)     +2     +4     +3     +7     473
14    row      1         (+1,+1)     +3     +3     +6     +6     362
15    row      1         (+1, 0)     +4     +2     +7     +3     473
====  =======  ========  ==========  =====  =====  =====  =====  ====

Polarity 1 means that the image gets brighter towards +x (row axis) or towards
+y (column axis). The steps are round(4 cos) and round(8 cos) of the sector's
centre angle, and the same with sin, negated for +y south.

3.5 Suppression
---------------

Suppression marks the edge candidates of each row. With M, M+ and M- the
magnitudes at (x, y), n+ and n-, g0 the grey level at (x, y), g+ the grey
level at n+, T the grey threshold and TM the magnitude threshold, a pixel is a
candidate when M >= TM and:

* on a saturated plateau (M = 255, and M+ = 255 or M- = 255): g0 < T <= g+;
* otherwise: M >= M- and M > M+.

The plateau rule keeps the plateau pixel just before the threshold crossing,
so that the crossing lies within the profile's reach. A plateau of saturated
magnitudes is three pixels wide on a full-contrast edge (for example grey
levels 0, 0, 64, 255, 255), and keeping its first or last pixel would lose the
edge. Padding rows have no candidates.

3.6 Issue
---------

The candidates of a group are handed to the P profile engines in pixel order,
up to P per cycle. A group with c candidates takes max(1, ceil(c/P)) cycles at
the issue stage.

3.7 Profile
-----------

Each engine takes five samples S(m), m = -2 to +2, at ``(x + dx(m)/8, y + dy(m)/8)``,
where dx(1), dy(1) and dx(2), dy(2) are the sector's steps dx1, dy1, dx2 and dy2
from section 3.4, dx(0) = dy(0) = 0, dx(-m) = -dx(m) and dy(-m) = -dy(m).

A sample is a bilinear interpolation with 1/8-pixel weights over taps that
never leave the 3x3 neighbourhood. For each axis, an offset d in 1/8 pixel
gives a base tap b and a weight f:

* d >= 0: b = 0, f = d;
* d < 0: b = -1, f = 8 + d.

With taps q00 = p(x+bx, y+by), q10 = p(x+bx+1, y+by), q01 = p(x+bx, y+by+1)
and q11 = p(x+bx+1, y+by+1):

.. code-block:: text

   V = (8-fy) ((8-fx) q00 + fx q10) + fy ((8-fx) q01 + fx q11)     (1/64 grey level)
   S = (V + 8) >> 4                                               (1/4 grey level)

S lies within 0 to 1020. A weight of 8 puts the whole sample on the second tap,
so a tap two pixels out always has weight 0 and is never read.

Note that the diagonal steps (3, 3)/8 and (6, 6)/8 are 0.53 and 1.06 pixel
long, so a crossing on sectors 2, 6, 10 and 14 reads about 6% further from the
pixel than it lies. A 45-degree bar of width 8 pixels measures 8.44.

3.8 Threshold crossing
----------------------

With T4 = 4T, the crossing is searched in the intervals [S(i), S(i+1)] in the
order i = -1, 0, -2, +1. The first interval with S(i) < T4 <= S(i+1) is taken:

.. code-block:: text

   q      = floor(32 (T4 - S(i)) / (S(i+1) - S(i)))     0 to 32
   offset = clamp(32 i + q, -63, +63)                    1/64 pixel along the gradient

If no interval holds the threshold, the candidate gives no edge. The offset is
truncated towards minus infinity, and is saturated at +-63 so that code -64
stays free.

3.9 Edge map
------------

Every real group gives one 48-bit map word, with one 12-bit field for each
pixel. Pixel i occupies bits 12i+11 to 12i.

======  ============  ===============================================
Bits    Field         Meaning
======  ============  ===============================================
11      polarity      polarity of the sector (section 3.4)
10:7    sector        direction sector, 0 to 15
6:0     offset        signed crossing offset in 1/64 pixel, -63 to +63
======  ============  ===============================================

A pixel without an edge has the field 0x040 (offset code -64, polarity and
sector 0).

3.10 Pairing
------------

Pairing reads the map words in order and measures the distance between
consecutive edges of opposite polarity along the row and down the column. Row
pairing uses only row-axis edges, and column pairing only column-axis edges.
A position along the axis is counted in 1/64 pixel:

.. code-block:: text

   row axis:     a = 64 x + s o
   column axis:  a = 64 y + s o          s = +1 for polarity 1, -1 for polarity 0

where o is the edge's offset. A pair of edges E1 (first along the axis) and E2
gives:

.. code-block:: text

   D = max(a2 - a1, 0)                              1/64 pixel
   W = min((D C2 + 1024) >> 11, 16383)              1/16 pixel, C2 = cosine of E2's sector

The pair is a width when E1 has polarity 1 (bright between the edges), and a
gap when E1 has polarity 0. A width is out of limits when W < WIDTH_MIN
(below) or else when W > WIDTH_MAX (above), and a gap likewise against GAP_MIN
and GAP_MAX.

**Along the row.** One open edge is kept, and is cleared at column 0 of every
row. Each row-axis edge, in increasing x, is paired with the open edge if
their polarities differ, and then becomes the open edge.

**Down the column.** The open-edge table holds one entry for each column: a
polarity, an offset (code -64 for no entry) and an 8-bit count c of the rows
passed since the entry was written. In every row, for every column x, the
elapsed distance is e = min(c + 1, 255), and the entry counts as empty in row
0 of a frame, when its offset is -64, or when e = 255 (an expired entry,
older than 254 rows). If pixel (x, y) has a column-axis edge, it is paired
with a non-empty entry of the other polarity, using a1 = s1 o1 and
a2 = 64 e + s2 o2, and the entry becomes (polarity, offset, 0). Otherwise the
entry becomes (polarity, offset, e) of the old entry, or empty in row 0 of a
frame. A pair further apart than 254 rows is never measured.

3.11 Records
------------

Every out-of-limit measurement inside the column window gives one 32-bit
record. A marker record with the frame and row goes ahead of the first
measurement record of each row, so that a row without out-of-limit
measurements inside the window sends nothing.

Measurement record:

=======  =========  ===================================================
Bits     Field      Meaning
=======  =========  ===================================================
31       marker     0
30       kind       0 width, 1 gap
29       axis       0 row, 1 column
28       bound      0 below the minimum, 1 above the maximum
27:18    column     x of the second edge
17:14    sector     sector of the second edge
13:0     distance   W in 1/16 pixel
=======  =========  ===================================================

Marker record:

=======  =========  ===================================================
Bits     Field      Meaning
=======  =========  ===================================================
31       marker     1
30:28    reserved   0
27:16    frame      frame index modulo 4096, 0 for the first frame after a reset of ``clk``.
                    ``CONTROL.CLEAR`` leaves it.
15:0     row        row y modulo 65536
=======  =========  ===================================================

The marker's row is the row of the map word, which holds the second edge of
every pair that it reports. Within one map word, the marker (if due) comes first, followed by the pixels
in increasing x. A pixel's edge has one axis, so it closes at most one pair.
A map word therefore gives at most five records.

The column window was added in release 1.2. It is set by ``COL_FIRST`` and
``COL_LAST`` of the frame's copy of ``COLUMN_WINDOW`` (section 4). A
measurement lies inside the window when its column field x, the column of
the second edge, satisfies COL_FIRST <= x <= COL_LAST. With COL_FIRST greater
than COL_LAST no measurement lies inside, and the frame sends no record. The
window acts on the records alone. The edge map, the pairing and the open-edge
table do not depend on it, and a measurement outside the window is dropped
before the record FIFO, so it takes no place there. ``RECORD_COUNT`` counts
the measurement records written to the FIFO, which leaves out the markers and
every measurement outside the window. The reset value covers every column, and
with it every map word and record equals that of release 1.1.

In the pairing unit, stage 1 takes the map word and its open-edge entries,
stages 2 to 5 compute the distance and W, the limit check reads stage 5, and
stage 6 holds the records on their way into the FIFO. The working window
(``column_first``, ``column_last``) loads with the working limits, when a
frame's first word enters stage 5. As each word enters stage 5, a group counter
gives its group g, and the stage 5 pair flag of lane i is set only when the
lane closes a pair and its column 4g + i lies inside the window in use. For a
frame's first word the compare takes the snapshot's window, because the
working window loads at that same edge. A lane outside the window therefore
reaches the limit check without a pair and gives no out-of-limit result
(``outside``), and the marker, the record count and the FIFO writes follow
from that result unchanged. The limit check and the record path after stage 5
are those of release 1.1, and the compare ends at the stage 5 pair registers.

4 Settings
==========

The grey threshold T, the magnitude threshold TM, the four limits and, from
release 1.2, the column window are written through AXI4-Lite at any time.
Each unit uses one consistent set of values for a whole frame. The set is
copied from the registers at the clock edge that accepts a frame's first
group, and each unit loads that copy when the frame's first group reaches it.
The pairing unit loads the window together with the limits. A write that
updates a register at the same edge as the copy is taken is not included. The
values in use therefore change only at frame boundaries, and a frame's last
two rows, which are processed while the next frame enters, still use their own
frame's values.

This holds for frames of every height. The copies wait in a queue of three in
the ``clk`` domain until their frame's first group reaches the units. The
first group of a frame of one or two rows reaches them after one or two later
frames have started, and the frame is still processed with its own copy.

A reset of ``clk`` alone empties the queue with the pipeline, and sets the
values in use to the registers' reset values, which for the window is every
column (COL_FIRST 0, COL_LAST 1023). They stay so until the first frame after
the reset loads its own copy, which is taken from the registers at its first
group. The registers keep their values.

A reset of ``axi_clk`` alone returns the registers, ``COLUMN_WINDOW`` among
them, to their reset values at the third ``axi_clk`` edge after ``axi_rst_n``
falls (section 6). The copies already taken are kept, so every frame accepted
up to that edge is processed with the values written before the reset. The
first frame accepted after it uses the reset values, every column for the
window, unless a register is written before its first group.

A flush changes no register and no copy. The frames ahead of it are completed
with their own values, and the frame that starts after the flush takes its
copy at its first group.

5 Flow control
==============

5.1 Stall and hold
------------------

Two signals hold the pipeline. Both are decided in one cycle from registers
alone and take effect in the same cycle at every register, clock gate and
SRAM enable that they govern.

``stall`` is set while the edge-map output buffer holds two words, or while
the record FIFO holds more than 11 records (fewer than the five that one map
word can give are free). It holds the whole pipeline. The occupancies are
registers, updated from the live ``edge_ready`` and ``rec_ready``.

``hold`` is set while the issue stage has more than one batch of its group
left to issue. It holds every stage upstream of issue and the pixel input.

``pix_ready`` is high when neither signal is set, no flush is running and
``clk`` has been out of reset for one cycle (from the third ``clk`` edge after
``rst_n`` rises).

5.2 Throughput
--------------

The channel accepts one group per cycle while the following conditions hold:

* no group has more than P candidates;
* out-of-limit measurements inside the column window average at most one per
  group, with bursts no larger than the record FIFO's free space (markers
  count as records);
* ``edge_ready`` and ``rec_ready`` are high.

A group with c > P candidates costs ceil(c/P) - 1 extra cycles. A horizontal
edge makes every group of its row a four-candidate group, so at P = 3 such a
row takes 512 cycles. Beyond the record rate, the stall throttles the input,
and nothing is lost.

5.3 Latency
-----------

With ``pix_valid``, ``edge_ready`` and ``rec_ready`` held high, the map word of
a group is presented on ``edge_data`` at most 534 cycles after the group was
accepted, excluding stall and hold cycles. The number is the same for every
group, because the map stays 531 groups behind the input while it runs. While
``pix_valid`` is low the map runs on until it is 521 groups behind.

6 Clocks, resets and modes
==========================

Each clock domain has its own reset. Each reset input is sampled by a
two-stage synchronizer in its own domain, so that the internal reset both
asserts and releases on a clock edge, two cycles after the input changes. The
input must be held low for at least three cycles of its clock. In test mode
the synchronizers are bypassed.

A reset of ``clk`` alone empties the pipeline, cancels a flush, clears the
counters and the status bits, and drops ``pix_ready``, ``edge_valid`` and
``rec_valid``. The registers keep their values, and the values in use return
to the reset values (section 4).

The registers whose values reach the other domain or an output port are
cleared on the clock, at the first edge after the internal reset asserts (the
third edge after the reset input falls), and the valid and ready outputs take
the internal reset directly. In ``axi_clk`` these are the settings, the
command bits and the slave's response state. In ``clk`` they are the counters,
the status bits, the flush state, the output buffer's occupancy, the record
FIFO's output state and level, and the issue stage's batch state. Every other
register is cleared through its reset pin when the internal reset asserts.
Each change that a reset makes at another domain's register or at a port is
therefore a path from a clock edge, timed in every mode. A read taken at an
``axi_clk`` edge up to that first ``clk`` edge returns the counters and status
from before the reset.

A reset of ``axi_clk`` alone returns the registers to their reset values and
drops every AXI4-Lite ready and valid output. The values in use stay in
``clk``-domain copies until the next frame's copy reaches each unit (section
4). A write or read that was in progress is lost.

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both clock
ports in phase at 25 MHz, with ``test_mode`` and ``scan_en`` at 1. Every flip-flop
is a scan flip-flop, in eight chains: chains 0 to 6 hold ``clk`` registers and
chain 7 holds ``axi_clk`` registers. Clock gates pass the clock while
``scan_en`` is 1.

7 Memories
==========

The channel holds eight two-port SRAMs of the kit, each behind a wrapper
that reads on port A and writes on port B. The memories are given in the
following table.

========  =====================================  ==========  ==================================================
Instance  Macro                                  Use         Contents and access
========  =====================================  ==========  ==================================================
RB0-RB2   ``RM_IHPSG13_2P_256x32_c2_bm_bist``    row buffer  rows r-1, r-2, r-3, four pixels a word, each read
                                                             once per accepted group, the oldest row rewritten
                                                             one cycle later
GM0, GM1  ``RM_IHPSG13_2P_256x32_c2_bm_bist``    gradient    magnitudes of rows r-2 and r-3, four 8-bit values
                                                             a word
GD        ``RM_IHPSG13_2P_256x16_c2_bm_bist``    gradient    sectors of row r-2, four 4-bit values a word
OE0, OE1  ``RM_IHPSG13_2P_256x32_c2_bm_bist``    pairing     open-edge table, 16 bits a column, two columns a
                                                             word in each macro, read a word ahead and written
                                                             back as the word leaves pairing
========  =====================================  ==========  ==================================================

No macro sees a read and a write of one address in one cycle, which it leaves
undefined. The wrappers assert it in simulation. Every enable carries the
stall, and the macros keep their read data while disabled. The delay inputs
are tied to 1 and the test inputs to 0.

The read access is 5.25 to 5.55 ns at the slow corner, 5.5 to 5.8 ns with the
5% derate. Of the 6.83 ns left after uncertainty, about 1 ns remains for the
wire to the capture register and its setup, so every read is captured in a
register with no logic in front of it.

8 Floorplan
===========

8.1 Outline
-----------

The outline follows from 52% starting utilization (synthesized cell area and
macro area over core area) and an aspect ratio of 1.6:1. It was sized on the
row and site grid from the synthesis of run r07, where it gave 52.2%, and has
been frozen since. The frozen outline is given in the following table.

====================================================  ===================================
Item                                                  Value
====================================================  ===================================
Macro area, 7 x (702.83 x 136.97) + 419.95 x 136.97   731,387 um2
Core, lower-left corner at (10.08, 11.34) um          2,069.28 x 1,288.98 um (2,667,245 um2)
Die, with a margin of about 10 um                     2,089.79 x 1,313.62 um
Starting utilization of the current netlist           53.1%
====================================================  ===================================

8.2 Macros
----------

The macros stand in strips along the outline, in R0 or MX only, with their
pin edge facing the logic that uses them. Neighbours on an edge stand 60 um
apart with a hard placement blockage in the gap, and every macro has a 10 um
halo. RB0 and RB2 face each other across a 120 um band. OE0 and OE1 face each
other across a 240 um band, twice the plan's, because no vertical routing
layer crosses an SRAM: every net between the pairing logic in that band and
the north-east and south-east regions leaves through the band's west end, and
at 120 um global routing overflowed there (run r03). The placed positions
are given in the following table, from the core's lower-left corner, on the
0.48 x 0.42 um grid.

=====  ===========  ===========  ===========  ===============================
Macro  x (um)       y (um)       Orientation  Pins face
=====  ===========  ===========  ===========  ===============================
RB0    0            1,151.64     R0           south, north-west band
GM0    763.20       1,151.64     R0           south, centre
GD     1,526.40     1,151.64     R0           south, centre and north-east
RB2    0            894.60       MX           north, north-west band
RB1    0            0            MX           north, west region
GM1    763.20       0            MX           north, centre
OE1    1,366.08     387.24       MX           north, east band
OE0    1,366.08     764.40       R0           south, east band
=====  ===========  ===========  ===========  ===============================

The regions follow the data flow from west to east. The west region holds the
input stage, the row-buffer control, the window and the gradient lanes. The
centre holds suppression, issue and the profile engines, where the 18-pixel
window arrives. The east band and the north-east region hold pairing, map
assembly and the output buffers. The south-east region holds the AXI4-Lite
slave and the registers.

8.3 Pins
--------

The pixel pins stand at mid-height on the west edge, within 60 um of the
centre line. The edge-map and record pins stand on the east edge from 20 um
above OE0 upwards. AXI4-Lite, clocks, resets, test and scan pins stand on the
south edge from 60 um east of GM1 eastwards. Signal pins are on Metal2 and
Metal3.

8.4 Routing and power
---------------------

Signals route on Metal2 to Metal5, with Metal1 left to cell pins and rails.
The grid uses Metal1 rails and 4 um TopMetal1 straps at a 75.6 um pitch,
which are the block's supply pins. Over each SRAM, 2 um Metal5 stripes at a
20 um pitch cross its Metal4 supply pins (``VDD!`` near the pin edge,
``VDDARRAY!`` over the array, ``VSS!``) and connect up to TopMetal1. TopMetal2
is left to the chip. Static IR drop must stay within 3% of the supply on each
rail at this level.

8.5 Clock tree
--------------

Every register is reached from its clock pin through a pin buffer, the
trunk and three cells of a branch. The levels are given in the following
table, from the pin down.

==============  ==================  ======================  =========================================
Level           Cell                Fanout                  Placement
==============  ==================  ======================  =========================================
Pin buffer      ``sg13g2_buf_16``   1 (the trunk)           at the ``clk`` or ``axi_clk`` pin, fixed,
                                                            with a buffer every 400 um to the trunk,
                                                            behind the balance chain on ``axi_clk``
Trunk           ``sg13g2_buf_16``,  at most 8               built by the tree builder, buffers 300 um
                ``sg13g2_buf_8``                            apart, sinks clustered within 250 um
Branch root     ``sg13g2_slgcp_1``  1 (the driver)          at the centre of its part
Driver          ``sg13g2_buf_4``    at most 8 leaves        beside the root
Leaf            ``sg13g2_buf_2``    at most 8 registers     at the centre of its registers
==============  ==================  ======================  =========================================

The kit's fanout limit of 8 holds on clock nets, so a part holds at most 64
registers, and its leaves must lie within a half perimeter of 400 um so that
the driver's wire stays short. A clock gate with more registers, or with
registers further apart, is copied, once for each further part, and every
copy takes the same enable and test inputs. The kit marks
``sg13g2_slgcp_1`` as a cell that the resizer must not use, and the copies
are made in the database, not by the resizer. The registers of
a gate are split along the longer side of their box until each leaf holds
at most eight within a half perimeter of 120 um. Such a leaf carries about
45 fF (eight clock pins of 2.9 fF and the wire), which an ``sg13g2_buf_2``
drives with a transition of about 0.16 ns at slow. The gate's own drive is
that of an ``sg13g2_buf_1``, so it drives only the driver beside it.

The free-running registers of each clock hang from an ``sg13g2_buf_1`` for
each part, which stands in for a gate, since the two cells differ by about
35 ps at slow and 16 ps at fast at that load. Every sink of a trunk is then the same three cells above its
registers, and the tree builder balances the trunk without delay chains.
The builder places its root in the middle of the sinks, some 1.1 mm from
the ``clk`` pin, so the pin buffer and the buffers after it drive that wire
instead of the port.

A branch is not balanced against its load. A part of one register reaches
its register about 0.3 ns sooner at slow than a part of eight full leaves,
and that skew is taken by the paths between them and by the hold repair.

Each SRAM's clock pins hang from the trunk, and are moved to a buffer of
their own further up where their capture registers need an earlier clock
(the read path is the SRAM's binding path). ``axi_clk`` is delayed at its
pin by a chain of ``sg13g2_buf_4`` until its mean register arrival matches
that of ``clk`` at slow and fast within 150 ps.

9 Budgets
=========

9.1 Cells
---------

The cell budget of the plan and the count of the first synthesis are given
in the following table, by unit. The measured column comes from a synthesis
that keeps the hierarchy, whose total lies about 15% above the flat netlist's
30,963 logic cells (run r01). Buffers and tie cells are counted apart.

================================  ==========  ==========  ======  ======
Unit                              Plan cells  Measured    Plan    Flops
                                              cells       flops
================================  ==========  ==========  ======  ======
Input and row buffers             1,500       1,877       250     439
Window, delay line and lanes      5,500       6,123       1,450   869
Gradient rows and suppression     3,500       2,263       500     358
Profile engines (3)               10,500      16,588      1,400   1,188
Issue, map assembly, output       2,000       868         400     392
Pairing and record FIFO           5,500       6,203       900     1,345
Control, AXI4-Lite, counters      3,500       1,772       900     434
Clock gates and synchronizers     500         114         50      4
Total                             32,500      35,808      5,850   5,029
================================  ==========  ==========  ======  ======

P = 3 comes nearest the planned 32,000 logic cells in the flat netlist. P = 2
would give about 27,000 and P = 4 about 35,000.

9.2 Timing
----------

The main timing budgets at the slow corner are given in the following table.

=======================================  ============================================================
Path                                     Budget
=======================================  ============================================================
SRAM read to capture register            6.83 ns less 5.5 to 5.8 ns of access leaves about 1 ns for
                                         the wire and the register's setup
``stall`` to the farthest enable         decided from registers, so the whole period less
                                         clock-to-output, uncertainty, the gate's setup (0.21 to
                                         0.36 ns) and the branch below the gate (0.4 to 0.7 ns), by
                                         which the gate is clocked ahead of the launching register
``pix_valid`` to the read enables        3.84 ns after the 3.2 ns input budget, less uncertainty,
                                         the SRAM's setup (0.41 to 0.54 ns at ``A_MEN``) and the
                                         lead of the SRAM clock over the registers
Crossing divide                          two quotient bits a stage, one subtraction in each path
=======================================  ============================================================

9.3 Latency
-----------

The map word of a group depends on the group one to the right, two rows
below, which enters 513 groups later. The front adds 8 register stages, the
engines 10 and the output buffer 1, so with continuous input a word is
presented 531 cycles after its group was accepted, against the bound of 534.
