# ============================================================================
# Makefile: channel build from RTL to GDS and sign-off
# ============================================================================

BUILD     ?= build/ewc
FLOW_HOME ?= /opt/orfs/flow

# Threads of one run; two runs side by side take 4 each.
NUM_CORES ?= 8

VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD)/results LOG_DIR=$(BUILD)/logs \
       REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
       VERILOG_FILES="$(VERILOG_FILES)" NUM_CORES=$(NUM_CORES)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is redone when the content of its own inputs or of an earlier
# stage's inputs changes. Each stamp is named after that hash. The repair
# margins in flow/cts.mk are read from the floorplan on.
SYNTH_INPUTS     = $(VERILOG_FILES) flow/config.mk constraints/ewc_func.sdc
FLOORPLAN_INPUTS = flow/parasitics.tcl flow/tracks.tcl flow/routing_layers.tcl flow/scan.tcl flow/macros.tcl flow/pdn.tcl flow/cts.mk
PLACE_INPUTS     = flow/pins.tcl flow/scan_stitch.tcl
DETAIL_INPUTS    =
CTS_INPUTS       = flow/clock_branches.tcl flow/cts_repair.tcl flow/clock_fix.tcl flow/sram_inputs.tcl
GRT_INPUTS       = flow/route.mk
ROUTE_INPUTS     = flow/route_antennas.tcl
ECO_INPUTS       = flow/eco_extract.tcl flow/eco.tcl
FINAL_INPUTS     = flow/eco_final.tcl flow/clock_fix.tcl flow/sram_inputs.tcl flow/via_gaps.tcl
FINISH_INPUTS    =
VIEWS_INPUTS     = flow/views.mk flow/views.tcl constraints/ewc_shift.sdc scripts/view_margins.py scripts/view_session.tcl

chain_hash = $(shell (echo $(1); sha256sum $(2) </dev/null) | sha256sum | cut -c1-16)

SYNTH_HASH     := $(call chain_hash,,$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH),$(FLOORPLAN_INPUTS))
PLACE_HASH     := $(call chain_hash,$(FLOORPLAN_HASH),$(PLACE_INPUTS))
DETAIL_HASH    := $(call chain_hash,$(PLACE_HASH),$(DETAIL_INPUTS))
CTS_HASH       := $(call chain_hash,$(DETAIL_HASH),$(CTS_INPUTS))
GRT_HASH       := $(call chain_hash,$(CTS_HASH),$(GRT_INPUTS))
ROUTE_HASH     := $(call chain_hash,$(GRT_HASH),$(ROUTE_INPUTS))
ECO_HASH       := $(call chain_hash,$(ROUTE_HASH),$(ECO_INPUTS))
FINAL_HASH     := $(call chain_hash,$(ECO_HASH),$(FINAL_INPUTS))
FINISH_HASH    := $(call chain_hash,$(FINAL_HASH),$(FINISH_INPUTS))
VIEWS_HASH     := $(call chain_hash,$(FINISH_HASH),$(VIEWS_INPUTS))

STAMPS  = $(BUILD)/stamps
RESULTS = $(BUILD)/results
VIEWS   = $(BUILD)/views

.PHONY: synth floorplan place detail-place cts grt route eco eco-final finish gds views signoff picture \
        check-floorplan early clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(STAMPS)/synth-$(SYNTH_HASH)

$(STAMPS)/synth-$(SYNTH_HASH):
	rm -f $(STAMPS)/synth-*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS) && touch $@

floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)

$(STAMPS)/floorplan-$(FLOORPLAN_HASH): $(STAMPS)/synth-$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan-*
	$(ORFS) do-floorplan
	touch $@

place: $(STAMPS)/place-$(PLACE_HASH)

$(STAMPS)/place-$(PLACE_HASH): $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

detail-place: $(STAMPS)/detail-$(DETAIL_HASH)

$(STAMPS)/detail-$(DETAIL_HASH): $(STAMPS)/place-$(PLACE_HASH)
	rm -f $(STAMPS)/detail-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

cts: $(STAMPS)/cts-$(CTS_HASH)

$(STAMPS)/cts-$(CTS_HASH): $(STAMPS)/detail-$(DETAIL_HASH)
	rm -f $(STAMPS)/cts-*
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

grt: $(STAMPS)/grt-$(GRT_HASH)

