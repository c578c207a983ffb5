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

.PHONY: synth floorplan place detail-place cts grt route eco eco-final finish gds views signoff picture window-picture \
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

# Every level from an empty build, with the two layouts overlapped: the
# window's synthesis beside the base's stages, the base's sign-off, checks
# and views beside the ECO's stages, and the ECO's sign-off beside its views
# and the checks that read no sign-off output. Each step is a make of its
# own, logged in build/logs/signoff_STEP.log and timed in
# build/stage_times.txt, and a table of the steps ends the run. Every
# verdict, check, view and comparison counts in the status.
SIGNOFF_STEPS = base-stages window-synthesis base-verdict base-record base-release base-checks base-views \
                window-stages window-verdict window-release window-layout-checks window-report-checks \
                window-views

# Threads beside a flow stage. A stage keeps NUM_CORES threads in every run,
# so that its result repeats. Beside one of 8 threads on the 15-core machine,
# a sign-off run takes 4 jobs, views 2 threads and the own checks one.
SIDE_JOBS    = 4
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

step-window-synthesis:
	$(STEP) window-synthesis $(SUBMAKE) window-synth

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

# The chain up to the ECO's finish, with whatever stages it holds
step-window-stages: step-base-stages step-window-synthesis
	$(STEP) window-stages $(SUBMAKE) window-finish

# The ECO's record run rewrites runs/signoff.csv, which the base's comparison
# and release run read, so it waits for them.
step-window-verdict: step-window-stages step-base-release
	-$(STEP) window-verdict $(SUBMAKE) window-verdict

step-window-release: step-window-verdict
	-$(STEP) window-release $(SUBMAKE) window-release

step-window-layout-checks: step-window-stages
	-$(STEP) window-layout-checks $(SUBMAKE) window-layout-checks

step-window-report-checks: step-window-verdict
	-$(STEP) window-report-checks $(SUBMAKE) window-report-checks

step-window-views: step-window-stages
	-$(STEP) window-views $(SUBMAKE) window-views NUM_CORES=$(SIDE_THREADS) \
	  -o $(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH)

# Layout picture for the README, from the final database
# The GUI stays open after an error in the script, so it runs under a
# time-out.
picture: $(STAMPS)/finish-$(FINISH_HASH)
	PICTURE_DB=$(RESULTS)/6_final.odb PICTURE_PNG=doc/layout.png \
	  timeout 300 xvfb-run -a openroad -gui -no_splash flow/picture.tcl
	test -s doc/layout.png

# The ECO's final layout with the cells that it added highlighted
window-picture:
	PICTURE_DB=$(WINDOW_RESULTS)/6_final.odb PICTURE_PNG=doc/layout_window.png \
	  PICTURE_START_CELLS=$(WINDOW_RESULTS)/eco_window_start_cells.txt \
	  timeout 600 xvfb-run -a openroad -gui -no_splash flow/picture.tcl
	test -s doc/layout_window.png

# ----------------------------------------------------------------------------
# Release 1.2: column window, an ECO on the signed-off layout
# ----------------------------------------------------------------------------

