# ==========================================================================
# spares.mk    Spare cell check, its bad inputs and the spare map
# ==========================================================================

PNR_DIR       ?= build/pnr
VIEW_DIR      ?= build/views
TOP           ?= hualpen_tsc
PYTHON        ?= python3
FINAL_DEF     ?= $(PNR_DIR)/final/$(TOP).def
FINAL_NETLIST ?= $(PNR_DIR)/final/$(TOP).v

# The views that flow/settings.tcl names
SPARE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SPARE_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SPARE_VIEWS    := --tech-lef $(SPARE_PLATFORM)/sg13g2_tech.lef \
    --lef $(SPARE_PLATFORM)/sg13g2_stdcell.lef \
    --lef $(SPARE_KIT)/sg13g2_io/lef/sg13g2_io.lef \
    --lef $(SPARE_PLATFORM)/bondpad_70x70.lef \
    --lef $(SPARE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    --lef $(SPARE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

SPARE_CHECK    := $(PYTHON) flow/check_spares.py $(SPARE_VIEWS) --scan-map doc/scan_map.csv
SPARE_LOGS     := $(PNR_DIR)/checks
SPARE_FAULTS   := $(SPARE_LOGS)/spare_faults

# ==========================================================================
# Check
# ==========================================================================

.PHONY: check-spares check-spares-faults spare-map
check-spares: $(FINAL_DEF) $(FINAL_NETLIST) flow/check_spares.py
	@mkdir -p $(SPARE_LOGS)
	@$(SPARE_CHECK) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) > $(SPARE_LOGS)/spares.log; \
	    status=$$?; cat $(SPARE_LOGS)/spares.log; exit $$status

# ==========================================================================
# Bad inputs
# ==========================================================================

# Each bad copy must fail, on its own fault
check-spares-faults: $(FINAL_DEF) $(FINAL_NETLIST) flow/check_spares.py tests/cases/spare_faults.py
	@mkdir -p $(SPARE_FAULTS)
	$(PYTHON) tests/cases/spare_faults.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --out $(SPARE_FAULTS)
	@if $(SPARE_CHECK) --def $(SPARE_FAULTS)/no_group.def --netlist $(SPARE_FAULTS)/no_group.v \
	    > $(SPARE_FAULTS)/no_group.log; then echo "check_spares passed a layout without a group"; exit 1; fi
	@grep -q 'FAULT .* um from the nearest group' $(SPARE_FAULTS)/no_group.log \
	    || { echo "check_spares missed the group taken out"; exit 1; }
	@if $(SPARE_CHECK) --def $(SPARE_FAULTS)/floating.def --netlist $(SPARE_FAULTS)/floating.v \
	    > $(SPARE_FAULTS)/floating.log; then echo "check_spares passed a floating input"; exit 1; fi
	@grep -q 'FAULT spare_g00_nand2_0/A is floating' $(SPARE_FAULTS)/floating.log \
	    || { echo "check_spares missed the floating input"; exit 1; }
	@grep -h '^FAULT' $(SPARE_FAULTS)/no_group.log $(SPARE_FAULTS)/floating.log
	@echo "check_spares failed on each bad input"

# ==========================================================================
# Spare map
# ==========================================================================

$(VIEW_DIR)/spare_map.csv: $(FINAL_DEF) $(FINAL_NETLIST) flow/check_spares.py
	@mkdir -p $(@D)
	$(SPARE_CHECK) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --map $@ --map-only

spare-map: $(VIEW_DIR)/spare_map.csv
