# CarabidBeetle-EWC

CarabidBeetle-EWC is the edge-width checker channel of a die-to-database photomask inspector's image-processing ASIC.
It takes one 1,024-pixel sub-swath of the rasterized, anti-aliased 8-bit reference image at four pixels per clock,
finds every edge to 1/64 pixel, measures feature widths and gaps along the row and down the column, and reports the
measurements outside the programmed limits. It is hardened flat as one IHP SG13G2 macro (`ewc`) at 142 MHz, with
about 31,000 logic cells, three profile engines and eight two-port SRAMs.

**Signed off.** Run r19 ends SIGNOFF PASS (28 checks passed; lock, frozen, rebuilt, levels, faults and record not
applicable), and every own check passes. It is `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` of commit 746eda7 in
one piece, from an empty `build/` in a clean clone, in 2 h 18 min 32 s on 8 threads (record
`runs/r19_one_piece_signoff.rst`). Commit 746eda7 has the flow of commit b141fe4. Run r19's final database and views
equal, byte for byte but for dates, those of run r17, which was `make signoff` of b141fe4 in the build folder of run
r16, completed there after two crashes in the resizer (record `runs/r16_r17_signoff.rst`). The figures below are
therefore those of both runs.

**RTL.** RTL freeze was declared at commit 7244764. The settings queue of commit 3fcf6f2 (frames of one to three
rows, each with its own settings), its registered pop (8560d06) and its assertions (bb13b84) are reviewed
(`doc/design_review.rst`, sections 2 and 3); bb13b84 is the RTL of runs r11 to r19.

![Layout](doc/layout.png)

The final layout of run r19 (2,090 x 1,314 um): the SRAMs are highlighted (row buffers RB0 to RB2 on the west edge,
gradient rows GM0, GM1 and GD on the north and south edges, the open-edge table OE0 and OE1 on the east edge), the
standard cells are grey, and of the routing only the clock tree is drawn, since the signal wires cover the whole core at
this size. Made by `make picture` (`flow/picture.tcl`).

## Targets and results

Each figure names the run that made it (records in `runs/`). Run r19 is commit 746eda7 (flow of b141fe4, RTL of
commit bb13b84) from an empty build folder; its final database equals run r17's, so the column holds both runs'
figures. Run r10 (commit 0d65115, RTL 3fcf6f2) is the earlier sign-off, given for comparison.

| Target | Specification | r19 (= r17) | r10 |
|---|---|---|---|
| Main clock, setup | 7.04 ns at slow (1.08 V, 125 C), 5% OCV, 210 ps uncertainty | met, +0.058 ns (`u_pairing.stage1_edge[0]` into `u_distance.stage2_offset_term[29]`) | met, +0.123 ns |
| Hold | met at every corner and mode, 50 ps uncertainty | met: +0.093 ns func at fast, +0.010 ns shift at fast (`axi_rst_n` into its synchronizer) | met, +0.013 ns shift at fast |
| Port budgets | 3.2 / 3.5 / 3.8 / 5.6 ns, resets 7.04 ns | met; port register skew at most 0.383 ns against 0.5 ns | met |
| AXI4-Lite clock | 14.08 ns, synchronous to `clk` | mean arrival 2.707 ns against 2.721 ns for `clk` at slow, 1.139 against 1.203 ns at fast | 44 and 94 ps before `clk` |
| Clock slew | at most 150 ps at typical | 61 ps at worst | 68 ps |
| Electrical limits | the kit's slew, capacitance and fanout | met; worst SRAM input slew 0.367 ns at slow (OE1 `B_DIN[9]`) against 0.595 ns | 2 SRAM address pins at 0.649 ns |
| Routing, antennas | clean | clean, 0 router violations | clean |
| DRC, LVS | clean (kit decks, no waiver) | DRC 0 markers on 862 rules; LVS 142,541 instances and 50,192 nets, 0 opens, 0 shorts | DRC 0; LVS passed |
| Power grid, IR drop | every cell on its supplies; under 3% per rail | met; 0.206% on VDD, 0.176% on VSS | grid failed on two delay cells |
| Equivalence, RTL check, gate simulation, crossings | pass | pass (gate simulation 22 of 22, 5,276 of 5,276 registers proved) | pass |
| Power | reported | 123.8 mW on the workload run at typical (clock 44.9 mW, SRAMs 37.0 mW) | 122.2 mW |
| Throughput, latency | 4 pixels per clock; at most 534 cycles | 4.000 pixels per clock; 531 cycles | the same |
| Bench, coverage, mutants | every run bit-exact; 90% lines and branches; mutants 85% and 70% | 15 bench items pass; lines 100%, branches 99.4%; mutants 30 of 30 and 19 of 20 (survivor listed in `tb/README.rst`) | pass |
| Outline | die at most 2,745,200 um2 (the locked goal) | die 2,089.79 x 1,313.62 um (2,745,190 um2), core 2,069.28 x 1,288.98 um, utilization 59.8% | the same outline |
| Flow against sign-off | within about 25 ps | final stage +0.058 ns before routing against sign-off's +0.058 ns | +0.123 against +0.123 ns |

## Status

Closed (run r19):

- `make signoff` runs in one piece of one commit from an empty folder: run r19 of 746eda7, 2 h 18 min 32 s at 8
  threads, with no crash, SIGNOFF PASS and every own check passing; its final database equals run r17's.
