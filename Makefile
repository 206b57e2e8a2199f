# ==========================================================================
# Makefile    Synthesis, layout stages and checks of hualpen_tsc
# ==========================================================================

TOOLS_MK ?= tools/tools.mk

# ==========================================================================
# Release 2.0
# ==========================================================================

# The final database and netlist of the flow make the GDS, and every test
# of the tester program reads them
SIGNOFF_CONFIG       := signoff/hualpen_tsc_2.toml
RELEASE_NETLIST      := build/pnr/final/hualpen_tsc.v
ATPG_NETLIST         ?= $(RELEASE_NETLIST)
BIST_PATTERN_NETLIST ?= $(RELEASE_NETLIST)
SDF_NETLIST          ?= $(RELEASE_NETLIST)
SDF_SPEF_DIR         ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics
SDF_PATTERN_FILE     ?= build/atpg/run/patterns.txt
HANDOFF_PATTERNS     ?= build/patsim/hualpen_tsc.stil
HANDOFF_TEST_PROGRAM ?= 1

include $(TOOLS_MK)
include tests/tests.mk
include tests/patterns.mk
include atpg/atpg.mk
include tests/tap.mk
include tests/tap_faults.mk
include tests/bist_pattern.mk
include flow/handoff.mk
include tests/sdf.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PNR_DIR     ?= build/pnr
SDC_DIR     ?= constraints
NETLIST     ?= $(SYNTH_NETLIST)
OPENROAD    ?= openroad
SIGNOFF     ?= signoff
TOP         := hualpen_tsc

