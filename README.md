# CarabidBeetle-EWC

CarabidBeetle-EWC is the edge-width checker channel of a die-to-database photomask inspector's image-processing ASIC.
It takes one 1,024-pixel sub-swath of the rasterized, anti-aliased 8-bit reference image at four pixels per clock,
finds every edge to 1/64 pixel, measures feature widths and gaps along the row and down the column, and reports the
measurements outside the programmed limits. It is hardened flat as one IHP SG13G2 macro (`ewc`) at 142 MHz, with
about 31,000 logic cells, three profile engines and eight two-port SRAMs.

**The design is not signed off.** The complete `signoff run` of the routed design, in both modes and at every
corner, ends SIGNOFF FAIL (run r07): setup, hold, clock slew, four SRAM pin slews and one output budget miss, and each
stands in `signoff/pending` with its figure. DRC, LVS, equivalence, the RTL check and gate simulation pass.

**RTL freeze** is declared at commit 7244764. Later RTL changes need a reason from a report, a review or a failing
test.

![Layout](doc/layout.png)

The routed layout of run r07 (RTL of commit 7244764, flow of commit 50c2645, 2,090 x 1,314 um): the row buffers RB0
to RB2 on the west edge, the gradient rows GM0, GM1 and GD on the north and south edges, and the open-edge table OE0
and OE1 on the east edge around the pairing band. Made by `make picture` (`flow/picture.tcl`).

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit of the RTL it was made on. Run r07 is
the flow of commit 50c2645 from an empty `build/` in a clean clone (`make signoff`), on the frozen RTL, signed off
without the ECO stage; run r06 is the same complete run on the layout of RTL 209ca5a (flow of run r05).

| Target | Specification | Measured | Run | RTL |
|---|---|---|---|---|
| Main clock, setup | 7.04 ns at slow (1.08 V, 125 C), 5% OCV, 210 ps uncertainty | WNS -0.887 ns, 12 endpoints (pairing `stage1_edge` into the distance lanes); -0.686 ns, 33 endpoints, in r06 | r07, r06 | 7244764, 209ca5a |
| Hold | met at every corner, 50 ps uncertainty | func: -0.041 ns at fast, 6 endpoints (RB1 write data); shift: -0.212 ns at slow on `rst_n` to the first synchronizer stage | r07 | 7244764 |
| AXI4-Lite clock | 14.08 ns, synchronous to `clk` | timed with `clk`; mean clock arrival of `axi_clk` 409 ps after `clk` at slow in the extraction | r07 | 7244764 |
| Port budgets | 3.2 / 3.5 / 3.8 / 5.6 ns, resets 7.04 ns | sdc and constrained checks pass; `pix_ready` misses its output budget by 0.139 ns at slow | r07 | 7244764 |
| Clock slew | at most 150 ps at typical | 310 ps, 162 of 5,053 clock pins (leaves 190 to 440 um from their buffers) | r07 | 7244764 |
| Throughput | 4 pixels per clock | 4.000 (`bench_pixels_per_clock`, workload run) | r07 | 7244764 |
| Edge-map latency | at most 534 cycles | 531, constant | r07 | 7244764 |
| Size | about 32,000 cells, at most 64,000 | 32,131 cells counted by sign-off, buffers and ties aside (size check passes) | r07 | 7244764 |
| Outline, starting utilization | 52%, 1.6:1 | core 2,069.28 x 1,288.98 um (2.667 mm2, 1.61:1), die 2,089.79 x 1,313.62 um (2.745 mm2); 52.2% at the floorplan, 61.8% routed | r07 | 7244764 |
| Pin sides | pixels west, outputs east, the rest south | held by `flow/check_floorplan.tcl` (96 checks pass) | CI | 7244764 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, nothing on TopMetal2 (routing check passes) | r07 | 7244764 |
| Static IR drop | under 3% per rail | 0.25% on VDD (2.94 mV), 0.20% on VSS | r07 | 7244764 |
| Power | reported | 124.2 mW on the workload run at typical (clock 41.9 mW, SRAMs 37.1 mW) | r07 | 7244764 |
| Routing, antennas | clean | no router marker, no antenna violation | r07 | 7244764 |
| DRC, LVS | clean (kit decks, no waiver) | DRC passes (862 KLayout rules, 0 markers; density not checked by the command); LVS passes (11 of 11) | r07 | 7244764 |
| Equivalence, RTL check, gate simulation, crossings | pass | pass (5,053 of 5,053 registers and 124 of 124 outputs equal to the synthesized netlist, 5,113 registers equal to the RTL; gate simulation 20 of 20) | r07 | 7244764 |
| Bench, coverage, mutants | every run bit-exact; 90% lines and branches; 26/30 and 14/20 mutants | pass: 100% of lines, 99.4% of branches; 30 of 30 and 19 of 20 mutants caught | r07, CI | 7244764 |