# The frozen sources above build release 1.1 unchanged. The window's RTL,
# bench, case and model changes are eco/window.patch, applied to a copy in
# build/window/src; build/window/design.json names the copy's files from the
# project's root, where sign-off reads them.
WINDOW         = build/window
WINDOW_SOURCE  = $(WINDOW)/src
WINDOW_RESULTS = $(WINDOW)/results
WINDOW_STAMPS  = $(WINDOW)/stamps
FROZEN_SOURCES = $(VERILOG_FILES) design.json tb/ewc_tb.sv tb/README.rst tests/make_cases.py \
                 $(sort $(wildcard tests/cases/*)) model/ewc_model.py model/test_ewc_model.py

WINDOW_SOURCE_HASH := $(call chain_hash,,$(FROZEN_SOURCES) eco/window.patch eco/design_json.py)
WINDOW_SYNTH_HASH  := $(call chain_hash,$(WINDOW_SOURCE_HASH),flow/config.mk constraints/ewc_func.sdc)
WINDOW_PATCH_HASH  := $(call chain_hash,$(FINISH_HASH)$(WINDOW_SYNTH_HASH),flow/eco_window.tcl flow/eco_patch.py flow/frozen_repair.tcl)
WINDOW_ROUNDS_HASH := $(call chain_hash,$(WINDOW_PATCH_HASH),flow/eco_frozen.tcl flow/eco_extract.tcl flow/via_gaps.tcl)
WINDOW_SIZE_HASH   := $(call chain_hash,$(WINDOW_ROUNDS_HASH),)
WINDOW_FINISH_HASH := $(call chain_hash,$(WINDOW_SIZE_HASH),)

WINDOW_VERILOG = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(WINDOW)/design.json)
WINDOW_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                 WORK_HOME=$(WINDOW) RESULTS_DIR=$(WINDOW_RESULTS) LOG_DIR=$(WINDOW)/logs \
                 REPORTS_DIR=$(WINDOW)/reports OBJECTS_DIR=$(WINDOW)/objects \
                 VERILOG_FILES="$(WINDOW_VERILOG)" NUM_CORES=$(NUM_CORES)

.PHONY: window-source window-synth eco-window eco-window-rounds eco-window-size window-finish window-signoff \
        window-checks window-views window-function

window-source: $(WINDOW_STAMPS)/source-$(WINDOW_SOURCE_HASH)

$(WINDOW_STAMPS)/source-$(WINDOW_SOURCE_HASH):
	rm -rf $(WINDOW_SOURCE) $(WINDOW_STAMPS)/source-*
	mkdir -p $(WINDOW_SOURCE) $(WINDOW_STAMPS)
	cp -r rtl tb tests model design.json $(WINDOW_SOURCE)/
	patch -p1 -s -d $(WINDOW_SOURCE) --no-backup-if-mismatch < eco/window.patch
	python3 eco/design_json.py $(WINDOW_SOURCE) > $(WINDOW)/design.json
	touch $@

# The flow's own synthesis of the changed RTL, which the patch stage reads and
# the equivalence check proves the layout against
window-synth: $(WINDOW_STAMPS)/synth-$(WINDOW_SYNTH_HASH)

$(WINDOW_STAMPS)/synth-$(WINDOW_SYNTH_HASH): $(WINDOW_STAMPS)/source-$(WINDOW_SOURCE_HASH)
	rm -f $(WINDOW_STAMPS)/synth-*
	$(WINDOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# The patch on release 1.1's final database (flow/eco_window.tcl): new and
# changed cones from flow/eco_patch.py, dead logic swept, registers on the
# clock branches and the scan chains, touched nets routed.
eco-window: $(WINDOW_STAMPS)/patch-$(WINDOW_PATCH_HASH)

$(WINDOW_STAMPS)/patch-$(WINDOW_PATCH_HASH): $(STAMPS)/finish-$(FINISH_HASH) $(WINDOW_STAMPS)/synth-$(WINDOW_SYNTH_HASH)
	rm -f $(WINDOW_STAMPS)/patch-*
	cp $(RESULTS)/6_final.odb $(WINDOW_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc $(WINDOW_RESULTS)/
	$(WINDOW_ORFS) run RUN_SCRIPT=flow/eco_window.tcl RUN_LOG_NAME_STEM=6_2_eco_window ECO_INPUT=6_0_base.odb \
	  ECO_OLD_NETLIST=$(abspath $(RESULTS)/1_2_yosys.v) ECO_NEW_NETLIST=$(abspath $(WINDOW_RESULTS)/1_2_yosys.v) \
	  ECO_CHAINS_IN=$(abspath $(BUILD)/reports/scan_chains.txt) ECO_OUTPUT=6_2_eco_window.odb
	touch $@

# Two repair rounds against the extraction with every start cell in place
# (flow/eco_frozen.tcl), a sizing pass, then the final database and GDS
define window_round
	$(WINDOW_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_3_extract_$(2) ECO_INPUT=$(1) ECO_SPEF=6_3_$(2)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(WINDOW_RESULTS)/6_3_$(2).spef > $(WINDOW_RESULTS)/6_3_$(2)_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(WINDOW_RESULTS)/6_3_$(2).spef > $(WINDOW_RESULTS)/6_3_$(2)_fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(WINDOW_RESULTS)/6_3_$(2)_slow.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(WINDOW_RESULTS)/6_3_$(2)_fast.spef
	$(WINDOW_ORFS) run RUN_SCRIPT=flow/eco_frozen.tcl RUN_LOG_NAME_STEM=6_3_eco_$(2) ECO_INPUT=$(1) \
	  ECO_SPEF=6_3_$(2) ECO_OUTPUT=$(3) ECO_LOG=6_3_eco_$(2).txt ECO_REPAIR_MODE=$(4) \
	  ECO_START_CELLS=$(abspath $(WINDOW_RESULTS)/eco_window_start_cells.txt) \
	  ECO_START_NETS=$(abspath $(WINDOW_RESULTS)/eco_window_start_nets.txt)
endef

eco-window-rounds: $(WINDOW_STAMPS)/rounds-$(WINDOW_ROUNDS_HASH)

$(WINDOW_STAMPS)/rounds-$(WINDOW_ROUNDS_HASH): $(WINDOW_STAMPS)/patch-$(WINDOW_PATCH_HASH)
	rm -f $(WINDOW_STAMPS)/rounds-*
	$(call window_round,6_2_eco_window.odb,first,6_3_eco_first.odb,full)
	$(call window_round,6_3_eco_first.odb,second,6_3_eco_second.odb,full)
	touch $@

# The second round's own repair buffers were sized on nets without wires, so
# its result is extracted again and the ECO's cells are sized against that
# extraction before the finish (in run r27 such a net, fanout20440, ended at
# 1.9 ns of slew).
eco-window-size: $(WINDOW_STAMPS)/size-$(WINDOW_SIZE_HASH)

$(WINDOW_STAMPS)/size-$(WINDOW_SIZE_HASH): $(WINDOW_STAMPS)/rounds-$(WINDOW_ROUNDS_HASH)
	rm -f $(WINDOW_STAMPS)/size-*
	$(call window_round,6_3_eco_second.odb,size,5_route.odb,size)
	touch $@

window-finish: $(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH)

$(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH): $(WINDOW_STAMPS)/size-$(WINDOW_SIZE_HASH)
	rm -f $(WINDOW_STAMPS)/finish-*
	$(WINDOW_ORFS) do-finish
	$(WINDOW_ORFS) do-gds
	touch $@

# Sign-off of the ECO, then the project's own checks and the views on its
# database
window-signoff: $(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH)
	$(MAKE) --no-print-directory window-verdict; verdict=$$?; \
	  $(MAKE) --no-print-directory window-checks; checks=$$?; \
	  $(MAKE) --no-print-directory window-views; views=$$?; \
	  exit $$(( verdict || checks || views ))

.PHONY: window-verdict window-release window-layout-checks window-report-checks

window-verdict: $(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH)
	signoff run signoff/ewc_window.toml --out build/signoff/ewc_window -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The release bars, as for the base
window-release: $(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH)
	signoff run signoff/ewc_window.toml --release --out build/signoff/ewc_window_release -j $(SIGNOFF_JOBS)

# Checks of the layout alone, which can run beside the ECO's sign-off, and
# those that read its extraction and report
WINDOW_LAYOUT_CHECKS = check-floorplan window-check-supplies window-check-reset window-check-scan
WINDOW_REPORT_CHECKS = window-check-clocks window-check-latency

window-checks:        WINDOW_CHECKS = $(WINDOW_LAYOUT_CHECKS) $(WINDOW_REPORT_CHECKS)
window-layout-checks: WINDOW_CHECKS = $(WINDOW_LAYOUT_CHECKS)
window-report-checks: WINDOW_CHECKS = $(WINDOW_REPORT_CHECKS)

window-checks window-layout-checks window-report-checks: $(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH)
	status=0; results=""; \
	for check in $(WINDOW_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then results="$$results\nPASS $$check"; \
	  else results="$$results\nFAIL $$check"; status=1; fi; \
	done; printf "\nOwn checks of the ECO:$$results\n"; exit $$status

.PHONY: window-check-supplies window-check-reset window-check-scan window-check-clocks window-check-latency

window-check-supplies:
	CHECK_DB=$(WINDOW_RESULTS)/6_final.odb openroad -no_splash -exit scripts/check_supplies.tcl

window-check-reset: $(WINDOW_STAMPS)/synth-$(WINDOW_SYNTH_HASH)
	RESET_CHECK_DESIGN=$(WINDOW)/design.json RESET_CHECK_NETLIST=$(CURDIR)/$(WINDOW_RESULTS)/1_2_yosys.v \
	  RESET_CHECK_DIR=$(CURDIR)/build/checks/window_reset scripts/check_reset.sh

window-check-scan:
	SCAN_REPORT=$(CURDIR)/$(WINDOW)/reports/scan_chains.txt SCAN_CHECK_DIR=$(CURDIR)/build/checks/window_scan \
	  scripts/check_scan.sh $(WINDOW_RESULTS)/6_final.odb

window-check-clocks:
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CHECK_DB=$(WINDOW_RESULTS)/6_final.odb CHECK_CORNER=$${corner%%_*} \
	    CHECK_SPEF=build/signoff/ewc_window/parasitics/$$corner.spef \
	    openroad -no_splash -exit scripts/check_clocks.tcl || status=1; \
	done; exit $$status

window-check-latency:
	scripts/check_latency.py build/signoff/ewc_window/report.json

# Views of the ECO's database, made by the rules of flow/views.mk on the
# window's folder
# The finish stamp is taken as made (-o), since its rule would otherwise
# rebuild release 1.1's stages in the window's folder, as it did in run r27.
window-views: $(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH)
	$(MAKE) --no-print-directory views BUILD=$(WINDOW) STAMPS=$(WINDOW_STAMPS) FINISH_HASH=$(WINDOW_FINISH_HASH) \
	  -o $(WINDOW_STAMPS)/finish-$(WINDOW_FINISH_HASH)

# The ECO's abstract must keep release 1.1's size and pins.
.PHONY: compare-lef

compare-lef: window-views views
	python3 scripts/compare_lef.py $(BUILD)/views/ewc.lef $(WINDOW)/views/ewc.lef

# Bench, coverage and mutants of the patched sources, as CI runs them
window-function: window-source
	signoff run signoff/ewc_window.toml --only design,bench,coverage,mutants --out build/signoff/window_function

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
# clear arcs off, as the timer has them by default.
.PHONY: reset-paths
reset-paths: finish
	status=0; for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  PATHS_DB=$(RESULTS)/6_final.odb PATHS_CORNER=$${corner%%_*} PATHS_SPEF=$(SIGNOFF_SPEF)/$$corner.spef \
	    PATHS_SDC=constraints/ewc_$$mode.sdc openroad -no_splash -threads $(NUM_CORES) -exit scripts/reset_paths.tcl || status=1; \
	done; done; exit $$status

# Every check runs, and each reports, even after one has failed.
OWN_CHECKS = check-floorplan check-supplies check-reset check-scan check-clocks check-latency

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

# The continuous-integration run: function checks of release 1.1 and of the
# patched window sources, the flow through global placement, and the checks
# that hold the placed design to its targets.
ci: test-model test-function window-function place check-floorplan test-floorplan-check check-supplies check-reset early
