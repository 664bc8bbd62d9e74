# CREDIT-RETURN ECO
# The ECO revision starts from the base's routed database and builds in a folder of
# its own, so the base revision's targets are unchanged.
FLOW_DIR_ECO ?= build/flow_eco
ECO_BASE_ODB ?= $(FLOW_DIR)/6_final.odb
ECO_SDC := constraints/flit_packer.func.sdc constraints/flit_packer_eco.func.sdc

ECO_HASH_DIR := $(FLOW_DIR_ECO)/hash
ECO_LOG_DIR := $(FLOW_DIR_ECO)/logs
ECO_REPORT_DIR := $(FLOW_DIR_ECO)/reports
ECO_ENV := FLOW_DIR=$(FLOW_DIR_ECO) THREADS=$(THREADS) EFFORT=$(EFFORT) FUNC_SDC="$(ECO_SDC)"

eco_hashes = $(addprefix $(ECO_HASH_DIR)/,$(addsuffix .sha256,$(1)))

$(ECO_HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

$(ECO_HASH_DIR)/%.var: FORCE
	@mkdir -p $(@D)
	@echo "$($*)" | cmp -s - $@ || echo "$($*)" > $@

ECO_INPUTS = $(call eco_hashes,flow/settings.tcl flow/open.tcl flow/incremental.tcl flow/reroute.tcl $(ECO_SDC) $(1)) \
	$(ECO_HASH_DIR)/THREADS.var

define eco_stage
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	@echo "eco $(1): running"
	@start=$$(date +%s); \
	$(2) > $(ECO_LOG_DIR)/$(1).log 2>&1 || { tail -n 40 $(ECO_LOG_DIR)/$(1).log; echo "eco $(1): FAILED"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_REPORT_DIR)/time_$(1).txt; \
	cat $(ECO_REPORT_DIR)/time_$(1).txt
endef

# STAGES
# Pins moved and the moved nets buffered and routed again, then the repair round on
# the extracted wires with the clock tree frozen, a second round where the first one's
# new wires miss, then fill, views and GDS.
$(FLOW_DIR_ECO)/5_1_eco_pins.odb: $(call ECO_INPUTS,flow/eco.tcl $(ECO_BASE_ODB))
	$(call eco_stage,5_1_eco_pins,$(ECO_ENV) ECO_BASE_ODB=$(ECO_BASE_ODB) $(OPENROAD) flow/eco.tcl)

$(FLOW_DIR_ECO)/5_3_repair.odb: $(call ECO_INPUTS,flow/route_repair.tcl flow/extract.tcl $(FLOW_DIR_ECO)/5_1_eco_pins.odb)
	$(call eco_stage,5_3_repair,$(ECO_ENV) REPAIR_INPUT=5_1_eco_pins.odb REPAIR_NAME=eco_repair CLOCK_TREE_FROZEN=1 \
		$(OPENROAD) flow/route_repair.tcl)

$(FLOW_DIR_ECO)/5_3_repair_2.odb: $(call ECO_INPUTS,flow/repair_again.tcl flow/route_repair.tcl flow/extract.tcl \
	$(FLOW_DIR_ECO)/5_3_repair.odb)
	$(call eco_stage,5_3_repair_2,$(ECO_ENV) REPAIR_FIRST_NAME=eco_repair REPAIR_FIRST_OUTPUT=5_3_repair.odb \
		REPAIR_OUTPUT=5_3_repair_2.odb REPAIR_NAME=eco_repair_2 CLOCK_TREE_FROZEN=1 $(OPENROAD) flow/repair_again.tcl)

$(FLOW_DIR_ECO)/6_final.odb: $(call ECO_INPUTS,flow/finish.tcl $(FLOW_DIR_ECO)/5_3_repair_2.odb)
	$(call eco_stage,6_final,$(ECO_ENV) FINISH_INPUT=5_3_repair_2.odb $(OPENROAD) flow/finish.tcl)

$(FLOW_DIR_ECO)/6_final.def $(FLOW_DIR_ECO)/6_final.v $(FLOW_DIR_ECO)/6_final.spef: $(FLOW_DIR_ECO)/6_final.odb
	@test -r $@ || { echo "$@ was not written by the finish stage"; exit 1; }

$(FLOW_DIR_ECO)/6_final.gds: $(call eco_hashes,flow/stream.py $(FLOW_DIR_ECO)/6_final.def)
	$(call eco_stage,6_gds,$(ECO_ENV) GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -r flow/stream.py)

$(ECO_REPORT_DIR)/final.png: $(call eco_hashes,flow/image.tcl $(FLOW_DIR_ECO)/6_final.odb)
	$(call eco_stage,final_image,$(ECO_ENV) IMAGE_ODB=6_final.odb IMAGE_FILE=final.png xvfb-run -a $(OPENROAD) flow/image.tcl)

# HAND-OFF VIEWS
ECO_VIEW := $(FLOW_DIR_ECO)/views/flit_packer
ECO_VIEWS_ENV := $(ECO_ENV) VIEWS_ODB=$(FLOW_DIR_ECO)/6_final.odb VIEWS_SPEF=$(FLOW_DIR_ECO)/6_final.spef \
	VIEWS_DIR=$(FLOW_DIR_ECO)/views
ECO_VIEWS_INPUTS := $(call ECO_INPUTS,flow/views.tcl $(FLOW_DIR_ECO)/6_final.odb $(FLOW_DIR_ECO)/6_final.spef \
	constraints/flit_packer.shift.sdc)

$(ECO_VIEW).lef: $(ECO_VIEWS_INPUTS)
	$(call eco_stage,views_abstract,$(ECO_VIEWS_ENV) VIEWS_STEP=abstract $(OPENROAD) flow/views.tcl)

$(ECO_VIEW).v $(ECO_VIEW).spef: $(ECO_VIEW).lef
	@test -r $@ || { echo "$@ was not written with the abstract"; exit 1; }

$(ECO_VIEW)_%.lib: $(ECO_VIEWS_INPUTS)
	$(call eco_stage,views_lib_$*,$(ECO_VIEWS_ENV) VIEWS_STEP=liberty VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl)

$(ECO_VIEW).%.sdc: $(ECO_VIEWS_INPUTS)
	$(call eco_stage,views_sdc_$*,$(ECO_VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD) flow/views.tcl)

$(ECO_VIEW).gds: $(FLOW_DIR_ECO)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# TARGETS
.PHONY: eco views-eco views-eco-update clock-compare clock-compare-test eco-cell-count eco-cell-count-test vt-mix-eco \
	signoff-eco signoff-run-eco

eco: $(FLOW_DIR_ECO)/6_final.odb $(FLOW_DIR_ECO)/6_final.gds $(FLOW_DIR_ECO)/6_final.v $(FLOW_DIR_ECO)/6_final.spef \
	$(ECO_REPORT_DIR)/final.png
	@cat $(ECO_REPORT_DIR)/eco_pins_round.rpt $(ECO_REPORT_DIR)/eco_repair_round.rpt $(ECO_REPORT_DIR)/eco_repair_2_round.rpt
	@cat $(ECO_REPORT_DIR)/time_[56]*.txt

views-eco: $(ECO_VIEW).lef $(ECO_VIEW).v $(ECO_VIEW).spef $(VIEWS_CORNERS:%=$(ECO_VIEW)_%.lib) \
	$(VIEWS_MODES:%=$(ECO_VIEW).%.sdc) $(ECO_VIEW).gds
	@ls -l $^

views-eco-update: views-eco
	mkdir -p views/eco
	cp $(ECO_VIEW).lef $(VIEWS_CORNERS:%=$(ECO_VIEW)_%.lib) $(VIEWS_MODES:%=$(ECO_VIEW).%.sdc) views/eco/

# OWN CHECKS
# Every clock cell and tree net of the ECO against the base, the standard cells that
# the ECO added and moved against 3% of the base's, and the ECO's own Vt mix.
clock-compare: $(ECO_BASE_ODB) $(FLOW_DIR_ECO)/6_final.odb
	CLOCK_BASE_DB=$(ECO_BASE_ODB) CLOCK_ECO_DB=$(FLOW_DIR_ECO)/6_final.odb $(OPENROAD) scripts/clock_compare.tcl

clock-compare-test: $(ECO_BASE_ODB)
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) CLOCK_BASE_DB=$(ECO_BASE_ODB) bash tests/clock_compare_bad.sh

