# ==========================================================================
# handoff.mk    GDS, hand-off views and the sign-off run
# ==========================================================================

PNR_DIR        ?= build/pnr
SDC_DIR        ?= constraints
TOP            ?= hualpen_tsc
SIGNOFF        ?= signoff
PYTHON         ?= python3

GDS_DIR        ?= build/gds
VIEW_DIR       ?= build/views
HANDOFF_DIR    ?= build/handoff
SIGNOFF_DIR    ?= build/signoff
HANDOFF_THREADS ?= 4

FINAL_DIR      := $(PNR_DIR)/final
FINAL_DEF      := $(FINAL_DIR)/$(TOP).def
FINAL_ODB      := $(FINAL_DIR)/$(TOP).odb
FINAL_NETLIST  := $(FINAL_DIR)/$(TOP).v
FINAL_GDS      := $(FINAL_DIR)/$(TOP).gds

GDS_SCRIPTS    := flow/gds/settings.py flow/gds/stream.py flow/gds/fill.py

VIEW_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES     := func mbist scan_shift scan_capture
VIEW_SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)

# ==========================================================================
# GDS
# ==========================================================================

# The stream reads the LEFs that flow/settings.tcl names, by absolute path,
# so it can run from any folder
$(GDS_DIR)/$(TOP)_stream.gds: $(FINAL_DEF) $(GDS_SCRIPTS) flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) flow/gds/stream.py --def $(FINAL_DEF) --settings flow/settings.tcl --out $@ \
	    > $(GDS_DIR)/stream.log 2>&1 || { tail -20 $(GDS_DIR)/stream.log; exit 1; }
	@grep '^stream:' $(GDS_DIR)/stream.log

$(FINAL_GDS): $(GDS_DIR)/$(TOP)_stream.gds $(GDS_SCRIPTS)
	$(PYTHON) flow/gds/fill.py --gds $< --out $@ --work $(GDS_DIR) --workers $(HANDOFF_THREADS) \
	    > $(GDS_DIR)/fill.log 2>&1 || { tail -20 $(GDS_DIR)/fill.log; exit 1; }
	@grep '^fill:' $(GDS_DIR)/fill.log

.PHONY: gds
gds: $(FINAL_GDS)

# ==========================================================================
# Stream and fill checks
# ==========================================================================

# The stream must fail on a DEF whose master has no layout, and the fill on
# a die too small to take fill inside its seal ring. The kit's DRC decks are
# the sign-off command's drc check and are not run here.
.PHONY: gds-check-faults
gds-check-faults:
	@mkdir -p $(GDS_DIR)/faults
	$(PYTHON) tests/cases/gds_spacing_fault.py $(GDS_DIR)/faults/spacing.gds
	@if $(PYTHON) flow/gds/stream.py --def tests/cases/gds_unknown_master.def --settings flow/settings.tcl \
	    --out $(GDS_DIR)/faults/unknown.gds > $(GDS_DIR)/faults/stream.log 2>&1; then \
	    echo "the stream passed a DEF with a master that has no layout"; exit 1; fi
	@grep -q 'without a layout' $(GDS_DIR)/faults/stream.log || { tail -3 $(GDS_DIR)/faults/stream.log; exit 1; }
	@if $(PYTHON) flow/gds/fill.py --gds $(GDS_DIR)/faults/spacing.gds --out $(GDS_DIR)/faults/filled.gds \
	    --work $(GDS_DIR)/faults --workers 1 > $(GDS_DIR)/faults/fill.log 2>&1; then \
	    echo "the fill passed a die with no room for fill"; exit 1; fi
	@grep -q 'no fill placed' $(GDS_DIR)/faults/fill.log || { tail -3 $(GDS_DIR)/faults/fill.log; exit 1; }
	@echo "the stream and the fill failed on their bad inputs"

# ==========================================================================
# Space beside wide lines
# ==========================================================================

# signoff/rules/wide_space.drc runs inside the sign-off command's drc
# check. Here it runs on its layout cases alone, and must give each marker
# that the cases ask for and no other. The kit's shielded form of the same
# check, made from a copy of the script without the transparent option,
# must miss the cases that it cannot see, or the cases prove nothing.
WIDE_SPACE_DECK := signoff/rules/wide_space.drc
WIDE_SPACE_DIR  := $(GDS_DIR)/wide_space

