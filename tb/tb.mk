# BENCH
TB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES := tb/kit_cells.sv model/fakeregfile_128x64.sv tb/stream_receiver.sv tb/ring_master.sv tb/flit_packer_tb.sv
# The sign-off bench must not reach inside the design, so the grant stage's internal
# checks sit in a top of their own that only this build uses.
TB_CHECKS := tb/flit_packer_checked_tb.sv
TB_OUT := build/tb/obj

.PHONY: bench bench-runs bench-bad xcheck xcheck-bad

$(TB_OUT)/sim: $(TB_RTL) $(TB_FILES) $(TB_CHECKS) design.json
	@mkdir -p $(TB_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module flit_packer_checked_tb -Mdir $(TB_OUT) -o sim -j $(THREADS) $(TB_RTL) $(TB_FILES) $(TB_CHECKS)

bench: $(TB_OUT)/sim

# Every run of design.json, with the clock period that the sign-off run adds
bench-runs: bench
	@failed=0; \
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > build/tb/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(TB_OUT)/sim $$args +period_ns=1.176 > build/tb/run.$$name.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" build/tb/run.$$name.log | tail -1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=$$((failed + 1)) ;; esac; \
	done < build/tb/runs.txt; \
	[ $$failed -eq 0 ]

# The closing check must fire when every sector counts as backlogged, the skip slot
# check when a beat of sector 7 is moved onto window slot 9, the third-entry match
# check when a match write of queue 5 is dropped, the flit end gap check when every
# sector under backlog counts as a gap, the closing check when the reads of a pair at
# empty classes do not count as first headers, and the held-writes check when only four
# data-carrying first headers wait behind a stalled port.
bench-bad: bench
	@failed=0; \
	$(TB_OUT)/sim +test=closing_bad +period_ns=1.176 > build/tb/run.closing_bad.log 2>&1; \
	if grep -q "^BENCH FAIL closing_bad: sector .* closed with nulls after" build/tb/run.closing_bad.log; then \
	  echo "closing_bad: the closing check fails as it must"; \
	else \
	  echo "closing_bad: the closing check did not fire"; failed=1; \
	fi; \
	$(TB_OUT)/sim +test=backlog +skip_slot_bad +period_ns=1.176 > build/tb/run.skip_slot_bad.log 2>&1; \
	if grep -q "^BENCH FAIL backlog: beat of sector 7 starts at window slot 9 and crosses skip slot 11" build/tb/run.skip_slot_bad.log; then \
	  echo "skip_slot_bad: the skip slot check fails as it must"; \
	else \
	  echo "skip_slot_bad: the skip slot check did not fire"; failed=1; \
	fi; \
	$(TB_OUT)/sim +test=backlog +match_write_bad +period_ns=1.176 > build/tb/run.match_write_bad.log 2>&1; \
	if grep -q "^BENCH FAIL backlog: queue 5 reads the match bit of slot" build/tb/run.match_write_bad.log; then \
	  echo "match_write_bad: the third-entry match check fails as it must"; \
	else \
	  echo "match_write_bad: the third-entry match check did not fire"; failed=1; \
	fi; \
	$(TB_OUT)/sim +test=writes +seed=3 +gap_bad +period_ns=1.176 > build/tb/run.gap_bad.log 2>&1; \
	if grep -q "^BENCH FAIL writes: [0-9]* cycles went without a sector under write backlog at flit ends" build/tb/run.gap_bad.log; then \
	  echo "gap_bad: the flit end gap check fails as it must"; \
	else \
	  echo "gap_bad: the flit end gap check did not fire"; failed=1; \
	fi; \
	$(TB_OUT)/sim +test=writes +seed=3 +first_reads_bad +period_ns=1.176 > build/tb/run.first_reads_bad.log 2>&1; \
	if grep -q "^BENCH FAIL writes: sector [0-9] was closed with nulls after [0-9]* cycles of write backlog behind class 3 stream 0 opcode 1 " build/tb/run.first_reads_bad.log; then \
	  echo "first_reads_bad: the closing check fails as it must"; \
	else \
	  echo "first_reads_bad: the closing check did not fire"; failed=1; \
	fi; \
	$(TB_OUT)/sim +test=held_first_writes +held_writes_bad +period_ns=1.176 > build/tb/run.held_writes_bad.log 2>&1; \
	if grep -q "^BENCH FAIL held_first_writes: the write at empty class 5 was taken at edge A+[0-9]* while writes at classes 0 to 4 waited" build/tb/run.held_writes_bad.log; then \
	  echo "held_writes_bad: the held-writes check fails as it must"; \
	else \
	  echo "held_writes_bad: the held-writes check did not fire"; failed=1; \
	fi; \
	[ $$failed -eq 0 ]

# FOUR-STATE CHECK
XCHECK_NETLIST ?= $(FLOW_DIR)/1_synth.v

xcheck: $(XCHECK_NETLIST)
	sh tests/xcheck/run.sh $(XCHECK_NETLIST) build/checks/xcheck

xcheck-bad: $(XCHECK_NETLIST)
	sh tests/xcheck/bad_input.sh $(XCHECK_NETLIST) build/checks/xcheck_bad
