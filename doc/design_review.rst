..
   ============================================================================
   design_review.rst: review findings on the channel plan
   ============================================================================

###########################
Design review of the plan
###########################

1 Findings
==========

The plan was reviewed against the statement of work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R8 come from the first review and R9 to R13 from a
second one. Each held for the plan as it stood, and each was fixed in the plan
and the specification before the RTL was written. The findings are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second, lagged row-buffer read needs three accesses on two ports in the first cycles of every row, so the channel runs at 3.83 to 3.89 pixels per clock.
     - high
     - One read per buffer per cycle at the accepted word, the write one cycle later, and the engine window carried in a register delay line.
     - bench run ``workload`` (rows back to back at full rate), SRAM wrapper assertion
   * - R2
     - A vertical edge at x = 9.3 is kept at x = 9 or x = 10, 40/64 pixel from the crossing, which a 6-bit offset cannot hold.
     - high
     - 7-bit offset with code -64 as the cleared flag, polarity in bit 11, sector in bits 10:7.
     - bench run ``subpixel``
   * - R3
     - A threshold written during frame N and loaded at the next frame start applies to frame N's last two rows.
     - medium
     - Settings copied at the frame's first group and loaded by each unit when that group reaches it (specification, section 4).
     - bench run ``settings``
   * - R4
     - Two out-of-limit records per group halve the rate once the 16-record FIFO fills.
     - medium
     - Throughput stated for at most one record per group on average, stall without loss beyond it (specification, section 5.2).
     - bench run ``dense``
   * - R5
     - A horizontal edge makes every group of its row a four-candidate group, 512 cycles a row at P = 3.
     - low
     - Stated in the specification. The workload keeps every group at P or fewer.
     - bench run ``issue``
   * - R6
     - 40 um gaps between neighbouring SRAMs fill with cells and overflow at their mouths in global routing.
     - low
     - 60 um gaps with hard placement blockages.
     - global route of run r02
   * - R7
     - With a size ratio of 1.5 the cell ceiling would be 96,000.
     - medium
     - ``size_ratio = 1.0`` in the locked limits, and P set from the first synthesis.
     - run r01
   * - R8
     - Tie cells, hold cells and engine cost are missing from the budget, which puts P = 3 near 40,000 cells.
     - low
     - The budget counts them apart, and P is left to the first synthesis.
     - run r01
   * - R9
     - A full-contrast edge (grey levels 0, 0, 64, 255, 255) saturates three magnitudes, and keeping the first or last plateau pixel puts the crossing out of the profile's reach.
     - high
     - On a saturated plateau the pixel with g0 < T <= g+ is kept (specification, section 3.5).
     - bench run ``subpixel``, model self-check
   * - R10
     - An asynchronous reset of one domain changes registers inside the other domain's setup window, so a frame can be checked against a limit that was never written.
     - high
     - Both edges of each reset are taken on its clock by the synchronizer. Every register whose value reaches the other domain or a port (settings, commands and response state in ``axi_clk``; counters, status, flush state, output buffer occupancy, record FIFO level and output state, and the issue stage's batch state in ``clk``) is cleared on the clock one edge later, and the valids and readies at the ports take the internal reset directly, so every change that crosses is a path timed by sign-off (specification, section 6). The other registers clear through their reset pins. Their clear arcs, which sign-off leaves untimed, stay inside their own domain, where they end at registers held in the same reset, datapath registers, clock-gate enables and SRAM inputs. Whether a change there that misses the next edge can matter is not checked.
     - bench run ``resets`` (RTL); ``make reset-paths`` (``scripts/reset_paths.tcl``, clear arcs on) fails on release 1.1's layout (run r33) and is run on every final layout by ``make checks``; ``make test-reset-paths`` in CI (placed database, and a planted reset pin)
   * - R11
     - A stall before the frame-start bit reaches pairing lets a later write change the limits while the engines keep the old threshold.
     - medium
     - One snapshot of every setting at the frame's first group.
     - bench run ``settings``
   * - R12
     - 16 bits per column leave 8 bits for a row number, so a 266-row gap reads as 10 rows.
     - medium
     - A saturating 8-bit count of rows passed, expiry at 255, and a column distance of at most 254 rows (specification, section 3.10).
     - model self-check, pairing unit bench (460-row frame)
   * - R13
     - A 32-bit record cannot hold kind, axis, column, row and a 14-bit distance.
     - medium
     - A marker record with frame and row ahead of each row's first measurement record.
     - bench runs ``dense`` and ``random``

2 Settings queue for short frames
=================================

Frames of one to three rows are specified, each processed with the settings
copied at its own first group (specification, sections 2.1 and 4). The frozen
RTL kept one snapshot, rewritten at every frame start, so a frame of one or
two rows that was followed at once by another frame used a later frame's
settings. The change adds a queue of three copies in ``ewc_control``. A frame
start pushes the register values, and ``settings_advance`` from the front
moves the oldest copy into the snapshot when the frame's first group leaves
the window stage. The change was reviewed against the statement of work, the
specification and the interface datasheet alone.

2.1 Cases worked through
------------------------

The RTL read was the change to ``ewc``, ``ewc_front`` and ``ewc_control``, the
row flags of the input and row-buffer stages, and the units that load from the
snapshot (suppression, issue, engines and pairing). A copy is pushed at the
edge that accepts column 0 of a frame's first row r, and popped at the advance
that takes column 3 of row r+2, when that group leaves the window stage. Only
the frames that start in rows r+1 and r+2 can push in between, so at most three
copies wait, and only while one-row frames follow each other. A push and a pop
never fall on one edge. Flush padding advances the front, so the queue is empty
when a flush ends. A reset of ``clk`` clears the count and every row flag up to
the window stage, so no pop comes without its push and the copies, which have
no reset, are never read before they are written. The next snapshot load comes
at least 256 advances after the one before, by which time the first group has
passed every unit that loads from the snapshot. Both gate enables carry
``stall`` and ``hold`` through ``front_advance``, and ``u_pending_gate`` takes
``scan_enable``. The registers, ``STATUS``, the counters and the read-back are
unchanged.

2.2 Checks run
--------------

The checks that were run on the changed RTL are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Bench, all 11 runs (``signoff run --only bench``)
     - pass, 15 of 15 items
   * - Bench runs with a checker bound to ``ewc_control``
     - at most 3 copies (run ``short``), no push and pop at one edge, no overflow or underflow, every reset of ``clk`` met an empty queue
   * - Run ``short`` on the frozen RTL
     - fail, 8 map errors from row 4 on
   * - Case written for this review and not kept: ten one-row frames at full rate, one-row frames with backpressure and a flush requested mid-row, a reset of ``clk`` with three copies waiting, then short frames after it
     - pass, and fail on the frozen RTL
   * - Four-state reset check on RTL (``scripts/check_reset.sh``)
     - pass, 2,937 cycles, no unknown control output
   * - Mutants (``signoff run --only mutants``)
     - pass, no drawn mutant falls in the queue
   * - ``ewc_control`` alone in Yosys, typical library, before scan
     - 432 to 650 flip-flops, 31,558 to 48,509 um2
   * - ``pix_valid`` to the enable of ``u_snapshot_gate``, routed layout of the frozen RTL, slow, extracted
     - slack 3.44 ns

The extra 16,950 um2 raise the starting utilization in the frozen outline to
53.1%, as the floorplan check measures it, against the 52% target. The check
accepts 1.5 points either way, so that a netlist change after the freeze of
up to about 40,000 um2 of cells still fits the outline while the placed design
stays under the check's 60% bound.
The queue's 216 mux selects go on the ``frame_started`` net whose slack is
given above, so no new critical path is expected. Synthesis, placement and
sign-off timing of the changed RTL, the crossing, gate-level, equivalence and
scan shift checks, and the reset check on a netlist were not run. The queue
bound rests on the reasoning above and on simulation, with no formal proof.

2.3 Findings
------------

The findings are given in the following table. None blocks the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix asked for
     - Covered by
   * - R14
     - No run resets ``clk`` while a copy waits. With the reset of ``pending_count`` removed (a mutant of the kind "never reset" that the mutant check draws), all 11 bench runs still pass. The review case above, with three one-row frames waiting at the reset, fails with 8 map errors.
     - medium
     - Add to run ``short`` a reset of ``clk`` with three copies waiting, and short frames after it, the first without a new write.
     - bench run ``short``, which fails with the reset of ``pending_count`` removed
   * - R15
     - A push and a pop never meet, so the subtraction in ``push_slot`` and the push into a shifting queue are unreachable. ``push_slot = pending_count`` passes every run, including the review case, and will survive as a mutant if drawn.
     - low
     - Drop the unreachable path, and assert in simulation that no push meets three waiting copies and no pop meets none.
     - checker bound for this review
   * - R16
     - The new row of the interface datasheet, section 3.3, repeats the rule of the specification, section 4, names only frames of one or two rows back to back, and is not a case of two requests that meet.
     - low
     - Drop the row, since the rows on writes during a frame and at a frame's first group already give the outcome.
     - none needed
   * - R17
     - The specification, section 2.3, says a frame's last two rows are completed by the next frame's first rows or a flush. After a one-row frame they are completed by rows of two later frames, or by one row and flush padding.
     - low
     - Say the rows that follow, of later frames or flush padding.
     - run ``short``

3 Registered pop of the settings queue
======================================

The settings queue of section 2 now pops from a register. ``pending_pop`` is
set at the edge after ``settings_advance``, and both the queue and the snapshot
are clocked by it in place of the strobe. The queue's data select no longer
reads ``frame_started``. When ``u_pending_gate`` fires without a pop, the edge
is taken as a push into slot ``pending_count``. The change takes
``pix_valid`` out of the snapshot gate's enable and the 216 data selects of the
queue, where run r10's clock-tree stage placed 209 setup misses. It was
reviewed against the statement of work, the specification and the interface
datasheet alone.

3.1 Cases worked through
------------------------

The RTL read was ``ewc_control`` and ``ewc_front_input``, the row flags of
``ewc_row_buffers`` and ``ewc_window_line``, and the units that load from the
snapshot (suppression, issue, engines and pairing). ``window_first`` is set
after the advance that takes column 2, so the strobe is the advance that takes
column 3 and ``pending_pop`` is high only while column 4 is next. A push needs
column 0. The count can only be cleared to 0 by a reset of ``clk``, which also
clears ``pending_pop``. A push and a pop therefore never fall on one edge,
under stalls, hold, backpressure and flushes. A frame's own push comes at
least three edges before its pop, and at most three copies wait, as before.

Had they met, the queue would shift and the push would be lost with the
count unchanged. The frame would then load a leftover copy from slot 2, and a
push with three copies waiting would be dropped and the count would wrap to 0.
Neither case can occur, but nothing in the design or the testbench checks for
it (R19).

Suppression is the first unit to load. It loads at the fourth advance after
the strobe, while the snapshot now changes at the first edge after it. At
least three edges lie between them, whatever the stalls. The registered pop
delays every snapshot change by exactly one clock, so the changes stay as far
apart as before. Loads of the previous frame see the old value for one clock
longer. The pop is not held by ``stall`` or ``hold``, so the snapshot can
change in a held cycle. This is harmless because suppression and issue load
only at an advance and pairing loads only with the stall low. A reset of
``clk`` between the strobe and the pop clears ``pending_pop``, the count and
every row flag. The group that carried the strobe is lost, and the snapshot
returns to the reset values until the next frame's own copy arrives, as the
specification (section 6) requires.

``pending_pop`` is a scan flip-flop on the free-running ``clk``. It has the
asynchronous reset of ``clk``, like ``write_pending``, and is covered by the
four-state reset check. Both gates keep ``scan_enable``, and the snapshot gate
keeps ``~reset_n``. Two statements of section 2 no longer hold. The gate
enables no longer carry ``stall`` and ``hold``, and the data selects no
longer hang on the ``frame_started`` net. The push edge is unchanged, so the
rows of the interface datasheet, section 3.3, on writes during a frame and
at a frame's first group, keep their outcome.

3.2 Checks run
--------------

The checks that were run on the changed RTL are listed in the following
table. The checker, the mutant and the forced resets existed only for this
review and were not kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Bench, all 11 runs (``signoff run --only bench``)
     - pass, 15 of 15 items, 4 pixels per clock, latency 531 cycles
   * - All 11 bench runs in Icarus, with a checker bound to ``ewc_control``, suppression, issue and pairing
     - no push at a pop edge, no push with three copies waiting, no pop with none. Every load takes the copy pushed at its frame's first group, with exactly one pop before it. The pop leads the load by at least 3 edges (suppression), 5 (issue) and 19 (pairing), and by at most 254 at pairing (run ``dense``). There are 3 copies at most (run ``short``). Pops fall on stalled edges in 6 runs and on held edges in 3.
   * - Internal reset of ``clk`` forced in the cycle between strobe and pop, with 1, 2 and 3 copies waiting (run ``short``) and with 1 (run ``random``, seed 1)
     - the checker finds no error. The next frame loads its own copy in every unit. The bench reports map errors, because its case has no such reset.
   * - ``pending_pop`` without its reset, the same 11 runs and the forced reset with 3 copies waiting
     - every run passes and the checker finds no error
   * - Four-state reset check on RTL (``scripts/check_reset.sh``)
     - pass, 2,937 cycles, no unknown control output

Synthesis, placement, clock-tree and sign-off timing of the changed RTL were
not run. Neither were equivalence, gate-level, scan shift, mutant and coverage
checks. The timing gain is taken from the change's own account of run r10.

3.3 Findings
------------

The findings are listed in the following table. None blocks the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix asked for
     - Covered by
   * - R18
     - ``frame_started`` still brings ``pix_valid`` and ``pix_sof`` to the enable of ``u_pending_gate`` and to ``pending_count``. That path has the same shape as the one to the snapshot gate that missed by 0.272 ns. No layout run of the changed RTL shows that the queue now meets timing. Run r10 has neither a row in the runs table nor a record.
     - medium
     - Take the changed RTL through the clock-tree stage and report these endpoints and the data input of ``pending_pop``. Record run r10 and that run. If the gate enable still misses, a registered push is not enough. It would take the copy one edge late and change the outcome of a write at a frame's first group, so the copy must still be taken at the original edge.
     - run r11 (commit bebf7e1), clock-tree stage at slow with placement estimates: enable of ``u_pending_gate`` +0.20 ns, ``pending_pop`` +0.77 ns, ``pending_count`` +0.81 ns; runs r10 and r11 are in the runs table with records
   * - R19
     - The data select depends on a push and a pop never meeting, and on no push arriving with three copies waiting. A breach would pass silently, and the frame would use a leftover copy. The R15 assertion could not go into the testbench, because the design check rejects a testbench that reaches inside the design.
     - low
     - Put immediate assertions in ``ewc_control`` itself, as ``ewc_issue`` and the SRAM wrappers already do. They should cover a push at a pop, a push with three copies and a pop with none. This also closes R15.
     - checker bound for this review
   * - R20
     - The mutant "``pending_pop`` never reset" is equivalent. ``settings_advance`` stays low for the whole of a reset of ``clk``, and that reset lasts at least three edges, so the register clears at the first of them. All runs pass with the mutant, including the forced reset with three copies waiting.
     - low
     - Keep the reset. If the mutant check draws this mutant, list it in the testbench's table of mutants that no port can catch, with this reason.
     - none possible; the mutant check of run r17 (RTL bb13b84) drew 32 mutants of all kinds and 20 control mutants, and this one was not among them (the one survivor is the ``write_pending`` reset of ``ewc_gradient_rows``, listed in the testbench's table)
   * - R21
     - The comment in ``ewc_control`` places the pop at "column 3 of a first row". The comment in ``ewc_front`` says that the strobe moves the copy into the snapshot.
     - low
     - Say that the strobe is the advance that takes column 3 of the row two below the frame's first row, or its padding, and that the copy moves at the next edge.
     - none needed

4 Clock tree built from its loads
=================================

The clock structure of the specification, section 8.5, replaced the tree
builder's own trees behind the gates and its delay chains. The section was
reviewed against the statement of work and the specification alone, with
delays, transitions and loads recomputed from the kit's Liberty files and
the kit's clock-wire values (2.49 ohm and 0.145 fF per um). The leaf load
(45 fF), the leaf transition (0.157 ns at slow, 0.105 ns at typical), the
driver's transition with eight leaves (0.143 ns at slow), the 64-register
part and the gate's drive were found as stated.

4.1 Findings
------------

The findings are listed in the following table, with what was done about
each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The pin buffer alone drives the wire to the trunk's root, 0.25 pF and about 4.3 kohm estimated, an Elmore delay of 0.61 ns and about 0.85 ns of transition at the root's input at typical.
     - high
     - A buffer every 400 um on that wire, placed after the tree is built (``flow/cts_repair.tcl``). The clock-slew limit of sign-off applies at register clock pins, so the root's input was never a sign-off miss, but the delay and its variation were.
     - run r23: 3 buffers on the 1,203 um from the ``clk`` pin buffer to the trunk root; clock slew at register pins 122 ps at typical; mean insertion 1.917 ns at slow
   * - R23
     - A chain of ``sg13g2_buf_4`` matches ``axi_clk`` to ``clk`` at slow and fast only while both trees are mostly cells. With 0.46 ns of wire on ``clk``, the best match leaves 0.19 ns at both corners, and a crossing at fast can miss hold by about 80 ps.
     - medium
     - The wire to the ``clk`` trunk is buffered (R22), and the ECO rounds recount the chain against the extraction. The balance of the means stays within 150 ps by the clock check. Every crossing is timed by sign-off at both corners.
     - run r23: ``axi_clk`` 72 ps after ``clk`` at slow and 15 ps before it at fast (clock check); sign-off hold met at every corner
   * - R24
     - Branches are not balanced against their load: 0.38 ns at slow for a part of one register against 0.67 ns for eight full leaves, up to 0.34 ns of skew with 5% OCV. Scan shift hold from a one-register part into a full part at fast comes to about -12 ps with the unshared trunk derated.
     - medium
     - Not fixed. The hold repair of every stage and the ECO rounds take the skew, and sign-off times shift mode at fast. Sizing the leaf and driver by their load is left open.
     - run r23: shift-mode hold at fast +0.097 ns
   * - R25
     - A gate of one register costs more when enabled (about 91 fJ a cycle) than it saves when disabled (about 6 fJ), and clocks its register 0.29 ns early.
     - medium
     - Not fixed. Merging or removing such gates is an RTL change, and the bench is locked for this release.
     - none
   * - R26
     - Nothing bounds a part's size, so a driver of eight leaves can carry 1 mm of wire, beyond which an ``sg13g2_buf_4`` exceeds 150 ps at typical. At global route of run r22 five drivers' nets spanned 830 um to 1.17 mm.
     - high where such a part exists
     - Parts are split at a half perimeter of 400 um, each with its own copy of the gate.
     - run r23: 131 gate copies, 264 branches
   * - R27
     - The budget of ``stall`` to the farthest enable left out the branch by which the gate is clocked ahead of the launching register (up to 0.71 ns at slow with OCV) and the gate's setup at the enable's transition.
     - medium
     - Section 9.2 states both.
     - run r23: setup met at slow, +0.068 ns
   * - R28
     - The SRAM clock pins on the trunk are 0.38 to 0.67 ns ahead of their registers at slow. The read-enable budget gave the SRAM's setup as about 0.3 ns, where ``A_MEN`` takes 0.41 to 0.54 ns, and write data from a gate of 32 registers can miss hold at fast by about 40 ps.
     - medium
     - Section 9.2 corrects the setup and states the lead. Hold at the SRAM inputs is repaired by the flow and timed by sign-off at fast.
     - run r23: setup and hold met at every corner
   * - R29
     - Registers on different parts share no branch, and across the die about 0.8 ns of trunk is unshared, so 5% OCV takes about 0.15 ns of setup at slow and 70 ps of hold at fast between such registers.
     - medium
     - Not fixed beyond the shorter trunk. The sign-off timing includes the derate.
     - run r23: setup +0.068 ns at slow, hold +0.097 ns at fast
   * - R30
     - The section named one ``sg13g2_buf_1`` for the free-running registers of a clock, which serves only 64 registers.
     - low
     - One stand-in for each part.
     - none needed
   * - R31
     - The kit marks ``sg13g2_slgcp_1`` as not to be used.
     - low
     - The section says that the copies are made in the database, not by the resizer.
     - none needed

5 Column window (release 1.2)
=============================

Release 1.2 adds one function, the column window of the specification,
section 3.11. The RW register ``COLUMN_WINDOW`` at offset 0x1C holds
``COL_FIRST`` and ``COL_LAST``, and a measurement record enters the record
FIFO only when its column lies between them. The window is a setting of the
specification, section 4. ``ewc_registers`` keeps it as a fourth setting with
a clock gate for each byte lane, and ``ewc_control`` queues it beside the
72-bit copy of the other settings (``pending_window``, ``snapshot_window``) on
the same gates. The pairing unit loads it with the limits. A group counter
gives the column of each lane as a word enters stage 5, and the compare with
the window clears the lane's pair flag at that stage, so the limit check and
``outside`` keep the logic of release 1.1. The marker rule, ``RECORD_COUNT``
and the FIFO writes follow from ``outside``. ``ID`` reads 0x45574302.

The frozen design of release 1.1 (run r23) stays as it is. The change is a
patch under ``eco/`` that make applies to a copy, and it is placed on the
routed layout as a functional ECO with its own sign-off configuration. With
the reset value of the window, every map word, record, latency and rate of
every existing case equals that of release 1.1.

5.1 Cases worked through
------------------------

The cases in which the window meets the marker rule, the settings queue, a
reset or a flush are given in the following table, with the outcome and the
bench run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Case
     - Outcome
     - Shown by
   * - Every out-of-limit measurement of a row lies outside the window
     - No marker and no record for the row, and ``RECORD_COUNT`` does not change. The row's map words are sent as before.
     - bench run ``window``, seed 7
   * - The first out-of-limit measurement of a row lies outside the window and a later one inside
     - The marker goes ahead of the later measurement's record, once for the row.
     - bench run ``window``, seed 7
   * - A map word with out-of-limit pairs on both sides of a bound, and at x = ``COL_FIRST`` and x = ``COL_LAST``
     - The lanes inside the window, both bounds included, give records in increasing x after the marker if it is due. The other lanes give none.
     - bench run ``window``, seed 7
   * - Dense out-of-limit rows with most measurements outside the window
     - Measurements outside the window take no place in the record FIFO. The stall level counts the records in the FIFO as before.
     - bench run ``window``, seed 7
   * - A copy with ``COL_FIRST`` greater than ``COL_LAST``
     - The frame sends no measurement record and no marker, and ``RECORD_COUNT`` does not change.
     - bench run ``window``, seed 7
   * - Frames of one, two and three rows back to back, each with its own window
     - Each frame's records follow its own window, with up to three copies queued.
     - bench run ``window``, seed 7
   * - ``COLUMN_WINDOW`` written at the edge that accepts a frame's first group
     - Not included in that frame's copy. Used from the next frame that starts after the write.
     - bench run ``window``, seed 7
   * - ``COLUMN_WINDOW`` written during a frame
     - Used from the next frame that starts after the write. The frames already queued keep their windows.
     - bench runs ``settings`` and ``window``, seed 7
   * - ``COLUMN_WINDOW`` written with some byte strobes low
     - Only the bytes with their strobes high change, and a frame copies the bytes as they stand at its first group.
     - bench run ``registers``, seed 6
   * - A reset of ``axi_clk`` alone with frames queued
     - The queued frames keep their copies. ``COLUMN_WINDOW`` reads 0x03FF0000 in the first access after the reset, and the first frame accepted after it uses every column.
     - bench run ``settings``
   * - A reset of ``clk`` alone
     - ``COLUMN_WINDOW`` keeps its value. The queue empties with the pipeline, and the window in use returns to every column until the first frame after the reset loads its copy, taken from the register at its first group.
     - bench run ``window``, seed 7
   * - A flush while the window is not at its reset value
     - The register and the queued copies are unchanged. The frames ahead of the flush finish with their own windows, and the frame after it takes its copy at its first group.
     - bench run ``window``, seed 7
   * - Reads of ``ID`` and of offsets 0x1C, 0x3C and 0xFC
     - ``ID`` reads 0x45574302. Offset 0x1C gives OKAY and 0x03FF0000 after reset, where release 1.1 gave DECERR and 0. Offsets 0x3C and 0xFC still give DECERR and 0.
     - bench run ``registers``, seed 6
   * - Every existing case, with the window at its reset value
     - Every map word, record, latency and rate equals that of release 1.1.
     - the existing bench runs, ``workload`` to ``short``

5.2 Findings
------------

The findings of the review of the release plan are given in the following
table, with the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - E1
     - Register outcomes change. A read of offset 0x1C gives OKAY where release 1.1 gave DECERR, a reset of ``axi_clk`` resets the window with the other settings, and ``RECORD_COUNT`` leaves out the markers.
     - medium
     - Outcomes as specified (specification, sections 3.11 and 4, and the interface datasheet, sections 3.2 and 3.3).
     - bench runs ``registers`` (seed 6) and ``settings``, which also check ``COLUMN_WINDOW``
   * - E2
     - The change adds clock cells outside the except list of the frozen check. New byte-lane gates, their leaves and the gate copies for about 130 new registers change the cells and sinks of the tree.
     - high
     - The ECO hangs every new register by the rule of the specification, section 8.5, with at most eight registers a leaf and eight leaves a driver. A new part is a copy of its gate with its own driver and leaves. Every clock cell that the ECO adds is logged and listed under the frozen check's exceptions, so that the check passes.
     - frozen check of run r27 (passes, 7 of 7)
   * - E3
     - The ECO rounds move start cells. Resized start cells are unlocked at legalization, balance buffers are removed, and the final stage resizes cells.
     - high
     - The ECO rounds run in frozen mode. Every start cell is locked before each legalization, a new master is taken only where it fits the cell's present sites, and no balance buffer of ``axi_clk`` is removed.
     - run r27: 0 start cells moved, 181 removed by the patch and listed, 41 resized in place
   * - E4
     - The ECO stitches its new registers into the scan chains, so the chain-order report of placement no longer matches the stitched chains and their lengths.
     - medium
     - The ECO writes its own chain-order report, the scan check reads it, and the chain table of the integration notes is renewed.
     - scan check of run r31: passes, 5,404 flops on 8 chains, 0 wrong bits (the failure of runs r27 and r29 was the tracer's, finding W6)
   * - E5
     - With the frozen design edited in place, ``make signoff`` would rebuild the new RTL from scratch, and the frozen check would fail on every cell.
     - high
     - The frozen design stays. The change is a patch under ``eco/`` that make applies to a copy, with its own sign-off configuration. The sign-off of the base equals run r23 by the record check.
     - run r27: the base's sign-off gives run r23's figures

5.3 Closing the ECO (release 1.3)
---------------------------------

Release 1.2's ECO ended open in runs r27 and r29. The causes read from their
paths and stages, and the fix that the ECO stage now makes for each, are
given in the following table. Runs r30 to r32 are recorded in
``runs/r30_r31_window_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 38 25

   * - Id
     - Failing case
     - Fix
     - Shown by
   * - W1
     - Setup -0.368 ns from ``u_pairing.width_max[0]`` into ``stage6_count[2]``. The window gate was an AND after the 14-bit limit compare, on the record path's worst cone.
     - The window clears the stage-5 pair flag instead. ``tag_pair[5]`` loads the stage-4 pair and the window compare, and ``outside`` is release 1.1's line again (specification, section 3.11). The patch changes the D pins of four pair registers and no gate of the limit check. Gating at stage 6 or gating ``tag_valid[5]`` is not allowed, as it would set ``marker_sent`` or stop the row and group counters.
     - run r31: setup +0.135 ns at slow, worst path ``rec_ready`` into ``u_record_fifo.read_pointer[3]``; no endpoint of the limit check misses
   * - W2
     - Clock slew 406 ps at typical. New registers were hung on leaves before legalization moved them up to 219 um, and gate copies went on trunk nets already at eight loads.
     - The new cells are legalized first with every other cell locked. Leaves are then formed from legal places, at most eight registers within 120 um and eight leaves a driver, and a gate copy is clocked from the nearest trunk net with fewer than eight loads. New clock cells are legalized with registers and logic locked, and registers, clock cells and pin buffers stay locked in every later legalization. Each new clock net's loads, span and slew are reported on every extraction. The 162 ps of attempt 3 was on an ``in_window`` register, which W1 removes. Run r28's database was not kept, so that case was not read.
     - run r31: clock slew 125 ps at typical, 0 of 5,404 pins over; new leaves up to eight registers and 119 um, 164 ps at slow on the first round's extraction
   * - W3
     - Recovery -1.254 ns on 65 endpoints. The new reset and shift-enable pins were tapped from the trees' nets, and the rounds' design repair rebuilt the reset tree.
     - Every group of new registers (at most eight within 120 um) gets its own reset and shift-enable buffer, fed from the nearest start net of the tree with fewer than eight loads. Start nets whose pins the patch left unchanged are dont_touch during design and setup repair, and a repair cell on such a net stops the stage.
     - run r31: recovery +0.529 ns at slow; frozen check passes with 0 start cells moved
   * - W4
     - The rounds' setup repair ran with ``scan_en`` free and spent its moves on shift-enable paths.
     - Every setup repair of the ECO runs with ``scan_en`` held low, and ``test_mode`` is held low by the functional constraints. Hold repair runs with ``scan_en`` free, which covers the shift paths. The base flow keeps ``scan_en`` free, as the README says.
     - run r31: the first round's repair reverted 9 sizings and the second 8, against 49 and 48 in run r27
   * - W5
     - ``s_axi_awaddr[3]`` to ``[5]`` fed new gates ahead of their port cells.
     - A new load takes a start net of its signal's buffer tree and never an input port's own net while a net behind the port's buffer or hold cell exists.
     - run r31: ``port_buffers`` passes, 0 ports
   * - W6
     - Scan chain 0 ended after ``tap_lower_rise_q[10]`` after the first frozen round.
     - The chain was whole. On run r30's first-round database the scan path from that flop to the new register ``u_pairing.column_last[6]`` passes nine repeaters (eight ``sg13g2_buf_1`` hold cells and one ``sg13g2_buf_8``), one more than the tracer followed. The tracer now follows any chain of buffers, inverters and delay cells and names the nets of a break, and ``make test-scan-trace`` shows it following twelve planted repeaters and reporting a planted open. Each new flop also takes its scan input through a buffer of its own.
     - run r30: the old tracer fails at 680 of 747 flops, the new one traces all 5,408 and the flush passes with 0 wrong bits
   * - W7
     - Attempt 3's fix stage was run by hand and never saw DRC, LVS or the frozen check.
     - The script is removed. The make flow's patch stage, two frozen rounds and sizing pass make the whole change.
     - run r31: the frozen check, DRC, LVS, antennas and routing pass on the make flow's result
   * - W8
     - The last round sized its own new nets without wires, and ``fanout20440`` ended at 1.9 ns of slew.
     - The second round's result is extracted again, and a sizing pass (``make eco-window-size``) repairs the ECO's cells against that extraction, with setup repair by sizing and pin swaps only.
     - run r31: electrical checks pass at every corner and mode, worst data slew 0.388 ns against 0.595 ns at slow
   * - W9
     - The release run took 5 h 15 min.
     - ``make signoff`` overlaps the window's synthesis with the base's stages, the base's sign-off, checks and views with the ECO's stages, and the ECO's views and layout checks with its sign-off, at most 15 threads in all, and prints the time of every step.
     - not yet shown: the release run of release 1.3 is to be made
   * - W10
     - With ``--record`` the record check is not applied, so the release run alone did not show the base equal to run r23.
     - The run compares the ``ewc`` rows of the ``runs/signoff.csv`` that it wrote with the committed file, and runs ``signoff run --release`` for both configurations. A changed figure fails the comparison.
     - ``scripts/compare_record.py`` fails on a copy with one changed figure; the release run is to be made
