# ==========================================================================
# release.mk    Checks, test program and sign-off run of 2.0
# ==========================================================================

# ==========================================================================
# Scan enable in capture
# ==========================================================================

# Every scan flop's enable and every clock gate's test enable must be a
# hold endpoint of scan_en in the fast-corner capture report. The check
# must fail on constraints that hold scan_en constant, as before 2.0.
.PHONY: scan-en-endpoints scan-en-endpoints-fault
scan-en-endpoints: $(FINAL_ODB) $(FINAL_DIR)/$(TOP).fast.spef
	@mkdir -p $(PNR_DIR)/checks
	@$(call check,scan_en,flow/scan_en_timing.tcl,)

scan-en-endpoints-fault: $(FINAL_ODB) $(FINAL_DIR)/$(TOP).fast.spef
	@mkdir -p $(PNR_DIR)/checks
	@if $(call check,scan_en_held,flow/scan_en_timing.tcl,SCAN_EN_EXTRA_SDC=tests/cases/scan_en_held.sdc SCAN_EN_REPORT=$(PNR_DIR)/checks/scan_en_held.rpt); then \
	    echo "the scan_en check passed with scan_en held constant"; exit 1; fi
	@grep -q 'has no scan_en path' $(PNR_DIR)/checks/scan_en_held.log \
	    || { echo "the scan_en check missed the held scan_en"; exit 1; }
	@echo "the scan_en check failed with scan_en held constant, as it must"

# ==========================================================================
# A netlist that accepts a BIST start in test mode
# ==========================================================================