eco-cell-count: $(ECO_BASE_ODB) $(FLOW_DIR_ECO)/6_final.odb
	ECO_BASE_DB=$(ECO_BASE_ODB) ECO_DB=$(FLOW_DIR_ECO)/6_final.odb $(OPENROAD) scripts/eco_cell_count.tcl

eco-cell-count-test: $(ECO_BASE_ODB)
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_BASE_DB=$(ECO_BASE_ODB) bash tests/eco_cell_count_bad.sh

vt-mix-eco:
	VT_DB=$(FLOW_DIR_ECO)/6_final.odb $(OPENROAD) scripts/vt_mix.tcl

# SIGN-OFF
# The ECO after the base's finish at full effort and its views, then the sign-off command
# on the ECO's configuration and the ECO's own checks, each run even after another fails.
# make signoff runs these steps after the base's.
SIGNOFF_ECO_STEPS := signoff-run-eco clock-compare eco-cell-count vt-mix-eco

signoff-eco:
	$(MAKE) FLOW_DIR=build/flow EFFORT=full eco views-eco
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_ECO_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory FLOW_DIR=build/flow EFFORT=full $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "signoff-eco: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-run-eco:
	signoff run signoff/flit_packer_eco.toml -D flow=$(FLOW_DIR_ECO) -D base=$(FLOW_DIR) -j $(THREADS) --record \
		--out build/signoff/eco