$(STAMPS)/grt-$(GRT_HASH): $(STAMPS)/cts-$(CTS_HASH)
	rm -f $(STAMPS)/grt-*
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing, then fill cells
route: $(STAMPS)/route-$(ROUTE_HASH)

$(STAMPS)/route-$(ROUTE_HASH): $(STAMPS)/grt-$(GRT_HASH)
	rm -f $(STAMPS)/route-*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb
	touch $@

# Repair against the extraction of the routed layout, at the slow and fast
# corners with sign-off's capacitance scaling, and a new route of the nets
# that it changes (flow/eco_extract.tcl, flow/eco.tcl). Two rounds, because
# nets routed again in the first can differ from their placement estimate:
# on run r07's layout, SRAM write-data pins went from 0.71 to 0.92 ns of slew.
# It reads 5_3_routed.odb, the router's result, and writes 5_route.odb for the
# finish stage; a route stage from before the ECO stage existed left no copy,
# which is then made here.
eco: $(STAMPS)/eco-$(ECO_HASH)

define eco_extraction
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$(2) ECO_INPUT=$(1) ECO_SPEF=5_4_$(2)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(RESULTS)/5_4_$(2).spef > $(RESULTS)/5_4_$(2)_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(RESULTS)/5_4_$(2).spef > $(RESULTS)/5_4_$(2)_fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(RESULTS)/5_4_$(2)_slow.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(RESULTS)/5_4_$(2)_fast.spef
endef

define eco_round
	$(call eco_extraction,$(1),$(3))
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(3) ECO_INPUT=$(1) ECO_SPEF=5_4_$(3) ECO_OUTPUT=$(2)
endef

$(STAMPS)/eco-$(ECO_HASH): $(STAMPS)/route-$(ROUTE_HASH)
	rm -f $(STAMPS)/eco-*
	test -f $(RESULTS)/5_3_routed.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb
	$(call eco_round,5_3_routed.odb,5_4_eco_first.odb,first)
	$(call eco_round,5_4_eco_first.odb,5_route.odb,second)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_repaired.odb
	touch $@

# Last targeted edits on the repaired layout against its extraction: SRAM
# input pins driven from afar get a buffer at their pin edge, the delay cell
# ahead of the rst_n synchronizer gets a longer master for shift-mode hold,
# and setup is repaired by sizing (flow/eco_final.tcl). It reads the ECO
# stage's result, whose copy an ECO stage from before this one did not make.
eco-final: $(STAMPS)/final-$(FINAL_HASH)

$(STAMPS)/final-$(FINAL_HASH): $(STAMPS)/eco-$(ECO_HASH)
	rm -f $(STAMPS)/final-*
	test -f $(RESULTS)/5_4_eco_repaired.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_repaired.odb
	$(call eco_extraction,5_4_eco_repaired.odb,final)
	$(ORFS) run RUN_SCRIPT=flow/eco_final.tcl RUN_LOG_NAME_STEM=5_4_eco_final ECO_INPUT=5_4_eco_repaired.odb ECO_SPEF=5_4_final ECO_OUTPUT=5_route.odb
	touch $@

# Final database, netlist and GDS streamed from it
finish gds: $(STAMPS)/finish-$(FINISH_HASH)

$(STAMPS)/finish-$(FINISH_HASH): $(STAMPS)/final-$(FINAL_HASH)
	rm -f $(STAMPS)/finish-*
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/views.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_ARGS=--record renews runs/signoff.csv, the record that later runs
# are compared with.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)

.PHONY: base-verdict compare-record base-release

base-verdict: $(STAMPS)/finish-$(FINISH_HASH)
	signoff run signoff/ewc.toml --out build/signoff/ewc -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The base's rows of runs/signoff.csv against the committed file. After a
# record run they show that the flow repeats; after any other run, that the
# sign-off was judged against the committed record.
compare-record:
	mkdir -p build/signoff
	git show HEAD:runs/signoff.csv > build/signoff/signoff_committed.csv
	scripts/compare_record.py ewc runs/signoff.csv build/signoff/signoff_committed.csv

# The release bars, with nothing open, on the layout and reports already
# built. They run in every make signoff, not only a record run, because they
# take minutes and show what a release would still miss.
base-release: $(STAMPS)/finish-$(FINISH_HASH)
	signoff run signoff/ewc.toml --release --out build/signoff/ewc_release -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Steps of make signoff
