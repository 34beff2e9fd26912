# Simulation with Poppy

SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SIM_SEED := 1
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
SIM_RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
SIM_HELPERS := $(sort $(wildcard tb/*.v tb/*.sv))
SIM_UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv tb/unit/*_tb.v))))

# A top run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL.
# $(1) log
sim_verdict = last=$$(awk 'NF { line = $$0 } END { print line }' $(1)) && \
	if grep -q 'BENCH FAIL' $(1) || [ "$$last" != "BENCH PASS" ]; then \
	    echo "  FAIL, see $(1)"; exit 1; fi && echo "  PASS"

# A unit run may close with PASS and a name, or with 'NAME: N passed, 0 failed', and no line may start with FAIL.
sim_unit_verdict = last=$$(awk 'NF { line = $$0 } END { print line }' $(1)) && \
	if grep -Eq '^(BENCH )?FAIL' $(1) || ! echo "$$last" | grep -Eq '^((BENCH )?PASS( .*)?|([^ ]+: )?[0-9]+ passed, 0 failed(, [0-9]+ skipped)?)$$'; then \
	    echo "  FAIL, see $(1)"; exit 1; fi && echo "  PASS ($$last)"

# Unit benches: tb/unit/NAME_tb.f lists the files if it exists, else all RTL, models and helpers.
# tb/unit/NAME_vectors.py, if it exists, writes the vectors first, and the bench gets +vectors=FOLDER.
sim_unit_sources = $(if $(wildcard tb/unit/$(1).f),-F tb/unit/$(1).f,$(SIM_RTL) $(SIM_MODELS) $(SIM_HELPERS) $(wildcard tb/unit/$(1).sv tb/unit/$(1).v))
sim_unit_vectors = $(wildcard tb/unit/$(patsubst %_tb,%,$(1))_vectors.py)
sim_unit_inputs = $(wildcard tb/unit/$(1).*) $(call sim_unit_vectors,$(1)) $(wildcard model/*.py) \
	$(SIM_RTL) $(SIM_MODELS) $(SIM_HELPERS) $(wildcard rtl/*.vh) tools/sim.mk
sim_unit_vectors_step = echo "sim-unit-$(1): writing vectors" && \
	{ python3 $(call sim_unit_vectors,$(1)) --out $$dir/vectors > $$dir/vectors.log 2>&1 || \
	    { echo "  FAIL, the vectors were not written, see $$dir/vectors.log"; exit 1; }; }
sim_unit_command = dir=$(BUILD)/sim/$(1) && rm -rf $$dir && mkdir -p $$dir && \
	$(if $(call sim_unit_vectors,$(1)),$(call sim_unit_vectors_step,$(1)) &&) \
	echo "sim-unit-$(1): running" && \
	{ poppy sim -I rtl $(call sim_unit_sources,$(1)) --top $(1) --seed $(SIM_SEED) --threads $(THREADS) \
	    $(if $(call sim_unit_vectors,$(1)),+vectors=$$dir/vectors) \
	    > $$dir/run.log 2>&1 || { echo "  FAIL, exit $$?, see $$dir/run.log"; exit 1; }; } && \
	$(call sim_unit_verdict,$$dir/run.log)

sim-unit-%:
	@$(call stage,$(BUILD)/sim/$*/stamp,$(call sim_unit_inputs,$*),$(SIM_VERSION) $(SIM_SEED),$(call sim_unit_command,$*))

.PHONY: sim sim-unit sim-top
sim: sim-unit sim-top

sim-unit: $(addprefix sim-unit-,$(SIM_UNIT_BENCHES))
	@$(if $(SIM_UNIT_BENCHES),echo "sim-unit: $(words $(SIM_UNIT_BENCHES)) testbenches passed",echo "sim-unit: SKIPPED, no testbench under tb/unit")

# Top bench: files, top and runs from designs/mullano_pnc.json, each run with the clock period added last
sim_top_bench = $(if $(wildcard $(call design_json,mullano_pnc)),$(call design_field,mullano_pnc,bench $(1)))
sim_top_inputs = $(call design_files,mullano_pnc) $(call include_files,mullano_pnc) $(call sim_top_bench,files) \
	$(SIM_MODELS) $(call design_json,mullano_pnc) tools/sim.mk
sim_top_command = dir=$(BUILD)/sim/top && rm -rf $$dir && mkdir -p $$dir && \
	top="$(call sim_top_bench,top)" && \
	if [ -z "$$top" ]; then echo "sim-top: FAIL, no bench in $(call design_json,mullano_pnc)"; exit 1; fi && \
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(call design_json,mullano_pnc)) && \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(call design_json,mullano_pnc) > $$dir/runs.txt && \
	runs=0 && while read -r plusargs; do \
	    runs=$$((runs + 1)); log=$$dir/run$$runs.log; \
	    echo "sim-top: $$top $$plusargs +period_ns=$$period"; \
	    poppy sim $(addprefix -I ,$(call design_includes,mullano_pnc) $(call sim_top_bench,inc)) \
	        $(call design_files,mullano_pnc) $(SIM_MODELS) $(call sim_top_bench,files) \
	        --top $$top --seed $(SIM_SEED) --threads $(THREADS) $$plusargs +period_ns=$$period \
	        > $$log 2>&1 || { echo "  FAIL, exit $$?, see $$log"; exit 1; }; \
	    $(call sim_verdict,$$log) || exit 1; \
	done < $$dir/runs.txt && \
	if [ $$runs -eq 0 ]; then echo "sim-top: FAIL, the bench lists no run"; exit 1; fi

sim-top:
	@test -f $(call design_json,mullano_pnc) || { echo "sim-top: FAIL, $(call design_json,mullano_pnc) is missing"; exit 1; }
	@$(call stage,$(BUILD)/sim/top/stamp,$(sim_top_inputs),$(SIM_VERSION) $(SIM_SEED),$(sim_top_command))
