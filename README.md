# CarabidBeetle-EWC

CarabidBeetle-EWC is the edge-width checker channel of a die-to-database photomask inspector's image-processing ASIC.
It takes one 1,024-pixel sub-swath of the rasterized, anti-aliased 8-bit reference image at four pixels per clock,
finds every edge to 1/64 pixel, measures feature widths and gaps along the row and down the column, and reports the
measurements outside the programmed limits. It is hardened flat as one IHP SG13G2 macro (`ewc`) at 142 MHz, with
about 31,000 logic cells, three profile engines and eight two-port SRAMs.

**Release 1.3 in progress: ECO closed in a trial, release run not made.** Release 1.2 added the column window
(register `COLUMN_WINDOW` at 0x1C, `ID` revision 0x02) as a functional ECO on release 1.1's routed layout, and its
sign-off ended open (runs r27 and r29). The ECO stage is reworked at each cause (`doc/design_review.rst`, section
5.3): the window now clears the stage-5 pair flag, new cells are legalized before their leaves are formed, new
registers get reset, shift-enable and scan input buffers of their own, untouched start nets are held in repair,
setup is repaired with `scan_en` held low, and a sizing pass follows the last extraction. In trial run r31 (commit
3368b0d's ECO stage on a base rebuilt from an empty folder) the ECO's sign-off passed every check, the frozen check
with 0 start cells moved among them, except the record, which still holds release 1.2's figures, and the pending
rows that nothing failed under any more; every own check of the ECO passed. Run r32, with the stage of commit 1e15581
that the release run is to use, failed the record check alone. The release run, one `make signoff
SIGNOFF_ARGS=--record` of one commit from an empty `build/`, has not been made, so the ECO is **not signed off**
yet (`runs/r30_r31_window_closure.rst`).

**Release 1.1** (run r23, release commit 1bde86e with the flow of e7be2ba) is signed off, and `make` still rebuilds it unchanged: its RTL,
bench, cases and flow scripts are those of the checkout.

**RTL.** The frozen RTL is that of commit bb13b84 (runs r11 to r27), with the comment of the reset synchronizer
corrected in commit e0f4ea3 (no logic change). The window's RTL, bench, case and model changes
are `eco/window.patch`, which make applies to a copy in `build/window/src`; they are reviewed in
`doc/design_review.rst`, section 5.

![Layout](doc/layout.png)

The final layout of run r23, release 1.1 (2,090 x 1,314 um): the SRAMs are highlighted (row buffers RB0 to RB2 on the west edge,
gradient rows GM0, GM1 and GD on the north and south edges, the open-edge table OE0 and OE1 on the east edge), the
standard cells are grey, and of the routing only the clock tree is drawn, since the signal wires cover the whole core at
this size. Made by `make picture` (`flow/picture.tcl`).

![Window ECO](doc/layout_window.png)

The window ECO's final layout from trial run r31: the 1,261 cells that the ECO added are highlighted in yellow, over
release 1.1's cells in grey. Most sit in the control unit's corner (south-east) and in the pairing unit (east), where
the window's registers and the queue's copies are. Made by `make window-picture` from the ECO's final database.

## Targets and results

Each figure names the run that made it (records in `runs/`). Run r23 is commit e7be2ba (RTL of commit bb13b84) from an
empty build folder; runs r27, r29 and r31 rebuilt it with the same figures. The window ECO's row gives trial run r31's
sign-off of the ECO (`signoff/ewc_window.toml`). Run r19 (commit 746eda7, release 1.0's layout) is given for comparison.

| Target | Specification | r23 | r19 |
|---|---|---|---|
| Window ECO (r31, trial) | every check of `signoff/ewc_window.toml` | met in the trial, not signed off: setup +0.135 ns, recovery +0.529 ns, hold +0.100 ns, clock slew 125 ps, frozen (0 start cells moved), equivalence, DRC, LVS, power 90.3 mW (clock 12.0 mW) pass; the record check fails on release 1.2's recorded figures, which the release run renews | n/a |
| Main clock, setup | 7.04 ns at slow (1.08 V, 125 C), 5% OCV, 210 ps uncertainty | met, +0.068 ns (`u_engines.g_engine[0].u_engine.tap_upper_rise_q[10]` into `row_upper_q[32]`) | met, +0.058 ns |
| Hold | met at every corner and mode, 50 ps uncertainty | met: +0.097 ns func and shift at fast (`u_distance.stage2_sector[6]` into `stage3_sector[6]`) | met, +0.010 ns shift at fast |
| Port budgets | 3.2 / 3.5 / 3.8 / 5.6 ns, resets 7.04 ns | met; port register skew at most 0.311 ns against 0.5 ns in func mode | met; 0.383 ns |
| AXI4-Lite clock | 14.08 ns, synchronous to `clk` | mean arrival 1.987 ns against 1.915 ns for `clk` at slow, 0.829 against 0.844 ns at fast | 2.707 against 2.721 ns at slow |
| Clock slew | at most 150 ps at typical | 122 ps at worst | 61 ps |
| Clock insertion | mean register insertion at most 2.0 ns at slow | 1.917 ns (clock check on sign-off's extraction) | 2.720 ns |
| Power | `clock_power_mw` at most 20, `power_mw` at most 100, on the workload run at typical | clock 11.9 mW, total 89.9 mW (SRAMs 37.0, registers 28.1, logic 12.9 mW) | 44.9 and 123.8 mW |
| Electrical limits | the kit's slew, capacitance and fanout | met | met |
| Routing, antennas | clean | clean, 0 router violations | clean |
| DRC, LVS | clean (kit decks, no waiver) | DRC 0 markers on 862 rules; LVS clean | the same |
| Power grid, IR drop | every cell on its supplies; under 3% per rail | met; 0.076% on VDD | 0.206% |
| Equivalence, RTL check, gate simulation, crossings | pass | pass (gate simulation 22 of 22) | pass |
| Throughput, latency | 4 pixels per clock; at most 534 cycles | 4.000 pixels per clock; 531 cycles | the same |
| Bench, coverage, mutants | every run bit-exact; 90% lines and branches; mutants 85% and 70% | 15 bench items pass; lines 100%, branches 99.4%; mutants 30 of 30 and 19 of 20 (survivor listed in `tb/README.rst`) | the same |
| Outline | die at most 2,745,200 um2 (the locked goal) | die 2,089.79 x 1,313.62 um (2,745,190 um2), utilization 56.4% | 59.8% |
| Hand-off views | Liberty never optimistic against the flat block | no optimistic check at any port, corner or mode (`doc/integration.rst`, section 5) | optimistic by up to 318 ps setup and 1.76 ns hold |

## Status

Closed (run r23):

- Release 1.1 is signed off on one clean rebuild of one commit, with both power goals met: clock network 11.9 mW
  against 20, channel 89.9 mW against 100 (44.9 and 123.8 mW in run r19).
- Clock tree: every register sits three cells below a trunk sink (gate or stand-in, `sg13g2_buf_4` driver,
  `sg13g2_buf_2` leaf of at most eight registers), gates with more than 64 registers or a wider spread are copied per
  part, and the tree builder makes only the trunks from fixed buffers at the clock pins (`flow/clock_branches.tcl`,
  specification section 8.5, review findings R22 to R31). No delay chain is built, and the dead branches behind the
  SRAM taps are removed. Mean insertion 1.917 ns at slow (2.720 ns in run r19).
- Placement wire values are fitted to run r19's extraction (`runs/wire_rc_fit.rst`); hold cells fell from 1,107 to 465
  and hold buffers from 256 to 146.
- Antenna repair stops when a round does not lower the count, in the route stage and both ECO stages. In run r23 the
  three rounds of the route stage each lowered it (24, 2, 1, 0), and the stage took 24 min 19 s (50 min 18 s in r19).
- The final ECO stage finds and reroutes via cuts of different nets at the LVS merge distance
  (`runs/via_gaps.rst`; 0 pairs in run r23, the known pair of run r13 found and cleared).
- The Liberty views are at least as pessimistic as the flat block at every port, corner and mode, by margins that
  `make views` derives from each layout (`doc/integration.rst`).

Open:

- The clear that follows a reset's assertion is not timed by sign-off: the constraints leave OpenSTA's clear arcs off,
  so only recovery and removal are checked at each reset pin. Timed with them on (`make reset-paths`, run r33, release
  1.1's layout at slow), the paths into the other domain meet (+0.472 ns into `clk`, +0.960 ns into `axi_clk`), the
  `clk` reset reaches `pix_ready`, `rec_valid` and `edge_valid` up to 1.734 ns after their output budgets, and 391
  paths inside the `clk` domain miss by up to 2.511 ns. Timing the clear arcs in every stage of the flow (run r34,
  commit e7395ee) stopped in the second ECO round at -0.657 ns on 39 endpoints, where setup repair crashed on a buffer
  removal, and on a buffer insertion once removal was skipped (run r35); the constraints and flow went back to release
  1.1's (`runs/r33_r34_reset_clear_arcs.rst`, design review R10).

- The window ECO is not signed off: its release run has not been made. Trial run r31 met every check of the ECO's
  sign-off but the record, which holds release 1.2's figures until a `--record` run renews them, and every own check.
  The stage that the release run will use (run r32, commit 1e15581) adds a drive buffer for a new register whose wider
  master does not fit and keeps the registers' free sites through the second legalization; in run r32 its sign-off failed only the record (setup +0.049 ns, recovery +2.166 ns, hold +0.101 ns, clock
  slew 125 ps), and every own check passed.
- The frozen rounds' hold repair banned delay cells (a `sg13g2_dlygate4sd3_1` on a long input wire cost setup in run
  r11), so it stacks `sg13g2_buf_1` cells: 174 hold cells in run r31, most on shift paths into and out of new flops.
- The ECO's make flow keeps `scan_en` free in design and hold repair, as the base flow does (`SCAN_ENABLE_FREE` in
  `flow/config.mk`), so shift paths get hold repair; setup repair of the ECO holds it low, as sign-off does.
- Branches are not balanced against their load: a one-register part reaches its register about 0.3 ns sooner at slow
  than a full part (R24), and gates of one register cost more power than they save (R25, an RTL change). The clock slew
  at register pins doubled to 122 ps, within the 150 ps limit.
- The reset nets are still buffered by repair at placement (six levels of `sg13g2_buf_1` on `rst_n` in run r19); a
  planned reset tree was not built.
- The resizer crashes (signal 11 in `GlobalRouter::addDirtyNet`) when it edits a routed database outside an
  incremental global route. The final stage runs inside one; the ECO rounds skip setup repair once setup is met.
- Correlation before routing is not within 25 ps: on run r19's layout the fitted placement estimate reads -0.146 ns
  where sign-off reads +0.058 ns, and no per-um value fits every length. The flow's estimate at the tree put `axi_clk`
  51 ps after `clk` at slow where the extraction read +0.572 ns in run r22 and +0.322 ns in run r23, which the ECO
  rounds correct.
- The via-gap step reads only routed wires and the power grid, not the cuts inside cells and SRAMs.

The figures in this file come from run r23 on commit e7be2ba, runs r27 and r29 on commits 02444fe and afed64b, and
runs r31 and r32 on commits 3368b0d and 1e15581, runs r33 to r35 on commits f52f88b and e7395ee, unless a column names run r19; the documents and scripts are those
of the commit that holds this README.

## Release

Every release is a commit of branch main and builds by checking that commit out and running `make signoff`. The
releases are given in the following table.

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| 1.0 | 2069702 | r17, release check r18, rebuild r19 | SIGNOFF PASS, `signoff run --release` PASS (run r18) |
| 1.1 | 1bde86e (flow of e7be2ba) | r23, release check r24 | base SIGNOFF PASS, `signoff run --release` PASS (run r24) |
| 1.2 | 6e5f357 (flow of afed64b) | r29 | base SIGNOFF PASS; window ECO SIGNOFF OPEN (recovery, setup, clock slew, port buffers), scan check failing on the tracer's depth |
| 1.3 | not made | trials r31, r32 | window ECO met every check in trial run r31 but the record; no release run yet |

Release 1.1's views remain the signed-off hand-off. Release 1.2's flow was that of commit afed64b, which run r29 built
in one piece from an empty folder, and the release commit adds the run's record only. Release 1.1's flow is that of
commit e7be2ba (run r23); on run r23's build, `signoff run signoff/ewc.toml --release` (run r24) ended SIGNOFF PASS
with the record check finding all 21 figures equal to run r23's (`runs/r24_release_check.rst`). The hand-off views are
built under `build/ewc/views/` by `make views`, and `doc/integration.rst` gives their comparison with the layout.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-checks, `signoff run signoff/ewc.toml --only lock,design,bench,coverage,mutants`,
the same for the patched window copy (`make window-function`),
the flow through global placement, the floorplan check (outline, utilization, 10 um macro keep-outs, orientation, pin
sides, routing layers, and the placed design's eight chains with the clock of every flop on them) and its planted
test, the supply and reset checks, and `signoff run --early` on the placed database. It took 10 min 8 s on 8 threads here (a clean clone of commit e0f4ea3, empty HOME, beside a flow run of 8 threads).

The main targets are given below. Each stage saves its database under `build/ewc/results/` and is redone only when
the content of its inputs changes.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `detail-place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow, stage by stage, up to the final database and GDS; `eco` runs two rounds of repair against the routed layout's extraction, each routing only the nets that it changes (`flow/eco_extract.tcl`, `flow/eco.tcl`) |
| `make views` | hand-off views under `build/ewc/views/`: GDS, LEF, Liberty with its margins and SPEF for each corner, the final netlist, and standalone SDC for each mode and corner (`flow/views.mk`); `make check-views` compares the Liberty views with the flat block |
| `make signoff` | both layouts from an empty `build/`, overlapped: the window's synthesis beside the base's stages (1 h 28 min at 8 threads in run r23), the base's `signoff run signoff/ewc.toml` (4 jobs), `make compare-record`, its release bars (`--release`), `make checks` and `make views` beside the ECO's stages, then the ECO's sign-off and release bars beside its views and checks; each step logs to `build/logs/signoff_STEP.log`, a table of the steps ends the run, and every step counts in its status; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make compare-record` | the `ewc` rows of `runs/signoff.csv` against the committed file, row for row (part of `make signoff`) |
| `make checks` | the project's own checks, each run and reported even after one fails: floorplan, supplies, four-state reset, scan shift, clocks (each corner on sign-off's extraction), latency |
| `make picture` | the layout picture above, from the final database |
| `make test-function` | bench, coverage and mutants through `signoff` |
| `make test-via-gaps` | the via-gap detector on a routed database (must be clean) and with one planted pair at the merge distance (must be found) |
| `make test-floorplan-check` | the floorplan check's keep-out and chain items on a placed database as read (must pass), and with a 7 um keep-out, an open scan input, an `axi_clk` flop on a `clk` chain and a flop off the chains planted (each must fail) |
| `make reset-paths` | paths through the reset pins of the final layout with OpenSTA's clear arcs timed, by launch and capture clock and port, in both modes and corners on sign-off's extraction (`scripts/reset_paths.tcl`); a report, since sign-off does not time the clear arcs |
| `make test-scan-trace` | the scan chain tracer on a stitched database (every chain whole), with twelve buffers, delay cells and inverters planted on one scan path (must be followed) and with that path's SCD pin left open (must be reported with the dead-end net) |
| `make window-signoff` | the window ECO on the final database: patched copy and its synthesis, patch stage, two frozen rounds and a sizing pass, finish, `signoff run signoff/ewc_window.toml`, own checks and views, one after another (`make signoff` runs the same steps side by side) |
| `make window-function` | design, bench, coverage and mutants of the patched copy, as CI runs them |
| `make compare-lef` | the ECO's abstract against release 1.1's |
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
