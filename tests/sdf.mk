# ==========================================================================
# sdf.mk    Timing-annotated pattern simulation
# ==========================================================================

# The runs take the final netlist and database and the parasitics of the
# sign-off run of the release configuration. In make signoff that run writes
# them while these targets start, so SDF_SPEF_WAIT gives the seconds to wait
# for them and SDF_SPEF_AFTER a file that they must be newer than. With no
# wait, missing parasitics fail at once.
SDF_DIR          ?= build/sdf
SDF_NETLIST      ?= build/pnr/final/hualpen_tsc.v
SDF_DEF          ?= $(SDF_NETLIST:.v=.def)
SDF_SPEF_DIR     ?= $(SIGNOFF_DIR)/hualpen_tsc_2/parasitics
SDF_SPEF_SLOW    ?= $(SDF_SPEF_DIR)/slow_1p08V_125C.spef
SDF_SPEF_FAST    ?= $(SDF_SPEF_DIR)/fast_1p32V_m40C.spef
SDF_SPEF_WAIT    ?= 0
SDF_SPEF_AFTER   ?=
SDF_PATTERN_FILE ?= build/atpg/run/patterns.txt
SDF_SAMPLE       ?= 32,32
SDF_INPUT_DELAYS ?= 0 16
SDF_SCAN_SLICES  ?= 4
SDF_BIST_TCK     ?= $(BIST_PATTERN_TCK_CHANGES)
SDF_JOBS         ?= 4
SDF_TIMEOUT      ?= 3600

SDF_BAD_STOP     ?= 500

# With no delay on its tree, scan_en changes the scan enables about 0.9 ns
# ahead of the clock, outside their check windows, and the SRAM enables
# that it gates inside theirs. The bad run must fail, and only on pins that
# scan_en drives, at edges where it changes.
SDF_SCAN_ENABLE_PINS := SCE A_MEN A_BIST_MEN A_BIST_WEN

SDF_CORNERS      := slow fast
SDF_LIBS          = $(CELL_LIB_SLOW) $(PAD_LIB_SLOW) $(SRAM_LIB_SLOW)
SDF_SHELL_CELLS  := RM_IHPSG13_*
SDF_ASYNC_FLOPS  := */u_stage1
SDF_STIL         := $(SDF_DIR)/patterns/hualpen_tsc_sample.stil
SDF_VECTORS      := $(SDF_DIR)/patterns/vectors
SDF_ANNOTATION   := python3 tests/cases/sdf_annotation.py

# The STIL cycle is 40 ns with clk rising at 28 ns, so an input that
# changes d ns after the rising edge changes at d - 12 ns of the next cycle
SDF_EDGE_TO_END  := 12

SDF_FILES        := $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(corner)/simulation.sdf \
                                                    $(SDF_DIR)/$(corner)/annotation.expect)
SDF_SCAN_RESULTS := $(foreach corner,$(SDF_CORNERS),$(foreach delay,$(SDF_INPUT_DELAYS), \
                        $(foreach slice,$(shell seq 0 $$(( $(SDF_SCAN_SLICES) - 1 ))), \
                            $(SDF_DIR)/scan/$(corner)_$(delay)ns/slice_$(slice).result)))
SDF_BIST_RESULTS := $(foreach corner,$(SDF_CORNERS),$(foreach tck,$(SDF_BIST_TCK),$(SDF_DIR)/bist/$(corner)_$(tck)/result))
SDF_TAP_RESULTS  := $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/tap/$(corner)/result)
SDF_BAD_RESULT   := $(SDF_DIR)/bad/result

# Run names are CORNER_SECOND, such as slow_16ns or fast_2.327
run_corner        = $(word 1,$(subst _, ,$(1)))
run_second        = $(word 2,$(subst _, ,$(1)))

# ==========================================================================
# SDF
# ==========================================================================

