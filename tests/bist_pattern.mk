# ==========================================================================
# bist_pattern.mk    Memory BIST tester pattern and its runs
# ==========================================================================

# The simulator may add report lines after the testbench's last line, so a
# run is judged by its one line that starts with PINS. The pass runs read
# the kit's SRAM models. Only the project's own models,
# which read as the kit's (make sram-model), can plant the stuck cell.
BIST_PATTERN_DIR          ?= build/bist_pattern
BIST_PATTERN_STIL         ?= $(BIST_PATTERN_DIR)/hualpen_tsc_mbist.stil
BIST_PATTERN_NETLIST      ?= build/pnr/final/hualpen_tsc.v
BIST_PATTERN_MODELS       ?= -DFUNCTIONAL +incdir+tests $(KIT_SRAM_CORE) $(KIT_SRAM_MACROS) \
                             tests/cell_models.v $(CELL_MODELS)
BIST_PATTERN_SIM_OPTIONS  ?=
BIST_PATTERN_PAD_MAP      ?= doc/pad_map.csv
BIST_PATTERN_TCK_CHANGES  ?= 2.327 2.527 7.281
BIST_PATTERN_FAULT        ?= u_img1:300:41:0
BIST_PATTERN_FAULT_MODELS ?= -f tests/gatesim.f $(CELL_MODELS)
BIST_PATTERN_SHORT_WAIT   ?= 921
BIST_PATTERN_SIM_THREADS  ?= 1
BIST_PATTERN_SIM_TIMEOUT  ?= 3600

BIST_PATTERN_VECTORS      := $(BIST_PATTERN_DIR)/hualpen_tsc_mbist.vec
BIST_PATTERN_BAD_DIR      := $(BIST_PATTERN_DIR)/bad
BIST_PATTERN_TB           := tests/stil_pins_tb.sv

bist-pattern-sim bist-pattern-sim-bad: SIM_THREADS = $(BIST_PATTERN_SIM_THREADS)

# $(call bist_pattern_simulate,MODELS,VECTORS,PLUSARGS) is the simulator's
# command line for one run of a vector file on BIST_PATTERN_NETLIST
bist_pattern_simulate = timeout $(BIST_PATTERN_SIM_TIMEOUT) $(SIMULATE) $(1) $(BIST_PATTERN_NETLIST) \
                        $(BIST_PATTERN_TB) --top stil_pins_tb +vectors=$(2) $(3) $(BIST_PATTERN_SIM_OPTIONS)

# ==========================================================================
# STIL file
# ==========================================================================

# The pattern depends on the pad and scan maps alone, not on a netlist
$(BIST_PATTERN_STIL): flow/write_bist_stil.py flow/write_stil.py $(SCAN_MAP) $(BIST_PATTERN_PAD_MAP)
	@mkdir -p $(@D)
	python3 flow/write_bist_stil.py --scan-map $(SCAN_MAP) --pad-map $(BIST_PATTERN_PAD_MAP) --output $@

.PHONY: bist-pattern-stil
bist-pattern-stil: $(BIST_PATTERN_STIL)
	@sha256sum $(BIST_PATTERN_STIL)

$(BIST_PATTERN_VECTORS): $(BIST_PATTERN_STIL) tests/stil_vectors.py
	@mkdir -p $(@D)
	python3 tests/stil_vectors.py $(BIST_PATTERN_STIL) --output $@

# ==========================================================================
# Runs at three tck phases
# ==========================================================================