# ----------------------------------------------------------------------------

# The layout from an empty build, then its sign-off, record comparison,
# release bars and own checks, with the views beside them. Each step is a
# make of its own, logged in build/logs/signoff_STEP.log and timed in
# build/stage_times.txt, and a table of the steps ends the run. Every
# verdict, check, view and comparison counts in the status.
SIGNOFF_STEPS = base-stages base-verdict base-record base-release base-checks base-views

# Threads beside the views on the 15-core machine: a sign-off run takes 8
# jobs, the views 2 threads and the own checks one. A stage keeps NUM_CORES
# threads in every run, so that its result repeats.
SIDE_JOBS    = 8
SIDE_THREADS = 2

# A step's make runs serially (-j1) and stops at its first error (-S), as
# when called alone, although the steps run side by side and go on past a
# failed one (-k).
STEP    = scripts/signoff_steps.sh run
SUBMAKE = $(MAKE) -j1 -S --no-print-directory

signoff:
	rm -f build/stage_times.txt
	-$(MAKE) --no-print-directory -k -j $(addprefix step-,$(SIGNOFF_STEPS))
	scripts/signoff_steps.sh table $(SIGNOFF_STEPS)

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))

# A failed stage stops the steps that need it. A failed verdict, check or
# view is passed over here (-), so that the steps after it still run, and
# counts in the table.
step-base-stages:
	$(STEP) base-stages $(SUBMAKE) finish

step-base-verdict: step-base-stages
	-$(STEP) base-verdict $(SUBMAKE) base-verdict SIGNOFF_JOBS=$(SIDE_JOBS)

step-base-record: step-base-verdict
	-$(STEP) base-record $(SUBMAKE) compare-record

step-base-release: step-base-record
	-$(STEP) base-release $(SUBMAKE) base-release SIGNOFF_JOBS=$(SIDE_JOBS)

step-base-checks: step-base-verdict
	-$(STEP) base-checks $(SUBMAKE) checks

# The final database is taken as made (-o), so that no stage can be rebuilt
# at the views' thread count.
step-base-views: step-base-stages
	-$(STEP) base-views $(SUBMAKE) views NUM_CORES=$(SIDE_THREADS) -o $(STAMPS)/finish-$(FINISH_HASH)

# Layout picture for the README, from the final database
# The GUI stays open after an error in the script, so it runs under a
# time-out.
picture: $(STAMPS)/finish-$(FINISH_HASH)
	PICTURE_DB=$(RESULTS)/6_final.odb PICTURE_PNG=doc/layout.png \
	  timeout 300 xvfb-run -a openroad -gui -no_splash flow/picture.tcl
	test -s doc/layout.png

# ----------------------------------------------------------------------------
# Column window ECO
# ----------------------------------------------------------------------------

# The column window was added to release 1.1's layout as an ECO. Its RTL,
# bench, case and model changes are now part of the sources, and the layout
# is built with them from synthesis, so the ECO's patch and scripts
# (eco/window.patch, eco/design_json.py, flow/eco_window.tcl,
# flow/eco_patch.py, flow/eco_frozen.tcl, flow/frozen_repair.tcl and
# signoff/ewc_window.toml) are outside the build. They run with
# make window-signoff at commit abddfa0.

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: place
	CHECK_DB=$(BUILD)/results/3_3_place_gp.odb CHECK_SYNTH_DB=$(BUILD)/results/1_synth.odb \
	  CHECK_CONFIG=flow/config.mk \
	  openroad -no_splash -exit flow/check_floorplan.tcl

early: place
	signoff run signoff/ewc.toml --early $(BUILD)/results/3_3_place_gp.odb --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: check-reset check-supplies check-scan check-clocks check-latency checks

check-reset: synth
	scripts/check_reset.sh

check-supplies: place
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb openroad -no_splash -exit scripts/check_supplies.tcl

check-scan: finish
	scripts/check_scan.sh $(RESULTS)/6_final.odb

# Each corner in a session of its own, on sign-off's extraction of the final
# layout
SIGNOFF_SPEF = build/signoff/ewc/parasitics

