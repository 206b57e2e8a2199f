# ==========================================================================
# eco2.mk    Release 1.2 as a scan enable delay ECO on 1.1
# ==========================================================================

ECO2_PATCH     := eco/scan_en_delay.tcl
ECO2_DIR       ?= build/eco2
ECO2_PNR       := $(ECO2_DIR)/pnr
ECO2_FINAL     := $(ECO2_PNR)/final
ECO2_NETLIST   := $(ECO2_FINAL)/$(TOP).v
ECO2_CONFIG    := signoff/$(TOP)_eco2.toml
SCAN_EN_SDC    := signoff/scan_en.sdc

# The start is the 1.1 final database, which the 1.1 rules build
ECO2_START_ODB := $(ECO_FINAL)/$(TOP).odb

# ==========================================================================
# Layout
# ==========================================================================

ifndef FINAL_GIVEN
$(eval $(call stamp_rule,eco2_layout,$(ECO2_START_ODB) $(ECO2_PATCH) flow/eco_apply.tcl $(LATE_COMMON) $(SDC_FILES)))

$(ECO2_FINAL)/$(TOP).def $(ECO2_FINAL)/$(TOP).odb $(ECO2_FINAL)/$(TOP).v &: $(STAMPS)/eco2_layout.sum
	@mkdir -p $(ECO2_FINAL)
	ECO_START=$(ECO2_START_ODB) ECO_PATCH_TCL=$(ECO2_PATCH) PNR_DIR=$(ECO2_PNR) \
	    $(ROUTER) -log $(ECO2_PNR)/eco.log flow/eco_apply.tcl > /dev/null \
	    || { tail -20 $(ECO2_PNR)/eco.log; exit 1; }
	@grep -E '^ECO' $(ECO2_PNR)/eco.log

$(ECO2_FINAL)/$(TOP).slow.spef $(ECO2_FINAL)/$(TOP).fast.spef &: $(ECO2_FINAL)/$(TOP).odb flow/extract.tcl
	EXTRACT_STAGE=final PNR_DIR=$(ECO2_PNR) $(OPENROAD) -no_init -exit -threads $(ROUTER_THREADS) flow/extract.tcl \
	    > $(ECO2_FINAL)/extract.log 2>&1 || { tail -20 $(ECO2_FINAL)/extract.log; exit 1; }
endif

.PHONY: eco2-layout
eco2-layout: $(ECO2_FINAL)/$(TOP).def $(ECO2_FINAL)/$(TOP).slow.spef

# ==========================================================================
# Scan enable timing
# ==========================================================================

# Slack from the scan_en pad at each corner, with the sign-off constraints
# of the capture mode. The 1.1 database is timed too, for the record.
.PHONY: scan-en-timing
scan-en-timing: eco2-layout
	@for release in eco1 eco2; do for corner in slow fast; do \
	    pnr=$(ECO_DIR)/pnr; [ $$release = eco2 ] && pnr=$(ECO2_PNR); \
	    TIMING_CORNER=$$corner SCAN_EN_SDC=$(SCAN_EN_SDC) PNR_DIR=$$pnr $(ROUTER) \
	        -log $$pnr/final/scan_en_$$corner.txt flow/scan_en_timing.tcl > /dev/null \
	        || { tail -20 $$pnr/final/scan_en_$$corner.txt; exit 1; }; \
	    grep '^SCAN_EN' $$pnr/final/scan_en_$$corner.txt | sed "s/^/$$release /"; \
	done; done

# ==========================================================================
# GDS, views, hand-off and checks of 1.2
# ==========================================================================

# The scan patterns are made for the 1.2 final netlist, written as STIL into
# the hand-off folder and simulated on that netlist
ECO2_PATTERN_VARS = ATPG_NETLIST=$(ECO2_NETLIST) ATPG_DIR=$(ECO2_DIR)/atpg \
                    PATTERN_FILE=$(ECO2_DIR)/atpg/patterns.txt PATTERN_DIR=$(ECO2_DIR)/patterns \
                    PATTERN_NETLIST=$(ECO2_NETLIST)