# The sources without the test_mode term of the refusal, synthesized with
# the same script. The test-mode proof and the test-mode BIST run must
# fail on it.
ACCEPT_DIR     := build/accept_in_test_mode
ACCEPT_SRC     := $(ACCEPT_DIR)/src
ACCEPT_NETLIST := $(ACCEPT_DIR)/synth/$(TOP).v
ACCEPT_RTL      = $(ACCEPT_SRC)/rtl/tsc_pkg.sv $(filter-out $(ACCEPT_SRC)/rtl/tsc_pkg.sv,$(sort $(wildcard $(ACCEPT_SRC)/rtl/*.sv)))

$(eval $(call stamp_rule,accept_src,$(RTL_SOURCES) $(SDC_SOURCES) tools/synth.tcl))

$(ACCEPT_NETLIST): $(STAMPS)/accept_src.sum
	rm -rf $(ACCEPT_SRC) && mkdir -p $(ACCEPT_SRC)
	cp -r rtl constraints $(ACCEPT_SRC)/
	sed -i 's/assign enable_block = ctrl_enable | enable_commit | test_mode;/assign enable_block = ctrl_enable | enable_commit;/' \
	    $(ACCEPT_SRC)/rtl/tsc_core.sv
	@! grep -q 'enable_commit | test_mode' $(ACCEPT_SRC)/rtl/tsc_core.sv \
	    || { echo "the refusal in test mode was not taken out of the copy"; exit 1; }
	$(call synthesize_in,$(ACCEPT_SRC),$(ACCEPT_DIR)/synth)

.PHONY: accept-netlist
accept-netlist: $(ACCEPT_NETLIST)

# ==========================================================================
# Equivalence of the final netlist
# ==========================================================================

# Two proofs against the RTL. The first holds scan and test mode off and
# compares every output. The second frees test mode and compares every
# output but the eight chain tails (rd_sdata[3:0] and host_data[3:0]),
# which a wrapper leaves out.
TEST_WRAPPER := tools/equiv_test_top.v

define functional_proof
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	    EQUIV_PADS=tools/equiv_pads.v tools/equiv.sh $(EQUIV_DIR)/reference $(1) $(SYNTH_DIR)/stages $(2)
endef

define test_mode_proof
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	    EQUIV_PADS=tools/equiv_pads.v EQUIV_CONSTANTS="{scan_en: 0}" \
	    EQUIV_WRAPPER=$(TEST_WRAPPER) EQUIV_TOP=$(TOP)_test \
	    tools/equiv.sh $(EQUIV_DIR)/reference $(1) $(SYNTH_DIR)/stages $(2)
endef

.PHONY: equiv-final equiv-test-mode-fail
equiv-final: $(EQUIV_DIR)/reference/$(TOP).v $(FINAL_NETLIST) tools/equiv_pads.v $(TEST_WRAPPER)
	$(call functional_proof,$(FINAL_NETLIST),$(EQUIV_DIR)/final)
	$(call test_mode_proof,$(FINAL_NETLIST),$(EQUIV_DIR)/final_test_mode)

equiv-test-mode-fail: $(EQUIV_DIR)/reference/$(TOP).v $(ACCEPT_NETLIST) tools/equiv_pads.v $(TEST_WRAPPER)
	@if $(call test_mode_proof,$(ACCEPT_NETLIST),$(EQUIV_DIR)/accept_test_mode); then \
	    echo "the test-mode proof passed a netlist that accepts a BIST start in test mode"; exit 1; \
	else \
	    test $$? -eq 1 || { echo "the test-mode proof gave no answer on the accepting netlist"; exit 1; }; \
	    echo "the test-mode proof failed on the accepting netlist, as it must"; \
	fi

# ==========================================================================
# Scan patterns
# ==========================================================================

ATPG_MIN_TEST_COVERAGE := 95.0

$(ATPG_DIR)/patterns.txt: $(ATPG_NETLIST) $(wildcard atpg/src/*) atpg/atpg.mk $(SCAN_MAP)
	$(SUBMAKE) atpg

.PHONY: atpg-coverage
atpg-coverage: $(ATPG_DIR)/patterns.txt
	@grep -E '^(FAULTS|COVERAGE|CLASS|PATTERNS|SHIFT_CYCLES|TESTER_TIME_MS|RUN_TIME_S)' $(ATPG_DIR)/report.txt
	@coverage=$$(sed -n 's/^COVERAGE test \([0-9.]*\) .*/\1/p' $(ATPG_DIR)/report.txt); \
	[ -n "$$coverage" ] || { echo "atpg: no test coverage in the report"; exit 1; }; \
	if awk -v value=$$coverage -v floor=$(ATPG_MIN_TEST_COVERAGE) 'BEGIN { exit !(value >= floor) }'; then \
	    echo "atpg: test coverage $$coverage%, at least $(ATPG_MIN_TEST_COVERAGE)%"; \
	else \
	    echo "atpg: test coverage $$coverage%, under $(ATPG_MIN_TEST_COVERAGE)%"; exit 1; \
	fi

# ==========================================================================
# Sign-off run
# ==========================================================================

# Every stage from synthesis to the GDS, then the sign-off command on the
# 2.0 configuration, with the project's own scripts on the netlist that
# made the GDS running beside it. A target that the Makefile lacks counts
# as failed and is named.
SIGNOFF_STAGES  := synth floorplan grid scan place cts route eco finish gds
SIGNOFF_SCRIPTS := handoff handoff-release-faults views-check-faults gds-check-faults \
                   wide-space-cases wide-space-cases-shielded \
                   atpg-coverage pattern-sim pattern-sim-faults atpg-bad-inputs \
                   equiv-final equiv-test-mode-fail scan-en-endpoints scan-en-endpoints-fault \
                   check-clocks check-wire-layers check-floorplan-final check-spares check-spares-faults \
                   check-revision check-revision-faults revision-metal-change \
                   scan-shift scan-shift-fault reset-x reset-x-fault bist-sim \
                   tap-sim tap-sim-bad tap-faultsim tap-faultsim-bad tap-sim-faults tap-sim-faults-bad \
                   bist-pattern-sim bist-pattern-sim-bad sdf-sim
SIGNOFF_CORES   ?= $(HANDOFF_THREADS)
SIGNOFF_FLAGS   ?= --record
SIGNOFF_LOG     := $(SIGNOFF_DIR)/make_signoff.log

# Written once as make signoff starts, unlike the summary, which every step
# appends to
SIGNOFF_START   := $(SIGNOFF_DIR)/make_signoff.start

# The test-mode BIST runs take the netlist that accepts the start as their
# bad input, and the timed runs wait for the parasitics that the sign-off
# run beside them writes after make signoff started
SIGNOFF_VARS    := BIST_SIM_RUNS="bist-netlist bist-netlist-fault bist-sim-testmode bist-sim-testmode-fault" \
                   BIST_TESTMODE_BAD=$(ACCEPT_NETLIST) \
                   SDF_SPEF_WAIT=5400 SDF_SPEF_AFTER=$(SIGNOFF_START) SDF_JOBS=8

# The floorplan targets hold on the final database, spares included
.PHONY: check-floorplan-final
check-floorplan-final: $(FINAL_ODB)
	@mkdir -p $(PNR_DIR)/checks
	@$(call check,floorplan_final,flow/check_floorplan.tcl,CHECK_STAGE=final)

# The recipe calls make through a copy of its name, so that 'make -n signoff'
# only prints it and never starts the sign-off command
SUBMAKE         := $(MAKE) --no-print-directory

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@: > $(SIGNOFF_LOG)
	@date -u > $(SIGNOFF_START)
	@run() { \
	    local target=$$1 start result; shift; \
	    if ! $(SUBMAKE) -n $$target "$$@" > /dev/null 2> $(SIGNOFF_DIR)/probe_$$target.txt \
	        && grep -q "No rule to make target '$$target'" $(SIGNOFF_DIR)/probe_$$target.txt; then \
	        echo "$$target: missing" | tee -a $(SIGNOFF_LOG); return 1; fi; \
	    start=$$(date +%s); \
	    if $(SUBMAKE) $$target "$$@"; then result=pass; else result=FAIL; fi; \
	    echo "$$target: $$result, $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LOG); \
	    test $$result = pass; \
	}; \
	name=$$(basename $(SIGNOFF_CONFIG) .toml); outcome=0; \
	for stage in $(SIGNOFF_STAGES); do \
	    run $$stage || { echo "make signoff: FAIL at $$stage, summary in $(SIGNOFF_LOG)"; exit 1; }; \
	done; \
	start=$$(date +%s); \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$$name.log 2>&1 & \
	signoff_pid=$$!; \
	for script in $(SIGNOFF_SCRIPTS); do \
	    run $$script $(SIGNOFF_VARS) || outcome=1; \
	done; \
	wait $$signoff_pid; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$$name.log | tail -1); \
	echo "signoff run $$name: $${verdict:-no verdict}, $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LOG); \
	[ "$${verdict%% $$name*}" = "SIGNOFF PASS" ] || outcome=1; \
	echo "make signoff: $$( [ $$outcome = 0 ] && echo PASS || echo FAIL ), summary in $(SIGNOFF_LOG)"; \
	exit $$outcome
