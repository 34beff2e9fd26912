# Equivalence of each synthesized and placed netlist with its RTL, by eqcheck

EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)
EQCHECK_BUDGET_S := 3600

eqcheck_clocks.pnc_lane := clk
eqcheck_clocks.pnc_est := clk
eqcheck_clocks.mullano_pnc := clk hclk

# Hold the resets long enough to reach every reset register. The top's reset passes a synchronizer first.
eqcheck_reset.pnc_lane := {rst_n: 0}
eqcheck_reset.pnc_est := {rst_n: 0}
eqcheck_reset.mullano_pnc := {rst_n: 0, ahb_hresetn: 0}
eqcheck_reset_cycles.pnc_lane := 4
eqcheck_reset_cycles.pnc_est := 4
eqcheck_reset_cycles.mullano_pnc := 8

# Two clocks need the control rule off, so glitches and crossings are left to the crossing check.
eqcheck_keys.mullano_pnc := control_rule: off

# Placed netlists hold repair cells of all three threshold flavours
EQCHECK_PLACED_LIBS := $(foreach vt,R L SL,$(foreach group,$(SYNTH_GROUPS),\
	$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))) \
	$(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib

# The chains drive the scan outputs, which the RTL ties off, so these are compared on neither side.
# Scan enable is held at 0, where every scan flop takes its functional input.
EQCHECK_SCAN_OUTPUTS := scan_out
EQCHECK_SCAN_KEYS := constants: {scan_en: 0}

eqcheck_common_inputs = $(call design_files,$(1)) $(call include_files,$(1)) \
	$(shell find $(BUILD)/$(1)/synth/stages -type f 2>/dev/null | sort) \
	tools/equiv.mk tools/eqcheck.job.in scripts/edit_netlist.py
eqcheck_inputs = $(BUILD)/$(1)/synth/$(1).v $(call eqcheck_common_inputs,$(1)) $(SYNTH_LIBS)
eqcheck_placed_inputs = $(BUILD)/$(1)/layout/6_placed.v $(call eqcheck_common_inputs,$(1)) $(EQCHECK_PLACED_LIBS)
eqcheck_settings = $(EQCHECK_VERSION) $(SYNTH_VERSION) $(EQCHECK_BUDGET_S) $(THREADS)

comma := ,
space := $(subst ,, )
quote_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# Set up a job in a real folder, with its inputs one folder below: eqcheck refuses links and inputs beside the job.
# Where the reference holds x, undriven nets or case pragmas, an x of the RTL may take any value that serves.
# $(1) level, $(2) folder name, $(3) netlist, $(4) libraries, $(5) outputs taken off both sides, $(6) further keys
eqcheck_setup = dir=$$(realpath -m $(BUILD))/eqcheck/$(2) && rm -rf $$dir && mkdir -p $$dir/in && \
	echo "$(2): reference from the RTL" && \
	{ gatesyn ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix -I ,$(call design_includes,$(1))) \
	    $(addprefix --blackbox ,$(synth_blackboxes.$(1))) $(addprefix --remove-port ,$(5)) --threads $(THREADS) \
	    -o $$dir/in/ref.v --findings $$dir/in/ref.findings $(call design_files,$(1)) > $$dir/ref.log 2>&1 || \
	    { echo "$(2): FAIL, no reference, see $$dir/ref.log"; exit 1; }; } && \
	cp $(3) $$dir/in/net.v && \
	$(if $(strip $(5)),python3 scripts/edit_netlist.py $$dir/in/net.v $(addprefix --drop-output ,$(5)) &&) \
	cp -r $(BUILD)/$(1)/synth/stages $$dir/in/stages && \
	golden_x=free && \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $$dir/in/ref.findings; then \
	    golden_x=dont_care; grep -h '^warning' $$dir/in/ref.findings; \
	    echo "$(2): the reference has the findings above, so its x may take any value"; fi && \
	if grep -E '^(z|stop) ' $$dir/in/ref.findings; then echo "$(2): FAIL, the reference has z or stopped"; exit 1; fi && \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quote_list,$(4))|" \
	    -e "s|@CLOCKS@|$(call quote_list,$(eqcheck_clocks.$(1)))|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@RESET@|$(eqcheck_reset.$(1))|" -e "s|@RESET_CYCLES@|$(eqcheck_reset_cycles.$(1))|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" tools/eqcheck.job.in > $$dir/job.yaml \
	$(if $(eqcheck_keys.$(1)),&& echo '$(eqcheck_keys.$(1))' >> $$dir/job.yaml) \
	$(if $(strip $(6)),&& echo '$(strip $(6))' >> $$dir/job.yaml)

