# CarabidBeetle-EWC

CarabidBeetle-EWC is the edge-width checker channel of a die-to-database photomask inspector's image-processing ASIC.
It takes one 1,024-pixel sub-swath of the rasterized, anti-aliased 8-bit reference image at four pixels per clock,
finds every edge to 1/64 pixel, measures feature widths and gaps along the row and down the column, and reports the
measurements outside the programmed limits. It is hardened flat as one IHP SG13G2 macro (`ewc`) at 142 MHz, with
about 31,000 logic cells, three profile engines and eight two-port SRAMs.

**The design is not signed off.** Run r10, `make signoff` of commit 0d65115 from a clean clone, meets setup and hold
in both modes at every corner, clock slew, routing, LVS and DRC (0 markers), and ends SIGNOFF FAIL on two delay cells whose
supply pins were left on no net (grid and IR checks) and on two SRAM address pins at 0.649 ns of slew against
0.595 ns. Its target stopped in the second ECO round, and the first round's database was finished and signed off by
hand in the same clone (record `runs/r10_clean_build_signoff.rst`). Four more checks failed only on rows of
`signoff/pending` from run r08 that no longer matched a miss (setup, clock slew, routing, DRC), which are removed.
Each real miss stands in `signoff/pending` with its figure and cause; the fixes (ae8bb4f for the supplies, e2f3dc7 for
the SRAM input buffers, 33eb909 for the ECO stop) are committed and have not been through a build.

**RTL.** RTL freeze was declared at commit 7244764. The settings queue of commit 3fcf6f2 (frames of one to three
rows, each with its own settings) is the RTL of run r10. Commit 8560d06 takes the queue's pop from a register, and bb13b84 adds assertions; both came after
run r10 and are reviewed (`doc/design_review.rst`, sections 2 and 3) but not built.

![Layout](doc/layout.png)

The final layout of run r10 (2,090 x 1,314 um): the SRAMs are highlighted (row buffers RB0 to RB2 on the west edge,
gradient rows GM0, GM1 and GD on the north and south edges, the open-edge table OE0 and OE1 on the east edge), the
standard cells are grey, and of the routing only the clock tree is drawn, since the signal wires cover the whole core at
this size. Made by `make picture` (`flow/picture.tcl`).

## Targets and results

Each figure names the run that made it (records in `runs/`). Run r10 is commit 0d65115 (RTL of commit 3fcf6f2);
run r08 is the earlier layout of RTL 7244764 after the ECO stage, given for comparison.

| Target | Specification | r10 | r08 |
|---|---|---|---|
| Main clock, setup | 7.04 ns at slow (1.08 V, 125 C), 5% OCV, 210 ps uncertainty | met, +0.123 ns (RB0 read data into `capture_stored`) | -0.541 ns, 5 endpoints |
| Hold | met at every corner and mode, 50 ps uncertainty | met: +0.072 ns func at fast, +0.013 ns shift at fast (`rst_n` into its synchronizer) | met |
| Port budgets | 3.2 / 3.5 / 3.8 / 5.6 ns, resets 7.04 ns | met | met |
| AXI4-Lite clock | 14.08 ns, synchronous to `clk` | `axi_clk` 44 ps before `clk` at slow, 94 ps before at fast (own check passes) | `axi_clk` 47 ps after `clk` at slow, 70 ps before at fast |
| Clock slew | at most 150 ps at typical | 68 ps at worst | 384 ps, 154 pins |
| Electrical limits | the kit's slew and capacitance | 2 SRAM address pins (RB0, RB2 `A_ADDR[6]`) at 0.649 ns against 0.595 ns | 2 SRAM enable pins at 0.606 ns |
| Routing, antennas | clean | clean | 9,771 minimum-area markers (patches lost) |
| DRC, LVS | clean (kit decks, no waiver) | DRC 0 markers (density not checked by the command); LVS 11 of 11 | DRC 43,449 markers; LVS 11 of 11 |
| Power grid, IR drop | every cell on its supplies; under 3% per rail | fail: `reset_hold_clk`, `reset_hold_axi` supply pins on no net, so the IR check could not run | 0.22% on VDD |
| Equivalence, RTL check, gate simulation, crossings | pass | pass (gate simulation 22 of 22) | pass |
| Power | reported | 122.2 mW on the workload run at typical (clock 43.7 mW, SRAMs 37.0 mW) | 124.3 mW |
| Throughput, latency | 4 pixels per clock; at most 534 cycles | 4.000 pixels per clock; 531 cycles | the same |
| Bench, coverage, mutants | every run bit-exact; 90% lines and branches; 26/30 and 14/20 mutants | pass, 11 runs (15 items); coverage and mutants pass, survivor 95 listed in `tb/README.rst` | pass, 10 runs |
| Outline | die at most 2,745,200 um2 (the locked goal) | die 2,089.79 x 1,313.62 um, core 2,069.28 x 1,288.98 um, set by coordinates | the same outline |
| Flow against sign-off | within about 25 ps | ECO extraction +0.123 / +0.072 ns against sign-off's +0.123 / +0.072 ns | -0.952 against -0.541 ns |

