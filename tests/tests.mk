# ==========================================================================
# tests.mk    Netlist simulations and the SRAM model check
# ==========================================================================

# A netlist under build/pnr is a target of the layout rules, and make
# rebuilds it from synthesis on when its stamps are missing or stale, so a
# netlist copied from another build goes under build/gatesim instead.
GATESIM_DIR      ?= build/gatesim
GATESIM_NETLIST  ?= $(firstword $(wildcard build/pnr/final/hualpen_tsc.v) build/pnr/place/hualpen_tsc.v)
GATESIM_TIMEOUT  ?= 900
SCAN_MAP         ?= doc/scan_map.csv
RESET_ORDERS     ?= together core_first tap_first
RESET_SEEDS      ?= 1 2 3
BIST_FAULTS      ?= u_samp2:679:13:1 u_perm:179:30:0
BIST_SIM_RUNS    ?= bist-netlist bist-netlist-fault

CELL_MODELS      := $(GATESIM_DIR)/cell_models.v
FAULT_DIR        := $(GATESIM_DIR)/faults
INJECT           := python3 tests/cases/inject_fault.py

# ==========================================================================
# Cell models
# ==========================================================================

# Models of the cells and pads are written from Liberty for each build and
# never committed. The clock gate has none and takes tests/cell_models.v.
$(CELL_MODELS): $(TOOLS_MK)
	@mkdir -p $(@D)
	@test -n "$(WRITE_CELL_MODELS)" \
	    || { echo "no WRITE_CELL_MODELS in $(TOOLS_MK), the netlist tests cannot run"; exit 1; }
	$(WRITE_CELL_MODELS) $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# ==========================================================================
# Runs
# ==========================================================================

# $(call simulate,NAME,TOP,SOURCES,PLUSARGS) runs one testbench into
# $(GATESIM_DIR)/NAME.log. A run that hangs ends at GATESIM_TIMEOUT seconds
# and fails like any other.
define simulate
	timeout $(GATESIM_TIMEOUT) $(SIMULATE) -f tests/gatesim.f $(CELL_MODELS) $(3) --top $(2) $(4) \
	    > $(GATESIM_DIR)/$(1).log 2>&1
endef

# $(call passes,NAME,LINE) requires the run's exit status (in $$status) to
# be 0 and its log to end with LINE
define passes
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(GATESIM_DIR)/$(1).log)" != "$(2)" ]; then \
	    grep -E '^(ERROR|FATAL|Error|error)' $(GATESIM_DIR)/$(1).log | head -20; \
	    tail -1 $(GATESIM_DIR)/$(1).log; \
	    echo "$(1): FAIL (exit $$status), log $(GATESIM_DIR)/$(1).log"; exit 1; \
	fi
endef

# $(call fails,NAME,PATTERN) requires a non-zero exit status and PATTERN
# in the log, so a bad input is rejected for the right reason
define fails
	if [ $$status -eq 0 ] || ! grep -qE "$(2)" $(GATESIM_DIR)/$(1).log; then \
	    tail -5 $(GATESIM_DIR)/$(1).log; \
	    echo "$(1): the bad input was not rejected as expected, log $(GATESIM_DIR)/$(1).log"; exit 1; \
	fi; \
	grep -E "$(2)" $(GATESIM_DIR)/$(1).log | head -3
endef

# ==========================================================================
# Scan shift
# ==========================================================================

.PHONY: scan-shift scan-shift-fault
scan-shift: $(CELL_MODELS) $(GATESIM_NETLIST)
	@echo "scan shift on $(GATESIM_NETLIST)"
	@$(call simulate,scan_shift,scan_shift_tb,$(GATESIM_NETLIST) tests/scan_shift_tb.sv,+scan_map=$(SCAN_MAP)); \
	status=$$?; \
	grep -E '^chain [0-7]  length' $(GATESIM_DIR)/scan_shift.log; \
	$(call passes,scan_shift,SCAN PASS)
	@echo "scan_shift: PASS"