# Only exit 0 passes. Exit 1 is a difference, 2 no answer, and 3 to 5 a refused input or a crash.
# $(1) target name
eqcheck_prove = echo "$(1): proving, at most $(EQCHECK_BUDGET_S) s" && \
	cd $$dir && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } && \
	grep -h 'Verdict' run.log; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL, exit $$status"; exit 1; fi; \
	echo "$(1): PASS"

# Invert one output port of the netlist's copy by swapping its driving inverter or buffer.
# The proof must then end in exit 1.
eqcheck_prove_bad = python3 scripts/edit_netlist.py $$dir/in/net.v --invert-output && \
	cd $$dir && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } && \
	grep -h 'Verdict' run.log; \
	if [ $$status -ne 1 ]; then echo "$(1): FAIL, the changed netlist gave exit $$status, not 1"; exit 1; fi; \
	echo "$(1): PASS, the changed netlist was found different"

eqcheck_command = $(call eqcheck_setup,$(1),$(1),$(BUILD)/$(1)/synth/$(1).v,$(SYNTH_LIBS)) && \
	$(call eqcheck_prove,equiv-$(1))
eqcheck_bad_command = $(call eqcheck_setup,$(1),$(1)-bad,$(BUILD)/$(1)/synth/$(1).v,$(SYNTH_LIBS)) && \
	$(call eqcheck_prove_bad,equiv-bad-$(1))
eqcheck_placed_command = $(call eqcheck_setup,$(1),placed_$(1),$(BUILD)/$(1)/layout/6_placed.v,$(EQCHECK_PLACED_LIBS),\
	$(EQCHECK_SCAN_OUTPUTS),$(EQCHECK_SCAN_KEYS)) && \
	$(call eqcheck_prove,equiv-placed-$(1))
eqcheck_placed_bad_command = $(call eqcheck_setup,$(1),placed_$(1)-bad,$(BUILD)/$(1)/layout/6_placed.v,$(EQCHECK_PLACED_LIBS),\
	$(EQCHECK_SCAN_OUTPUTS),$(EQCHECK_SCAN_KEYS)) && \
	$(call eqcheck_prove_bad,equiv-placed-bad-$(1))

equiv-bad-%: synth-%
	$(call check_level,$*)
	@$(call stage,$(BUILD)/eqcheck/$*-bad/stamp,$(call eqcheck_inputs,$*),$(call eqcheck_settings,$*),$(call eqcheck_bad_command,$*))

equiv-%: synth-%
	$(call check_level,$*)
	@$(call stage,$(BUILD)/eqcheck/$*/stamp,$(call eqcheck_inputs,$*),$(call eqcheck_settings,$*),$(call eqcheck_command,$*))

# The last netlist of the layout: scan flops, stitched chains and repair cells, written from the placed database
equiv-placed-bad-%: $(BUILD)/%/layout/6_placed.v
	$(call check_level,$*)
	@$(call stage,$(BUILD)/eqcheck/placed_$*-bad/stamp,$(call eqcheck_placed_inputs,$*),$(call eqcheck_settings,$*),\
	  $(call eqcheck_placed_bad_command,$*))

equiv-placed-%: $(BUILD)/%/layout/6_placed.v
	$(call check_level,$*)
	@$(call stage,$(BUILD)/eqcheck/placed_$*/stamp,$(call eqcheck_placed_inputs,$*),$(call eqcheck_settings,$*),\
	  $(call eqcheck_placed_command,$*))

# Stand-in proof of the lane's surviving mutants
# The netlist with one mutant on is synthesized and proved against the reference with none on, from the reset.
# Mode reset found no relation even with no mutant on (no answer in 300 s), so the proof runs in mode replace, as the lane's own proof does.
MUTANT_PROOF_DIR := $(BUILD)/signoff/full_pnc_lane/mutants
MUTANT_PROOF_OUT := $(BUILD)/mutant_proof/pnc_lane
MUTANT_PROOF_LIST := 3 7 11 12 13 18 20
MUTANT_PROOF_EQUAL := 13 18 20
MUTANT_PROOF_BAD := 21
MUTANT_PROOF_BUDGET_S := 600
MUTANT_PROOF_PERIOD_PS := 889
MUTANT_PROOF_MODE := replace

# Build the reference from the mutated netlist with no mutant on
mutant_proof_reference = python3 scripts/select_mutant.py $(MUTANT_PROOF_DIR)/mutated.v --mutant none -o $$out/none.v && \
	gatesyn ref --top pnc_lane $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(THREADS) \
	    -o $$out/ref.v --findings $$out/ref.findings $$out/none.v > $$out/ref.log 2>&1 || \
	    { echo "mutant-proof-pnc_lane: FAIL, no reference, see $$out/ref.log"; exit 1; }; \
	if grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|stop) ' $$out/ref.findings; then \
	    echo "mutant-proof-pnc_lane: FAIL, the reference has the findings above"; exit 1; fi