# $(call wait_for_spef,SPEF,SECONDS,AFTER) waits until SPEF is whole: newer
# than AFTER where one is named, ending in the *END of its last net, and of
# the same size 10 s later. The sign-off command writes it in one piece
# but not by renaming, so a file still being written is seen.
define wait_for_spef
deadline=$$(( $$(date +%s) + $(2) )); \
until [ -f $(1) ] && { [ -z "$(3)" ] || [ $(1) -nt "$(3)" ]; } \
        && tail -n 4 $(1) | awk 'NF { last = $$0 } END { exit last != "*END" }' \
        && size=$$(stat -c %s $(1)) && sleep 10 && [ "$$(stat -c %s $(1))" = "$$size" ]; do \
    [ $$(date +%s) -lt $$deadline ] || { echo "sdf: $(1) is missing or not whole after $(2) s"; exit 1; }; \
    sleep 30; \
done
endef

# $(call write_sdf,DEF,SPEF,CORNER,NETLIST,WAIT,AFTER) writes $@ with the
# timer of the sign-off runs, unless the file there was written from the
# same inputs
define write_sdf
	@mkdir -p $(@D)
	@for input in $(1) $(4); do test -f $$input || { echo "sdf: no file $$input"; exit 1; }; done
	@$(call wait_for_spef,$(2),$(5),$(6))
	@sha256sum $(1) $(2) $(4) flow/write_sdf.tcl flow/session.tcl flow/common.tcl flow/settings.tcl \
	    constraints/scan_capture.sdc constraints/test.sdc constraints/common.sdc > $@.inputs.new
	@if [ -f $@ ] && cmp -s $@.inputs $@.inputs.new; then \
	    rm $@.inputs.new; echo "$@: written before from the same inputs"; \
	else \
	    start=$$(date +%s); \
	    SDF_CORNER=$(3) SDF_DB=$(1) SDF_SPEF=$(2) SDF_FILE=$@ SDC_DIR=$(SDC_DIR) \
	        $(OPENROAD) -no_init -exit -threads 1 -log $@.log flow/write_sdf.tcl > /dev/null \
	        || { tail -20 $@.log; rm -f $@.inputs.new; exit 1; }; \
	    grep -q '^SDF $(3) ' $@.log || { tail -20 $@.log; rm -f $@.inputs.new; exit 1; }; \
	    mv $@.inputs.new $@.inputs; \
	    echo "$@: $(3) corner from $(2), $$(( $$(date +%s) - start )) s"; \
	fi
endef

$(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(corner)/hualpen_tsc.sdf): $(SDF_DIR)/%/hualpen_tsc.sdf: FORCE
	$(call write_sdf,$(SDF_DEF),$(if $(filter fast,$*),$(SDF_SPEF_FAST),$(SDF_SPEF_SLOW)),$*,$(SDF_NETLIST),$(SDF_SPEF_WAIT),$(SDF_SPEF_AFTER))

# The bad input is the fast SDF with no delay on the scan_en tree, which
# then reaches the scan enables ahead of the clock, as the 1.1 tree did
$(SDF_DIR)/bad/hualpen_tsc.sdf: $(SDF_DIR)/fast/hualpen_tsc.sdf tests/cases/sdf_fast_scan_en.py
	@mkdir -p $(@D)
	python3 tests/cases/sdf_fast_scan_en.py $< --netlist $(SDF_NETLIST) --out $@ > $(@D)/fast_scan_en.txt \
	    || { cat $(@D)/fast_scan_en.txt; exit 1; }
	@cat $(@D)/fast_scan_en.txt

# The simulator's copy: the SRAM checks hold on every edge, and the
# synchronizer first stages keep no data check (sdf_annotation.py prepare)
$(SDF_DIR)/%/simulation.sdf: $(SDF_DIR)/%/hualpen_tsc.sdf tests/cases/sdf_annotation.py
	$(SDF_ANNOTATION) prepare $< --out $@ --unconditional '$(SDF_SHELL_CELLS)' --async-data '$(SDF_ASYNC_FLOPS)'

# Every cell with a timing arc must have its CELL, and the simulator must
# apply every row but those named in sdf_annotation.py expect
$(SDF_DIR)/%/annotation.expect: $(SDF_DIR)/%/simulation.sdf
	$(SDF_ANNOTATION) expect --sdf $< --netlist $(SDF_NETLIST) \
	    --lib $(SDF_LIBS) --shells '$(SDF_SHELL_CELLS)' --out $@ | tee $(@D)/annotation.txt