.PHONY: wide-space-cases wide-space-cases-shielded
wide-space-cases:
	$(PYTHON) tests/wide_space_test.py --deck $(WIDE_SPACE_DECK) --work $(WIDE_SPACE_DIR)/own

wide-space-cases-shielded:
	@mkdir -p $(WIDE_SPACE_DIR)/shielded
	sed 's/, transparent)/)/' $(WIDE_SPACE_DECK) > $(WIDE_SPACE_DIR)/shielded/wide_space.drc
	@! cmp -s $(WIDE_SPACE_DECK) $(WIDE_SPACE_DIR)/shielded/wide_space.drc \
	    || { echo "the copy still holds the transparent option"; exit 1; }
	@if $(PYTHON) tests/wide_space_test.py --deck $(WIDE_SPACE_DIR)/shielded/wide_space.drc \
	    --work $(WIDE_SPACE_DIR)/shielded > $(WIDE_SPACE_DIR)/shielded/test.log 2>&1; then \
	    echo "the shielded form passed the cases"; exit 1; fi
	@grep -q 'under: 0 markers, 1 expected' $(WIDE_SPACE_DIR)/shielded/test.log \
	    || { tail -3 $(WIDE_SPACE_DIR)/shielded/test.log; exit 1; }
	@grep 'FAIL' $(WIDE_SPACE_DIR)/shielded/test.log
	@echo "the shielded form missed the cases, as it must"

# ==========================================================================
# Views
# ==========================================================================

VIEW_SCRIPTS := flow/views.tcl flow/common.tcl flow/settings.tcl

# $(call view,LOG,VARIABLES) runs views.tcl on the final database
define view
	@mkdir -p $(VIEW_DIR)
	$(2) VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(FINAL_ODB) SDC_DIR=$(SDC_DIR) \
	    $(ROUTER) -log $(VIEW_DIR)/$(1).log flow/views.tcl > /dev/null \
	    || { tail -20 $(VIEW_DIR)/$(1).log; exit 1; }
endef

$(VIEW_DIR)/%: ROUTER_THREADS = $(HANDOFF_THREADS)

$(VIEW_DIR)/$(TOP).lef: $(FINAL_ODB) $(VIEW_SCRIPTS)
	$(call view,lef,VIEW=lef)

$(VIEW_DIR)/$(TOP).v: $(FINAL_ODB) $(VIEW_SCRIPTS)
	$(call view,netlist,VIEW=netlist)

$(VIEW_DIR)/$(TOP)_%.spef: $(FINAL_ODB) $(VIEW_SCRIPTS)
	$(call view,spef_$*,VIEW=spef VIEW_CORNER=$*)

