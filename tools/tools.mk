# ==========================================================================
# tools.mk    Command lines of synthesis, layout, simulation, equivalence
# ==========================================================================
#
# Variables for the Makefile
#
#   SYNTH_DIR          synthesis folder                     build/synth
#   SYNTH_NETLIST      synthesized chip netlist             $(SYNTH_DIR)/hualpen_tsc.v
#   SYNTH_INPUTS       files the netlist depends on
#   SYNTHESIZE         recipe line that writes SYNTH_NETLIST and reports
#   ACC_PER_PASS       accumulators per pass for a trial     128
#   ROUTER             runs one layout Tcl script            $(ROUTER) -log LOG SCRIPT
#   ROUTER_THREADS     threads of a layout run               8
#   SIMULATE           compiles and runs a testbench         $(SIMULATE) -f LIST --top TB +ARGS
#   VERILATE           Verilator build through the simulator
#   SIM_THREADS        threads of a simulation run          2
#   WRITE_CELL_MODELS  writes cell and pad models from Liberty: $(WRITE_CELL_MODELS) FILE
#   TIMED_MODELS       kit models of the SDF runs, before the netlist
#   timed_options      $(call timed_options,SCOPE,SDF,CORNER,CHECKS) annotates a run
#   timed_summary      $(call timed_summary,LOG) annotation and check counts of a run
#   timed_violations   $(call timed_violations,CHECKS,SCOPE) one line per failed check
#   timed_stop         $(call timed_stop,N) ends a run at its Nth failed check
#   EQUIV_DIR          equivalence folder                   build/eq
#   EQUIV_NETLIST      netlist that equiv proves             the CI flow's last netlist
#   equivalence        $(call equivalence,NETLIST,FOLDER) proves NETLIST against the RTL
#
# Targets: synth, reference, equiv, equiv-synth, equiv-fail

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

KIT_REF        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIB_SLOW   := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_LIB_SLOW  := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_SOURCES    := rtl/tsc_pkg.sv $(filter-out rtl/tsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_SOURCES    := $(wildcard constraints/*.sdc)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_DIR      ?= build/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/hualpen_tsc.v
SYNTH_INPUTS   := $(RTL_SOURCES) $(SDC_SOURCES) tools/synth.tcl
SYNTH_THREADS  ?= 8
ACC_PER_PASS   ?= 128

SYNTHESIZE      = SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
                  ACC_PER_PASS=$(ACC_PER_PASS) SYNTH_SDC=constraints/func.sdc \
                  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
                  > $(SYNTH_DIR)/synth.log 2>&1 \
                  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Synthesis reruns when the content of its inputs changes, not their dates
$(SYNTH_DIR)/inputs.sum: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# $(call synthesize_in,SOURCE_DIR,OUT_DIR) synthesizes the tree of a patched
# copy (its rtl/ and constraints/) with the same script
synthesize_in   = mkdir -p $(2) && cd $(1) && SYNTH_DIR=$(abspath $(2)) SYNTH_THREADS=$(SYNTH_THREADS) \
                  ACC_PER_PASS=$(ACC_PER_PASS) SYNTH_SDC=constraints/func.sdc \
                  gatesyn --run-record $(abspath $(2))/run.json $(abspath tools/synth.tcl) \
                  > $(abspath $(2))/synth.log 2>&1 \
                  || { tail -20 $(abspath $(2))/synth.log; exit 1; }

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

ROUTER_THREADS ?= 8
ROUTER          = laypnr -no_init -no_splash -exit -threads $(ROUTER_THREADS)

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

SIM_THREADS    ?= 2
SIMULATE        = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
VERILATE        = poppy verilate

# Cell and pad models for netlist simulation, written from Liberty
WRITE_CELL_MODELS = gatesyn models --lib $(CELL_LIB_SLOW) --lib $(PAD_LIB_SLOW) -o

# --------------------------------------------------------------------------
# Timed simulation
# --------------------------------------------------------------------------

# The kit's models with SDF. The SRAMs are read without their specify
# blocks and timed at their pins (-sdf_macro). The slow corner takes the
# late values of the SDF and the fast corner the early ones.
TIMED_MODELS    = -f tests/kit_models.f
TIMED_SHELLS   := RM_IHPSG13_1P_1024x64_c2_bm_bist,RM_IHPSG13_1P_256x32_c2_bm_bist

# A failed check sets the cell's notifier (-tchk_xgen), so the flop goes
# unknown. The simulator's exit code does not count failed checks, and
# those of the SRAM pins set no notifier, so every run is judged on its
# check report as well.
timed_options   = -sdf $(if $(filter fast,$(3)),min,max):$(1)=$(2) -sdf_macro $(TIMED_SHELLS) \
                  +neg_tchk -tchk_xgen -tchk_report $(4)

# $(call timed_stop,N) ends a run in the time step of its Nth failed check
timed_stop      = -tchk_report_limit $(1)

# KEY name=value lines from the simulator's annotation and check reports
timed_summary   = sed -n \
    -e '/^\[sdf\] /{h' \
    -e 's/.*: cells \([0-9]*\)\/\([0-9]*\) matched (\([0-9]*\) not found, \([0-9]*\) CELLTYPE mismatch);.*/SDF_CELLS matched=\1 total=\2 missing=\3 mismatched=\4/p;g' \
    -e 's/.*; IOPATH \([0-9]*\) (\([0-9]*\) applied);.*/SDF_IOPATH total=\1 applied=\2/p;g' \
    -e 's/.*; INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied, \([0-9]*\) unresolved);.*/SDF_INTERCONNECT total=\1 applied=\2 unresolved=\3/p;g' \
    -e 's/.*; TIMINGCHECK \([0-9]*\) (\([0-9]*\) applied);.*/SDF_TIMINGCHECK total=\1 applied=\2/p;g' \
    -e 's/.*; skipped constructs \([0-9]*\); parse errors \([0-9]*\);.*/SDF_ERRORS skipped=\1 parse=\2/p;g' \
    -e 's/.*; coverage: \([0-9]*\) of \([0-9]*\) annotatable instances fully annotated (\([0-9]*\) partial, \([0-9]*\) not, \([0-9]*\) path rows at default).*/SDF_COVERAGE annotatable=\2 full=\1 partial=\3 none=\4 default_rows=\5/p;g' \
    -e 's/.*; macro shells: \([0-9]*\)\/\([0-9]*\) matched (IOPATH [0-9]* applied, TIMINGCHECK \([0-9]*\),.*/SDF_SHELLS matched=\1 total=\2 checks=\3/p' \
    -e '}' \
    -e 's/^\[tchk\] timing checks (.*unit 1ps): \([0-9]*\) violation(s) on \([0-9]*\) instance(s)$$/TCHK violations=\1 instances=\2/p' $(1)

# VIOLATION time instance cell check reference event limit short_by, in ps,
# from the check report; a report of another form fails
timed_violations = awk -F'\t' -v scope='$(2).' \
    'NR == 1 { if ($$0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by") exit 1; next } \
     { if (index($$2, scope) == 1) $$2 = substr($$2, length(scope) + 1); \
       print "VIOLATION", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' $(1)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

EQUIV_DIR      ?= build/eq
EQUIV_NETLIST  ?= $(SYNTH_NETLIST)
EQUIV_THREADS  ?= 2
EQUIV_WALL_S   ?= 1800

# The reference is the RTL in word-level cells, with the macros as boxes.
$(EQUIV_DIR)/reference/hualpen_tsc.v: $(RTL_SOURCES)
	@mkdir -p $(@D)
	gatesyn ref --top hualpen_tsc --lib $(CELL_LIB_SLOW) --lib $(PAD_LIB_SLOW) \
	    $(addprefix --lib ,$(SRAM_LIB_SLOW)) --three-state \
	    --findings $(@D)/findings.txt -o $@ $(RTL_SOURCES) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }

