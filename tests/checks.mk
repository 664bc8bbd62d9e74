# SCAN SHIFT SIMULATION
# The final database once the flow has written it, else the placed one
SCAN_DB ?= $(if $(wildcard $(FLOW_DIR)/6_final.odb),$(FLOW_DIR)/6_final.odb,$(PLACED_ODB))

.PHONY: scan-sim scan-sim-bad

scan-sim: $(SCAN_DB)
	THREADS=$(THREADS) sh tests/scan/run.sh $(SCAN_DB) build/checks/scan

scan-sim-bad: $(SCAN_DB)
	THREADS=$(THREADS) sh tests/scan/bad_input.sh $(SCAN_DB) build/checks/scan_bad