# clk rises 2.427 ns into each vector. tck changes 0.1 ns before that edge,
# within the 0.370 ns setup time of the first synchronizer flop of the start
# (u_sync_start/u_stage1, sg13g2_sdfrbpq_1, slow corner of the 1.2 final
# layout), 0.1 ns after it, and half a period away.
# The netlist is no prerequisite, so that make never starts the layout
# rules that build it.
.PHONY: bist-pattern-sim
bist-pattern-sim: $(CELL_MODELS) $(BIST_PATTERN_VECTORS)
	@test -f $(BIST_PATTERN_NETLIST) || { echo "bist_pattern_sim: no netlist $(BIST_PATTERN_NETLIST)"; exit 1; }
	@echo "memory BIST pattern $(BIST_PATTERN_STIL) on $(BIST_PATTERN_NETLIST), tck changes at $(BIST_PATTERN_TCK_CHANGES) ns"
	@start=$$(date +%s); \
	for change in $(BIST_PATTERN_TCK_CHANGES); do \
	    ( begin=$$(date +%s); \
	      $(call bist_pattern_simulate,$(BIST_PATTERN_MODELS),$(BIST_PATTERN_VECTORS),+change_tck=$$change) \
	          > $(BIST_PATTERN_DIR)/tck_$$change.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - begin ))" > $(BIST_PATTERN_DIR)/tck_$$change.status ) & \
	done; \
	wait; \
	cycles=$$(sed -n 's/^cycles \([0-9]*\)$$/\1/p' $(BIST_PATTERN_VECTORS)); \
	status=0; \
	for change in $(BIST_PATTERN_TCK_CHANGES); do \
	    log=$(BIST_PATTERN_DIR)/tck_$$change.log; \
	    read -r code seconds < $(BIST_PATTERN_DIR)/tck_$$change.status; \
	    last_line=$$(grep '^PINS ' $$log | tail -1); \
	    if [ -z "$$cycles" ] || [ "$$code" != 0 ] || [[ "$$last_line" != "PINS PASS $$cycles cycles "* ]] \
	            || [ "$$(grep -c '^PINS ' $$log)" -ne 1 ] || grep -q MISMATCH $$log; then \
	        grep -E '^(MISMATCH|ERROR|FATAL|Error|error)' $$log | head -10; \
	        echo "tck change $$change ns: FAIL (exit $$code), $$last_line, log $$log"; status=1; \
	    else \
	        echo "tck change $$change ns: $$last_line, $$seconds s"; \
	    fi; \
	done; \
	echo "bist_pattern_sim: $(words $(BIST_PATTERN_TCK_CHANGES)) runs in $$(( $$(date +%s) - start )) s wall time"; \
	exit $$status
	@echo "bist_pattern_sim: PASS"

# ==========================================================================
# Bad input
# ==========================================================================

