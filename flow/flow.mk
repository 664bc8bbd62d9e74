FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
THREADS ?= 4
EFFORT ?= full
$(if $(filter-out full quick,$(EFFORT)),$(error EFFORT must be full or quick))

PLACED_ODB := $(FLOW_DIR)/3_2_place.odb
HASH_DIR := $(FLOW_DIR)/hash
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
STAGE_ENV := FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) EFFORT=$(EFFORT)
OPENROAD := openroad -no_init -threads $(THREADS) -exit

# SOURCES
DESIGN_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(wildcard rtl/*.sv))

# CONTENT HASHES
# A stage reruns only when the content of one of its inputs changes: each input
# has a hash file that is rewritten only when the hash differs.
hashes = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Make variables that change results are inputs as well.
$(HASH_DIR)/%.var: FORCE
	@mkdir -p $(@D)
	@echo "$($*)" | cmp -s - $@ || echo "$($*)" > $@

FORCE:

.DELETE_ON_ERROR:
.SECONDARY:

# Each stage logs to its own file, prints the log's end on failure and records its wall time.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): running"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(REPORT_DIR)/time_$(1).txt; \
	cat $(REPORT_DIR)/time_$(1).txt
endef

COMMON := flow/settings.tcl flow/open.tcl constraints/flit_packer.func.sdc
ROAD_INPUTS = $(call hashes,$(COMMON) $(1)) $(HASH_DIR)/THREADS.var

# STAGES
$(FLOW_DIR)/1_synth.v: $(call hashes,$(DESIGN_FILES) flow/synth.tcl flow/settings.tcl flow/abc.script) \
		$(if $(wildcard $(DESIGN_JSON)),$(call hashes,$(DESIGN_JSON)))
	@test -n "$(DESIGN_FILES)" || { echo "synth: no RTL sources"; exit 1; }
	$(call run_stage,1_synth,$(STAGE_ENV) FLOW_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl)

$(FLOW_DIR)/2_1_floorplan.odb: $(call ROAD_INPUTS,flow/floorplan.tcl $(FLOW_DIR)/1_synth.v)
	$(call run_stage,2_1_floorplan,$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/2_2_pdn.odb: $(call ROAD_INPUTS,flow/pdn.tcl $(FLOW_DIR)/2_1_floorplan.odb)
	$(call run_stage,2_2_pdn,$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/2_3_scan.odb: $(call ROAD_INPUTS,flow/scan_swap.tcl $(FLOW_DIR)/2_2_pdn.odb)
	$(call run_stage,2_3_scan,$(STAGE_ENV) $(OPENROAD) flow/scan_swap.tcl)

$(FLOW_DIR)/3_1_global_place.odb: $(call ROAD_INPUTS,flow/global_place.tcl $(FLOW_DIR)/2_3_scan.odb) $(HASH_DIR)/EFFORT.var
	$(call run_stage,3_1_global_place,$(STAGE_ENV) $(OPENROAD) flow/global_place.tcl)

$(FLOW_DIR)/3_2_place.odb: $(call ROAD_INPUTS,flow/detail_place.tcl $(FLOW_DIR)/3_1_global_place.odb) $(HASH_DIR)/EFFORT.var
	$(call run_stage,3_2_place,$(STAGE_ENV) $(OPENROAD) flow/detail_place.tcl)

$(FLOW_DIR)/4_cts.odb: $(call ROAD_INPUTS,flow/cts.tcl $(PLACED_ODB)) $(HASH_DIR)/EFFORT.var
	$(call run_stage,4_cts,$(STAGE_ENV) $(OPENROAD) flow/cts.tcl)

$(FLOW_DIR)/5_1_grt.odb: $(call ROAD_INPUTS,flow/global_route.tcl $(FLOW_DIR)/4_cts.odb) $(HASH_DIR)/EFFORT.var
	$(call run_stage,5_1_grt,$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl)

$(FLOW_DIR)/5_2_route.odb: $(call ROAD_INPUTS,flow/detail_route.tcl flow/incremental.tcl $(FLOW_DIR)/5_1_grt.odb)
	$(call run_stage,5_2_route,$(STAGE_ENV) $(OPENROAD) flow/detail_route.tcl)

# Setup, hold, slew and clock-pin repair on the extracted wires, and a new route of
# the nets that it changed.
$(FLOW_DIR)/5_3_repair.odb: $(call ROAD_INPUTS,flow/route_repair.tcl flow/extract.tcl flow/incremental.tcl flow/reroute.tcl \
	$(FLOW_DIR)/5_2_route.odb)
	$(call run_stage,5_3_repair,$(STAGE_ENV) $(OPENROAD) flow/route_repair.tcl)

# A second round where the first one's timing on its new wires misses setup or a limit
$(FLOW_DIR)/5_3_repair_2.odb: $(call ROAD_INPUTS,flow/repair_again.tcl flow/route_repair.tcl flow/extract.tcl \
	flow/incremental.tcl flow/reroute.tcl $(FLOW_DIR)/5_3_repair.odb)
	$(call run_stage,5_3_repair_2,$(STAGE_ENV) REPAIR_FIRST_NAME=repair REPAIR_FIRST_OUTPUT=5_3_repair.odb \
		REPAIR_OUTPUT=5_3_repair_2.odb REPAIR_NAME=repair_2 $(OPENROAD) flow/repair_again.tcl)

# Hold repaired to its margin on the routed database, and the changed nets routed again
$(FLOW_DIR)/5_4_hold.odb: $(call ROAD_INPUTS,flow/hold_fix.tcl flow/route_repair.tcl flow/extract.tcl flow/incremental.tcl \
	flow/reroute.tcl $(FLOW_DIR)/5_3_repair_2.odb)
	$(call run_stage,5_4_hold,$(STAGE_ENV) $(OPENROAD) flow/hold_fix.tcl)

$(FLOW_DIR)/6_final.odb: $(call ROAD_INPUTS,flow/finish.tcl $(FLOW_DIR)/5_4_hold.odb)
	$(call run_stage,6_final,$(STAGE_ENV) FINISH_INPUT=5_4_hold.odb $(OPENROAD) flow/finish.tcl)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb
	@test -r $@ || { echo "$@ was not written by the finish stage"; exit 1; }

# The fakeregfile has no layout, so its cell may stay empty in the merge.
$(FLOW_DIR)/6_final.gds: $(call hashes,flow/stream.py $(FLOW_DIR)/6_final.def)
	$(call run_stage,6_gds,$(STAGE_ENV) GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -r flow/stream.py)

# The pictures need a display, so they run under Xvfb.
$(REPORT_DIR)/place.png: $(call hashes,flow/image.tcl $(FLOW_DIR)/3_2_place.odb)
	$(call run_stage,image,$(STAGE_ENV) IMAGE_ODB=3_2_place.odb IMAGE_FILE=place.png xvfb-run -a $(OPENROAD) flow/image.tcl)

$(REPORT_DIR)/final.png: $(call hashes,flow/image.tcl $(FLOW_DIR)/6_final.odb)
	$(call run_stage,final_image,$(STAGE_ENV) IMAGE_ODB=6_final.odb IMAGE_FILE=final.png xvfb-run -a $(OPENROAD) flow/image.tcl)

# One heat map for all layers and one for each routing layer, from a new global route
$(REPORT_DIR)/congestion_All.png: $(call ROAD_INPUTS,flow/congestion_image.tcl $(FLOW_DIR)/5_1_grt.odb)
	$(call run_stage,congestion_image,$(STAGE_ENV) xvfb-run -a $(OPENROAD) flow/congestion_image.tcl)

$(FLOW_DIR)/synth_units.done: $(call hashes,$(DESIGN_FILES) flow/synth.tcl flow/settings.tcl flow/abc.script)
	$(call run_stage,synth_units,$(STAGE_ENV) SYNTH_HIERARCHICAL=1 FLOW_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl)
	@touch $@

# TARGETS
.PHONY: synth synth-units floorplan pdn scan global-place place image floorplan-check floorplan-check-test ci-flow flow-clean \
	cts grt route route-repair hold-fix finish views views-update clock-report clock-report-test vt-mix vt-mix-test \
	signoff signoff-run signoff-tools signoff-tools-test

synth: $(FLOW_DIR)/1_synth.v
synth-units: $(FLOW_DIR)/synth_units.done
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
scan: $(FLOW_DIR)/2_3_scan.odb
global-place: $(FLOW_DIR)/3_1_global_place.odb
place: $(PLACED_ODB)
image: $(REPORT_DIR)/place.png
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb $(REPORT_DIR)/congestion_All.png
route: $(FLOW_DIR)/5_2_route.odb
route-repair: $(FLOW_DIR)/5_3_repair_2.odb
hold-fix: $(FLOW_DIR)/5_4_hold.odb
finish: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(REPORT_DIR)/final.png

floorplan-check: $(PLACED_ODB)
	$(STAGE_ENV) FLOORPLAN_DB=$(PLACED_ODB) $(OPENROAD) scripts/floorplan_check.tcl

floorplan-check-test: $(PLACED_ODB)
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) bash tests/floorplan_check_bad.sh

# Skew, insertion and macro offsets, one corner per session. The routed database is
# read with its extracted parasitics, any earlier one with the placement estimate.
CLOCK_DB ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF ?= $(if $(filter $(FLOW_DIR)/6_final.odb,$(CLOCK_DB)),$(FLOW_DIR)/6_final.spef)

clock-report: $(CLOCK_DB) $(CLOCK_SPEF)
	@mkdir -p $(REPORT_DIR)
	@failed=0; \
	for corner in ss ff; do \
	  $(STAGE_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_CORNER=$$corner \
	    $(OPENROAD) scripts/clock_report.tcl > $(REPORT_DIR)/clock_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|note:) " $(REPORT_DIR)/clock_$$corner.log || { echo "FAIL clock report at $$corner: no result"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

clock-report-test: $(CLOCK_DB)
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) CLOCK_DB=$(CLOCK_DB) bash tests/clock_report_bad.sh

# VT MIX
# The database is read as it stands and never rebuilt, because a prerequisite on the
# placed database would place again whenever EFFORT differs from the run that made it.
VT_DB ?= $(FLOW_DIR)/6_final.odb

vt-mix:
	VT_DB=$(VT_DB) $(OPENROAD) scripts/vt_mix.tcl

vt-mix-test:
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) VT_DB=$(VT_DB) bash tests/vt_mix_bad.sh

# HAND-OFF VIEWS
# The routed block by default. VIEWS_ODB may name an earlier database, which is then
# timed with the placement estimate and handed no GDS. Its SPEF is that estimate.
VIEWS_ODB ?= $(FLOW_DIR)/6_final.odb
VIEWS_FINAL := $(filter $(FLOW_DIR)/6_final.odb,$(VIEWS_ODB))
VIEWS_SPEF ?= $(if $(VIEWS_FINAL),$(FLOW_DIR)/6_final.spef)
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEW := $(VIEWS_DIR)/flit_packer
VIEWS_ENV = $(STAGE_ENV) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF="$(VIEWS_SPEF)" VIEWS_DIR=$(VIEWS_DIR)
VIEWS_INPUTS := $(call ROAD_INPUTS,flow/views.tcl $(VIEWS_ODB) $(VIEWS_SPEF) constraints/flit_packer.shift.sdc) \
	$(HASH_DIR)/VIEWS_ODB.var $(HASH_DIR)/VIEWS_SPEF.var

$(VIEW).lef: $(VIEWS_INPUTS)
	$(call run_stage,views_abstract,$(VIEWS_ENV) VIEWS_STEP=abstract $(OPENROAD) flow/views.tcl)

$(VIEW).v $(VIEW).spef: $(VIEW).lef
	@test -r $@ || { echo "$@ was not written with the abstract"; exit 1; }

# One session for each corner and each mode
$(VIEW)_%.lib: $(VIEWS_INPUTS)
	$(call run_stage,views_lib_$*,$(VIEWS_ENV) VIEWS_STEP=liberty VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEW).%.sdc: $(VIEWS_INPUTS)
	$(call run_stage,views_sdc_$*,$(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD) flow/views.tcl)

$(VIEW).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW).lef $(VIEW).v $(VIEW).spef $(VIEWS_CORNERS:%=$(VIEW)_%.lib) $(VIEWS_MODES:%=$(VIEW).%.sdc) \
	$(if $(VIEWS_FINAL),$(VIEW).gds)
	@ls -l $^

# COMMITTED VIEWS
# The text views of a signed-off run are copied into views/base, and sign-off then holds
# them equal to every rebuild.
views-update: views
	mkdir -p views/base
	cp $(VIEW).lef $(VIEWS_CORNERS:%=$(VIEW)_%.lib) $(VIEWS_MODES:%=$(VIEW).%.sdc) views/base/

# SIGN-OFF
# Every stage of both revisions at full effort to GDS and the hand-off views, then the
# sign-off command of each and the project's own checks. Each check runs even after
# another fails. The configurations read build/flow and build/flow_eco, and hold the
# committed views in views/base and views/eco equal to the built ones.
SIGNOFF_STEPS := signoff-run floorplan-check clock-report vt-mix scan-sim xcheck

# Every tool is looked for before the first stage. A missing one would otherwise stop
# the run hours in, as xvfb-run is first needed by the picture after the finish.
SIGNOFF_TOOLS := yosys openroad klayout xvfb-run iverilog vvp verilator python3 signoff

signoff-tools:
	@missing=""; \
	for tool in $(SIGNOFF_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "signoff-tools: FAIL, not found:$$missing"; exit 1; fi; \
	echo "signoff-tools: found $(SIGNOFF_TOOLS)"

signoff-tools-test:
	@if $(MAKE) --no-print-directory signoff-tools SIGNOFF_TOOLS="yosys no-such-tool"; then \
	  echo "signoff-tools-test: FAIL, a missing tool passed"; exit 1; fi; \
	echo "signoff-tools-test: PASS, a missing tool fails"

signoff: signoff-tools
	$(MAKE) FLOW_DIR=build/flow EFFORT=full finish views eco views-eco
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS) $(SIGNOFF_ECO_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory FLOW_DIR=build/flow EFFORT=full $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The run's main figures are recorded in runs/signoff.csv, which is committed.
signoff-run:
	signoff run signoff/flit_packer.toml -j $(THREADS) --record --out build/signoff/full

# CI places at quick effort to stay within its time.
ci-flow:
	$(MAKE) signoff-tools signoff-tools-test
	$(MAKE) EFFORT=quick place image floorplan-check floorplan-check-test
	$(MAKE) VT_DB=$(PLACED_ODB) vt-mix vt-mix-test
	@cat $(REPORT_DIR)/time_[1-9]*.txt $(REPORT_DIR)/time_image.txt

flow-clean:
	rm -rf $(FLOW_DIR)