# Chain 3 cut in the middle, so its output loses the pattern
scan-shift-fault: $(CELL_MODELS) $(GATESIM_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@$(INJECT) scan-cut $(GATESIM_NETLIST) $(SCAN_MAP) $(FAULT_DIR)/scan_cut.v --chain 3
	@$(call simulate,scan_shift_fault,scan_shift_tb,$(FAULT_DIR)/scan_cut.v tests/scan_shift_tb.sv,+scan_map=$(SCAN_MAP)); \
	status=$$?; \
	$(call fails,scan_shift_fault,chain 3 broken); \
	if grep -E 'chain [0-24-7] broken' $(GATESIM_DIR)/scan_shift_fault.log; then \
	    echo "scan_shift_fault: chains other than 3 broke"; exit 1; \
	fi
	@echo "scan_shift_fault: the cut chain was found, as it must be"

# ==========================================================================
# Reset from X
# ==========================================================================

.PHONY: reset-x reset-x-fault
reset-x: $(CELL_MODELS) $(GATESIM_NETLIST)
	@echo "reset from X on the RTL and on $(GATESIM_NETLIST)"
	@for order in $(RESET_ORDERS); do for seed in $(RESET_SEEDS); do \
	    for design in rtl netlist; do \
	        name=reset_x_$${design}_$${order}_$${seed}; \
	        if [ $$design = rtl ]; then sources="$(RTL_SOURCES)"; else sources="$(GATESIM_NETLIST)"; fi; \
	        $(call simulate,$$name,reset_x_tb,$$sources tests/reset_x_tb.sv,+order=$$order +seed=$$seed); \
	        status=$$?; \
	        $(call passes,$$name,RESET X PASS); \
	        echo "$$name: PASS"; \
	    done; done; done

# The host_valid register without its reset, in the netlist and in the RTL
reset-x-fault: $(CELL_MODELS) $(GATESIM_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@$(INJECT) reset-drop $(GATESIM_NETLIST) $(FAULT_DIR)/reset_drop.v
	@$(call simulate,reset_x_fault_netlist,reset_x_tb,$(FAULT_DIR)/reset_drop.v tests/reset_x_tb.sv,); \
	status=$$?; \
	$(call fails,reset_x_fault_netlist,unknown output: .* host_valid x)
	@$(INJECT) rtl-reset rtl/host_port.sv $(FAULT_DIR)/host_port.sv
	@$(call simulate,reset_x_fault_rtl,reset_x_tb,$(filter-out rtl/host_port.sv,$(RTL_SOURCES)) $(FAULT_DIR)/host_port.sv tests/reset_x_tb.sv,); \
	status=$$?; \
	$(call fails,reset_x_fault_rtl,unknown output: .* host_valid x)
	@echo "reset_x_fault: the missing reset was found in both, as it must be"

# ==========================================================================
# SRAM macro models
# ==========================================================================

SRAM_MODEL_DIR   := $(GATESIM_DIR)/sram_model
KIT_SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_SRAM_CORE    := $(KIT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_SRAM_MACROS  := $(KIT_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(KIT_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SRAM_MODEL_TB    := tests/sram_model_tb.sv
SRAM_STUCK       := +sram_stuck=u_wide:043:5:1
SRAM_COUPLED     := +sram_coupled=u_narrow:13:23:7

# $(call sram_data,NAME) keeps the cycle lines of a finished run, and fails
# a run that did not reach its end
define sram_data
	grep -qx 'SRAM MODEL DONE' $(SRAM_MODEL_DIR)/$(1).log \
	    || { tail -5 $(SRAM_MODEL_DIR)/$(1).log; echo "$(1): run did not finish"; exit 1; }; \
	grep -E '^[0-9]+ ' $(SRAM_MODEL_DIR)/$(1).log > $(SRAM_MODEL_DIR)/$(1).data; \
	test "$$(wc -l < $(SRAM_MODEL_DIR)/$(1).data)" -eq 20000 \
	    || { echo "$(1): not 20000 cycle lines"; exit 1; }
endef

# $(call sram_simulate,NAME,MACRO FILES,PLUSARGS) runs the random accesses
# in the four-state simulator
define sram_simulate
	$(SIMULATE) -DFUNCTIONAL $(KIT_SRAM_CORE) $(2) $(SRAM_MODEL_TB) --top sram_model_tb $(3) \
	    > $(SRAM_MODEL_DIR)/$(1).log 2>&1 || { tail -5 $(SRAM_MODEL_DIR)/$(1).log; exit 1; }; \
	$(call sram_data,$(1))
endef

# $(call sram_verilate,NAME,MACRO FILES) builds the random accesses in
# Verilator, the sign-off bench's simulator
define sram_verilate
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    -DFUNCTIONAL --top-module sram_model_tb $(KIT_SRAM_CORE) $(2) $(SRAM_MODEL_TB) \
	    --Mdir $(SRAM_MODEL_DIR)/$(1) > $(SRAM_MODEL_DIR)/$(1).build.log 2>&1 \
	    || { tail -20 $(SRAM_MODEL_DIR)/$(1).build.log; exit 1; }
endef

# $(call sram_compare,KIT,OWN) requires equal cycle lines
define sram_compare
	cmp $(SRAM_MODEL_DIR)/$(1).data $(SRAM_MODEL_DIR)/$(2).data \
	    || { echo "$(2) differs from the kit's model $(1)"; exit 1; }
endef

# $(call sram_differs,CLEAN,PLANTED) requires the planted cell to show
define sram_differs
	if cmp -s $(SRAM_MODEL_DIR)/$(1).data $(SRAM_MODEL_DIR)/$(2).data; then \
	    echo "$(2): the planted cell changed no read"; exit 1; fi; \
	echo "$(2): first changed cycle $$(diff $(SRAM_MODEL_DIR)/$(1).data $(SRAM_MODEL_DIR)/$(2).data \
	    | sed -n 's/^> \([0-9]*\) .*/\1/p' | head -1)"
endef

# The project's macro models must read exactly as the kit's with no cell
# planted, in both simulators, and must differ from them with a stuck or a
# coupled cell.
.PHONY: sram-model
sram-model:
	@mkdir -p $(SRAM_MODEL_DIR)
	@$(call sram_simulate,kit,$(KIT_SRAM_MACROS),)
	@$(call sram_simulate,own,tb/sram_models.sv,)
	@$(call sram_simulate,stuck,tb/sram_models.sv,$(SRAM_STUCK))
	@$(call sram_simulate,coupled,tb/sram_models.sv,$(SRAM_COUPLED))
	@$(call sram_compare,kit,own)
	@$(call sram_differs,own,stuck)
	@$(call sram_differs,own,coupled)
	@echo "sram_model: four-state runs equal the kit's model, and both planted cells show"
	@$(call sram_verilate,verilator_kit,$(KIT_SRAM_MACROS))
	@$(call sram_verilate,verilator_own,tb/sram_models.sv)
	@$(SRAM_MODEL_DIR)/verilator_kit/Vsram_model_tb > $(SRAM_MODEL_DIR)/verilator_kit.log 2>&1; \
	$(call sram_data,verilator_kit)
	@$(SRAM_MODEL_DIR)/verilator_own/Vsram_model_tb > $(SRAM_MODEL_DIR)/verilator_own.log 2>&1; \
	$(call sram_data,verilator_own)
	@$(SRAM_MODEL_DIR)/verilator_own/Vsram_model_tb $(SRAM_STUCK) > $(SRAM_MODEL_DIR)/verilator_stuck.log 2>&1; \
	$(call sram_data,verilator_stuck)
	@$(SRAM_MODEL_DIR)/verilator_own/Vsram_model_tb $(SRAM_COUPLED) > $(SRAM_MODEL_DIR)/verilator_coupled.log 2>&1; \
	$(call sram_data,verilator_coupled)
	@$(call sram_compare,verilator_kit,verilator_own)
	@$(call sram_differs,verilator_own,verilator_stuck)
	@$(call sram_differs,verilator_own,verilator_coupled)
	@echo "sram_model: two-state runs equal the kit's model, and both planted cells show"

# ==========================================================================
# Memory BIST
# ==========================================================================

# The pass run and the fault runs, on the netlist that GATESIM_NETLIST names.
# Release 1.0 has no refusal of a start in test mode, so bist-sim-testmode
# runs only where BIST_SIM_RUNS names it, as release 1.1 does:
#   make bist-sim BIST_SIM_RUNS="bist-netlist bist-netlist-fault bist-sim-testmode"
.PHONY: bist-sim bist-netlist bist-netlist-fault bist-sim-testmode bist-sim-testmode-fault
bist-sim: $(BIST_SIM_RUNS)
	@echo "bist_sim: PASS on $(GATESIM_NETLIST)"

bist-netlist: $(CELL_MODELS) $(GATESIM_NETLIST)
	@echo "memory BIST on $(GATESIM_NETLIST)"
	@$(call simulate,bist_netlist,bist_netlist_tb,$(GATESIM_NETLIST) tests/bist_netlist_tb.sv,); \
	status=$$?; \
	grep -E '^(IDCODE|BYPASS|done|run ended|macro)' $(GATESIM_DIR)/bist_netlist.log; \
	$(call passes,bist_netlist,BIST PASS)
	@echo "bist_netlist: PASS"

# Each fault (macro:address:bit:value, address in decimal) is one stuck-at
# bit, here in a sample macro and in the permutation macro, planted by the
# macro models' +sram_stuck. Each run must fail on exactly that macro, at
# the faulty address.
bist-netlist-fault: $(CELL_MODELS) $(GATESIM_NETLIST)
	@for fault in $(BIST_FAULTS); do \
	    IFS=: read macro address bit value <<< "$$fault"; \
	    name=bist_netlist_fault_$$macro; \
	    cell=$$macro:$$(printf %03X $$address):$$bit:$$value; \
	    echo "memory BIST on $(GATESIM_NETLIST) with bit $$bit of word $$address of $$macro stuck at $$value"; \
	    $(call simulate,$$name,bist_netlist_tb,$(GATESIM_NETLIST) tests/bist_netlist_tb.sv,+sram_stuck=$$cell); \
	    status=$$?; \
	    if [ "$$(grep -c 'stuck cell planted' $(GATESIM_DIR)/$$name.log)" -ne 1 ]; then \
	        echo "$$name: the macro models did not plant exactly one cell"; exit 1; \
	    fi; \
	    $(call fails,$$name,MACRO $$macro FAIL address $$address$$); \
	    if [ "$$(grep -c 'MACRO ' $(GATESIM_DIR)/$$name.log)" -ne 1 ]; then \
	        grep 'MACRO ' $(GATESIM_DIR)/$$name.log; \
	        echo "$$name: macros other than $$macro failed"; exit 1; \
	    fi; \
	done
	@echo "bist_netlist_fault: each stuck-at bit was found at its macro and address, as it must be"

# A start through the TAP with test_mode high must be refused. REFUSED is
# set, BUSY is never read, the other fields keep their values and no macro
# sees A_BIST_EN high, over a window longer than a whole March C- run.
bist-sim-testmode: $(CELL_MODELS) $(GATESIM_NETLIST)
	@echo "memory BIST start in test mode on $(GATESIM_NETLIST)"
	@$(call simulate,bist_netlist_testmode,bist_netlist_tb,$(GATESIM_NETLIST) tests/bist_netlist_tb.sv,+test_mode_start); \
	status=$$?; \
	grep -E '^(IDCODE|BYPASS|done|watched)' $(GATESIM_DIR)/bist_netlist_testmode.log; \
	$(call passes,bist_netlist_testmode,BIST TEST MODE PASS)
	@echo "bist_netlist_testmode: PASS, the start in test mode was refused"

# The same run must fail on a netlist that accepts the start, as the 1.0
# netlist does: BIST_TESTMODE_BAD names it
bist-sim-testmode-fault: $(CELL_MODELS) $(BIST_TESTMODE_BAD)
	@test -n "$(BIST_TESTMODE_BAD)" || { echo "BIST_TESTMODE_BAD names no netlist"; exit 1; }
	@$(call simulate,bist_netlist_testmode_bad,bist_netlist_tb,$(BIST_TESTMODE_BAD) tests/bist_netlist_tb.sv,+test_mode_start); \
	status=$$?; \
	$(call fails,bist_netlist_testmode_bad,DONE reported after a start in test mode)
	@echo "bist_netlist_testmode_fault: the run failed on $(BIST_TESTMODE_BAD), which accepts the start, as it must"

# ==========================================================================
# All
# ==========================================================================

# A_MEN of u_base0 tied high, so the macro is enabled while shifting
.PHONY: scan-enable-fault
scan-enable-fault: $(CELL_MODELS) $(GATESIM_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@$(INJECT) macro-enable $(GATESIM_NETLIST) $(FAULT_DIR)/macro_enable.v
	@$(call simulate,scan_enable_fault,scan_shift_tb,$(FAULT_DIR)/macro_enable.v tests/scan_shift_tb.sv,+scan_map=$(SCAN_MAP)); \
	status=$$?; \
	$(call fails,scan_enable_fault,macro enables high in)
	@echo "scan_enable_fault: the enabled macro was found, as it must be"

.PHONY: netlist-tests
netlist-tests: scan-shift scan-shift-fault scan-enable-fault reset-x reset-x-fault bist-sim sram-model