export PNR_DIR SDC_DIR NETLIST

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl
SDC_FILES     := $(wildcard $(SDC_DIR)/*.sdc)
TIMING_MODES  := func mbist
CHECK_MODES   := func mbist scan_shift scan_capture

# ==========================================================================
# Stage inputs by content
# ==========================================================================

# A stage reruns only when the content of its inputs changes. Each stamp
# holds the checksums of its inputs and is rewritten only when they differ.
STAMPS := $(PNR_DIR)/stamps

define stamp_rule
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp_rule,floorplan,$(NETLIST) flow/floorplan.tcl flow/revision.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp_rule,grid,$(PNR_DIR)/floorplan/$(TOP).odb flow/grid.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp_rule,scan,$(PNR_DIR)/grid/$(TOP).odb flow/scan.tcl $(SDC_FILES) $(LAYOUT_COMMON)))
$(eval $(call stamp_rule,place,$(PNR_DIR)/scan/$(TOP).odb flow/place.tcl flow/spares.tcl $(SDC_FILES) $(LAYOUT_COMMON)))

.PHONY: FORCE
FORCE:

# ==========================================================================
# Layout stages
# ==========================================================================

# $(call layout,STAGE,SCRIPT) runs one stage script with its log
define layout
	@mkdir -p $(PNR_DIR)/$(1)
	$(ROUTER) -log $(PNR_DIR)/$(1)/$(1).log $(2) > /dev/null \
	    || { tail -20 $(PNR_DIR)/$(1)/$(1).log; exit 1; }
endef

$(PNR_DIR)/floorplan/$(TOP).odb: $(STAMPS)/floorplan.sum
	$(call layout,floorplan,flow/floorplan.tcl)

$(PNR_DIR)/grid/$(TOP).odb: $(STAMPS)/grid.sum
	$(call layout,grid,flow/grid.tcl)

$(PNR_DIR)/scan/$(TOP).odb: $(STAMPS)/scan.sum
	$(call layout,scan,flow/scan.tcl)

$(PNR_DIR)/place/$(TOP).odb: $(STAMPS)/place.sum
	$(call layout,place,flow/place.tcl)

.PHONY: floorplan grid scan place
floorplan: $(PNR_DIR)/floorplan/$(TOP).odb
grid:      $(PNR_DIR)/grid/$(TOP).odb
scan:      $(PNR_DIR)/scan/$(TOP).odb
place:     $(PNR_DIR)/place/$(TOP).odb

# ==========================================================================
# Reports, maps and picture
# ==========================================================================

$(PNR_DIR)/place/timing_%.txt: $(PNR_DIR)/place/$(TOP).odb flow/report_timing.tcl
	REPORT_STAGE=place REPORT_MODE=$* $(ROUTER) -log $@ flow/report_timing.tcl > /dev/null \
	    || { tail -20 $@; exit 1; }
	@grep -E '^(MODE|worst|tns|Design area)' $@

.PHONY: layout-reports
layout-reports: $(foreach mode,$(TIMING_MODES),$(PNR_DIR)/place/timing_$(mode).txt)

# The maps are written from the final database and committed in doc/, which
# make maps updates. The hand-off fails while the two differ.
MAP_FILES := $(VIEW_DIR)/scan_map.csv $(VIEW_DIR)/pad_map.csv

$(MAP_FILES) &: $(FINAL_ODB) flow/write_maps.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@mkdir -p $(VIEW_DIR)
	MAP_STAGE=final SCAN_MAP=$(VIEW_DIR)/scan_map.csv PAD_MAP=$(VIEW_DIR)/pad_map.csv \
	    $(ROUTER) -log $(VIEW_DIR)/maps.log flow/write_maps.tcl > /dev/null \
	    || { tail -20 $(VIEW_DIR)/maps.log; exit 1; }

# The spare and revision-cell maps come from the final DEF and netlist
ECO_MAP_FILES := $(VIEW_DIR)/spare_map.csv $(VIEW_DIR)/revision_map.csv

.PHONY: maps
maps: $(MAP_FILES) $(ECO_MAP_FILES)
	cp $(MAP_FILES) $(ECO_MAP_FILES) doc/

runs/placed.png: $(PNR_DIR)/place/$(TOP).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/place/$(TOP).def PICTURE_FILE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/place/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/place/picture.log; exit 1; }

.PHONY: picture
picture: runs/placed.png

# Cell density in 60 x 60 bins over the core, after placement
runs/placement_density.png: $(PNR_DIR)/place/$(TOP).odb flow/density_map.tcl flow/density_map.py
	DENSITY_DEF=$(PNR_DIR)/place/$(TOP).def DENSITY_BINS=60 DENSITY_CSV=$(PNR_DIR)/place/density.csv \
	    $(OPENROAD) -no_init -exit flow/density_map.tcl > $(PNR_DIR)/place/density.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/place/density.log; exit 1; }
	python3 flow/density_map.py --csv $(PNR_DIR)/place/density.csv --png $@

.PHONY: density-map
density-map: runs/placement_density.png

# ==========================================================================
# Layout checks
# ==========================================================================

# $(call check,NAME,SCRIPT,VARIABLES) runs a check script, which fails the
# target on any fault
define check
	( $(3) $(ROUTER) -log $(PNR_DIR)/checks/$(1).log $(2) > /dev/null; status=$$?; \
	    grep -E '^(FAULT|CHECK)' $(PNR_DIR)/checks/$(1).log; exit $$status )
endef

.PHONY: check-constraints check-layout check-floorplan
check-constraints: $(PNR_DIR)/place/$(TOP).odb
	@mkdir -p $(PNR_DIR)/checks
	@status=0; for mode in $(CHECK_MODES); do \
	    $(call check,constraints_$$mode,flow/check_constraints.tcl,CHECK_STAGE=place CHECK_MODE=$$mode) \
	    || status=1; done; exit $$status

check-layout: $(PNR_DIR)/place/$(TOP).odb
	@mkdir -p $(PNR_DIR)/checks
	@$(call check,layout,flow/check_layout.tcl,CHECK_STAGE=place)

check-floorplan: $(PNR_DIR)/place/$(TOP).odb
	@mkdir -p $(PNR_DIR)/checks
	@$(call check,floorplan,flow/check_floorplan.tcl,CHECK_STAGE=place)

# Each check must fail on its own bad input
.PHONY: check-faults
check-faults: $(PNR_DIR)/place/$(TOP).odb
	@mkdir -p $(PNR_DIR)/checks
	$(ROUTER) -log $(PNR_DIR)/checks/floorplan_faults.log tests/cases/floorplan_faults.tcl > /dev/null
	$(ROUTER) -log $(PNR_DIR)/checks/layout_faults.log tests/cases/layout_faults.tcl > /dev/null
	@if $(call check,floorplan_bad,flow/check_floorplan.tcl,CHECK_STAGE=place_faulty); then \
	    echo "check_floorplan passed a faulty floorplan"; exit 1; fi
	@for fault in 'not MX R0' 'on the east side' 'no lockup latch' 'the target is Metal1 to Metal5'; do \
	    grep -q "$$fault" $(PNR_DIR)/checks/floorplan_bad.log \
	    || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@if $(call check,layout_bad,flow/check_layout.tcl,CHECK_STAGE=place_loose); then \
	    echo "check_layout passed overlapping macros"; exit 1; fi
	@for fault in 'overlap' 'is on no GROUND net'; do \
	    grep -q "$$fault" $(PNR_DIR)/checks/layout_bad.log \
	    || { echo "check_layout missed: $$fault"; exit 1; }; done
	@if $(call check,constraints_bad,flow/check_constraints.tcl,CHECK_STAGE=place CHECK_MODE=func SDC_DIR=tests/cases/sdc_faulty); then \
	    echo "check_constraints passed faulty constraints"; exit 1; fi
	@for fault in 'matches nothing: get_ports afe_data_in' 'unconstrained endpoint afe_conv'; do \
	    grep -q "$$fault" $(PNR_DIR)/checks/constraints_bad.log \
	    || { echo "check_constraints missed: $$fault"; exit 1; }; done
	@echo "every layout check failed on its bad input"

# ==========================================================================
# Verification
# ==========================================================================

MODEL_DIR := build/model

# Reference model self-test, and the cross-check seen to fail on an altered log
.PHONY: model-test
model-test:
	@mkdir -p $(MODEL_DIR)
	python3 model/tsc_model.py selftest
	python3 model/crosscheck.py tests/cases/workload_digest.log --capture 0
	@if python3 model/crosscheck.py tests/cases/workload_digest_altered.log --capture 0 \
	    > $(MODEL_DIR)/altered.log 2>&1; then \
	    echo "crosscheck passed an altered log"; exit 1; fi
	@grep -q 'FAIL  line 12' $(MODEL_DIR)/altered.log \
	    || { echo "crosscheck missed the altered digest"; exit 1; }
	@echo "crosscheck failed on the altered log, as it must"

# Correlator unit bench at both widths, checked against the model
.PHONY: corr-bank-test
corr-bank-test:
	@mkdir -p $(MODEL_DIR)
	@for width in 128 64; do \
	    verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	        --top-module corr_bank_tb -GACC_PER_PASS=$$width -f tests/corr_bank_tb.f \
	        --Mdir $(MODEL_DIR)/corr_bank_$$width > $(MODEL_DIR)/corr_bank_$$width.build.log 2>&1 \
	        || { tail -20 $(MODEL_DIR)/corr_bank_$$width.build.log; exit 1; }; \
	    $(MODEL_DIR)/corr_bank_$$width/Vcorr_bank_tb > $(MODEL_DIR)/corr_bank_$$width.log 2>&1; \
	    grep -qx 'BENCH PASS' $(MODEL_DIR)/corr_bank_$$width.log && ! grep -q 'BENCH FAIL' $(MODEL_DIR)/corr_bank_$$width.log \
	        || { tail -20 $(MODEL_DIR)/corr_bank_$$width.log; exit 1; }; \
	    python3 model/crosscheck.py $(MODEL_DIR)/corr_bank_$$width.log || exit 1; \
	    echo "corr_bank at $$width accumulators per pass: BENCH PASS"; \
	done

# Top-level bench on the RTL, in the simulator, cross-checked with the model
.PHONY: crosscheck
crosscheck:
	@mkdir -p $(MODEL_DIR)
	$(SIMULATE) -f tb/files.f --top hualpen_tsc_tb +test=workload \
	    > $(MODEL_DIR)/workload.log 2>&1 || { tail -20 $(MODEL_DIR)/workload.log; exit 1; }
	python3 model/crosscheck.py $(MODEL_DIR)/workload.log --capture 0

# Sign-off's function checks that need only the sources
SIGNOFF_CI_OUT := build/signoff-ci
SIGNOFF_CI     := lock,design,bench,coverage,mutants

.PHONY: bench
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI) --out $(SIGNOFF_CI_OUT) -j 6

# ==========================================================================
# Clock tree and routing
# ==========================================================================

LATE_COMMON  := flow/session.tcl $(LAYOUT_COMMON)
ROUTED_MODES := func mbist scan_shift scan_capture
CORNERS      := slow fast
CLOCK_MODES  := func scan_shift
FINAL        := $(PNR_DIR)/final

$(eval $(call stamp_rule,cts,$(PNR_DIR)/place/$(TOP).odb flow/cts.tcl flow/spares.tcl $(SDC_FILES) $(LATE_COMMON)))
$(eval $(call stamp_rule,route,$(PNR_DIR)/cts/$(TOP).odb flow/route.tcl $(SDC_FILES) $(LATE_COMMON)))
$(eval $(call stamp_rule,eco,$(PNR_DIR)/route/$(TOP).odb $(PNR_DIR)/route/$(TOP).slow.spef \
    $(PNR_DIR)/route/$(TOP).fast.spef flow/eco.tcl $(SDC_FILES) $(LATE_COMMON)))
$(eval $(call stamp_rule,final,$(PNR_DIR)/eco/$(TOP).odb flow/finish.tcl flow/revision_final.tcl \
    $(LAYOUT_COMMON)))

$(PNR_DIR)/cts/$(TOP).odb: $(STAMPS)/cts.sum
	$(call layout,cts,flow/cts.tcl)

$(PNR_DIR)/route/$(TOP).odb: $(STAMPS)/route.sum
	$(call layout,route,flow/route.tcl)

$(PNR_DIR)/eco/$(TOP).odb: $(STAMPS)/eco.sum
	$(call layout,eco,flow/eco.tcl)

# The final stage writes the DEF, database and netlist that sign-off reads
$(FINAL)/$(TOP).def $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).v &: $(STAMPS)/final.sum
	$(call layout,final,flow/finish.tcl)

# Parasitics of a routed stage come from the open extractor, because the
# router's own extraction puts about 1.5 pF of pad metal on every pad pin
$(PNR_DIR)/%/$(TOP).slow.spef $(PNR_DIR)/%/$(TOP).fast.spef: $(PNR_DIR)/%/$(TOP).odb flow/extract.tcl
	EXTRACT_STAGE=$* $(OPENROAD) -no_init -exit -threads $(ROUTER_THREADS) flow/extract.tcl \
	    > $(PNR_DIR)/$*/extract.log 2>&1 || { tail -20 $(PNR_DIR)/$*/extract.log; exit 1; }

.PHONY: cts route eco finish
cts:    $(PNR_DIR)/cts/$(TOP).odb
route:  $(PNR_DIR)/route/$(TOP).odb
eco:    $(PNR_DIR)/eco/$(TOP).odb
finish: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).slow.spef