## Status

Closed:

- The full-size RTL (every unit, eight SRAMs, P = 3) and its reference model; RTL freeze at commit 7244764. The
  self-checking bench passes all ten runs bit-exact, and coverage and mutants pass; CI runs all three on every landing.
- The flow from an empty `build/` to a routed, filled GDS with scan chains, clock trees, SRAM clock taps, the ECO stage
  and hand-off views, driven by `make signoff`. From a clean clone it took 1 h 44 min to the routed database on 8
  threads (run r07); the timings of the later stages are in the run records.
- Two complete sign-off runs of routed layouts in both modes at the three corners (r06, r07), with DRC, LVS,
  equivalence, the RTL check, gate simulation, crossings, power and IR drop.
- The project's own checks: floorplan, supplies, four-state reset, scan shift through all eight chains, clock balance,
  and latency. Each was seen to fail once on a broken input.

Open (each sign-off item with its figure in `signoff/pending`):

- Setup at slow (-0.887 ns, pairing into the distance lanes), hold (-0.041 ns at fast in func mode, -0.212 ns at
  slow in shift mode on `rst_n`), the `pix_ready` output budget (-0.139 ns), clock slew at typical (310 ps against
  150) and four SRAM write-data pins at 0.709 ns against 0.595 ns, all in run r07.
- The ECO stage (`make eco`, `flow/eco.tcl`), which repairs against the layout's own extraction and routes every signal
  net again, took run r07's layout from -0.887 to -0.041 ns of setup before its new route; the complete sign-off of its
  result is run r08 (see `runs/`).
- The far-leaf step of the clock tree missed every register whose name holds a bracket (a lookup by name); commit
  0ba9b5f maps the pins through the timer, and adds 514 leaf buffers on run r07's tree, but has not been run through
  routing.
- The own clock check (`scripts/check_clocks.tcl`): `axi_clk` against `clk`, and the SRAM clock pins against their
  capture registers, in sign-off's extraction.

The figures in this file come from the runs named in the table, on the RTL commits given there; the documents and
scripts are those of the commit that holds this README.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-checks, `signoff run signoff/ewc.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan, supply and reset checks, and `signoff run --early` on the placed
database. It took about 11 minutes on 4 threads here.

The main targets are given below. Each stage saves its database under `build/ewc/results/` and is redone only when
the content of its inputs changes.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `detail-place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow, stage by stage, up to the final database and GDS; `eco` repairs the routed database against its own extraction and routes it again (`flow/eco.tcl`) |
| `make views` | hand-off views: GDS, LEF, Liberty for each corner, final netlist, SPEF and SDC, under `build/ewc/views/` |
| `make signoff` | every stage from an empty `build/`, then the complete `signoff run signoff/ewc.toml` and `make checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks: floorplan, supplies, four-state reset, scan shift, clock balance, latency |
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
| `doc/design_review.rst` | review findings on the plan, their fixes and the tests that cover them |
| `runs/README.rst` | the table of runs, with a record of each run that decided something |