ECO2_MAKE = $(SUBMAKE) PNR_DIR=$(ECO2_PNR) GDS_DIR=$(ECO2_DIR)/gds VIEW_DIR=$(ECO2_DIR)/views \
            HANDOFF_DIR=$(ECO2_DIR)/handoff GATESIM_DIR=$(ECO2_DIR)/gatesim \
            GATESIM_NETLIST=$(ECO2_NETLIST) FINAL_GIVEN=1 RTL_SOURCES="$(ECO_RTL)" \
            $(ECO2_PATTERN_VARS) HANDOFF_PATTERNS=$(ECO2_DIR)/patterns/$(TOP).stil \
            HANDOFF_SCAN_EN_SDC=$(SCAN_EN_SDC) HANDOFF_TEST_PROGRAM=1 \
            BIST_PATTERN_NETLIST=$(ECO2_NETLIST) BIST_PATTERN_DIR=$(ECO2_DIR)/bist_pattern \
            TAP_FSIM_DIR=$(ECO2_DIR)/tap_faultsim

.PHONY: eco2-gds eco2-handoff eco2-handoff-release-faults
eco2-gds: eco2-layout
	$(ECO2_MAKE) gds

eco2-handoff: eco2-layout $(ECO2_DIR)/atpg/patterns.txt
	$(ECO2_MAKE) handoff

eco2-handoff-release-faults: eco2-handoff
	$(ECO2_MAKE) handoff-release-faults

.PHONY: $(addprefix eco2-,$(ECO_SCRIPTS)) eco2-bist-sim eco2-check-floorplan
$(addprefix eco2-,$(ECO_SCRIPTS)): eco2-%: eco2-layout
	$(ECO2_MAKE) $*

eco2-bist-sim: eco2-layout
	$(ECO2_MAKE) bist-sim BIST_SIM_RUNS="bist-netlist bist-netlist-fault bist-sim-testmode bist-sim-testmode-fault" \
	    BIST_TESTMODE_BAD=$(ECO_START_V)

eco2-check-floorplan: eco2-layout
	@mkdir -p $(ECO2_PNR)/checks
	@( SDC_DIR=$(SDC_DIR) CHECK_STAGE=final PNR_DIR=$(ECO2_PNR) $(ROUTER) -log $(ECO2_PNR)/checks/floorplan.log \
	    flow/check_floorplan.tcl > /dev/null; status=$$?; \
	    grep -E '^(FAULT|CHECK)' $(ECO2_PNR)/checks/floorplan.log; exit $$status )

# ==========================================================================
# Equivalence of the 1.2 netlist
# ==========================================================================

# The same two proofs as for 1.1, against the same patched RTL: the delay
# cells change no function
ECO2_EQ := $(ECO2_DIR)/eq

.PHONY: eco2-equiv
eco2-equiv: $(ECO_EQ)/reference/$(TOP).v $(ECO2_NETLIST) tools/equiv_pads.v $(TEST_WRAPPER)
	$(call functional_proof,$(ECO2_NETLIST),$(ECO2_EQ)/functional)
	$(call test_mode_proof,$(ECO2_NETLIST),$(ECO2_EQ)/test_mode)

# ==========================================================================
# Scan patterns of 1.2
# ==========================================================================

# The generator runs again when the netlist or its own sources change
ATPG_MIN_TEST_COVERAGE := 95.0

