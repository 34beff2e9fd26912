# Equivalence of each synthesized netlist with its RTL, by eqcheck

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

eqcheck_inputs = $(BUILD)/$(1)/synth/$(1).v $(shell find $(BUILD)/$(1)/synth/stages -type f 2>/dev/null | sort) \
	$(call design_files,$(1)) $(call include_files,$(1)) $(SYNTH_LIBS) \
	tools/eqcheck.mk tools/eqcheck.job.in
eqcheck_settings = $(EQCHECK_VERSION) $(SYNTH_VERSION) $(EQCHECK_BUDGET_S) $(THREADS)

comma := ,
space := $(subst ,, )
quote_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# Set up a job in a real folder, with its inputs one folder below: eqcheck refuses links and inputs beside the job.
# Where the reference holds x, undriven nets or case pragmas, an x of the RTL may take any value that serves.
# $(1) level, $(2) folder name
eqcheck_setup = dir=$$(realpath -m $(BUILD))/eqcheck/$(2) && rm -rf $$dir && mkdir -p $$dir/in && \
	echo "$(2): reference from the RTL" && \
	gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I ,$(call design_includes,$(1))) \
	    $(addprefix --blackbox ,$(synth_blackboxes.$(1))) --threads $(THREADS) \
	    -o $$dir/in/ref.v --findings $$dir/in/ref.findings $(call design_files,$(1)) > $$dir/ref.log 2>&1 && \
	cp $(BUILD)/$(1)/synth/$(1).v $$dir/in/net.v && \
	cp -r $(BUILD)/$(1)/synth/stages $$dir/in/stages && \
	golden_x=free && \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $$dir/in/ref.findings; then \
	    golden_x=dont_care; grep -h '^warning' $$dir/in/ref.findings; \
	    echo "$(2): the reference has the findings above, so its x may take any value"; fi && \
	if grep -E '^(z|stop) ' $$dir/in/ref.findings; then echo "$(2): FAIL, the reference has z or stopped"; exit 1; fi && \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quote_list,$(SYNTH_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quote_list,$(eqcheck_clocks.$(1)))|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@RESET@|$(eqcheck_reset.$(1))|" -e "s|@RESET_CYCLES@|$(eqcheck_reset_cycles.$(1))|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" tools/eqcheck.job.in > $$dir/job.yaml \
	$(if $(eqcheck_keys.$(1)),&& echo '$(eqcheck_keys.$(1))' >> $$dir/job.yaml)

# Only exit 0 passes. Exit 1 is a difference, 2 no answer, and 3 to 5 a refused input or a crash.
eqcheck_command = $(call eqcheck_setup,$(1),$(1)) && \
	echo "equiv-$(1): proving, at most $(EQCHECK_BUDGET_S) s" && \
	cd $$dir && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } && \
	grep -h 'Verdict' run.log; \
	if [ $$status -ne 0 ]; then echo "equiv-$(1): FAIL, exit $$status"; exit 1; fi; \
	echo "equiv-$(1): PASS"

# Invert one output port of a copy of the netlist by swapping its driving inverter or buffer.
# The proof must then end in exit 1.
eqcheck_bad_command = $(call eqcheck_setup,$(1),$(1)-bad) && \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M)); \
	    cells = re.finditer(r"\b(INV|BUF)x(\w+?)_ASAP7_75t_([RL])(\s+\S+\s*\()([^;]*?\.Y\(\s*(\w+)[^)]*\)[^;]*;)", text); \
	    found = next((cell for cell in cells if cell.group(6) in outputs), None); \
	    found or sys.exit("no inverter or buffer drives an output"); \
	    swap = ("BUFx2" if found.group(1) == "INV" else "INVx2") + "_ASAP7_75t_" + found.group(3); \
	    print("%sx%s drives %s and becomes %s" % (found.group(1), found.group(2), found.group(6), swap)); \
	    open(sys.argv[1], "w").write(text[:found.start()] + swap + found.group(4) + found.group(5) + text[found.end():])' \
	    $$dir/in/net.v && \
	cd $$dir && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } && \
	grep -h 'Verdict' run.log; \
	if [ $$status -ne 1 ]; then echo "equiv-bad-$(1): FAIL, the changed netlist gave exit $$status, not 1"; exit 1; fi; \
	echo "equiv-bad-$(1): PASS, the changed netlist was found different"

equiv-bad-%: synth-%
	$(call check_level,$*)
	@$(call stage,$(BUILD)/eqcheck/$*-bad/stamp,$(call eqcheck_inputs,$*),$(call eqcheck_settings,$*),$(call eqcheck_bad_command,$*))

equiv-%: synth-%
	$(call check_level,$*)
	@$(call stage,$(BUILD)/eqcheck/$*/stamp,$(call eqcheck_inputs,$*),$(call eqcheck_settings,$*),$(call eqcheck_command,$*))