# Synthesize one mutant and prove it, with the wall budget enforced from outside as well
# The verdict is the checker's exit: 0 equivalent, 1 not equivalent, 2 no answer, 124 stopped, others an error.
mutant_proof_one = dir=$$out/mutant_$$number && mkdir -p $$dir/in && status=5 && seconds=0 && \
	if python3 scripts/select_mutant.py $(MUTANT_PROOF_DIR)/mutated.v --mutant $$number -o $$dir/mutant.v > $$dir/select.log && \
	    gatesyn --top pnc_lane $(addprefix --lib ,$(SYNTH_LIBS)) --period $(MUTANT_PROOF_PERIOD_PS) --effort 0 \
	        --provable --same-polarity --threads $(THREADS) --stages $$dir/in/stages -o $$dir/in/net.v \
	        $$dir/mutant.v > $$dir/synth.log 2>&1 && \
	    test -s $$dir/in/net.v && cp $$out/ref.v $$out/ref.v.boxes $$dir/in/; then \
	    printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	        "verilog_design1_top: 'pnc_lane'" "verilog_design2_top: 'pnc_lane'" \
	        "liberty_files: [$(call quote_list,$(SYNTH_LIBS))]" "mode: $(MUTANT_PROOF_MODE)" "golden_x: free" "coarse_cells: true" \
	        "clock: [$(call quote_list,$(eqcheck_clocks.pnc_lane))]" "reset: $(eqcheck_reset.pnc_lane)" \
	        "reset_cycles: $(eqcheck_reset_cycles.pnc_lane)" "hints: ['in/stages']" "threads: $(THREADS)" \
	        "budget_wall_s: $(MUTANT_PROOF_BUDGET_S)" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
	        > $$dir/job.yaml; \
	    start=$$SECONDS; \
	    (cd $$dir && timeout $$(( $(MUTANT_PROOF_BUDGET_S) + 60 )) eqcheck --config job.yaml > run.log 2>&1); \
	    status=$$?; \
	    seconds=$$(( SECONDS - start )); \
	    case $$status in \
	        0) verdict=equivalent ;; 1) verdict="not equivalent" ;; 2) verdict="no answer" ;; \
	        124) verdict="no answer, stopped" ;; *) verdict="error, exit $$status" ;; esac; \
	else \
	    verdict="error, no netlist, see $$dir"; \
	fi; \
	echo "$$number $$status $$seconds $$verdict" >> $$out/verdicts.txt; \
	echo "mutant-proof-pnc_lane: mutant $$number: $$verdict, $$seconds s"; \
	grep -h 'Verdict' $$dir/run.log 2>/dev/null | sed 's/^/    /'

# Mutant 'none' is the reference's own netlist, which must prove equivalent.
# Each mutant of MUTANT_PROOF_EQUAL must prove equivalent, and the caught mutant MUTANT_PROOF_BAD must come out different.
.PHONY: mutant-proof-pnc_lane
mutant-proof-pnc_lane:
	@test -s $(MUTANT_PROOF_DIR)/mutated.v || { echo "mutant-proof-pnc_lane: FAIL, no $(MUTANT_PROOF_DIR)/mutated.v"; exit 1; }
	@out=$$(realpath -m $(MUTANT_PROOF_OUT)) && rm -rf $$out && mkdir -p $$out && \
	echo "mutant-proof-pnc_lane: $(MUTANT_PROOF_DIR)/mutated.v, logs in $$out" && \
	$(mutant_proof_reference); \
	for number in none $(MUTANT_PROOF_LIST) $(MUTANT_PROOF_BAD); do \
	    $(mutant_proof_one); \
	done; \
	failed=0; \
	for number in none $(MUTANT_PROOF_EQUAL); do \
	    grep -q "^$$number 0 " $$out/verdicts.txt || { echo "mutant-proof-pnc_lane: mutant $$number is not proved equivalent"; failed=$$((failed + 1)); }; \
	done; \
	for number in $(MUTANT_PROOF_BAD); do \
	    grep -q "^$$number 1 " $$out/verdicts.txt || { echo "mutant-proof-pnc_lane: mutant $$number is not shown different"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mutant-proof-pnc_lane: FAIL, $$failed of the verdicts above"; exit 1; fi; \
	echo "mutant-proof-pnc_lane: PASS"
