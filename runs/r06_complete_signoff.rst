..
   ============================================================================
   r06_complete_signoff.rst: the complete sign-off run on run r05's layout
   ============================================================================

#################################################################
r06: the complete sign-off run on the layout of RTL 209ca5a
#################################################################

The complete ``signoff run signoff/ewc.toml -D build=FOLDER -j 4`` was run on
the routed, filled database and GDS of run r05 (RTL of commit 209ca5a), in both
modes (``func`` and ``shift``) and at the three corners, and ran to its end in
74 minutes 36 seconds. It was run from the working tree, in which the pairing
comparator change of commit 7244764 landed while the run was going: the bench,
equivalence and gate-simulation checks ran before it, the ``rtl`` check (at
4,036 s) after it, and passed on that RTL too.

Verdict
=======

``SIGNOFF FAIL``, with 24 checks passed. The checks that did not pass are
given in the following table.

==============  ========  =======================================================================
Check           Result    Figure or cause
==============  ========  =======================================================================
slack           open      setup -0.686 ns at slow (33 endpoints, pairing ``g_tag`` to
                          ``stage6_measurements``); hold -0.147 ns at fast (46 endpoints, scan
                          data inputs in the distance lanes); shift-mode hold -0.081 ns at slow
                          on ``rst_n`` to the first synchronizer stage
clocks          open      slew 344.8 ps against 150 ps at typical, 129 of 5,057 clock pins
electrical      open      2 SRAM address pins at 0.614 ns against 0.595 ns, 7 capacitance pins
                          (worst 354.7 fF against 300 fF) at slow
drc             fail      only because the pending row for DRC is still listed: the main deck
                          and the extra rules ran (862 KLayout rules) and left 0 markers
rtl             fail      only because the pending row for ``rtl`` is still listed: the layout
                          matches the RTL
record          error     ``runs/signoff.csv`` holds no row yet; a run with ``--record`` is due
==============  ========  =======================================================================

Passed: lock, design, size (31,714 of 64,000 cells), structure, crossings,
placement, bench (14 of 14), equivalence, antenna, parasitics, corners, grid,
exceptions, constrained, sdc, coverage, power (122.4 mW on the workload run at
typical), routing (no router marker), LVS (11 of 11), static IR drop (0.13% on
VDD, 0.22% on VSS), macros, gate simulation (20 of 20), mutants, goals. Not
applicable: frozen, rebuilt, levels, faults.

Figures
=======

=======================  ==========================
Figure                   Value
=======================  ==========================
Core                     2,060.16 x 1,285.20 um
Die                      2,080.43 x 1,307.77 um
Placed cells             55,144
Utilization              61.5%
Wire length              2,833,837 um
Power                    122.4 mW (clock 40.6 mW, SRAMs 37.1 mW)
IR drop                  0.22% (2.68 mV, VSS)
DRC markers              0
=======================  ==========================

Diagnosis
=========

The slow-corner setup path starts at the gap tag of stage 5, whose register
drives 231 fF, and the 56 limit-bit selects ahead of the width comparators;
cells of one and two drives carry 170 to 260 fF of extracted wire on it. The
capture clock of ``stage6`` arrives 0.39 ns before the launch clock of the tag,
through different clock gates. Commit 7244764 compares each width against
both limit pairs and selects the results by the tag.

The clock-slew misses are leaf wires of 200 to 250 um around OE0 and OE1: the
tree builder put the leaf buffers of gated branches on the far side of the
SRAMs, and the placement estimate showed 87 ps where the extraction gave
345 ps. The flow now gives far sinks a local buffer after the tree
(``flow/clock_fix.tcl``, commit 4ae35fe).

The hold misses are scan-data inputs between gated branches, whose arrivals
differ by up to 0.4 ns, and the shift-mode reset input. The ECO stage
(``flow/eco.tcl``) repairs hold against the extraction with a 0.10 ns margin
and puts a delay cell ahead of each first synchronizer stage.
