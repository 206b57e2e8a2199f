# ==========================================================================
# patterns.mk    STIL file and netlist simulation of the scan patterns
# ==========================================================================

PATTERN_FILE         ?= build/atpg/run/patterns.txt
PATTERN_FAULTS       ?= $(dir $(PATTERN_FILE))faults.txt
PATTERN_DIR          ?= build/patsim
PATTERN_NETLIST      ?= $(or $(ATPG_NETLIST),build/pnr/final/hualpen_tsc.v)
PATTERN_PAD_MAP      ?= doc/pad_map.csv
PATTERN_SIM_JOBS     ?= 4
PATTERN_SIM_THREADS  ?= 1
PATTERN_SIM_TIMEOUT  ?= 7200
PATTERN_FAULT_COUNT  ?= 40
PATTERN_FAULT_JOBS   ?= 4
PATTERN_FAULT_SLICES ?= 32

PATTERN_STIL         := $(PATTERN_DIR)/hualpen_tsc.stil
PATTERN_VECTORS      := $(PATTERN_DIR)/vectors
PATTERN_BAD_DIR      := $(PATTERN_DIR)/bad
PATTERN_FAULT_DIR    := $(PATTERN_DIR)/faults
PATTERN_TB           := tests/scan_patterns_tb.sv

# Four slices of one thread each keep a run within four cores
pattern-sim pattern-sim-bad pattern-sim-faults: SIM_THREADS = $(PATTERN_SIM_THREADS)

# $(call pattern_simulate,NETLIST,VECTOR_DIR,VECTORS,PLUSARGS) is the
# simulator's command line for one slice
pattern_simulate = timeout $(PATTERN_SIM_TIMEOUT) $(SIMULATE) -f tests/gatesim.f $(CELL_MODELS) $(1) $(PATTERN_TB) \
                   --top scan_patterns_tb +incdir+$(2) +vectors=$(3) $(4)

# $(call pattern_vectors,STIL,VECTOR_DIR,SLICES) writes the slices and the
# macro probes of PATTERN_NETLIST, which must be the netlist the STIL file names
pattern_vectors = python3 tests/stil_vectors.py $(1) --slices $(3) --output-dir $(2) \
                  --netlist $(PATTERN_NETLIST) --macro-include $(2)/scan_patterns_macros.svh

# ==========================================================================
# STIL file
# ==========================================================================

$(PATTERN_STIL): $(PATTERN_FILE) flow/write_stil.py $(SCAN_MAP) $(PATTERN_PAD_MAP)
	@mkdir -p $(@D)
	python3 flow/write_stil.py $(PATTERN_FILE) --scan-map $(SCAN_MAP) --pad-map $(PATTERN_PAD_MAP) --output $@

.PHONY: stil
stil: $(PATTERN_STIL)
	@sha256sum $(PATTERN_STIL)

# ==========================================================================
# Pattern simulation
# ==========================================================================

# The netlist is no prerequisite, so that these targets never start the
# layout rules that make it. Its sha256 is compared with the STIL file's.
$(PATTERN_VECTORS)/slices.txt: $(PATTERN_STIL) tests/stil_vectors.py
	$(call pattern_vectors,$(PATTERN_STIL),$(PATTERN_VECTORS),$(PATTERN_SIM_JOBS))

# Planted faults run finer slices, to end sooner
$(PATTERN_FAULT_DIR)/vectors/slices.txt: $(PATTERN_STIL) tests/stil_vectors.py
	$(call pattern_vectors,$(PATTERN_STIL),$(PATTERN_FAULT_DIR)/vectors,$(PATTERN_FAULT_SLICES))

