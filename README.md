# CarabidBeetle-EWC

CarabidBeetle-EWC is the edge-width checker channel of a die-to-database photomask inspector's image-processing ASIC.
It takes one 1,024-pixel sub-swath of the rasterized, anti-aliased 8-bit reference image at four pixels per clock,
finds every edge to 1/64 pixel, measures feature widths and gaps along the row and down the column, and reports the
measurements outside the programmed limits. It is hardened flat as one IHP SG13G2 macro (`ewc`) at 142 MHz, with
about 31,000 logic cells, three profile engines and eight two-port SRAMs.

**The design is not signed off.** Two complete `signoff run`s of the routed design, in both modes and at every corner,
end SIGNOFF FAIL on the frozen RTL: run r07 (the flow without the ECO stage) is DRC and LVS clean and misses setup,
hold, clock slew, four SRAM pin slews and one output budget; run r08 (the same layout after the ECO stage) meets hold
everywhere and misses setup by less, but its database lost the router's patches, so its routing check fails. Each
miss stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit 7244764. Later RTL changes need a reason from a report, a review or a failing
test.

![Layout](doc/layout.png)

The routed layout of run r07 (RTL of commit 7244764, flow of commit 50c2645, 2,090 x 1,314 um): the row buffers RB0
to RB2 on the west edge, the gradient rows GM0, GM1 and GD on the north and south edges, and the open-edge table OE0
and OE1 on the east edge around the pairing band. Made by `make picture` (`flow/picture.tcl`).

## Targets and results

Each figure names the run that made it (records in `runs/`); both runs are on the RTL of commit 7244764. Run r07 is
`make signoff` from an empty `build/` in a clean clone of commit 50c2645, signed off without the ECO stage; run r08
continues that clone at commit 63e9ce7 through the ECO stage, finishing and `signoff run --record`.

| Target | Specification | r07 (no ECO) | r08 (ECO stage) |
|---|---|---|---|
| Main clock, setup | 7.04 ns at slow (1.08 V, 125 C), 5% OCV, 210 ps uncertainty | WNS -0.887 ns, 12 endpoints, TNS -2.757 ns | WNS -0.541 ns, 5 endpoints, TNS -1.753 ns |
| Hold | met at every corner and mode, 50 ps uncertainty | -0.041 ns at fast (RB1 write data); shift mode -0.212 ns at slow on `rst_n` | met at every corner in both modes |
| Port budgets | 3.2 / 3.5 / 3.8 / 5.6 ns, resets 7.04 ns | `pix_ready` misses by 0.139 ns at slow; the rest met | met |
| AXI4-Lite clock | 14.08 ns, synchronous to `clk` | timed with `clk`; `axi_clk` 409 ps after `clk` at slow (own check) | timed with `clk`; `axi_clk` 47 ps after `clk` at slow and 70 ps before it at fast (own check passes) |
| Clock slew | at most 150 ps at typical | 310 ps, 162 of 5,053 clock pins | 384 ps, 154 of 5,053 clock pins |
| Electrical limits | the kit's slew and capacitance | 4 SRAM write-data pins at up to 0.709 ns against 0.595 ns | 2 SRAM enable pins (OE0) at 0.606 ns against 0.595 ns |
| Routing, antennas | clean | no router marker, no antenna violation | antennas clean; 8,754 + 786 + 231 minimum-area and 13 spacing markers on Metal2 to Metal4 (patches lost) |
| DRC, LVS | clean (kit decks, no waiver) | DRC 0 markers (862 KLayout rules; density not checked by the command); LVS 11 of 11 | DRC fails: 43,449 minimum-area markers on Metal2 to Metal4 and 6 Metal2 spacing markers (patches lost); LVS 11 of 11 |
| Equivalence, RTL check, gate simulation, crossings | pass | pass (124 of 124 outputs and 5,113 registers equal to the RTL; gate simulation 20 of 20) | pass |
| Static IR drop | under 3% per rail | 0.25% on VDD (2.94 mV), 0.20% on VSS | 0.22% on VDD (2.66 mV), 0.19% on VSS |
| Power | reported | 124.2 mW on the workload run at typical (clock 41.9 mW, SRAMs 37.1 mW) | 124.3 mW on the workload run at typical (clock 41.7 mW, SRAMs 37.1 mW) |
| Throughput, latency | 4 pixels per clock; at most 534 cycles | 4.000 pixels per clock; 531 cycles | the same |
| Bench, coverage, mutants | every run bit-exact; 90% lines and branches; 26/30 and 14/20 mutants | pass: 100% of lines, 99.4% of branches; 30 of 30 and 19 of 20 mutants | pass |
| Size | about 32,000 cells, at most 64,000 | 32,131 cells counted by sign-off, buffers and ties aside | the same netlist |
| Outline, starting utilization | 52%, 1.6:1 | core 2,069.28 x 1,288.98 um (2.667 mm2, 1.61:1), die 2,089.79 x 1,313.62 um (2.745 mm2); 52.2% at the floorplan, 61.8% routed | 62.0% routed |
| Pin sides, layers | pixels west, outputs east, the rest south; signals Metal1 to Metal5, TopMetal2 free | `flow/check_floorplan.tcl` 95 of 95 (CI on commit 18e04c4); signals on Metal2 to Metal5 | the same |