- Sign-off passes in both modes at every corner, with DRC, LVS, antennas, grid and IR drop, equivalence and gate
  simulation.
- SRAM input slew: the lookup that made the buffers ahead of SRAM input pins found no bus pin until ba9411b, so only 16
  of 350 were ever made (runs r10 to r13). All 350 are made at the tree, and the final ECO stage buffers any pin whose
  extracted slew exceeds 0.40 ns.
- The shift-mode hold of `rst_n` (run r12, -0.022 ns): the delay cell ahead of its synchronizer takes the longest
  master in the final stage.
- The ECO stage routes only the nets that it changes (623 and 48 nets in the two rounds of runs r16 and r19).
- Frames of one to three rows are specified and tested (bench run `short`), and the RTL gives the specified outcome.
- The outline is set by coordinates and held by the floorplan check; `make checks` runs every check and reports each.
- Review finding R20: the mutant was not drawn in runs r17 and r19, whose draws of 52 mutants are the same
  (`doc/design_review.rst`).

Open:

- The resizer crashes (signal 11 in `GlobalRouter::addDirtyNet`) when it edits a routed database outside an
  incremental global route. The final stage now runs inside one; the ECO rounds instead skip setup repair once setup is
  met, and their hold repair ran without a crash in runs r13, r16 and r19.
- Correlation before routing is not within 25 ps. On run r10's final layout the placement estimate read -0.199 ns
  where sign-off read +0.123 ns, with errors of up to 0.59 ns at single endpoints: nets that detour round the SRAMs
  read short, and long straight nets read about twice the resistance of the extraction. A scale of 0.6 on the
  placement wire resistance would have read -0.060 ns there; it is not in the flow. On routed layouts the ECO stage's
  own extraction agrees with sign-off, except at input ports: in run r16 the final stage read -0.006 ns where sign-off
  read -0.071 ns at `edge_ready` into `u_edge_buffer.u_head_gate`.
- The LVS extraction merges two via cuts of different nets at exactly the minimum spacing (the kit's magic import rule
  for Via1 to Via4 closes gaps up to 0.22 um): run r13 had one such short, and the router, which keeps the kit's
  spacing, can draw another. Runs r17 and r19 have none.
- Antenna repair reruns the router's first passes each round: the route stage's check found one violation four times
  in a row in runs r16 and r19 (50 min 18 s for the stage in run r19).
- The Liberty views are optimistic against flat timing, so they are for planning only (`doc/integration.rst`).

The figures in this file come from run r19 on commit 746eda7 (equal to run r17's on commit b141fe4) unless a row
names run r10; the documents and scripts are those of the commit that holds this README.

## Release

Release 1.0 is commit 2069702, marked by the annotated tag `v1.0`. It was made from the build of run r17: in a clone
of that commit with run r17's build folder, `make views` found nothing to do, and `signoff run signoff/ewc.toml
--release` (run r18) ended SIGNOFF PASS with 29 checks passed in 10 min 58 s, every figure equal to run r17's record
(`runs/r18_release.rst`). `make signoff` was not run again in that clone. Run r19 then built, from an empty folder,
commit 746eda7, which differs from 2069702 in documents only: its final database and views equal those of the release
byte for byte, but for the dates in each SPEF and in the GDS, whose layout is the same
(`runs/r19_one_piece_signoff.rst`). The hand-off views are built under
`build/ewc/views/` by `make views`, and `doc/integration.rst` gives their comparison with the layout.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-checks, `signoff run signoff/ewc.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan, supply and reset checks, and `signoff run --early` on the placed
database. It took 4 min 42 s on 4 threads here (a clean clone of commit 7fb0f39, empty HOME).

The main targets are given below. Each stage saves its database under `build/ewc/results/` and is redone only when
the content of its inputs changes.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `detail-place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow, stage by stage, up to the final database and GDS; `eco` runs two rounds of repair against the routed layout's extraction, each routing only the nets that it changes (`flow/eco_extract.tcl`, `flow/eco.tcl`) |
| `make views` | hand-off views under `build/ewc/views/`: GDS, LEF, Liberty and SPEF for each corner, the final netlist, and standalone SDC for each mode and corner (`flow/views.mk`) |
| `make signoff` | every stage from an empty `build/` (2 h 18 min at 8 threads in run r19), then the complete `signoff run signoff/ewc.toml`, `make checks` and `make views`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks, each run and reported even after one fails: floorplan, supplies, four-state reset, scan shift, clocks (each corner on sign-off's extraction), latency |
| `make picture` | the layout picture above, from the final database |
| `make test-function` | bench, coverage and mutants through `signoff` |
| `make clean` | removes `build/ewc` |

`build/` may be a link to a cache folder; the scripts use relative paths.

## Tools

The project needs the installed tools only: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, Xvfb for the layout picture, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | what the channel computes, flow control, clocks, resets, memories and floorplan |
| `doc/interface.rst` | ports, streams, AXI4-Lite protocol and registers |
| `doc/integration.rst` | notes for the chip integrator |
| `doc/design_review.rst` | review findings on the plan and on later RTL changes, their fixes and the tests that cover them |
| `tb/README.rst` | the testbench's runs and the surviving mutant |
| `runs/README.rst` | the table of runs, with a record of each run that decided something |