# Every slice runs in the background, and each one must end with its pass
# line and exit 0
.PHONY: pattern-sim
pattern-sim: $(CELL_MODELS) $(PATTERN_VECTORS)/slices.txt
	@echo "scan patterns of $(PATTERN_STIL) on $(PATTERN_NETLIST), $$(grep -vc '^#' $(PATTERN_VECTORS)/slices.txt) slices"
	@start=$$(date +%s); \
	while read -r slice first last cycles vectors; do \
	    [[ $$slice == \#* ]] && continue; \
	    ( $(call pattern_simulate,$(PATTERN_NETLIST),$(PATTERN_VECTORS),$$vectors,) \
	        > $(PATTERN_DIR)/slice_$$slice.log 2>&1; echo $$? > $(PATTERN_DIR)/slice_$$slice.status ) & \
	done < $(PATTERN_VECTORS)/slices.txt; \
	wait; \
	status=0; total=0; \
	while read -r slice first last cycles vectors; do \
	    [[ $$slice == \#* ]] && continue; \
	    log=$(PATTERN_DIR)/slice_$$slice.log; \
	    last_line=$$(tail -1 $$log); \
	    if [ "$$(cat $(PATTERN_DIR)/slice_$$slice.status)" != 0 ] || [[ "$$last_line" != "PATTERNS PASS $$cycles cycles "* ]]; then \
	        grep -E '^(ERROR|FATAL|Error|error)' $$log | head -10; \
	        echo "slice $$slice: FAIL, $$last_line, log $$log"; status=1; \
	    else \
	        echo "$$(sed -n 's/^.*: \(slice [0-9]* of [0-9]*, .*\), [0-9]* cycles, .*/\1/p' $$log): $$(grep -E 'bits compared' $$log), $$(grep -E 'macro checks' $$log), $$last_line"; \
	    fi; \
	    total=$$((total + cycles)); \
	done < $(PATTERN_VECTORS)/slices.txt; \
	echo "pattern_sim: $$total cycles simulated in $$(( $$(date +%s) - start )) s wall time"; \
	exit $$status
	@echo "pattern_sim: PASS"

# ==========================================================================
# Bad input
# ==========================================================================

# The writer must refuse a record that the pattern format lacks, placed
# after the header of the run's own pattern file so that the chains match
# the layout, and the converter a STIL statement that it does not read and
# a setup whose first cycle leaves rst_n high. One expected bit of the
# chain test flipped in the STIL file must fail slice 0 at that cycle and
# pin, and the other slices must equal the good ones.
.PHONY: pattern-sim-bad
pattern-sim-bad: $(CELL_MODELS) $(PATTERN_VECTORS)/slices.txt
	@mkdir -p $(PATTERN_BAD_DIR)
	@{ sed -n '1,2p' tests/cases/patsim_bad_record.txt; sed -n '/^format /,/^outputs /p' $(PATTERN_FILE); \
	   sed '1,2d' tests/cases/patsim_bad_record.txt; } > $(PATTERN_BAD_DIR)/patsim_bad_record.txt
	@if python3 flow/write_stil.py $(PATTERN_BAD_DIR)/patsim_bad_record.txt --output $(PATTERN_BAD_DIR)/bad_record.stil \
	        > $(PATTERN_BAD_DIR)/bad_record.log 2>&1 \
	        || ! grep -q "patsim_bad_record.txt:17: 'patterns' expected: shift" $(PATTERN_BAD_DIR)/bad_record.log; then \
	    cat $(PATTERN_BAD_DIR)/bad_record.log; echo "pattern_sim_bad: the unknown record was not refused"; exit 1; \
	fi; \
	cat $(PATTERN_BAD_DIR)/bad_record.log
	@sed '/^  Macro "test_setup";/a\  Loop 2 { Macro "test_setup"; }' $(PATTERN_STIL) > $(PATTERN_BAD_DIR)/loop.stil
	@if python3 tests/stil_vectors.py $(PATTERN_BAD_DIR)/loop.stil --output-dir $(PATTERN_BAD_DIR)/loop \
	        > $(PATTERN_BAD_DIR)/loop.log 2>&1 || ! grep -q "Loop 2 is not understood in Pattern" $(PATTERN_BAD_DIR)/loop.log; then \
	    cat $(PATTERN_BAD_DIR)/loop.log; echo "pattern_sim_bad: the Loop statement was not refused"; exit 1; \
	fi; \
	cat $(PATTERN_BAD_DIR)/loop.log
	@awk '/^  "test_setup" \{/ { setup = 1 } setup && /^    V \{/ && ++vectors <= 2 { next } /^  \}/ { setup = 0 } { print }' \
	    $(PATTERN_STIL) > $(PATTERN_BAD_DIR)/no_reset.stil
	@if python3 tests/stil_vectors.py $(PATTERN_BAD_DIR)/no_reset.stil --output-dir $(PATTERN_BAD_DIR)/no_reset \
	        > $(PATTERN_BAD_DIR)/no_reset.log 2>&1 || ! grep -q "the first cycle drives rst_n 1" $(PATTERN_BAD_DIR)/no_reset.log; then \
	    cat $(PATTERN_BAD_DIR)/no_reset.log; echo "pattern_sim_bad: the setup without rst_n low at the start was not refused"; \
	    exit 1; \
	fi; \
	cat $(PATTERN_BAD_DIR)/no_reset.log
	@python3 tests/cases/patsim_flip_expect.py flip $(PATTERN_STIL) $(PATTERN_BAD_DIR)/flipped.stil
	@$(call pattern_vectors,$(PATTERN_BAD_DIR)/flipped.stil,$(PATTERN_BAD_DIR)/vectors,$(PATTERN_SIM_JOBS)) > /dev/null
	@for vectors in $$(cd $(PATTERN_VECTORS) && ls slice_*.vec); do \
	    [ $$vectors = slice_0.vec ] && continue; \
	    diff -q <(tail -n +4 $(PATTERN_BAD_DIR)/vectors/$$vectors) <(tail -n +4 $(PATTERN_VECTORS)/$$vectors) > /dev/null \
	        || { echo "pattern_sim_bad: $$vectors changed with the flipped bit"; exit 1; }; \
	done
	@python3 tests/cases/patsim_flip_expect.py locate $(PATTERN_VECTORS)/slice_0.vec \
	    $(PATTERN_BAD_DIR)/vectors/slice_0.vec > $(PATTERN_BAD_DIR)/flip.txt
	@cat $(PATTERN_BAD_DIR)/flip.txt
	@$(call pattern_simulate,$(PATTERN_NETLIST),$(PATTERN_BAD_DIR)/vectors,$(PATTERN_BAD_DIR)/vectors/slice_0.vec,) \
	    > $(PATTERN_BAD_DIR)/slice_0.log 2>&1; \
	status=$$?; \
	read -r cycle port expected < <(sed -n 's/^flipped cycle \([0-9]*\) port \(\S*\) expected \(\S*\).*/\1 \2 \3/p' \
	    $(PATTERN_BAD_DIR)/flip.txt); \
	if [ $$status -eq 0 ] || ! grep -F "MISMATCH cycle $$cycle (" $(PATTERN_BAD_DIR)/slice_0.log \
	        | grep -qF "port $$port expected $$expected seen" \
	        || [ "$$(grep -c MISMATCH $(PATTERN_BAD_DIR)/slice_0.log)" -ne 1 ]; then \
	    tail -5 $(PATTERN_BAD_DIR)/slice_0.log; \
	    echo "pattern_sim_bad: the flipped bit was not rejected as expected, log $(PATTERN_BAD_DIR)/slice_0.log"; \
	    exit 1; \
	fi; \
	grep MISMATCH $(PATTERN_BAD_DIR)/slice_0.log; \
	tail -1 $(PATTERN_BAD_DIR)/slice_0.log
	@echo "pattern_sim_bad: the flipped bit failed the run, as it must"

# ==========================================================================
# Planted faults
# ==========================================================================

# Detected faults of the fault list, each tied in a copy of the netlist.
# Each run stops at its first mismatch, and a fault whose slice passes
# fails the target.
.PHONY: pattern-sim-faults
pattern-sim-faults: $(CELL_MODELS) $(PATTERN_FAULT_DIR)/vectors/slices.txt $(PATTERN_FAULTS) pattern-sim-bad
	@mkdir -p $(PATTERN_FAULT_DIR)
	@start=$$(date +%s); \
	python3 tests/cases/plant_stuck.py --faults $(PATTERN_FAULTS) --netlist $(PATTERN_NETLIST) \
	    --models $(CELL_MODELS) tests/cell_models.v --slices $(PATTERN_FAULT_DIR)/vectors/slices.txt \
	    --work $(PATTERN_FAULT_DIR) --count $(PATTERN_FAULT_COUNT) --jobs $(PATTERN_FAULT_JOBS) \
	    --simulate "$(call pattern_simulate,{netlist},$(PATTERN_FAULT_DIR)/vectors,{vectors},+stop_after=1)"; \
	status=$$?; \
	echo "pattern_sim_faults: $$(( $$(date +%s) - start )) s wall time"; \
	exit $$status
	@echo "pattern_sim_faults: every planted fault failed its slice, as it must"