.PHONY: reference
reference: $(EQUIV_DIR)/reference/hualpen_tsc.v

# $(call reference_of,SOURCES,OUT,EXTRA) writes the reference of other
# sources, with EXTRA options such as --remove-port
reference_of    = mkdir -p $(dir $(2)) && gatesyn ref --top hualpen_tsc --lib $(CELL_LIB_SLOW) --lib $(PAD_LIB_SLOW) \
                  $(addprefix --lib ,$(SRAM_LIB_SLOW)) --three-state $(3) \
                  --findings $(dir $(2))findings.txt -o $(2) $(1) > $(dir $(2))reference.log 2>&1 \
                  || { tail -20 $(dir $(2))reference.log; exit 1; }

equivalence     = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
                  EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" EQUIV_PADS=tools/equiv_pads.v \
                  tools/equiv.sh $(EQUIV_DIR)/reference $(1) $(SYNTH_DIR)/stages $(2)

# Proof of the CI flow's last netlist, or of the synthesized one
.PHONY: equiv equiv-synth equiv-fail
equiv: $(EQUIV_DIR)/reference/hualpen_tsc.v $(EQUIV_NETLIST) tools/equiv_pads.v
	$(call equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR)/last)

equiv-synth: $(EQUIV_DIR)/reference/hualpen_tsc.v $(SYNTH_NETLIST) tools/equiv_pads.v
	$(call equivalence,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth)

# The proof must fail on a netlist with one gate changed.
equiv-fail: $(EQUIV_DIR)/reference/hualpen_tsc.v $(SYNTH_NETLIST) tools/equiv_pads.v
	@mkdir -p $(EQUIV_DIR)/altered
	python3 tests/cases/alter_gate.py $(SYNTH_NETLIST) $(EQUIV_DIR)/altered/hualpen_tsc.v
	@if $(call equivalence,$(EQUIV_DIR)/altered/hualpen_tsc.v,$(EQUIV_DIR)/altered/run); then \
	    echo "equivalence passed on an altered netlist"; exit 1; \
	else \
	    test $$? -eq 1 || { echo "equivalence gave no answer on the altered netlist"; exit 1; }; \
	    echo "equivalence failed on the altered netlist, as it must"; \
	fi
