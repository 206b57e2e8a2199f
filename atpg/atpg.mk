# ==========================================================================
# atpg.mk    Stuck-at pattern generator: build, run and input checks
# ==========================================================================

ATPG_NETLIST   ?= build/pnr/final/hualpen_tsc.v
ATPG_DIR       ?= build/atpg/run
ATPG_BIN_DIR   ?= build/atpg/bin
ATPG_THREADS   ?= 8
ATPG_SEED      ?= 1
ATPG_CONFLICTS ?= 10000
ATPG_SCAN_MAP  ?= doc/scan_map.csv
ATPG_CXX       ?= g++
ATPG_CXXFLAGS  ?= -O2 -std=c++17 -Wall -Wextra -pthread

ATPG_STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_IO_LIB      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
ATPG_SRAM_LIBS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

ATPG_SOURCES := $(wildcard atpg/src/*.cpp)
ATPG_HEADERS := $(wildcard atpg/src/*.hpp)
ATPG_OBJECTS := $(patsubst atpg/src/%.cpp,$(ATPG_BIN_DIR)/obj/%.o,$(ATPG_SOURCES))
ATPG         := $(ATPG_BIN_DIR)/atpg
ATPG_LIBS    := --lib $(ATPG_STDCELL_LIB) --lib $(ATPG_IO_LIB) $(addprefix --macro-lib ,$(ATPG_SRAM_LIBS))

$(ATPG_BIN_DIR)/obj/%.o: atpg/src/%.cpp $(ATPG_HEADERS) atpg/atpg.mk
	@mkdir -p $(@D)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -c -o $@ $<

$(ATPG): $(ATPG_OBJECTS)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -o $@ $(ATPG_OBJECTS) -lcadical

# ==========================================================================
# Run
# ==========================================================================

.PHONY: atpg atpg-bin atpg-bad-inputs atpg-check-fault
atpg-bin: $(ATPG)

atpg: $(ATPG)
	@mkdir -p $(ATPG_DIR)
	$(ATPG) --netlist $(ATPG_NETLIST) $(ATPG_LIBS) --scan-map $(ATPG_SCAN_MAP) --out $(ATPG_DIR) \
	    --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --conflicts $(ATPG_CONFLICTS) 2> $(ATPG_DIR)/atpg.log \
	    || { tail -20 $(ATPG_DIR)/atpg.log; exit 1; }

# Patterns of $(ATPG_DIR) that detect one fault, for example
# make atpg-check-fault ATPG_FAULT=u_core/u_perm/_0412_/Y ATPG_VALUE=1
atpg-check-fault: $(ATPG)
	@test -n "$(ATPG_FAULT)" -a -n "$(ATPG_VALUE)" || { echo "set ATPG_FAULT and ATPG_VALUE"; exit 1; }
	$(ATPG) --netlist $(ATPG_NETLIST) $(ATPG_LIBS) --scan-map $(ATPG_SCAN_MAP) \
	    --patterns $(ATPG_DIR)/patterns.txt --check-fault '$(ATPG_FAULT)' $(ATPG_VALUE)

# ==========================================================================
# Input checks
# ==========================================================================

# Each case must be rejected with a message that names its file and line.
ATPG_BAD_DIR := build/atpg/bad_inputs

atpg-bad-inputs: $(ATPG)
	@mkdir -p $(ATPG_BAD_DIR)
	@if $(ATPG) --netlist tests/cases/atpg_bad_netlist.v --lib $(ATPG_STDCELL_LIB) --parse-only \
	        > $(ATPG_BAD_DIR)/netlist.log 2>&1; then \
	    echo "atpg-bad-inputs: bad netlist was accepted"; exit 1; fi
	@grep -q 'atpg_bad_netlist.v:[0-9]*: .*has no pin C' $(ATPG_BAD_DIR)/netlist.log \
	    || { cat $(ATPG_BAD_DIR)/netlist.log; echo "atpg-bad-inputs: no line named for the bad netlist"; exit 1; }
	@if $(ATPG) --netlist tests/cases/atpg_liberty_user.v --lib tests/cases/atpg_bad_liberty.lib --parse-only \
	        > $(ATPG_BAD_DIR)/liberty.log 2>&1; then \
	    echo "atpg-bad-inputs: bad Liberty was accepted"; exit 1; fi
	@grep -q 'atpg_bad_liberty.lib:[0-9]*: cannot parse function' $(ATPG_BAD_DIR)/liberty.log \
	    || { cat $(ATPG_BAD_DIR)/liberty.log; echo "atpg-bad-inputs: no line named for the bad Liberty"; exit 1; }
	@cat $(ATPG_BAD_DIR)/netlist.log $(ATPG_BAD_DIR)/liberty.log
	@echo "atpg-bad-inputs: 2 passed, 0 failed"

# ==========================================================================
# Fault simulation of the TAP test
# ==========================================================================

# The vector file is that of the TAP test, made by its own rule in the
# recipe, because tests/tap.mk is read after this file
TAP_FSIM_NETLIST ?= $(ATPG_NETLIST)
TAP_FSIM_FAULTS  ?= $(ATPG_DIR)/faults.txt
TAP_FSIM_REPORT  ?= $(dir $(TAP_FSIM_FAULTS))report.txt
TAP_FSIM_VECTORS ?= $(TAP_VECTORS)
TAP_FSIM_DIR     ?= build/atpg/tap_faultsim
TAP_FSIM_THREADS ?= 3
TAP_FSIM_UNIT    ?= u_core/u_jtag_tap
TAP_FSIM_PINS    ?= tck,tms,tdi,trst_n,tdo
TAP_FSIM_BAD_DIR := $(TAP_FSIM_DIR)/bad
TAP_FSIM_CASES   := python3 tests/cases/tap_vectors_bad.py

# $(call tap_faultsim,VECTORS,OUT_DIR,FAULTS) runs the fault simulation mode
tap_faultsim = $(ATPG) --netlist $(TAP_FSIM_NETLIST) $(ATPG_LIBS) --scan-map $(ATPG_SCAN_MAP) \
               --faults $(3) --scan-report $(TAP_FSIM_REPORT) --vectors $(1) --out $(2) \
               --threads $(TAP_FSIM_THREADS) --unit $(TAP_FSIM_UNIT) --pins $(TAP_FSIM_PINS)

.PHONY: tap-faultsim tap-faultsim-bad
tap-faultsim: $(ATPG)
	@test -n "$(TAP_FSIM_VECTORS)" || { echo "tap_faultsim: no vector file named"; exit 1; }
	@$(MAKE) --no-print-directory $(TAP_FSIM_VECTORS)
	@mkdir -p $(TAP_FSIM_DIR)
	@echo "TAP test $(TAP_FSIM_VECTORS) on $(TAP_FSIM_NETLIST), faults of $(TAP_FSIM_FAULTS)"
	@$(call tap_faultsim,$(TAP_FSIM_VECTORS),$(TAP_FSIM_DIR),$(TAP_FSIM_FAULTS)) 2> $(TAP_FSIM_DIR)/faultsim.log \
	    || { tail -25 $(TAP_FSIM_DIR)/faultsim.log; echo "tap_faultsim: FAIL, log $(TAP_FSIM_DIR)/faultsim.log"; exit 1; }
	@grep -E '^(VECTORS|SIMULATED|UNDETECTED_UNIT)' $(TAP_FSIM_DIR)/report.txt | head -12
	@echo "tap_faultsim: report $(TAP_FSIM_DIR)/report.txt, faults $(TAP_FSIM_DIR)/faults.txt"

# One expected IDCODE bit flipped must fail the good machine at that cycle
# and pin alone. A vector file cut short, a garbled cycle line and a fault
# list that lacks a fault must each be refused with a message.
tap-faultsim-bad: $(ATPG)
	@$(MAKE) --no-print-directory $(TAP_FSIM_VECTORS)
	@mkdir -p $(TAP_FSIM_BAD_DIR)
	@$(TAP_FSIM_CASES) flip $(TAP_FSIM_VECTORS) $(TAP_FSIM_BAD_DIR)/flipped.vec | tee $(TAP_FSIM_BAD_DIR)/flip.txt
	@read -r cycle label port expected seen < <(sed -n \
	    's/^flipped cycle \([0-9]*\) (\(\S*\)) port \(\S*\) expected \([01]\) was \([01]\)$$/\1 \2 \3 \4 \5/p' \
	    $(TAP_FSIM_BAD_DIR)/flip.txt); \
	[ -n "$$cycle" ] || { echo "tap_faultsim_bad: no flipped bit"; exit 1; }; \
	if $(call tap_faultsim,$(TAP_FSIM_BAD_DIR)/flipped.vec,$(TAP_FSIM_BAD_DIR)/flipped,$(TAP_FSIM_FAULTS)) \
	        > $(TAP_FSIM_BAD_DIR)/flipped.log 2>&1; then \
	    echo "tap_faultsim_bad: the flipped bit passed the good machine"; exit 1; fi; \
	if [ "$$(grep -c '^MISMATCH' $(TAP_FSIM_BAD_DIR)/flipped.log)" -ne 1 ] \
	        || ! grep -qx "MISMATCH cycle $$cycle ($$label) port $$port expected $$expected seen $$seen" \
	            $(TAP_FSIM_BAD_DIR)/flipped.log \
	        || ! grep -q '^GOOD MACHINE FAIL 1 of ' $(TAP_FSIM_BAD_DIR)/flipped.log; then \
	    tail -5 $(TAP_FSIM_BAD_DIR)/flipped.log; \
	    echo "tap_faultsim_bad: the flipped bit was not rejected at its cycle and pin alone"; exit 1; \
	fi; \
	grep -E '^(MISMATCH|GOOD)' $(TAP_FSIM_BAD_DIR)/flipped.log
	@$(TAP_FSIM_CASES) cut $(TAP_FSIM_VECTORS) $(TAP_FSIM_BAD_DIR)/cut.vec
	@$(TAP_FSIM_CASES) garble $(TAP_FSIM_VECTORS) $(TAP_FSIM_BAD_DIR)/garbled.vec | tee $(TAP_FSIM_BAD_DIR)/garble.txt
	@$(TAP_FSIM_CASES) drop-fault $(TAP_FSIM_FAULTS) $(TAP_FSIM_BAD_DIR)/faults_short.txt | tee $(TAP_FSIM_BAD_DIR)/drop.txt
	@line=$$(sed -n 's/^garbled line \([0-9]*\) .*/\1/p' $(TAP_FSIM_BAD_DIR)/garble.txt); \
	left=$$(sed -n 's/.*, \([0-9]*\) faults left$$/\1/p' $(TAP_FSIM_BAD_DIR)/drop.txt); \
	for case in "cut.vec:no end line, the file is cut short" \
	            "garbled.vec:garbled.vec:$$line: output character 'Q'" \
	            "faults_short.txt:faults_short.txt: $$left faults, the netlist has"; do \
	    file=$${case%%:*}; message=$${case#*:}; \
	    vectors=$(TAP_FSIM_VECTORS); faults=$(TAP_FSIM_FAULTS); \
	    [ $$file = faults_short.txt ] && faults=$(TAP_FSIM_BAD_DIR)/$$file || vectors=$(TAP_FSIM_BAD_DIR)/$$file; \
	    if $(call tap_faultsim,$$vectors,$(TAP_FSIM_BAD_DIR)/$${file%.*},$$faults) \
	            > $(TAP_FSIM_BAD_DIR)/$${file%.*}.log 2>&1; then \
	        echo "tap_faultsim_bad: $$file was accepted"; exit 1; fi; \
	    grep -F "$$message" $(TAP_FSIM_BAD_DIR)/$${file%.*}.log \
	        || { tail -3 $(TAP_FSIM_BAD_DIR)/$${file%.*}.log; echo "tap_faultsim_bad: $$file failed without its message"; exit 1; }; \
	done
	@echo "tap_faultsim_bad: 4 passed, 0 failed"