# $(call timing_of,STAGE,MODE,CORNER) times one mode at one corner
define timing_of
	TIMING_STAGE=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) $(ROUTER) -log $(PNR_DIR)/$(1)/timing_$(2)_$(3).txt \
	    flow/stage_timing.tcl > /dev/null || { tail -20 $(PNR_DIR)/$(1)/timing_$(2)_$(3).txt; exit 1; }
	@grep -E '^(MODE|worst|tns)' $(PNR_DIR)/$(1)/timing_$(2)_$(3).txt | paste -sd ' '
	@grep -E '^WORST' $(PNR_DIR)/$(1)/timing_$(2)_$(3).txt
endef

$(FINAL)/timing_%.txt: $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).slow.spef flow/stage_timing.tcl flow/session.tcl $(SDC_FILES)
	$(call timing_of,final,$(patsubst %_$(lastword $(subst _, ,$*)),%,$*),$(lastword $(subst _, ,$*)))

$(PNR_DIR)/cts/timing_%.txt: $(PNR_DIR)/cts/$(TOP).odb flow/stage_timing.tcl flow/session.tcl $(SDC_FILES)
	$(call timing_of,cts,$(patsubst %_$(lastword $(subst _, ,$*)),%,$*),$(lastword $(subst _, ,$*)))