.PHONY: sdf
sdf: $(SDF_FILES)
	@for corner in $(SDF_CORNERS); do echo "$$corner corner:"; sed 's/^/  /' $(SDF_DIR)/$$corner/annotation.txt; done

# ==========================================================================
# Scan patterns
# ==========================================================================

# The first SDF_SAMPLE patterns, then one in SDF_SAMPLE and the last, after
# the chain test, as a STIL file of its own
$(SDF_STIL): $(SDF_PATTERN_FILE) flow/write_stil.py $(SCAN_MAP) $(PATTERN_PAD_MAP)
	@mkdir -p $(@D)
	python3 flow/write_stil.py $(SDF_PATTERN_FILE) --scan-map $(SCAN_MAP) --pad-map $(PATTERN_PAD_MAP) \
	    --sample $(SDF_SAMPLE) --output $@

$(SDF_VECTORS)/slices.txt: $(SDF_STIL) tests/stil_vectors.py
	python3 tests/stil_vectors.py $(SDF_STIL) --slices $(SDF_SCAN_SLICES) --output-dir $(SDF_VECTORS) \
	    --netlist $(SDF_NETLIST) --macro-include $(SDF_VECTORS)/scan_patterns_macros.svh

# $(call timed_verdict,NAME,BASE,CORNER,VECTORS,SCOPE,PERIOD) judges a run
# from BASE.log once $$passed tells whether its testbench passed: the
# annotation must also be whole and no check may have failed. Writes
# BASE.verdict, and $@ only for a pass.
define timed_verdict
$(call timed_summary,$(2).log) > $(2).summary; \
verdict=PASS; \
[ "$$passed" = 1 ] || verdict="FAIL ($$(grep -E '^(PATTERNS|PINS) ' $(2).log | tail -1), exit $$status)"; \
$(SDF_ANNOTATION) check --expect $(SDF_DIR)/$(3)/annotation.expect --summary $(2).summary \
    > $(2).annotation 2>&1 || verdict="FAIL ($$(tail -1 $(2).annotation))"; \
if $(call timed_violations,$(2).checks,$(5)) > $(2).violations; then \
    $(SDF_ANNOTATION) violations --rows $(2).violations --vectors $(4) --period $(6) \
        --sdf $(SDF_DIR)/$(3)/simulation.sdf --corner $(3) > $(2).violations.txt 2>&1 \
        || verdict="FAIL ($$(grep -m1 'violations on' $(2).violations.txt || tail -1 $(2).violations.txt))"; \
else \
    verdict="FAIL (no check report $(2).checks)"; \
fi; \
echo "$(1): $$verdict, $$seconds s, log $(2).log" > $(2).verdict; \
[ "$$verdict" != PASS ] || { echo "$(1): PASS, $$seconds s; $$(grep -h '^annotated:' $(2).annotation); \
    $$(grep -h 'violations on' $(2).violations.txt)" > $@; }
endef

# One run of one slice, named CORNER_DELAYns/slice_N: the inputs change
# DELAY ns after the rising clk edge and the outputs are strobed at 24 ns
$(SDF_DIR)/scan/%.result: $(SDF_FILES) $(SDF_VECTORS)/slices.txt $(PATTERN_TB) tests/kit_models.f
	@mkdir -p $(@D)
	@rm -f $@
	@base=$(basename $@); \
	vectors=$(SDF_VECTORS)/$(*F).vec; \
	change=$$(awk 'BEGIN { print $(patsubst %ns,%,$(call run_second,$(*D))) - $(SDF_EDGE_TO_END) }'); \
	cycles=$$(awk -v file=$$vectors '$$5 == file { print $$4 }' $(SDF_VECTORS)/slices.txt); \
	start=$$(date +%s); \
	timeout $(SDF_TIMEOUT) $(SIMULATE) $(TIMED_MODELS) $(SDF_NETLIST) $(PATTERN_TB) --top scan_patterns_tb \
	    +incdir+$(SDF_VECTORS) +vectors=$$vectors +change=$$change \
	    $(call timed_options,scan_patterns_tb.dut,$(SDF_DIR)/$(call run_corner,$(*D))/simulation.sdf,$(call run_corner,$(*D)),$$base.checks) \
	    > $$base.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	passed=0; \
	[ $$status -eq 0 ] && [ -n "$$cycles" ] && grep -q "^PATTERNS PASS $$cycles cycles " $$base.log && passed=1; \
	$(call timed_verdict,scan $(*D) $(*F),$$base,$(call run_corner,$(*D)),$$vectors,scan_patterns_tb.dut,40)