## Status

Closed:

- The full-size RTL (every unit, eight SRAMs, P = 3) and its reference model; RTL freeze at commit 7244764. The
  self-checking bench passes all ten runs bit-exact, and coverage and mutants pass; CI runs all three on every landing.
- `make signoff` from an empty `build/` in a clean clone: 4 h 8 min on 8 threads, with other runs beside it (1 h 44
  min to the routed database, 1 h 20 min for the ECO stage, 4 min to finish, 57 min for the sign-off, then the own
  checks; runs r07 and r08). It ran in two parts: the clone was moved from commit 50c2645 to 63e9ce7 after its route
  stage, whose stamps held. Its own checks stopped at the clock check, which reads parasitics estimated from
  placement in the target (`axi_clk` 271 ps ahead of `clk` at fast there, 70 ps with sign-off's extraction).
- Complete sign-off runs of routed layouts in both modes at the three corners (r06, r07, r08), with DRC, LVS,
  equivalence, the RTL check, gate simulation, crossings, power and IR drop; `runs/signoff.csv` holds run r08's figures.
- The project's own checks: floorplan, supplies, four-state reset, scan shift through all eight chains (passes on run
  r07's final netlist), clock balance, and latency. Each was seen to fail once on a broken input.

Open (each sign-off item with its figure in `signoff/pending`):

- Setup at slow: -0.541 ns on 5 endpoints after the ECO stage (r08), -0.887 ns without it (r07), from pairing
  `stage1_edge` into the distance lanes' `stage2_offset_term`.
- Clock slew at typical: 384 ps (r08), 310 ps (r07), against 150 ps. The far-leaf step of the clock tree missed every
  register whose name holds a bracket; commit 0ba9b5f maps the pins through the timer and adds 514 leaf buffers on run
  r07's tree, but has not been run through routing.
- Run r08's routing and DRC markers (43,449 minimum-area, 6 spacing): the ECO stage wrote its database after its
  closing extraction, which drops the router's patches. Commit 8147ad4 writes the database first; the stage has not
  been run again. Run r07's layout, without the stage, is DRC clean.
- Two SRAM enable pins at 0.606 ns of slew against 0.595 ns (r08).
- The own clock check (`scripts/check_clocks.tcl`): the clock pins of GM1 arrive 24 ps after the mean of their
  capture registers at slow (r08; 19 ps in r07); the other SRAM clock pins lead theirs. The ECO stage's recount of the
  balance buffers brought `axi_clk` from 409 ps after `clk` at slow (r07) to 47 ps (r08).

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