.PHONY: cts-reports final-reports
cts-reports: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CORNERS),$(PNR_DIR)/cts/timing_$(mode)_$(corner).txt))
final-reports: $(foreach mode,$(ROUTED_MODES),$(foreach corner,$(CORNERS),$(FINAL)/timing_$(mode)_$(corner).txt))

runs/routed.png: $(FINAL)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE_FILE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FINAL)/picture.log 2>&1 \
	    || { tail -20 $(FINAL)/picture.log; exit 1; }

# The spare groups and revision cells over the placed cells, macros and pads
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
                $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef)

runs/spares.png: $(FINAL)/$(TOP).def flow/spare_picture.py
	python3 flow/spare_picture.py --def $< --lef $(PICTURE_LEFS) --png $@

.PHONY: routed-picture
routed-picture: runs/routed.png runs/spares.png

# Insertion delay and skew of every tree, from the extracted final layout
# Routed signal wires on Metal1 to Metal5, where sign-off's layer check
# also counts the bond pads' metal; the check must fail on its bad input
.PHONY: check-wire-layers
check-wire-layers: $(FINAL)/$(TOP).def
	python3 flow/check_wire_layers.py $(FINAL)/$(TOP).def
	@if python3 flow/check_wire_layers.py tests/cases/wire_above_metal5.def > $(PNR_DIR)/wire_layers_bad.log; then \
	    echo "check_wire_layers passed a wire on TopMetal1"; exit 1; fi
	@grep -q 'wire on TopMetal1' $(PNR_DIR)/wire_layers_bad.log || { echo "check_wire_layers missed the TopMetal1 wire"; exit 1; }
	@echo "check_wire_layers failed on its bad input, as it must"

