# ==========================================================================
# eco1.mk    Release 1.1 as a functional ECO on the 1.0 database
# ==========================================================================

ECO_PATCH    := eco/refuse_bist_in_test_mode.patch
ECO_DIR      ?= build/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_PNR      := $(ECO_DIR)/pnr
ECO_FINAL    := $(ECO_PNR)/final
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_CONFIG   := signoff/$(TOP)_eco1.toml
ECO_LIBS     := $(CELL_LIB_SLOW) $(PAD_LIB_SLOW) $(SRAM_LIB_SLOW)
ECO_RTL       = $(ECO_SRC)/rtl/tsc_pkg.sv $(filter-out $(ECO_SRC)/rtl/tsc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# The start is the 1.0 final database, which the 1.0 rules build
ECO_START_ODB := $(FINAL)/$(TOP).odb
ECO_START_V   := $(FINAL)/$(TOP).v

# ==========================================================================
# Patched sources
# ==========================================================================

# rtl/, tb/ and constraints/ are copied and patched under build/, so the
# 1.0 sources stay as they are. The copy's design description names the
# patched files.
ECO_SOURCES := $(ECO_PATCH) design.json $(sort $(wildcard rtl/*.sv tb/* constraints/*.sdc))

$(eval $(call stamp_rule,eco_src,$(ECO_SOURCES)))

$(ECO_SRC)/design.json: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# ==========================================================================
# Synthesis of the patched RTL
# ==========================================================================

$(eval $(call stamp_rule,eco_synth,$(ECO_SRC)/design.json $(ECO_PATCH) $(SYNTH_INPUTS)))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sum
	$(call synthesize_in,$(ECO_SRC),$(ECO_SYNTH))
	@grep -h 'FLOW-040' $(ECO_SYNTH)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ==========================================================================
# Patch and layout
# ==========================================================================

# The patch is worked out between the 1.0 final netlist and the patched
# synthesis, and applied to the 1.0 final database in a stage of its own.
# The outputs that carry the scan chains in test mode are left out, since
# synthesis ties the chain tails low and the layout connects them.
ECO_SCAN_OUTS := rd_sdata host_data
$(eval $(call stamp_rule,eco_patch,$(ECO_START_V) $(ECO_NETLIST) flow/eco_patch.py))

$(ECO_PNR)/patch.tcl: $(STAMPS)/eco_patch.sum
	@mkdir -p $(@D)
	python3 flow/eco_patch.py --routed $(ECO_START_V) --new $(ECO_NETLIST) \
	    $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --ignore ,$(ECO_SCAN_OUTS)) \
	    --out $@ --report $(ECO_PNR)/patch.txt

# The patch must not depend on Python's string hash seed, which orders its
# sets: it is worked out again under several seeds and compared with the
# build's. The comparison must also fail on a patch with one line changed.
ECO_HASH_SEEDS := 0 1 2 3 17
ECO_SEED_DIR   := $(ECO_DIR)/seeds

.PHONY: eco-patch-seeds eco-patch-seeds-fault
eco-patch-seeds: $(ECO_PNR)/patch.tcl
	@mkdir -p $(ECO_SEED_DIR)
	@for seed in $(ECO_HASH_SEEDS); do \
	    ( PYTHONHASHSEED=$$seed python3 flow/eco_patch.py --routed $(ECO_START_V) --new $(ECO_NETLIST) \
	        $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --ignore ,$(ECO_SCAN_OUTS)) \
	        --out $(ECO_SEED_DIR)/patch_$$seed.tcl --report $(ECO_SEED_DIR)/patch_$$seed.txt \
	        > $(ECO_SEED_DIR)/log_$$seed.txt 2>&1 || echo "seed $$seed: the patch step failed" ) & \
	done; wait
	@status=0; for seed in $(ECO_HASH_SEEDS); do \
	    if cmp -s $(ECO_SEED_DIR)/patch_$$seed.tcl $(ECO_PNR)/patch.tcl; then \
	        echo "hash seed $$seed: the same patch"; \
	    else echo "hash seed $$seed: another patch"; status=1; fi; \
	done; exit $$status

eco-patch-seeds-fault: eco-patch-seeds
	@sed '$$s/^eco_remove .*/eco_remove {unknown}/' $(ECO_SEED_DIR)/patch_0.tcl > $(ECO_SEED_DIR)/patch_bad.tcl
	@if cmp -s $(ECO_SEED_DIR)/patch_bad.tcl $(ECO_PNR)/patch.tcl; then \
	    echo "the comparison took a changed patch for the build's"; exit 1; fi
	@echo "the comparison told a changed patch from the build's, as it must"

ifndef FINAL_GIVEN
$(eval $(call stamp_rule,eco_layout,$(ECO_START_ODB) $(ECO_PNR)/patch.tcl flow/eco_apply.tcl $(LATE_COMMON) $(SDC_FILES)))

$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).v &: $(STAMPS)/eco_layout.sum
	@mkdir -p $(ECO_FINAL)
	ECO_START=$(ECO_START_ODB) ECO_PATCH_TCL=$(ECO_PNR)/patch.tcl PNR_DIR=$(ECO_PNR) \
	    $(ROUTER) -log $(ECO_PNR)/eco.log flow/eco_apply.tcl > /dev/null \
	    || { tail -20 $(ECO_PNR)/eco.log; exit 1; }
	@grep -E '^ECO' $(ECO_PNR)/eco.log

$(ECO_FINAL)/$(TOP).slow.spef $(ECO_FINAL)/$(TOP).fast.spef &: $(ECO_FINAL)/$(TOP).odb flow/extract.tcl
	EXTRACT_STAGE=final PNR_DIR=$(ECO_PNR) $(OPENROAD) -no_init -exit -threads $(ROUTER_THREADS) flow/extract.tcl \
	    > $(ECO_FINAL)/extract.log 2>&1 || { tail -20 $(ECO_FINAL)/extract.log; exit 1; }

endif

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PNR)/patch.tcl
eco-layout: $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).slow.spef