# ==========================================================================
# TAP test and memory BIST pattern
# ==========================================================================

# The targets of the TAP test and of the BIST pattern run with the kit's
# models and the SDF, one run a corner and tck phase, each in a folder of
# its own where it writes its STIL file and vectors
$(SDF_DIR)/tap/%/result: $(SDF_FILES)
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	$(SUBMAKE) tap-sim TAP_NETLIST=$(SDF_NETLIST) TAP_DIR=$(@D) TAP_MODELS='$(TIMED_MODELS)' \
	    TAP_TIMEOUT=$(SDF_TIMEOUT) \
	    TAP_SIM_OPTIONS='$(call timed_options,stil_pins_tb.dut,$(SDF_DIR)/$*/simulation.sdf,$*,$(@D)/tap_sim.checks)' \
	    > $(@D)/tap.out 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	passed=0; \
	[ $$status -eq 0 ] && grep -q '^tap_sim: PASS' $(@D)/tap.out && passed=1; \
	period=$$(sed -n 's/^period //p' $(@D)/hualpen_tsc_tap.vec); \
	$(call timed_verdict,tap $*,$(@D)/tap_sim,$*,$(@D)/hualpen_tsc_tap.vec,stil_pins_tb.dut,$$period)

$(SDF_DIR)/bist/%/result: $(SDF_FILES) $(CELL_MODELS)
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	$(SUBMAKE) bist-pattern-sim BIST_PATTERN_NETLIST=$(SDF_NETLIST) BIST_PATTERN_DIR=$(@D) \
	    BIST_PATTERN_MODELS='$(TIMED_MODELS)' BIST_PATTERN_TCK_CHANGES=$(call run_second,$*) \
	    BIST_PATTERN_SIM_TIMEOUT=$(SDF_TIMEOUT) \
	    BIST_PATTERN_SIM_OPTIONS='$(call timed_options,stil_pins_tb.dut,$(SDF_DIR)/$(call run_corner,$*)/simulation.sdf,$(call run_corner,$*),$(@D)/tck_$(call run_second,$*).checks)' \
	    > $(@D)/bist.out 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	passed=0; \
	[ $$status -eq 0 ] && grep -q '^bist_pattern_sim: PASS' $(@D)/bist.out && passed=1; \
	period=$$(sed -n 's/^period //p' $(@D)/hualpen_tsc_mbist.vec); \
	$(call timed_verdict,bist $*,$(@D)/tck_$(call run_second,$*),$(call run_corner,$*),$(@D)/hualpen_tsc_mbist.vec,stil_pins_tb.dut,$$period)

# ==========================================================================
# Bad input
# ==========================================================================

