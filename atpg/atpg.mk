# ==========================================================================
# atpg.mk    Stuck-at pattern generator: build, run and input checks
# ==========================================================================

ATPG_NETLIST   ?= build/eco2/pnr/final/hualpen_tsc.v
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