check-clocks: finish
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CHECK_DB=$(RESULTS)/6_final.odb CHECK_CORNER=$${corner%%_*} CHECK_SPEF=$(SIGNOFF_SPEF)/$$corner.spef \
	    openroad -no_splash -exit scripts/check_clocks.tcl || status=1; \
	done; exit $$status

check-latency:
	scripts/check_latency.py build/signoff/ewc/report.json

# Paths through the reset pins of the final layout, by launch and capture
# clock and port, in each mode and corner on sign-off's extraction, with the
# clear arcs timed. Sign-off does not time them: the constraints leave the
# clear arcs off, as the timer has them by default. Fails when such a path
# reaches a port or the other clock.
.PHONY: reset-paths
reset-paths: finish
	status=0; for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  PATHS_DB=$(RESULTS)/6_final.odb PATHS_CORNER=$${corner%%_*} PATHS_SPEF=$(SIGNOFF_SPEF)/$$corner.spef \
	    PATHS_SDC=constraints/ewc_$$mode.sdc openroad -no_splash -threads $(NUM_CORES) -exit scripts/reset_paths.tcl || status=1; \
	done; done; exit $$status

# Every check runs, and each reports, even after one has failed.
OWN_CHECKS = check-floorplan check-supplies check-reset check-scan check-clocks check-latency reset-paths

checks:
	status=0; results=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then results="$$results\nPASS $$check"; \
	  else results="$$results\nFAIL $$check"; status=1; fi; \
	done; printf "\nOwn checks:$$results\n"; exit $$status

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

.PHONY: test-model test-function ci

test-model:
	python3 -m pytest -q model

test-function:
	signoff run signoff/ewc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# The via gap detector on a routed database as read, which must be clean, and
# with one planted pair at the merge distance, which it must report
.PHONY: test-via-gaps
VIA_GAPS_DB ?= $(RESULTS)/5_route.odb

test-via-gaps:
	VIA_GAPS_DB=$(VIA_GAPS_DB) openroad -no_splash -threads 1 -exit scripts/via_gaps_planted.tcl

# The scan chain tracer on a stitched database as read, with twelve repeaters
# planted on one scan path, which it must follow, and with one open SCD pin,
# which it must report
.PHONY: test-scan-trace
SCAN_TRACE_DB ?= $(RESULTS)/3_3_place_gp.odb

test-scan-trace:
	SCAN_TRACE_DB=$(SCAN_TRACE_DB) openroad -no_splash -threads 2 -exit scripts/scan_trace_planted.tcl

# The floorplan check's keep-out and chain items on a placed database as read,
# which must pass, and with a 7 um macro keep-out, an open scan input, an
# axi_clk flop on a clk chain and a flop off the chains, each of which they
# must report
.PHONY: test-floorplan-check
FLOORPLAN_CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb

test-floorplan-check:
	CHECK_DB=$(FLOORPLAN_CHECK_DB) openroad -no_splash -threads 2 -exit scripts/check_floorplan_planted.tcl

# The reset path check on the placed database as read, which must pass, and
# with the reset pin of the register behind edge_valid planted on the clk
# reset net, which it must fail on that port
.PHONY: test-reset-paths
RESET_PATHS_DB ?= $(RESULTS)/3_3_place_gp.odb
RESET_PATHS = PATHS_DB=$(RESET_PATHS_DB) PATHS_CORNER=slow PATHS_SPEF=none PATHS_SDC=constraints/ewc_func.sdc \
              openroad -no_splash -threads 2 -exit scripts/reset_paths.tcl

test-reset-paths:
	mkdir -p build/checks
	$(RESET_PATHS) > build/checks/reset_paths_placed.log 2>&1 || { cat build/checks/reset_paths_placed.log; exit 1; }
	grep -q '^PASS every path through a reset pin' build/checks/reset_paths_placed.log
	! PATHS_PLANT=1 $(RESET_PATHS) > build/checks/reset_paths_planted.log 2>&1
	grep -q '^planted: ' build/checks/reset_paths_planted.log
	grep -q '^  max clk to clk port$$' build/checks/reset_paths_planted.log
	@echo "PASS test-reset-paths: placed database passes, planted reset pin fails on a port"

# The continuous-integration run: function checks, the flow through global
# placement, and the checks that hold the placed design to its targets.
ci: test-model test-function place check-floorplan test-floorplan-check check-supplies check-reset early \
    test-reset-paths