.PHONY: check-clocks check-clock-faults
check-clocks: $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).slow.spef
	@mkdir -p $(PNR_DIR)/checks
	@status=0; for mode in $(CLOCK_MODES); do \
	    $(call check,clocks_$$mode,flow/clock_report.tcl,CLOCK_STAGE=final CLOCK_MODE=$$mode CLOCK_SPEF=$(FINAL)/$(TOP).slow.spef) \
	    || status=1; grep -hE '^(CLOCK|OFFSET)' $(PNR_DIR)/checks/clocks_$$mode.log; done; exit $$status

# The clock check must fail on trees with a late register and a late
# interface tree
check-clock-faults: $(PNR_DIR)/cts/$(TOP).odb
	@mkdir -p $(PNR_DIR)/checks
	$(ROUTER) -log $(PNR_DIR)/checks/clock_faults.log tests/cases/clock_faults.tcl > /dev/null
	@if $(call check,clocks_bad,flow/clock_report.tcl,CLOCK_STAGE=cts_faulty CLOCK_MODE=func); then \
	    echo "clock_report passed faulty clock trees"; exit 1; fi
	@for fault in 'clk_core insertion' 'clk_core skew' 'clk_if tree is'; do \
	    grep -q "$$fault" $(PNR_DIR)/checks/clocks_bad.log \
	    || { echo "clock_report missed: $$fault"; exit 1; }; done
	@echo "the clock check failed on its bad input"

# ==========================================================================
# CI
# ==========================================================================

# The flow through placement, held to its constraints, layout and
# floorplan targets, with each check seen to fail on its bad input
.PHONY: layout-ci
layout-ci: place
	@status=0; \
	$(MAKE) --no-print-directory check-constraints || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-faults || status=1; \
	exit $$status

# Parallel runs of the early check, every core when empty
EARLY_JOBS ?=

.PHONY: early
early: $(PNR_DIR)/place/$(TOP).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place/$(TOP).def --out build/signoff-early \
	    $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

# --------------------------------------------------------------------------
# Steps side by side
# --------------------------------------------------------------------------

# Laid out for CI's 15 cores. The two bench runs take six each (their own
# -j 6) and the other steps share three make slots at one thread each. The
# layout stages still take the eight threads of flow/settings.tcl.
CI_DIR         := build/ci
CI_MAKE         = $(MAKE) --no-print-directory --output-sync=target
CI_FLOW_JOBS   ?= 3
CI_NETLIST     := $(PNR_DIR)/place/$(TOP).v
CI_FLOW_VARS   := SYNTH_THREADS=1 SIM_THREADS=1 EQUIV_THREADS=1 EARLY_JOBS=1
CI_STEPS       := bench place early layout-ci equiv gatesim corr-bank-test sram-model \
                  atpg-bad-inputs model-test wide-space

