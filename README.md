# CarabidBeetle-EWC

CarabidBeetle-EWC is the edge-width checker channel of a die-to-database photomask inspector's image-processing ASIC.
It takes one 1,024-pixel sub-swath of the rasterized, anti-aliased 8-bit reference image at four pixels per clock,
finds every edge to 1/64 pixel, measures feature widths and gaps along the row and down the column, and reports the
measurements outside the programmed limits. It is hardened flat as one IHP SG13G2 macro (`ewc`) at 142 MHz, with
about 33,500 logic cells, three profile engines and eight two-port SRAMs.

**Current layout: run r36, signed off (SIGNOFF PASS, every own check passed).** The layout is built from synthesis
with the column window of release 1.2 in the RTL, and with every register whose value reaches the other clock domain
or a port cleared on the clock, so that no change a reset makes there is left untimed (specification, section 6;
design review R10; `runs/r36_reset_clear_on_clock.rst`). Run r36 is commit 7454d26's flow built from an empty
folder, with `make signoff SIGNOFF_ARGS=--record` on it; its views step failed and was fixed by commit 862689b, whose
`make views` on the same database passed. It is not a release: no release run from one commit has been made yet.

**Release 1.1** (run r23, release commit 1bde86e with the flow of e7be2ba) is the last signed-off release. Release
1.2 added the column window as an ECO on release 1.1's layout, whose sign-off ended open (runs r27 to r32). The
window's patch, the ECO's stages and its sign-off configuration (`eco/`, `flow/eco_window.tcl`,
`flow/eco_patch.py`, `flow/eco_frozen.tcl`, `flow/frozen_repair.tcl`, `signoff/ewc_window.toml`) stay in the tree
outside the build and CI, and run with `make window-signoff` at commit abddfa0.

**RTL.** The RTL froze at commit bb13b84 (runs r11 to r27). Commit 7454d26 adds the column window and the clear on
the clock; `runs/README.rst` gives each later RTL change with its reason.

![Layout](doc/layout.png)

The final layout of run r36 (2,090 x 1,314 um): the SRAMs are highlighted (row buffers RB0 to RB2 on the west edge,
gradient rows GM0, GM1 and GD on the north and south edges, the open-edge table OE0 and OE1 on the east edge), the
standard cells are grey, and of the routing only the clock tree is drawn, since the signal wires cover the whole core at
this size. Made by `make picture` (`flow/picture.tcl`).

## Targets and results

Each figure names the run that made it (records in `runs/`). Run r36 is commit 7454d26 from an empty build folder
(views of commit 862689b), and run r23 (release 1.1, commit e7be2ba) is given for comparison.