# ==========================================================================
# GDS, views, hand-off and checks of 1.1
# ==========================================================================

# The 1.0 targets run again with the ECO's folders. The ECO's final files
# are the 1.1 stage's own, so that make never rebuilds them from 1.0 stages.
ECO_MAKE = $(SUBMAKE) PNR_DIR=$(ECO_PNR) GDS_DIR=$(ECO_DIR)/gds VIEW_DIR=$(ECO_DIR)/views \
           HANDOFF_DIR=$(ECO_DIR)/handoff GATESIM_DIR=$(ECO_DIR)/gatesim \
           GATESIM_NETLIST=$(ECO_FINAL)/$(TOP).v FINAL_GIVEN=1 RTL_SOURCES="$(ECO_RTL)"

.PHONY: eco-gds eco-handoff
eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-handoff: eco-layout
	$(ECO_MAKE) handoff

# The project's own checks on the 1.1 netlist and database. The BIST runs
# add the start in test mode, which 1.1 must refuse.
ECO_SCRIPTS := check-clocks check-wire-layers scan-shift reset-x

.PHONY: $(addprefix eco-,$(ECO_SCRIPTS)) eco-bist-sim eco-check-floorplan
$(addprefix eco-,$(ECO_SCRIPTS)): eco-%: eco-layout
	$(ECO_MAKE) $*

eco-bist-sim: eco-layout
	$(ECO_MAKE) bist-sim BIST_SIM_RUNS="bist-netlist bist-netlist-fault bist-sim-testmode bist-sim-testmode-fault" \
	    BIST_TESTMODE_BAD=$(ECO_START_V)

# The floorplan targets hold on the final 1.1 database, new cells included
eco-check-floorplan: eco-layout
	@mkdir -p $(ECO_PNR)/checks
	@( SDC_DIR=$(SDC_DIR) CHECK_STAGE=final PNR_DIR=$(ECO_PNR) $(ROUTER) -log $(ECO_PNR)/checks/floorplan.log \
	    flow/check_floorplan.tcl > /dev/null; status=$$?; \
	    grep -E '^(FAULT|CHECK)' $(ECO_PNR)/checks/floorplan.log; exit $$status )

# ==========================================================================
# Equivalence of the 1.1 netlist
# ==========================================================================

# Two proofs against the patched RTL. The first holds scan and test mode
# off, as for 1.0, and compares every output. The second frees test mode,
# where the change lies, and compares every output but the eight chain tails
# (rd_sdata[3:0] and host_data[3:0]), which a wrapper leaves out.
ECO_EQ        := $(ECO_DIR)/eq
TEST_WRAPPER  := tools/equiv_test_top.v

$(ECO_EQ)/reference/$(TOP).v: $(ECO_SRC)/design.json
	$(call reference_of,$(ECO_RTL),$@,)

# $(call functional_proof,NETLIST,WORK) and $(call test_mode_proof,NETLIST,WORK)
define functional_proof
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	    EQUIV_PADS=tools/equiv_pads.v tools/equiv.sh $(ECO_EQ)/reference $(1) $(ECO_SYNTH)/stages $(2)
endef

define test_mode_proof
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	    EQUIV_PADS=tools/equiv_pads.v EQUIV_CONSTANTS="{scan_en: 0}" \
	    EQUIV_WRAPPER=$(TEST_WRAPPER) EQUIV_TOP=$(TOP)_test \
	    tools/equiv.sh $(ECO_EQ)/reference $(1) $(ECO_SYNTH)/stages $(2)
endef

.PHONY: eco-equiv
eco-equiv: $(ECO_EQ)/reference/$(TOP).v $(ECO_FINAL)/$(TOP).v tools/equiv_pads.v $(TEST_WRAPPER)
	$(call functional_proof,$(ECO_FINAL)/$(TOP).v,$(ECO_EQ)/functional)
	$(call test_mode_proof,$(ECO_FINAL)/$(TOP).v,$(ECO_EQ)/test_mode)

# The test-mode proof must fail on the 1.0 netlist, which accepts a BIST
# start in test mode
.PHONY: eco-equiv-fail
eco-equiv-fail: $(ECO_EQ)/reference/$(TOP).v $(ECO_START_V) tools/equiv_pads.v $(TEST_WRAPPER)
	@if $(call test_mode_proof,$(ECO_START_V),$(ECO_EQ)/start); then \
	    echo "the test-mode proof passed the 1.0 netlist"; exit 1; \
	else \
	    test $$? -eq 1 || { echo "the test-mode proof gave no answer on the 1.0 netlist"; exit 1; }; \
	    echo "the test-mode proof failed on the 1.0 netlist, as it must"; \
	fi

# ==========================================================================
# Bench of 1.1
# ==========================================================================

ECO_CI_OUT := build/signoff-eco1-ci

.PHONY: eco-bench
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only $(SIGNOFF_CI) --out $(ECO_CI_OUT) -j 6

# ==========================================================================
# Sign-off of 1.1
# ==========================================================================

# make signoff-1.1 runs these on top of the 1.0 stages
ECO_SIGNOFF_STAGES  := eco-layout eco-handoff
ECO_SIGNOFF_SCRIPTS := eco-equiv eco-equiv-fail $(addprefix eco-,$(ECO_SCRIPTS)) eco-bist-sim eco-check-floorplan