## Status

Closed:

- Setup and hold in both modes at every corner, port budgets, clock slew at typical, routing and antennas, LVS,
  equivalence, gate simulation, crossings (run r10).
- Correlation: the ECO stage extracts in a session of its own as sign-off does and reads the same figures; the
  placement and global-route estimates are scaled to the extraction (`flow/parasitics.tcl`, record r09).
- The ECO stage routes only the nets that it changes (459 nets in run r10's first round, 28 min 39 s).
- Frames of one to three rows are specified and tested (bench run `short`), and the RTL gives the specified outcome.
- The outline is set by coordinates and held by the floorplan check; `make checks` runs every check and reports each;
  the clock check reads each corner's extraction of the final layout in a session of its own.

Open (each sign-off item with its figure in `signoff/pending`):

- Two delay cells ahead of the reset synchronizers have their supply pins on no net (grid fails, IR cannot run):
  `global_connect` skips cells marked dont_touch. Fixed in ae8bb4f, not built.
- Two SRAM address pins at 0.649 ns of slew: the setup repair at the tree removed 321 of the 337 buffers that the
  flow had put ahead of SRAM input pins, and a second ECO round, rerun on r10's database, left the pins at 0.65 ns.
  The buffers are kept from repair in e2f3dc7, not built.
- The second ECO round stopped on EST-0104 in run r10; fixed in 33eb909, with which the round ran to 0 routing and
  antenna violations on r10's database (setup +0.073 ns, hold +0.099 ns, extracted), not built in one piece.
- The own clock check: the clock pins of five SRAMs arrive after their capture registers' mean, up to 284 ps at slow
  (OE1); `axi_clk` is balanced to `clk` (-44 ps at slow, -94 ps at fast).
- The `make signoff` target did not run in one piece (record r10), and release 1.0 has not been made.
- The Liberty views are optimistic against flat timing (`doc/integration.rst`, from run r08), so they are for
  planning only; the integration notes were not regenerated from run r10.
- Review finding R20 (a mutant that no port can see, if drawn). For R18, a trial of 8560d06 to global route left no
  miss in the queue (record r10); it has not been routed.

The figures in this file come from run r10 on commit 0d65115 unless a row names run r08; the documents and scripts
are those of the commit that holds this README.

## Release

No release has been made. Release 1.0 is to come from a clean rebuild of one commit that carries the fixes above,
with `make signoff`, `make views` and `signoff run signoff/ewc.toml --release`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-checks, `signoff run signoff/ewc.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan, supply and reset checks, and `signoff run --early` on the placed
database. It took about 11 minutes on 4 threads here (a clean clone of commit a162f11, empty HOME).

The main targets are given below. Each stage saves its database under `build/ewc/results/` and is redone only when
the content of its inputs changes.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `detail-place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow, stage by stage, up to the final database and GDS; `eco` runs two rounds of repair against the routed layout's extraction, each routing only the nets that it changes (`flow/eco_extract.tcl`, `flow/eco.tcl`) |
| `make views` | hand-off views under `build/ewc/views/`: GDS, LEF, Liberty and SPEF for each corner, the final netlist, and standalone SDC for each mode and corner (`flow/views.mk`) |
| `make signoff` | every stage from an empty `build/`, then the complete `signoff run signoff/ewc.toml`, `make checks` and `make views`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
