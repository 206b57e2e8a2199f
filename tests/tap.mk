# ==========================================================================
# tap.mk    TAP test as STIL and its netlist runs
# ==========================================================================

# The netlist follows GATESIM_NETLIST, so a make that names the release's
# netlist for the other netlist runs runs the TAP test on it too. TAP_MODELS
# and TAP_SIM_OPTIONS let a timed run swap the models and add SDF options.
TAP_DIR          ?= $(GATESIM_DIR)/tap
TAP_NETLIST      ?= $(GATESIM_NETLIST)
TAP_MODELS       ?= -f tests/gatesim.f $(CELL_MODELS)
TAP_SIM_OPTIONS  ?=
TAP_SIM_THREADS  ?= 1
TAP_TIMEOUT      ?= 900
TAP_PAD_MAP      ?= doc/pad_map.csv
TAP_STIL         ?= $(TAP_DIR)/hualpen_tsc_tap.stil
TAP_IDCODE       ?=

TAP_VECTORS      := $(TAP_DIR)/hualpen_tsc_tap.vec
TAP_BAD_DIR      := $(TAP_DIR)/bad
TAP_TB           := tests/stil_pins_tb.sv
TAP_FLIP         := python3 tests/cases/tap_flip_expect.py

# The specification's IDCODE unless TAP_IDCODE gives another in hex, which
# only a trial on the netlist of an earlier release does
TAP_WRITE         = python3 flow/write_tap_stil.py --pad-map $(TAP_PAD_MAP) $(if $(TAP_IDCODE),--idcode $(TAP_IDCODE))

tap-sim tap-sim-bad: SIM_THREADS = $(TAP_SIM_THREADS)

# $(call tap_simulate,VECTORS,LOG) runs the pin testbench on TAP_NETLIST and
# leaves the exit status in $$status
tap_simulate = timeout $(TAP_TIMEOUT) $(SIMULATE) $(TAP_MODELS) $(TAP_NETLIST) $(TAP_TB) --top stil_pins_tb \
               $(TAP_SIM_OPTIONS) +vectors=$(1) > $(2) 2>&1; status=$$?

# The simulator may add its own report lines after the testbench's last
# line, so a run is judged by its last line that starts with PINS.
# $(call tap_verdict,LOG) sets $$verdict to it and $$verdicts to their count
tap_verdict = verdict=$$(grep '^PINS ' $(1) | tail -1); verdicts=$$(grep -c '^PINS ' $(1))

# $(call tap_counts,VECTORS) sets $$cycles and $$compares from a vector file
tap_counts = cycles=$$(sed -n 's/^cycles \([0-9]*\)$$/\1/p' $(1)); \
             compares=$$(awk '/^[0-9]+ / { count += gsub(/[01Z]/, "", $$4) } END { print count + 0 }' $(1)); \
             [ -n "$$cycles" ] && [ "$$compares" -gt 0 ] \
                 || { echo "$(1): no cycle count or no compared output"; exit 1; }

# ==========================================================================
# STIL file
# ==========================================================================

# The file depends on the generator, the pad map and the pad map reader of
# the scan STIL writer, and on no netlist
$(TAP_STIL): flow/write_tap_stil.py flow/write_stil.py $(TAP_PAD_MAP)
	@mkdir -p $(@D)
	$(TAP_WRITE) --output $@

.PHONY: tap-stil
tap-stil: $(TAP_STIL)
	@sha256sum $(TAP_STIL)

$(TAP_VECTORS): $(TAP_STIL) tests/stil_vectors.py
	@mkdir -p $(@D)
	python3 tests/stil_vectors.py $(TAP_STIL) --output $@

# ==========================================================================
# Netlist run
# ==========================================================================

# The netlist is no prerequisite, so that this target never starts the
# layout rules that make it
.PHONY: tap-sim
tap-sim: $(TAP_VECTORS) $(filter $(CELL_MODELS),$(TAP_MODELS))
	@test -f $(TAP_NETLIST) || { echo "tap_sim: no netlist $(TAP_NETLIST)"; exit 1; }
	@echo "TAP test $(TAP_STIL) on $(TAP_NETLIST)"
	@$(call tap_counts,$(TAP_VECTORS)); \
	start=$$(date +%s.%N); \
	$(call tap_simulate,$(TAP_VECTORS),$(TAP_DIR)/tap_sim.log); \
	wall=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	$(call tap_verdict,$(TAP_DIR)/tap_sim.log); \
	if [ $$status -ne 0 ] || [ $$verdicts -ne 1 ] || [ "$$verdict" != "PINS PASS $$cycles cycles $$compares compares" ] \
	        || grep -q MISMATCH $(TAP_DIR)/tap_sim.log; then \
	    grep -E '^(ERROR|FATAL|Error|error)' $(TAP_DIR)/tap_sim.log | head -20; \
	    tail -1 $(TAP_DIR)/tap_sim.log; \
	    echo "tap_sim: FAIL (exit $$status), $$cycles cycles and $$compares compares expected, log $(TAP_DIR)/tap_sim.log"; \
	    exit 1; \
	fi; \
	echo "tap_sim: $$cycles cycles, $$compares compares, $$wall s wall time, log $(TAP_DIR)/tap_sim.log"
	@echo "tap_sim: PASS"

# ==========================================================================
# Bad input
# ==========================================================================