# The timing models read a copy of the constraints without set_driving_cell
# (continued lines included), since the driver would be counted into every
# arc of the model
$(VIEW_DIR)/model_sdc/func.sdc: $(VIEW_SDC_FILES)
	@mkdir -p $(@D)
	@for file in $(VIEW_SDC_FILES); do \
	    awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' \
	        $$file > $(@D)/$$(basename $$file); done
	@! grep -l set_driving_cell $(@D)/*.sdc || { echo "set_driving_cell left in the model constraints"; exit 1; }

# Each corner's model is written in a run of its own with only that corner
# loaded, because with several corners loaded the fast model takes the slow
# clock-to-output
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_DIR)/model_sdc/func.sdc $(VIEW_SCRIPTS)
	$(call view,lib_$*,VIEW=lib VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/model_sdc/func.sdc)

$(VIEW_DIR)/$(TOP)_%.sdc: $(FINAL_ODB) $(VIEW_SDC_FILES) $(VIEW_SCRIPTS)
	$(call view,sdc_$*,VIEW=sdc VIEW_MODE=$*)

VIEW_FILES := $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ==========================================================================
# Hand-off folder
# ==========================================================================

# The GDS, the views and the maps are copied into one folder, which is
# checked before its manifest is written. The maps are those of the final
# database, written by the Makefile's map rule.
HANDOFF_FILES := $(TOP).gds $(notdir $(VIEW_FILES)) scan_map.csv pad_map.csv spare_map.csv revision_map.csv
HANDOFF_CHECK := $(PYTHON) flow/check_handoff.py --top $(TOP) --corners $(VIEW_CORNERS) \
                 --modes $(VIEW_MODES) --sdc-dir $(SDC_DIR)

# From release 1.2 the folder also holds the scan patterns, written as STIL
# from the pattern generator's file for the final netlist
HANDOFF_PATTERNS ?=
ifneq ($(HANDOFF_PATTERNS),)
HANDOFF_FILES += $(TOP).stil
HANDOFF_CHECK += --patterns

$(HANDOFF_DIR)/$(TOP).stil: $(HANDOFF_PATTERNS)
	@mkdir -p $(@D)
	cp $< $@
endif

# From release 1.3 it holds the rest of the tester program too: the TAP test
# and the memory BIST pattern, which depend on the pad and scan maps alone
HANDOFF_TEST_PROGRAM ?=
ifneq ($(HANDOFF_TEST_PROGRAM),)
HANDOFF_FILES += $(TOP)_tap.stil $(TOP)_mbist.stil
HANDOFF_CHECK += --test-program

$(HANDOFF_DIR)/$(TOP)_tap.stil: $(TAP_STIL)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_mbist.stil: $(BIST_PATTERN_STIL)
	@mkdir -p $(@D)
	cp $< $@
endif

# $(call compare_map,BUILT,COMMITTED) fails while the committed map differs
# from the one of the final database
define compare_map
	cmp -s $(1) $(2) || { diff $(2) $(1) | head -6; \
	    echo "$(2) differs from the map of the final database: run make maps and commit it"; exit 1; }
endef

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%_map.csv: $(VIEW_DIR)/%_map.csv doc/%_map.csv
	@mkdir -p $(@D)
	@$(call compare_map,$<,doc/$*_map.csv)
	cp $< $@

$(HANDOFF_DIR)/%: $(VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/manifest.csv: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) flow/check_handoff.py $(VIEW_SDC_FILES)
	@rm -f $@ $@.new
	$(HANDOFF_CHECK) $(HANDOFF_DIR) > $(VIEW_DIR)/handoff_check.log 2>&1 \
	    || { grep -E '^(FAULT|handoff)' $(VIEW_DIR)/handoff_check.log; tail -3 $(VIEW_DIR)/handoff_check.log; exit 1; }
	@grep -E '^(CHECK|handoff)' $(VIEW_DIR)/handoff_check.log
	@cd $(HANDOFF_DIR) && { echo file,bytes,sha256; for file in $(HANDOFF_FILES); do \
	    echo "$$file,$$(stat -c %s $$file),$$(sha256sum $$file | cut -d ' ' -f 1)"; done; } > manifest.csv.new
	@mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.csv
	@awk -F, 'NR > 1 { printf "%-36s %12d  %s\n", $$1, $$2, $$3 }' $<

# The views must fail on their bad inputs: the parasitics on a database that
# is placed and not routed, and a timing model without its corner's
# parasitics. So must the map comparison on an altered committed map, and
# the folder check on a copy of the hand-off with one fault in every view.
HANDOFF_FAULTS := 'mbist.sdc is missing' 'stray.txt is not a hand-off file' 'holds no sealring' \
                  'no fill on' 'pin tdo is missing' 'lie under a blockage' 'size .* differs from the GDS' \
                  'lockup latches, and the scan map' 'library $(TOP)_fast' 'are not faster at fast' \
                  'not less' 'clock clk_core of the source is missing' 'scan_en is held at 0' \
                  'chain 3 positions' 'centred on pad u_pad_clk'

.PHONY: views-check-faults
views-check-faults: ROUTER_THREADS = $(HANDOFF_THREADS)
views-check-faults: $(PNR_DIR)/place/$(TOP).odb $(HANDOFF_DIR)/manifest.csv
	@rm -rf $(VIEW_DIR)/faults && mkdir -p $(VIEW_DIR)/faults
	@if VIEW=spef VIEW_CORNER=slow_1p08V_125C VIEW_DIR=$(VIEW_DIR)/faults VIEW_DB=$(PNR_DIR)/place/$(TOP).odb \
	    $(ROUTER) -log $(VIEW_DIR)/faults/spef.log flow/views.tcl > /dev/null; then \
	    echo "the parasitics view passed an unrouted database"; exit 1; fi
	@if VIEW=lib VIEW_CORNER=typ_1p20V_25C VIEW_DIR=$(VIEW_DIR)/faults VIEW_DB=$(FINAL_ODB) \
	    VIEW_SDC=$(VIEW_DIR)/model_sdc/func.sdc $(ROUTER) -log $(VIEW_DIR)/faults/lib.log flow/views.tcl > /dev/null; then \
	    echo "the timing model passed without its parasitics"; exit 1; fi
	@grep -q 'the model needs the parasitics of its corner' $(VIEW_DIR)/faults/lib.log \
	    || { tail -3 $(VIEW_DIR)/faults/lib.log; exit 1; }
	@sed '3d' doc/pad_map.csv > $(VIEW_DIR)/faults/pad_map.csv
	@if ( $(call compare_map,$(VIEW_DIR)/pad_map.csv,$(VIEW_DIR)/faults/pad_map.csv) ) \
	    > $(VIEW_DIR)/faults/compare.log 2>&1; then \
	    echo "the map comparison passed an altered map"; exit 1; fi
	@grep -q 'differs from the map of the final database' $(VIEW_DIR)/faults/compare.log \
	    || { cat $(VIEW_DIR)/faults/compare.log; exit 1; }
	$(PYTHON) tests/cases/handoff_faults.py $(HANDOFF_DIR) $(VIEW_DIR)/faults/handoff --top $(TOP)
	@if $(HANDOFF_CHECK) $(VIEW_DIR)/faults/handoff > $(VIEW_DIR)/faults/handoff_check.log 2>&1; then \
	    echo "the hand-off check passed a faulty folder"; exit 1; fi
	@for fault in $(HANDOFF_FAULTS); do \
	    grep -q "^FAULT .*$$fault" $(VIEW_DIR)/faults/handoff_check.log \
	    || { echo "the hand-off check missed: $$fault"; exit 1; }; done
	@echo "the parasitics and timing views, the map comparison and the hand-off check failed on their bad inputs"

# A copy of the folder with the capture mode holding scan_en constant, a
# TAP test with a loop and a BIST pattern whose tdo is an input must fail
# the folder check with exactly these three faults. The copy links every
# other file of the checked folder.
HANDOFF_RELEASE_FAULTS := 'sdc scan_capture: scan_en is held at 0, the source holds it at no value' \
                          'stil tap: holds scan structures, shifts or loops' \
                          'stil mbist: its signals differ from those of the scan patterns'

.PHONY: handoff-release-faults
handoff-release-faults: $(HANDOFF_DIR)/manifest.csv
	@test -n "$(HANDOFF_TEST_PROGRAM)" \
	    || { echo "HANDOFF_TEST_PROGRAM is not set, the folder holds no test program"; exit 1; }
	@rm -rf $(VIEW_DIR)/faults/release && mkdir -p $(VIEW_DIR)/faults/release
	@for file in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_DIR))/$$file $(VIEW_DIR)/faults/release/$$file; done
	@rm $(VIEW_DIR)/faults/release/$(TOP)_scan_capture.sdc $(VIEW_DIR)/faults/release/$(TOP)_tap.stil \
	    $(VIEW_DIR)/faults/release/$(TOP)_mbist.stil
	@{ cat $(HANDOFF_DIR)/$(TOP)_scan_capture.sdc; echo 'set_case_analysis 0 [get_ports {scan_en}]'; } \
	    > $(VIEW_DIR)/faults/release/$(TOP)_scan_capture.sdc
	@sed '0,/^  V {/s//  Loop 2 { V { } }\n  V {/' $(HANDOFF_DIR)/$(TOP)_tap.stil > $(VIEW_DIR)/faults/release/$(TOP)_tap.stil
	@sed 's/"tdo" Out;/"tdo" In;/' $(HANDOFF_DIR)/$(TOP)_mbist.stil > $(VIEW_DIR)/faults/release/$(TOP)_mbist.stil
	@if $(HANDOFF_CHECK) $(VIEW_DIR)/faults/release > $(VIEW_DIR)/faults/release.log 2>&1; then \
	    echo "the hand-off check passed a faulty folder"; exit 1; fi
	@grep '^FAULT' $(VIEW_DIR)/faults/release.log
	@for fault in $(HANDOFF_RELEASE_FAULTS); do \
	    grep -q "^FAULT $$fault" $(VIEW_DIR)/faults/release.log \
	    || { echo "the hand-off check missed: $$fault"; exit 1; }; done
	@[ "$$(grep -c '^FAULT' $(VIEW_DIR)/faults/release.log)" -eq 3 ] \
	    || { echo "the hand-off check found other faults than the three planted"; exit 1; }
	@echo "the hand-off check failed on the three planted faults of the folder, as it must"
