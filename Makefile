# Mullano-PNC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.SUFFIXES:

LEVELS := pnc_lane pnc_est mullano_pnc
BUILD := build
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Design sources of a level, from designs/LEVEL.json once it exists
design_json = designs/$(1).json
design_field = $(shell python3 -c 'import json, sys, functools; v = functools.reduce(lambda d, k: (d or {}).get(k), sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(v) if isinstance(v, list) else (v or ""))' $(call design_json,$(1)) $(2))
shared_rtl := rtl/clock_gate.v rtl/sram_256x128.v rtl/sram_256x64.v rtl/sync.v
default_files.pnc_lane = $(shared_rtl) $(wildcard rtl/lane_*.v rtl/pnc_lane.v)
default_files.pnc_est = $(shared_rtl) $(wildcard rtl/est_*.v rtl/pnc_est.v)
default_files.mullano_pnc = $(sort $(wildcard rtl/*.v rtl/*.sv))
design_files = $(if $(wildcard $(call design_json,$(1))),$(call design_field,$(1),files),$(default_files.$(1)))
design_includes = rtl $(if $(wildcard $(call design_json,$(1))),$(call design_field,$(1),inc))
include_files = $(wildcard $(addsuffix /*.vh,$(call design_includes,$(1))) $(addsuffix /*.svh,$(call design_includes,$(1))))
check_level = $(if $(filter $(1),$(LEVELS)),,$(error unknown level '$(1)', choose one of $(LEVELS)))

# Run a stage unless its stamp holds the hash of its inputs' contents and settings.
# $(1) stamp, $(2) input files, $(3) settings, $(4) command
stage = mkdir -p $(dir $(1)) && \
	hash=$$( { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -d' ' -f1 ) && \
	if [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, not redone"; \
	else \
	    rm -f $(1) && ( $(4) ) && echo $$hash > $(1); \
	fi

include tools/synth.mk
include tools/equiv.mk
include tools/sim.mk
-include tools/layout.mk

.PHONY: help synth equiv
help:
	@echo "Targets:"
	@echo "  synth-LEVEL      synthesize one level into $(BUILD)/LEVEL/synth"
	@echo "  equiv-LEVEL    prove the synthesized netlist of a level equal to its RTL"
	@echo "  equiv-bad-LEVEL  show that the proof fails on a netlist with one output inverted"
	@echo "  synth, equiv     all levels"
	@echo "  sim              unit testbenches under tb/unit and the top testbench"
	@echo "  signoff          rebuild every level to GDS, run the full sign-off and the own checks"
	@echo "  sim-unit, sim-top  either half"
	@echo "  equiv-placed-LEVEL  prove the placed netlist of a level equal to its RTL"
	@echo "  equiv-placed-bad-LEVEL  the same proof on a placed netlist with one output inverted, which must fail"
	@echo "  scan-sim-LEVEL   shift a pattern through every scan chain of a placed netlist"
	@echo "  scan-sim-bad-LEVEL  the same with one scan connection cut, which must fail"
	@echo "  xcheck           four-state run of the top RTL: no control output unknown after reset"
	@echo "  xcheck-bad       the same on RTL with one register left without reset, which must fail"
	@echo "  mutant-proof-pnc_lane  prove the lane's surviving mutants against its netlist with no mutant on"
	@echo "  slvt-share       SLVT share of each level and of the whole, from the final netlists"
	@echo "  slvt-share-bad   show that the SLVT script refuses a top without partitions"
	@echo "  ci               what CI runs: model, testbench, mutants, coverage, the lane's flow and its proof, early sign-off"
	@$(if $(LAYOUT_HELP),printf '%s\n' $(LAYOUT_HELP))
	@echo "Levels: $(LEVELS). Every stage is redone only when the contents of its inputs change."

synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

# Continuous integration
# Sign-off reads its inputs from build/, so CI runs there. Steps run three at a time, each with 4 threads.
CI_STEPS := mutants place-pnc_lane function-pnc_lane place-pnc_est function-pnc_est function-mullano_pnc model \
	equiv-placed-pnc_lane floorplan-pnc_lane early-pnc_lane early-pnc_est early-mullano_pnc \
	coverage-pnc_lane coverage-pnc_est coverage-mullano_pnc
ci_step = @scripts/ci_step.sh $(BUILD)/ci $(patsubst ci-%,%,$@)
signoff_early = signoff run signoff/$(1).toml --early $(2) -j $(THREADS) --out $(BUILD)/signoff/ci_early_$(1)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@test "$(BUILD)" = build || { echo "ci: sign-off reads build/, so CI runs only there"; exit 1; }
	@scripts/ci.sh $(CI_STEPS)

ci-model:
	$(ci_step) 'python3 model/test_model.py'

ci-mutants:
	$(ci_step) 'signoff run signoff/mullano_pnc.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/ci_mutants'

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(ci_step) 'signoff run signoff/$*.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_$*'

# Coverage of lines and branches on each level, since the RTL freeze
$(addprefix ci-coverage-,$(LEVELS)): ci-coverage-%:
	$(ci_step) 'signoff run signoff/$*.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/ci_coverage_$*'

ci-place-pnc_lane ci-place-pnc_est: ci-place-%:
	$(ci_step) '$(MAKE) --no-print-directory place-$*'

ci-equiv-placed-pnc_lane: ci-place-pnc_lane
	$(ci_step) '$(MAKE) --no-print-directory equiv-placed-pnc_lane'

ci-floorplan-pnc_lane: ci-place-pnc_lane
	$(ci_step) '$(MAKE) --no-print-directory check-floorplan-pnc_lane check-floorplan-bad'

ci-early-pnc_lane ci-early-pnc_est: ci-early-%: ci-place-%
	$(ci_step) '$(call signoff_early,$*,$(BUILD)/$*/layout/6_placed.def)'

# The top is judged on its synthesized netlist, with the partitions' abstracts
ci-early-mullano_pnc: ci-place-pnc_lane ci-place-pnc_est
	$(ci_step) '$(MAKE) --no-print-directory abstract-pnc_lane abstract-pnc_est synth-mullano_pnc && \
	  $(call signoff_early,mullano_pnc,$(BUILD)/mullano_pnc/synth/mullano_pnc.v)'

# SLVT share of each level and of the whole block, from the final netlists
slvt_netlists = $(BUILD)/mullano_pnc/layout/final.v $(BUILD)/pnc_lane/layout/final.v $(BUILD)/pnc_est/layout/final.v

.PHONY: slvt-share slvt-share-bad
slvt-share:
	python3 scripts/slvt_share.py $(slvt_netlists)

# The top's netlist given as the lane's must fail, since it holds no partition instance
slvt-share-bad:
	@if python3 scripts/slvt_share.py $(BUILD)/pnc_lane/layout/final.v $(BUILD)/pnc_lane/layout/final.v \
	    $(BUILD)/pnc_est/layout/final.v; then echo "slvt-share-bad: FAIL, a top without partitions passed"; exit 1; \
	else echo "slvt-share-bad: PASS, the top without partitions was refused"; fi

# Rebuild every level to GDS and run the full sign-off and the own checks, outside CI
.PHONY: signoff
signoff:
	$(MAKE) route-pnc_lane views-pnc_lane route-pnc_est views-pnc_est
	$(MAKE) route-mullano_pnc gds-mullano_pnc flat-timing
	failed=0; \
	for level in $(LEVELS); do \
	    echo "signoff: $$level"; \
	    signoff run signoff/$$level.toml --out $(BUILD)/signoff/full_$$level || failed=$$((failed + 1)); \
	done; \
	for target in scan-sim xcheck slvt-share $(addprefix check-floorplan-,$(LEVELS)); do \
	    $(MAKE) $$target || failed=$$((failed + 1)); \
	done; \
	python3 model/evm_check.py || failed=$$((failed + 1)); \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0