# The generator must refuse a pad map without tdo and write the same file
# twice, the converter must refuse a Loop and a test that pulses tck in its
# first cycle, and one expected IDCODE bit flipped in the STIL file must
# fail the run at that cycle and pin alone.
.PHONY: tap-sim-bad
tap-sim-bad: $(TAP_VECTORS) $(filter $(CELL_MODELS),$(TAP_MODELS))
	@test -f $(TAP_NETLIST) || { echo "tap_sim_bad: no netlist $(TAP_NETLIST)"; exit 1; }
	@mkdir -p $(TAP_BAD_DIR)
	@rm -f $(TAP_BAD_DIR)/no_tdo.stil $(TAP_BAD_DIR)/loop.vec $(TAP_BAD_DIR)/no_start.vec
	@$(TAP_WRITE) --output $(TAP_BAD_DIR)/again.stil > /dev/null
	@cmp $(TAP_STIL) $(TAP_BAD_DIR)/again.stil \
	    || { echo "tap_sim_bad: the generator wrote another file the second time"; exit 1; }
	@echo "tap_sim_bad: the generator wrote the same file twice"
	@grep -v ',tdo,' $(TAP_PAD_MAP) > $(TAP_BAD_DIR)/no_tdo.csv
	@if python3 flow/write_tap_stil.py --pad-map $(TAP_BAD_DIR)/no_tdo.csv --output $(TAP_BAD_DIR)/no_tdo.stil \
	        > $(TAP_BAD_DIR)/no_tdo.log 2>&1 || ! grep -q "no_tdo.csv has 0 outputs tdo, one expected" \
	        $(TAP_BAD_DIR)/no_tdo.log || [ -e $(TAP_BAD_DIR)/no_tdo.stil ]; then \
	    cat $(TAP_BAD_DIR)/no_tdo.log; echo "tap_sim_bad: the pad map without tdo was not refused"; exit 1; \
	fi; \
	cat $(TAP_BAD_DIR)/no_tdo.log
	@sed '/^  W "tap_cycle";/a\  Loop 2 { V { "all_outputs" = XXXXXXXXXXXXXXXXXXXX; } }' $(TAP_STIL) \
	    > $(TAP_BAD_DIR)/loop.stil
	@if python3 tests/stil_vectors.py $(TAP_BAD_DIR)/loop.stil --output $(TAP_BAD_DIR)/loop.vec \
	        > $(TAP_BAD_DIR)/loop.log 2>&1 || ! grep -q "Loop 2 is not understood in Pattern" $(TAP_BAD_DIR)/loop.log \
	        || [ -e $(TAP_BAD_DIR)/loop.vec ]; then \
	    cat $(TAP_BAD_DIR)/loop.log; echo "tap_sim_bad: the Loop statement was not refused"; exit 1; \
	fi; \
	cat $(TAP_BAD_DIR)/loop.log
	@sed '/^  Ann {\* start \*}/,/^  Ann {\* trst_reset \*}/{/^  V {/d}' $(TAP_STIL) > $(TAP_BAD_DIR)/no_start.stil
	@if python3 tests/stil_vectors.py $(TAP_BAD_DIR)/no_start.stil --output $(TAP_BAD_DIR)/no_start.vec \
	        > $(TAP_BAD_DIR)/no_start.log 2>&1 || ! grep -q "the first cycle drives tck P" $(TAP_BAD_DIR)/no_start.log \
	        || [ -e $(TAP_BAD_DIR)/no_start.vec ]; then \
	    cat $(TAP_BAD_DIR)/no_start.log; echo "tap_sim_bad: the test without its stopped start was not refused"; exit 1; \
	fi; \
	cat $(TAP_BAD_DIR)/no_start.log
	@$(TAP_FLIP) flip $(TAP_STIL) $(TAP_BAD_DIR)/flipped.stil | tee $(TAP_BAD_DIR)/flip.txt
	@python3 tests/stil_vectors.py $(TAP_BAD_DIR)/flipped.stil --output $(TAP_BAD_DIR)/flipped.vec > /dev/null
	@$(TAP_FLIP) locate $(TAP_VECTORS) $(TAP_BAD_DIR)/flipped.vec | tee $(TAP_BAD_DIR)/locate.txt
	@read -r cycle port expected < <(sed -n 's/^flipped cycle \([0-9]*\) port \(\S*\) expected \([01]\),.*/\1 \2 \3/p' \
	    $(TAP_BAD_DIR)/flip.txt); \
	grep -qx "changed cycle $$cycle (idcode_1) port $$port expected $$expected" $(TAP_BAD_DIR)/locate.txt \
	    || { echo "tap_sim_bad: the vectors changed elsewhere than the STIL file"; exit 1; }; \
	$(call tap_simulate,$(TAP_BAD_DIR)/flipped.vec,$(TAP_BAD_DIR)/flipped.log); \
	$(call tap_verdict,$(TAP_BAD_DIR)/flipped.log); \
	if [ $$status -eq 0 ] || [ "$$(grep -c 'MISMATCH' $(TAP_BAD_DIR)/flipped.log)" -ne 1 ] \
	        || ! grep -q "MISMATCH cycle $$cycle (idcode_1) port $$port expected $$expected seen [01]$$" \
	            $(TAP_BAD_DIR)/flipped.log \
	        || [ $$verdicts -ne 1 ] || [ "$$verdict" != "PINS FAIL 1 mismatches" ]; then \
	    grep -E 'MISMATCH|FATAL' $(TAP_BAD_DIR)/flipped.log | head -5; tail -1 $(TAP_BAD_DIR)/flipped.log; \
	    echo "tap_sim_bad: the flipped bit was not rejected as expected (exit $$status), log $(TAP_BAD_DIR)/flipped.log"; \
	    exit 1; \
	fi; \
	grep -o 'MISMATCH.*' $(TAP_BAD_DIR)/flipped.log; \
	echo "$$verdict"
	@echo "tap_sim_bad: each bad input was refused, and the flipped bit failed the run at its cycle and pin alone"