# Steps after placement take its database as it is (make -o), so that two
# of them never rewrite its stamps at the same time
CI_PLACED      := -o $(PNR_DIR)/place/$(TOP).odb

# $(call ci_step,NAME,COMMAND,NEEDS) runs one step into $(CI_DIR)/NAME.log
# and writes its result and wall time to NAME.status, or blocks it when the
# step NEEDS did not pass. The recipe never fails, so that make still starts
# every other step, and make ci judges the status files.
define ci_step
	@mkdir -p $(CI_DIR)
	@if [ -n "$(3)" ] && ! grep -qw pass $(CI_DIR)/$(3).status 2>/dev/null; then \
	    echo "$(1) blocked -" > $(CI_DIR)/$(1).status; \
	    echo "$(1): blocked, $(3) did not pass" | tee $(CI_DIR)/$(1).log; \
	    exit 0; \
	fi; \
	echo "$(1): started"; \
	start=$$(date +%s); \
	$(2) > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=pass; [ $$status -eq 0 ] || result=FAIL; \
	echo "$(1) $$result $$seconds" > $(CI_DIR)/$(1).status; \
	echo "$(1): $$result, $$seconds s"
endef

.PHONY: $(addprefix ci-,$(CI_STEPS))
ci-bench:
	$(call ci_step,bench,$(CI_MAKE) bench)

ci-place:
	$(call ci_step,place,$(CI_MAKE) place $(CI_FLOW_VARS))

ci-early: ci-place
	$(call ci_step,early,$(CI_MAKE) $(CI_PLACED) early $(CI_FLOW_VARS),place)

ci-layout-ci: ci-place
	$(call ci_step,layout-ci,$(CI_MAKE) $(CI_PLACED) layout-ci $(CI_FLOW_VARS),place)

ci-equiv: ci-place
	$(call ci_step,equiv,$(CI_MAKE) equiv EQUIV_NETLIST=$(CI_NETLIST) $(CI_FLOW_VARS),place)

ci-gatesim: ci-place
	$(call ci_step,gatesim,$(CI_MAKE) scan-shift reset-x GATESIM_NETLIST=$(CI_NETLIST) $(CI_FLOW_VARS),place)

ci-corr-bank-test:
	$(call ci_step,corr-bank-test,$(CI_MAKE) corr-bank-test)

ci-sram-model:
	$(call ci_step,sram-model,$(CI_MAKE) sram-model $(CI_FLOW_VARS))

# The steps that need only sources wait for placement, so that the early
# run, the longest in the three slots, takes the first one free after it
ci-atpg-bad-inputs: | ci-place
	$(call ci_step,atpg-bad-inputs,$(CI_MAKE) atpg-bad-inputs)

ci-model-test: | ci-place
	$(call ci_step,model-test,$(CI_MAKE) model-test)

ci-wide-space: | ci-place
	$(call ci_step,wide-space,$(CI_MAKE) wide-space-cases wide-space-cases-shielded)

# --------------------------------------------------------------------------
# make ci
# --------------------------------------------------------------------------

# A blocked step, and one that left no status, counts as failed
.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -j $$(( $(CI_FLOW_JOBS) + 2 )) $(addprefix ci-,$(CI_STEPS)) \
	    || echo "ci: make stopped early"
	@for step in $(CI_STEPS); do \
	    echo; echo "==== $$step"; \
	    cat $(CI_DIR)/$$step.log 2>/dev/null || echo "no log"; \
	done
	@passed=0; failed=0; echo; \
	printf '%-16s %-8s %8s\n' Step Result Seconds; \
	for step in $(CI_STEPS); do \
	    result="no result"; seconds=-; \
	    [ -f $(CI_DIR)/$$step.status ] && read -r name result seconds < $(CI_DIR)/$$step.status; \
	    printf '%-16s %-8s %8s\n' $$step "$$result" $$seconds; \
	    if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "make ci took $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: clean-layout
clean-layout:
	rm -rf $(PNR_DIR)

include flow/spares.mk
include flow/revision.mk
include flow/release.mk