# The writer must refuse each argument of the case file with its reason,
# and the converter a pattern whose clk starts 48.5 ns after the first
# vector, with 5 of its 11 stopped start vectors kept.
# With the wait cut to BIST_PATTERN_SHORT_WAIT tck cycles the run must fail
# at DONE and BUSY alone. The first synchronizer stage of DONE in the TAP
# samples 117 clk cycles after the wait ends, so 922 tck cycles (10,142 clk
# cycles) are the least that read DONE, and 921 fail.
# A stuck cell in one macro's model must fail the pattern at that macro's
# FAIL bit and FAIL_ADDR field alone, FAIL_ADDR reading the planted address,
# and the mismatch check must reject the same log for another macro.
.PHONY: bist-pattern-sim-bad
bist-pattern-sim-bad: $(CELL_MODELS) $(BIST_PATTERN_VECTORS)
	@test -f $(BIST_PATTERN_NETLIST) || { echo "bist_pattern_sim_bad: no netlist $(BIST_PATTERN_NETLIST)"; exit 1; }
	@mkdir -p $(BIST_PATTERN_BAD_DIR)
	@grep -v '^#' tests/cases/bist_pattern_bad_args.txt | while IFS='|' read -r arguments reason; do \
	    arguments=$$(echo $$arguments); \
	    reason=$$(echo $$reason); \
	    if python3 flow/write_bist_stil.py $$arguments --output $(BIST_PATTERN_BAD_DIR)/refused.stil \
	            > $(BIST_PATTERN_BAD_DIR)/refused.log 2>&1 \
	            || ! grep -qF -- "$$reason" $(BIST_PATTERN_BAD_DIR)/refused.log \
	            || [ -e $(BIST_PATTERN_BAD_DIR)/refused.stil ]; then \
	        cat $(BIST_PATTERN_BAD_DIR)/refused.log; \
	        echo "bist_pattern_sim_bad: $$arguments was not refused for: $$reason"; exit 1; \
	    fi; \
	    echo "refused $$arguments: $$(tail -1 $(BIST_PATTERN_BAD_DIR)/refused.log)"; \
	done
	@rm -f $(BIST_PATTERN_BAD_DIR)/short_start.vec
	@awk '/^  Ann \{\* / { start = /\{\* start \*\}/ } start && /^  V \{/ && ++vectors > 5 { next } { print }' \
	    $(BIST_PATTERN_STIL) > $(BIST_PATTERN_BAD_DIR)/short_start.stil
	@if python3 tests/stil_vectors.py $(BIST_PATTERN_BAD_DIR)/short_start.stil \
	        --output $(BIST_PATTERN_BAD_DIR)/short_start.vec > $(BIST_PATTERN_BAD_DIR)/short_start.log 2>&1 \
	        || ! grep -q "first clock edge comes in cycle 5, .* before the 100 ns" $(BIST_PATTERN_BAD_DIR)/short_start.log \
	        || [ -e $(BIST_PATTERN_BAD_DIR)/short_start.vec ]; then \
	    cat $(BIST_PATTERN_BAD_DIR)/short_start.log; \
	    echo "bist_pattern_sim_bad: the pattern with 5 stopped start vectors was not refused"; exit 1; \
	fi; \
	cat $(BIST_PATTERN_BAD_DIR)/short_start.log
	@python3 tests/cases/bist_pattern_cut_wait.py $(BIST_PATTERN_STIL) $(BIST_PATTERN_BAD_DIR)/short_wait.stil \
	    --keep $(BIST_PATTERN_SHORT_WAIT)
	@python3 tests/stil_vectors.py $(BIST_PATTERN_BAD_DIR)/short_wait.stil --output $(BIST_PATTERN_BAD_DIR)/short_wait.vec \
	    > /dev/null
	@log=$(BIST_PATTERN_BAD_DIR)/short_wait.log; \
	$(call bist_pattern_simulate,$(BIST_PATTERN_MODELS),$(BIST_PATTERN_BAD_DIR)/short_wait.vec,) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ "$$(grep -c MISMATCH $$log)" -ne 2 ] \
	        || ! grep -q 'MISMATCH cycle [0-9]* (done) port tdo expected 1 seen 0' $$log \
	        || ! grep -q 'MISMATCH cycle [0-9]* (busy) port tdo expected 0 seen 1' $$log; then \
	    grep MISMATCH $$log | head -5; tail -1 $$log; \
	    echo "bist_pattern_sim_bad: the short wait did not fail at DONE and BUSY alone, log $$log"; exit 1; \
	fi; \
	grep MISMATCH $$log
	@IFS=: read macro address bit value <<< "$(BIST_PATTERN_FAULT)"; \
	cell=$$macro:$$(printf %03X $$address):$$bit:$$value; \
	log=$(BIST_PATTERN_BAD_DIR)/stuck_$$macro.log; \
	echo "memory BIST pattern on $(BIST_PATTERN_NETLIST) with bit $$bit of word $$address of $$macro stuck at $$value"; \
	start=$$(date +%s); \
	$(call bist_pattern_simulate,$(BIST_PATTERN_FAULT_MODELS),$(BIST_PATTERN_VECTORS),+sram_stuck=$$cell) > $$log 2>&1; \
	status=$$?; \
	echo "run ended with exit $$status in $$(( $$(date +%s) - start )) s, log $$log"; \
	if [ "$$(grep -c 'stuck cell planted' $$log)" -ne 1 ]; then \
	    echo "bist_pattern_sim_bad: the macro models did not plant exactly one cell"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    tail -3 $$log; echo "bist_pattern_sim_bad: the run with a stuck cell did not fail"; exit 1; \
	fi; \
	grep MISMATCH $$log; \
	python3 tests/cases/bist_pattern_mismatch.py --log $$log --vectors $(BIST_PATTERN_VECTORS) \
	    --fault $(BIST_PATTERN_FAULT) || exit 1; \
	other=$$([ $$macro = u_samp0 ] && echo u_samp1 || echo u_samp0); \
	if python3 tests/cases/bist_pattern_mismatch.py --log $$log --vectors $(BIST_PATTERN_VECTORS) \
	        --fault $$other:$$address:$$bit:$$value > $(BIST_PATTERN_BAD_DIR)/other_macro.log 2>&1 \
	        || ! grep -q "outside the fields of $$other" $(BIST_PATTERN_BAD_DIR)/other_macro.log; then \
	    cat $(BIST_PATTERN_BAD_DIR)/other_macro.log; \
	    echo "bist_pattern_sim_bad: the mismatch check took the log for $$other"; exit 1; \
	fi; \
	cat $(BIST_PATTERN_BAD_DIR)/other_macro.log
	@echo "bist_pattern_sim_bad: the stuck cell failed its own macro's fields alone, as it must"