# The patterns run on the final netlist with the bad SDF. With the inputs
# changing at the rising clk edge, scan_en must fail the scan enable checks
# of the flops at the fast corner, at the edges where it changes, and the
# run stops after SDF_BAD_STOP failed checks. The target passes only then.
$(SDF_BAD_RESULT): $(SDF_DIR)/bad/simulation.sdf $(SDF_DIR)/bad/annotation.expect $(SDF_VECTORS)/slices.txt \
                   $(PATTERN_TB) tests/kit_models.f
	@rm -f $@
	@base=$(@D)/slice_0; \
	vectors=$(SDF_VECTORS)/slice_0.vec; \
	start=$$(date +%s); \
	timeout $(SDF_TIMEOUT) $(SIMULATE) $(TIMED_MODELS) $(SDF_NETLIST) $(PATTERN_TB) --top scan_patterns_tb \
	    +incdir+$(SDF_VECTORS) +vectors=$$vectors +change=-$(SDF_EDGE_TO_END) \
	    $(call timed_options,scan_patterns_tb.dut,$(SDF_DIR)/bad/simulation.sdf,fast,$(@D)/slice_0.checks) \
	    $(call timed_stop,$(SDF_BAD_STOP)) > $$base.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	$(call timed_summary,$$base.log) > $$base.summary; \
	verdict=PASS; \
	if [ $$status -eq 0 ] && grep -q '^PATTERNS PASS ' $$base.log && grep -q '^TCHK violations=0 ' $$base.summary; then \
	    verdict="FAIL (the run with no scan_en tree delay passed)"; \
	fi; \
	$(SDF_ANNOTATION) check --failing --expect $(@D)/annotation.expect --summary $$base.summary \
	    > $$base.annotation 2>&1 || verdict="FAIL ($$(tail -1 $$base.annotation))"; \
	$(call timed_violations,$(@D)/slice_0.checks,scan_patterns_tb.dut) > $$base.violations \
	    || verdict="FAIL (no check report)"; \
	$(SDF_ANNOTATION) violations --rows $$base.violations --vectors $$vectors --sdf $(@D)/simulation.sdf \
	    --corner fast --require-scan-enable --scan-enable-pins $(SDF_SCAN_ENABLE_PINS) --show 10 \
	    > $$base.violations.txt 2>&1 \
	    || verdict="FAIL ($$(tail -1 $$base.violations.txt))"; \
	echo "bad fast_0ns slice_0: $$verdict, $$seconds s, log $$base.log" > $$base.verdict; \
	[ "$$verdict" = PASS ] || exit 0; \
	{ cat $(@D)/fast_scan_en.txt; \
	  echo "no scan_en tree delay, fast corner, inputs at the rising clk edge: the run failed its checks, as it must"; \
	  grep -E '^(PATTERNS|[0-9]+ output bits)' $$base.log | sed 's/^/  /'; \
	  sed -n 's/^TCHK violations=\([0-9]*\) instances=\([0-9]*\)/  the simulator counted \1 failed checks on \2 instances/p' \
	      $$base.summary; \
	  sed 's/^/  /' $$base.violations.txt; \
	  echo "  $$seconds s, log $$base.log"; } > $@

# The annotation checks must fail on an SDF without the CELL of one scan
# flop, and on a run whose SDF names an output that the flop lacks in its
# delay rows. The run takes the first 40 cycles of the scan patterns. The
# violation check must fail on one failed check at the first clock edge.
SDF_FAULT_FLOP   := u_core/u_afe_rx/line[0]$$_DFF_PN0_

