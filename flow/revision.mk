# ==========================================================================
# revision.mk    Revision cell check, bad inputs, metal change, map
# ==========================================================================

PYTHON           ?= python3
REVISION_DIR     ?= $(PNR_DIR)/revision
REVISION_VERSION ?= 2
REVISION_FAULTS  := $(REVISION_DIR)/faults
REVISION_METAL   := $(REVISION_DIR)/metal_change

# Every cell must also stand where the floorplan put it
revision_check    = $(PYTHON) flow/check_revision.py --floorplan-def $(PNR_DIR)/floorplan/$(TOP).def

# ==========================================================================
# Final layout
# ==========================================================================

.PHONY: check-revision
check-revision: $(FINAL_DEF) $(FINAL_NETLIST)
	$(revision_check) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --expect $(REVISION_VERSION)

$(VIEW_DIR)/revision_map.csv: $(FINAL_DEF) $(FINAL_NETLIST) flow/check_revision.py
	@mkdir -p $(@D)
	$(revision_check) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --expect $(REVISION_VERSION) \
	    --map $@ > $(@D)/revision_map.log || { grep -E '^(FAULT|FAIL)' $(@D)/revision_map.log; exit 1; }
	@grep -E '^(CHECK version|PASS)' $(@D)/revision_map.log

# ==========================================================================
# Bad inputs
# ==========================================================================

# $(call revision_fault,NAME,DEF,NETLIST,PATTERN) runs the check on a bad
# input, which must fail with a FAULT line that matches PATTERN
define revision_fault
	@if $(revision_check) --def $(2) --netlist $(3) --expect $(REVISION_VERSION) \
	    > $(REVISION_FAULTS)/$(1).log 2>&1; then \
	    echo "check_revision passed $(1)"; exit 1; fi
	@echo "$(1):"; grep '^FAULT' $(REVISION_FAULTS)/$(1).log
	@grep -qE '^FAULT $(4)' $(REVISION_FAULTS)/$(1).log \
	    || { echo "check_revision missed $(1): $(4)"; exit 1; }
endef

.PHONY: check-revision-faults
check-revision-faults: $(FINAL_DEF) $(FINAL_NETLIST) $(PNR_DIR)/eco/$(TOP).odb
	@mkdir -p $(REVISION_FAULTS)
	$(PYTHON) tests/cases/revision_faults.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	    --out-dir $(REVISION_FAULTS)
	$(call revision_fault,link_removed,$(REVISION_FAULTS)/link_removed.def,$(FINAL_NETLIST),bit 29: 0 Metal2 links)
	$(call revision_fault,link_both,$(REVISION_FAULTS)/link_both.def,$(FINAL_NETLIST),bit 30: 2 Metal2 links)
	$(call revision_fault,not_abutted,$(REVISION_FAULTS)/not_abutted.def,$(FINAL_NETLIST),bit 31: .* are not abutted)
	$(call revision_fault,link_routed,$(REVISION_FAULTS)/link_routed.def,$(FINAL_NETLIST),bit 31: net .* is wired ROUTED)
	$(call revision_fault,special_wiring,$(PNR_DIR)/eco/$(TOP).def,$(FINAL_NETLIST),bit 28: net .* has special wiring)
	$(call revision_fault,netlist_disagrees,$(FINAL_DEF),$(REVISION_FAULTS)/netlist_disagrees.v,bit 28: the netlist gives 1)
	$(call revision_fault,column_taken,$(REVISION_FAULTS)/column_taken.def,$(FINAL_NETLIST),bit 28: the other column .* is taken)
	$(call revision_fault,truncated,$(REVISION_FAULTS)/truncated.def,$(FINAL_NETLIST),input not understood)
	@if $(PYTHON) flow/check_revision.py --compare $(FINAL_DEF) $(REVISION_FAULTS)/not_abutted.def \
	    > $(REVISION_FAULTS)/compare_moved.log 2>&1; then \
	    echo "the layer comparison passed a moved cell"; exit 1; fi
	@grep -q '^FAULT 1 cells differ' $(REVISION_FAULTS)/compare_moved.log \
	    || { echo "the layer comparison missed the moved cell"; exit 1; }
	@echo "the revision check failed on each bad input, and the comparison on a moved cell"

# ==========================================================================
# Metal-only change
# ==========================================================================

# Bit 28 set by moving its link on Metal2, which gives version 3. Only
# Metal2 may differ from the final layout, and the 2.0 check must fail on it.
.PHONY: revision-metal-change
revision-metal-change: $(FINAL_DEF) $(FINAL_NETLIST)
	@mkdir -p $(REVISION_METAL)
	$(PYTHON) tests/cases/revision_set_bit.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --bit 28 \
	    --out-def $(REVISION_METAL)/$(TOP).def --out-netlist $(REVISION_METAL)/$(TOP).v
	$(revision_check) --def $(REVISION_METAL)/$(TOP).def --netlist $(REVISION_METAL)/$(TOP).v --expect 3
	$(PYTHON) flow/check_revision.py --compare $(FINAL_DEF) $(REVISION_METAL)/$(TOP).def --allow Metal2
	@if $(revision_check) --def $(REVISION_METAL)/$(TOP).def --netlist $(REVISION_METAL)/$(TOP).v \
	    --expect $(REVISION_VERSION) > $(REVISION_METAL)/expect_old.log 2>&1; then \
	    echo "check_revision read version $(REVISION_VERSION) from the changed layout"; exit 1; fi
	@grep '^FAULT version' $(REVISION_METAL)/expect_old.log