$(ECO2_DIR)/atpg/patterns.txt: $(ECO2_NETLIST) $(wildcard atpg/src/*) atpg/atpg.mk $(SCAN_MAP)
	$(SUBMAKE) atpg $(ECO2_PATTERN_VARS)

.PHONY: eco2-atpg eco2-pattern-sim eco2-pattern-sim-faults
eco2-atpg: $(ECO2_DIR)/atpg/patterns.txt
	@grep -E '^(FAULTS|COVERAGE|CLASS|PATTERNS|SHIFT_CYCLES|TESTER_TIME_MS|RUN_TIME_S)' $(ECO2_DIR)/atpg/report.txt
	@coverage=$$(sed -n 's/^COVERAGE test \([0-9.]*\) .*/\1/p' $(ECO2_DIR)/atpg/report.txt); \
	[ -n "$$coverage" ] || { echo "eco2_atpg: no test coverage in the report"; exit 1; }; \
	if awk -v value=$$coverage -v floor=$(ATPG_MIN_TEST_COVERAGE) 'BEGIN { exit !(value >= floor) }'; then \
	    echo "eco2_atpg: test coverage $$coverage%, at least $(ATPG_MIN_TEST_COVERAGE)%"; \
	else \
	    echo "eco2_atpg: test coverage $$coverage%, under $(ATPG_MIN_TEST_COVERAGE)%"; exit 1; \
	fi

eco2-pattern-sim eco2-pattern-sim-faults: eco2-%: eco2-layout $(ECO2_DIR)/atpg/patterns.txt
	$(ECO2_MAKE) $*

# ==========================================================================
# TAP test and memory BIST pattern on the 1.2 netlist
# ==========================================================================

# The fault simulation of the TAP test reads the scan run's fault list, so
# the TAP coverage adds to that of the scan patterns
ECO2_TAP_FAULT_RUNS := tap-faultsim tap-faultsim-bad tap-sim-faults tap-sim-faults-bad
ECO2_PROGRAM_RUNS   := tap-sim tap-sim-bad $(ECO2_TAP_FAULT_RUNS) bist-pattern-sim bist-pattern-sim-bad

.PHONY: $(addprefix eco2-,$(ECO2_PROGRAM_RUNS))
$(addprefix eco2-,$(ECO2_PROGRAM_RUNS)): eco2-%: eco2-layout
	$(ECO2_MAKE) $*

$(addprefix eco2-,$(ECO2_TAP_FAULT_RUNS)): $(ECO2_DIR)/atpg/patterns.txt

# ==========================================================================
# Timed runs of the tester program
# ==========================================================================

# SDF of the 1.2 final database from the parasitics of the sign-off run of
# the 1.2 configuration, and the chain test with a sample of the scan
# patterns, the TAP test and the BIST pattern at both corners. The 1.1
# netlist with its own final parasitics must fail at the fast corner.
ECO2_SDF_VARS = SDF_DIR=$(ECO2_DIR)/sdf SDF_NETLIST=$(ECO2_NETLIST) \
                SDF_PATTERN_FILE=$(ECO2_DIR)/atpg/patterns.txt SDF_BAD_NETLIST=$(ECO_FINAL)/$(TOP).v

.PHONY: eco2-sdf-sim
eco2-sdf-sim: eco2-layout $(ECO2_DIR)/atpg/patterns.txt
	$(ECO2_MAKE) sdf-sim $(ECO2_SDF_VARS)

# ==========================================================================
# Sign-off of 1.2
# ==========================================================================

# The sign-off command reads the GDS and the final database, so the hand-off
# folder, with the patterns, is built beside its run
ECO2_SIGNOFF_STAGES  := eco-layout eco2-layout eco2-gds
ECO2_SIGNOFF_SCRIPTS := eco2-handoff eco2-handoff-release-faults eco2-atpg eco2-pattern-sim eco2-pattern-sim-faults atpg-bad-inputs \
                        eco-patch-seeds eco-patch-seeds-fault eco2-equiv eco-equiv-fail scan-en-timing \
                        $(addprefix eco2-,$(ECO_SCRIPTS)) eco2-bist-sim eco2-check-floorplan \
                        $(addprefix eco2-,$(ECO2_PROGRAM_RUNS)) eco2-sdf-sim

# The timed runs come last and wait for the parasitics that the sign-off run
# beside them writes after make signoff started
ECO2_SIGNOFF_VARS    := SDF_SPEF_WAIT=5400 SDF_SPEF_AFTER=$(SIGNOFF_START) SDF_JOBS=8