$(SDF_DIR)/faults/result: $(SDF_DIR)/slow/simulation.sdf $(SDF_DIR)/slow/annotation.expect \
                          $(SDF_VECTORS)/slices.txt tests/cases/sdf_alter.py tests/cases/sdf_first_edge.txt
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/*.verdict
	@fault() { echo "annotation faults: $$1: FAIL" > $(@D)/faults.verdict; exit 0; }; \
	python3 tests/cases/sdf_alter.py $(SDF_DIR)/slow/simulation.sdf --out $(@D)/dropped.sdf \
	    --instance '$(SDF_FAULT_FLOP)' --drop > $(@D)/dropped.txt || fault "the CELL was not left out"; \
	if $(SDF_ANNOTATION) expect --sdf $(@D)/dropped.sdf --netlist $(SDF_NETLIST) --lib $(SDF_LIBS) \
	        --shells '$(SDF_SHELL_CELLS)' --out $(@D)/dropped.expect >> $(@D)/dropped.txt 2>&1 \
	        || ! grep -qF 'FAULT $(SDF_FAULT_FLOP) (sg13g2_sdfrbpq_1) has a timing arc and no CELL' $(@D)/dropped.txt; then \
	    fault "the SDF without the CELL of $(SDF_FAULT_FLOP) was not refused"; \
	fi; \
	python3 tests/cases/sdf_alter.py $(SDF_DIR)/slow/simulation.sdf --out $(@D)/renamed.sdf \
	    --instance '$(SDF_FAULT_FLOP)' --output-pin Q QN > $(@D)/renamed.txt || fault "no delay row was renamed"; \
	awk '/^cycles / { print "cycles 40"; body = 1; next } !body || count++ < 40 { print } END { print "end" }' \
	    $(SDF_VECTORS)/slice_0.vec > $(@D)/short.vec; \
	timeout $(SDF_TIMEOUT) $(SIMULATE) $(TIMED_MODELS) $(SDF_NETLIST) $(PATTERN_TB) --top scan_patterns_tb \
	    +incdir+$(SDF_VECTORS) +vectors=$(@D)/short.vec \
	    $(call timed_options,scan_patterns_tb.dut,$(@D)/renamed.sdf,slow,$(@D)/renamed.checks) > $(@D)/renamed.log 2>&1; \
	$(call timed_summary,$(@D)/renamed.log) > $(@D)/renamed.summary; \
	if $(SDF_ANNOTATION) check --expect $(SDF_DIR)/slow/annotation.expect --summary $(@D)/renamed.summary \
	        >> $(@D)/renamed.txt 2>&1 || ! grep -q '^FAULT SDF_IOPATH applied' $(@D)/renamed.txt; then \
	    fault "the run with a delay row to a missing output passed the annotation check"; \
	fi; \
	if $(SDF_ANNOTATION) violations --rows tests/cases/sdf_first_edge.txt --vectors $(SDF_VECTORS)/slice_0.vec \
	        > $(@D)/first_edge.txt 2>&1 || ! grep -q ', 1 of them at the first clock edge' $(@D)/first_edge.txt; then \
	    fault "a failed check at the first clock edge passed the violation check"; \
	fi; \
	{ echo "annotation faults: PASS, each check failed on its bad input, as it must"; \
	  grep -h '^FAULT' $(@D)/dropped.txt $(@D)/renamed.txt | sed 's/^/  /'; \
	  tail -1 $(@D)/first_edge.txt | sed 's/^/  /'; } > $@

# ==========================================================================
# Targets
# ==========================================================================

# $(call sdf_batch,RESULTS) runs every result's simulation again, at most
# SDF_JOBS side by side with one thread each, and lists the verdicts
define sdf_batch
@start=$$(date +%s); \
rm -f $(1) $(patsubst %.result,%.verdict,$(filter %.result,$(1))) \
    $(addsuffix *.verdict,$(dir $(filter-out %.result,$(1)))); \
$(SUBMAKE) -k -j$(SDF_JOBS) $(1) SIM_THREADS=1 > $(SDF_DIR)/batch.log 2>&1; \
grep -E 'corner from|from the same inputs|^sdf:|Error' $(SDF_DIR)/batch.log | head -20; \
status=0; \
for result in $(1); do \
    case $$result in \
        *.result) verdict=$${result%.result}.verdict ;; \
        *) verdict=$$(ls $$(dirname $$result)/*.verdict 2> /dev/null | head -1) ;; \
    esac; \
    if [ -f $$result ]; then cat $$result; \
    elif [ -n "$$verdict" ] && [ -f "$$verdict" ]; then cat $$verdict; status=1; \
    else echo "$$result: FAIL, not run (see $(SDF_DIR)/batch.log)"; status=1; fi; \
done; \
echo "sdf: $(words $(1)) runs in $$(( $$(date +%s) - start )) s wall time, $(SDF_JOBS) side by side"; \
exit $$status
endef

.PHONY: sdf-scan-sim sdf-tap-sim sdf-bist-sim sdf-scan-sim-bad sdf-annotation-bad sdf-sim
sdf-scan-sim:
	@mkdir -p $(SDF_DIR)
	$(call sdf_batch,$(SDF_SCAN_RESULTS))

sdf-tap-sim:
	@mkdir -p $(SDF_DIR)
	$(call sdf_batch,$(SDF_TAP_RESULTS))

sdf-bist-sim:
	@mkdir -p $(SDF_DIR)
	$(call sdf_batch,$(SDF_BIST_RESULTS))

sdf-scan-sim-bad:
	@mkdir -p $(SDF_DIR)
	$(call sdf_batch,$(SDF_BAD_RESULT))

sdf-annotation-bad:
	@mkdir -p $(SDF_DIR)
	$(call sdf_batch,$(SDF_DIR)/faults/result)

# Every run in one batch, the longest first
sdf-sim:
	@mkdir -p $(SDF_DIR)
	$(call sdf_batch,$(SDF_SCAN_RESULTS) $(SDF_BIST_RESULTS) $(SDF_BAD_RESULT) $(SDF_TAP_RESULTS) \
	    $(SDF_DIR)/faults/result)
