# ==========================================================================
# tap_faults.mk    Planted faults of the TAP test
# ==========================================================================

# Faults that the fault simulation of the TAP test gives as detected, one of
# each part of the TAP and then further parts in turn, are planted one at a
# time into a copy of TAP_FSIM_NETLIST. Each copy runs the whole TAP test
# through tap-sim, which must fail, and must fail no later than the cycle
# that the fault simulation gives. Faults that it leaves undetected are
# planted as well, and a failing run of one of them is reported as a miss of
# the fault simulation, which fails nothing.
TAP_PLANT_COUNT      ?= 10
TAP_PLANT_UNDETECTED ?= 10
TAP_PLANT_JOBS       ?= 3
TAP_PLANT_DIR        ?= $(TAP_FSIM_DIR)/planted
TAP_PLANT_BAD_DIR    := $(TAP_PLANT_DIR)/bad

# Every run reads the vector file of the fault simulation as it is, and
# none may make it again
tap_plant_simulate = $(MAKE) --no-print-directory -o $(TAP_FSIM_VECTORS) -o $(TAP_STIL) tap-sim \
                     TAP_NETLIST={netlist} TAP_DIR={dir} TAP_STIL=$(TAP_STIL) TAP_VECTORS=$(TAP_FSIM_VECTORS) \
                     TAP_SIM_OPTIONS='$(TAP_SIM_OPTIONS) +stop_after=1'

.PHONY: tap-sim-faults
tap-sim-faults: tap-faultsim $(filter $(CELL_MODELS),$(TAP_MODELS))
	@mkdir -p $(TAP_PLANT_DIR)
	@start=$$(date +%s); \
	python3 tests/cases/plant_stuck.py --tap-faults $(TAP_FSIM_DIR)/faults.txt --vectors $(TAP_FSIM_VECTORS) \
	    --netlist $(TAP_FSIM_NETLIST) --models $(CELL_MODELS) tests/cell_models.v --work $(TAP_PLANT_DIR) \
	    --count $(TAP_PLANT_COUNT) --undetected $(TAP_PLANT_UNDETECTED) --jobs $(TAP_PLANT_JOBS) \
	    --simulate "$(tap_plant_simulate)"; \
	status=$$?; \
	echo "tap_sim_faults: $$(( $$(date +%s) - start )) s wall time"; \
	exit $$status
	@echo "tap_sim_faults: every planted fault failed the TAP test, as it must"

# A fault that the fault simulation leaves undetected, given as detected in
# a copy of its fault list, must pass the TAP test and so fail the target
.PHONY: tap-sim-faults-bad
tap-sim-faults-bad: tap-faultsim $(filter $(CELL_MODELS),$(TAP_MODELS))
	@mkdir -p $(TAP_PLANT_BAD_DIR)
	@awk '/^#/ { print; next } \
	    !done && $$3 == "$(TAP_FSIM_UNIT)" && $$8 ~ /^not_/ && $$1 ~ /\// \
	        { $$8 = "detected"; $$9 = 7; $$10 = "state"; done = 1; print; \
	          print "relabelled " $$1 " stuck-at " $$2 > "/dev/stderr"; next } \
	    $$8 != "detected"' $(TAP_FSIM_DIR)/faults.txt \
	    > $(TAP_PLANT_BAD_DIR)/faults.txt 2> $(TAP_PLANT_BAD_DIR)/relabelled.txt
	@cat $(TAP_PLANT_BAD_DIR)/relabelled.txt
	@if python3 tests/cases/plant_stuck.py --tap-faults $(TAP_PLANT_BAD_DIR)/faults.txt --vectors $(TAP_FSIM_VECTORS) \
	        --netlist $(TAP_FSIM_NETLIST) --models $(CELL_MODELS) tests/cell_models.v --work $(TAP_PLANT_BAD_DIR) \
	        --count 1 --jobs 1 --simulate "$(tap_plant_simulate)" > $(TAP_PLANT_BAD_DIR)/plant.log 2>&1; then \
	    cat $(TAP_PLANT_BAD_DIR)/plant.log; echo "tap_sim_faults_bad: the planted run passed the check"; exit 1; \
	fi
	@site=$$(sed -n 's/^relabelled \(\S*\) stuck-at \([01]\)$$/\1 stuck-at \2/p' $(TAP_PLANT_BAD_DIR)/relabelled.txt); \
	grep -F "PLANTED FAULT PASSED: $$site" $(TAP_PLANT_BAD_DIR)/plant.log \
	    || { cat $(TAP_PLANT_BAD_DIR)/plant.log; echo "tap_sim_faults_bad: the check failed for another reason"; exit 1; }
	@echo "tap_sim_faults_bad: the fault that the TAP test misses failed the check, as it must"