| Target | Specification | r36 | r23 |
|---|---|---|---|
| Main clock, setup | 7.04 ns at slow (1.08 V, 125 C), 5% OCV, 210 ps uncertainty | met, +0.155 ns (`pix_valid` into the enable of a row-buffer capture gate) | met, +0.068 ns |
| Hold | met at every corner and mode, 50 ps uncertainty | met: +0.082 ns func and shift at fast (`u_pairing.stage1_group[4]` into OE0's `B_ADDR[4]`) | met, +0.097 ns |
| Port budgets | 3.2 / 3.5 / 3.8 / 5.6 ns, resets 7.04 ns | met; worst output +0.638 ns (the internal reset into `edge_valid`, func at slow); port register skew at most 0.277 ns against 0.5 ns | met; 0.311 ns |
| Reset clear | every change at the other domain or a port timed | no path through a reset pin reaches a port or the other clock in any mode or corner (`make reset-paths`, clear arcs on) | not timed: found up to 1.734 ns late at ports (run r33) |
| AXI4-Lite clock | 14.08 ns, synchronous to `clk` | mean arrival 1.887 ns against 1.846 ns for `clk` at slow, 0.780 against 0.797 ns at fast | 1.987 against 1.915 ns at slow |
| Clock slew | at most 150 ps at typical | 125 ps at worst | 122 ps |
| Clock insertion | mean register insertion at most 2.0 ns at slow | 1.847 ns (clock check on sign-off's extraction) | 1.917 ns |
| Power | `clock_power_mw` at most 20, `power_mw` at most 100, on the workload run at typical | clock 11.8 mW, total 89.6 mW (SRAMs 37.0, registers 28.2, logic 12.6 mW) | 11.9 and 89.9 mW |
| Electrical limits | the kit's slew, capacitance and fanout | met | met |
| Routing, antennas | clean | clean, 0 router violations | clean |
| DRC, LVS | clean (kit decks, no waiver) | DRC 0 markers on 862 rules; LVS clean | the same |
| Power grid, IR drop | every cell on its supplies; under 3% per rail | met; 0.063% on VDD, 0.085% on VSS | 0.076% on VDD |
| Equivalence, RTL check, gate simulation, crossings | pass | pass (gate simulation 24 of 24) | pass (22 of 22) |
| Throughput, latency | 4 pixels per clock; at most 534 cycles | 4.000 pixels per clock; 531 cycles | the same |
| Bench, coverage, mutants | every run bit-exact; 90% lines and branches; mutants 85% and 70% | 16 bench items pass; lines 100%, branches 99.4%; mutants 30 of 30 and 18 of 20 (survivors listed in `tb/README.rst`) | 15 items; 30 of 30 and 19 of 20 |
| Outline | die at most 2,745,200 um2 (the locked goal) | die 2,089.79 x 1,313.62 um (2,745,190 um2), utilization 56.8% | 56.4% |
| Hand-off views | Liberty never optimistic against the flat block | no optimistic check at any port, corner or mode (`make views`, commit 862689b) | the same |

## Status

Closed (run r36 unless stated):

- The layout with the column window and the reset clears on the clock is signed off on one build from an empty
  folder (SIGNOFF PASS, 29 checks), and every own check passes: floorplan, supplies, four-state reset, scan shift
  through all eight chains, clocks, latency and reset paths. Both power goals are met (clock network 11.8 mW against
  20, channel 89.6 mW against 100).
- No register cleared through its reset pin reaches a port or the other clock domain. The settings, command bits and
  AXI4-Lite response state, the counters, status, flush state, output buffer occupancy, record FIFO level and output
  state and the issue stage's batch state are cleared on the clock, and the valids and readies at the ports take the
  internal reset through a gate. `make reset-paths` (in `make checks`, clear arcs on, both modes and corners on
  sign-off's extraction) passes on run r36's layout and fails on release 1.1's (run r33's database, 8 classes found).
  CI holds the placed design to it (`make test-reset-paths`, with a planted reset pin that must fail).
- Every scan chain ends on a flop without a reset, so no clear reaches `scan_out`.
- CI's floorplan check holds every macro's hard keep-out to 10 um and checks the placed design's eight chains, the
  clock of each chain and every scan flop on exactly one chain, and its planted test fails on each kind of fault.
- Clock tree: every register sits three cells below a trunk sink (gate or stand-in, `sg13g2_buf_4` driver,
  `sg13g2_buf_2` leaf of at most eight registers), gates with more than 64 registers or a wider spread are copied per
  part, and the tree builder makes only the trunks from fixed buffers at the clock pins (`flow/clock_branches.tcl`,
  specification section 8.5, review findings R22 to R31). Mean insertion 1.847 ns at slow.
- Placement wire values are fitted to run r19's extraction (`runs/wire_rc_fit.rst`).
- Antenna repair stops when a round does not lower the count, in the route stage and both ECO stages. In run r36 the
  rounds of the route stage found 27, 5 and 0 nets, and the stage took 45 min.
- The final ECO stage finds and reroutes via cuts of different nets at the LVS merge distance
  (`runs/via_gaps.rst`; 0 pairs among 764,750 cuts in run r36).
- The Liberty views are at least as pessimistic as the flat block at every port, corner and mode, by margins that
  `make views` derives from each layout (`doc/integration.rst`). An input whose worst path runs to an output takes its
  margin on that arc (commit 862689b).

Open:

- Run r36 is not a release. A release needs one `make signoff SIGNOFF_ARGS=--record` of one commit from an empty
  `build/`; in run r36 the flow was commit 7454d26's and the views step failed until commit 862689b. Release 1.1 (run
  r23) stays the last signed-off release, and release 1.1's views its signed-off hand-off.
- `doc/integration.rst` gives the views' timing, insertion and port tables of run r23 (sections 1, 4 and 5); run r36's
  are built by `make views` and `make check-views` but are not yet copied there. Sections 7 and 9 are run r36's.
- Inside each domain the clear through the reset pins is still untimed, as sign-off leaves it: with the clear arcs on,
  698 paths inside `clk` miss by up to 4.206 ns at slow in run r36, ending at datapath registers, registers held in
  the same reset, clock-gate enables and SRAM inputs. Whether such a late change can matter is not checked (R10).
- Run r36's `make signoff` counted two failed steps: the record comparison, against run r23's committed figures (the
  run's record is now committed, and `make compare-record` passes on it), and the views, fixed as above.
- Branches are not balanced against their load: a one-register part reaches its register about 0.3 ns sooner at slow
  than a full part (R24), and gates of one register cost more power than they save (R25, an RTL change).
- The reset nets are still buffered by repair at placement; a planned reset tree was not built. The reset to
  `edge_valid` through the new gate is the worst output path (+0.638 ns at slow).
- The resizer crashes (signal 11 in `GlobalRouter::addDirtyNet`, and under buffer moves in runs r34 and r35) when it
  edits a routed database outside an incremental global route or inserts buffers there. The final stage runs inside
  one and sizes only; the ECO rounds skip setup repair once setup is met.
- Correlation before routing is not within 25 ps: on run r19's layout the fitted placement estimate reads -0.146 ns
  where sign-off reads +0.058 ns, and no per-um value fits every length.
- The via-gap step reads only routed wires and the power grid, not the cuts inside cells and SRAMs.

The figures in this file come from run r36 on commit 7454d26 (views of commit 862689b) and, where a column or line
names it, run r23 on commit e7be2ba or runs r33 to r35 on commits f52f88b and e7395ee; the documents and scripts are
those of the commit that holds this README.

## Release

Every release is a commit of branch main and builds by checking that commit out and running `make signoff`. The
releases are given in the following table.

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| 1.0 | 2069702 | r17, release check r18, rebuild r19 | SIGNOFF PASS, `signoff run --release` PASS (run r18) |
| 1.1 | 1bde86e (flow of e7be2ba) | r23, release check r24 | base SIGNOFF PASS, `signoff run --release` PASS (run r24) |
| 1.2 | 6e5f357 (flow of afed64b) | r29 | base SIGNOFF PASS; window ECO SIGNOFF OPEN (recovery, setup, clock slew, port buffers), scan check failing on the tracer's depth |
| 1.3 | not made | trials r31, r32 | window ECO met every check in trial run r31 but the record; superseded by run r36, which builds the window from synthesis |

Release 1.1's views remain the signed-off hand-off. On run r36's build, the release bars (`signoff run
signoff/ewc.toml --release`) ended SIGNOFF PASS, with the record check finding all 23 items equal to the record that
the run wrote (`runs/signoff.csv`). Release 1.2's flow was that of commit afed64b, which run r29 built
in one piece from an empty folder, and the release commit adds the run's record only. Release 1.1's flow is that of
commit e7be2ba (run r23); on run r23's build, `signoff run signoff/ewc.toml --release` (run r24) ended SIGNOFF PASS
with the record check finding all 21 figures equal to run r23's (`runs/r24_release_check.rst`). The hand-off views are
built under `build/ewc/views/` by `make views`, and `doc/integration.rst` gives their comparison with the layout.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-checks, `signoff run signoff/ewc.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan check (outline, utilization, 10 um macro keep-outs, orientation, pin
sides, routing layers, and the placed design's eight chains with the clock of every flop on them) and its planted
test, the supply and four-state reset checks, `signoff run --early` on the placed database, and the reset path check
on the placed database with its planted test. It took 11 min 8 s on 8 threads here (a clean clone of commit 785a851,
empty HOME), and 9 min 35 s for commit ec3928f beside a flow run of 8 threads.

The main targets are given below. Each stage saves its database under `build/ewc/results/` and is redone only when
the content of its inputs changes.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `detail-place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow, stage by stage, up to the final database and GDS; `eco` runs two rounds of repair against the routed layout's extraction, each routing only the nets that it changes (`flow/eco_extract.tcl`, `flow/eco.tcl`) |
| `make views` | hand-off views under `build/ewc/views/`: GDS, LEF, Liberty with its margins and SPEF for each corner, the final netlist, and standalone SDC for each mode and corner (`flow/views.mk`); `make check-views` compares the Liberty views with the flat block |
| `make signoff` | the layout from an empty `build/` (1 h 53 min at 8 threads in run r36), then `signoff run signoff/ewc.toml` (8 jobs, 50 min in run r36, most of it DRC), `make compare-record`, the release bars (`--release`) and `make checks`, with `make views` beside them; each step logs to `build/logs/signoff_STEP.log`, a table of the steps ends the run, and every step counts in its status; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make compare-record` | the `ewc` rows of `runs/signoff.csv` against the committed file, row for row (part of `make signoff`) |
| `make checks` | the project's own checks, each run and reported even after one fails: floorplan, supplies, four-state reset, scan shift, clocks (each corner on sign-off's extraction), latency, reset paths |
| `make picture` | the layout picture above, from the final database |
| `make test-function` | bench, coverage and mutants through `signoff` |
| `make test-via-gaps` | the via-gap detector on a routed database (must be clean) and with one planted pair at the merge distance (must be found) |
| `make test-floorplan-check` | the floorplan check's keep-out and chain items on a placed database as read (must pass), and with a 7 um keep-out, an open scan input, an `axi_clk` flop on a `clk` chain and a flop off the chains planted (each must fail) |
| `make reset-paths` | paths through the reset pins of the final layout with OpenSTA's clear arcs timed, by launch and capture clock and port, in both modes and corners on sign-off's extraction (`scripts/reset_paths.tcl`); fails when such a path reaches a port or the other clock, which sign-off does not time |
| `make test-reset-paths` | the reset path check on the placed database (must pass), and with the reset pin of the register behind `edge_valid` planted on the `clk` reset net (must fail on that port) |
| `make test-scan-trace` | the scan chain tracer on a stitched database (every chain whole), with twelve buffers, delay cells and inverters planted on one scan path (must be followed) and with that path's SCD pin left open (must be reported with the dead-end net) |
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
