# Synthesis with gatesyn

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Slow-corner RVT and LVT cells, then the macros, because the first library sets the units
SYNTH_GROUPS := AO INVBUF OA SIMPLE SEQ
SYNTH_VT := R L
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(SYNTH_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))) \
	$(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib

# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. The other patterns are the platform's own.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Setup margin for scan (about 18 ps) and placement, on top of the constraints
SYNTH_MARGIN_PS := 20
SYNTH_EFFORT := medium

synth_blackboxes.mullano_pnc := pnc_lane pnc_est
synth_resets.pnc_lane := rst_n
synth_resets.pnc_est := rst_n
synth_resets.mullano_pnc := rst_n ahb_hresetn

synth_inputs = $(call design_files,$(1)) $(call include_files,$(1)) constraints/$(1).sdc \
	tools/synth.tcl tools/synth.mk $(SYNTH_LIBS)
synth_settings = $(SYNTH_VERSION) $(SYNTH_DONT_USE) $(SYNTH_MARGIN_PS) $(SYNTH_EFFORT) $(THREADS) $(synth_blackboxes.$(1))

# Run one level and keep the tool's log
synth_command = out=$(BUILD)/$(1)/synth && rm -rf $$out/stages $$out/$(1).v && \
	echo "synth-$(1): $(words $(call design_files,$(1))) files, log in $$out/synth.log" && \
	SIGNOFF_MODE=func \
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$$out \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_MARGIN_PS=$(SYNTH_MARGIN_PS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(call design_files,$(1))" \
	SYNTH_INCLUDE="$(call design_includes,$(1))" \
	SYNTH_BLACKBOXES="$(synth_blackboxes.$(1))" \
	SYNTH_RESETS="$(synth_resets.$(1))" \
	SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	gatesyn --run-record $$out/run.json tools/synth.tcl 2>&1 | tee $$out/synth.log | grep -E '^(synth:|ERROR|Note: \[FLOW-04[0-2]\])' && \
	test -s $$out/$(1).v

synth-%:
	$(call check_level,$*)
	@$(call stage,$(BUILD)/$*/synth/stamp,$(call synth_inputs,$*),$(call synth_settings,$*),$(call synth_command,$*))
