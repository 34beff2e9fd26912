# Layout through global placement with laypnr

LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
LAYOUT_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Placement density of each level
PLACE_DENSITY.pnc_lane := 0.65
PLACE_DENSITY.pnc_est := 0.65
PLACE_DENSITY.mullano_pnc := 0.60

# Picture width in pixels; the top needs more to show its small cells
PICTURE_WIDTH.pnc_lane := 1600
PICTURE_WIDTH.pnc_est := 1600
PICTURE_WIDTH.mullano_pnc := 3200

# Partitions whose abstracts the top reads
LAYOUT_BLOCKS := pnc_lane pnc_est

LAYOUT_HELP := "  place-LEVEL      floorplan, scan, grid, pins and placement into $(BUILD)/LEVEL/layout" \
	"  abstract-LEVEL   LEF abstract of a placed partition" \
	"  check-floorplan-LEVEL  hold the placed level to the floorplan and scan targets" \
	"  check-floorplan-bad  show that the floorplan check fails on a lane with a memory turned round"

layout_dir = $(BUILD)/$(1)/layout
layout_netlist = $(BUILD)/$(1)/synth/$(1).v
layout_block_lefs = $(if $(filter mullano_pnc,$(1)),$(foreach block,$(LAYOUT_BLOCKS),$(call layout_dir,$(block))/$(block).lef))
layout_level_files = $(sort $(wildcard flow/$(1)/*.tcl))
layout_power = $(or $(wildcard flow/$(1)/power.tcl),flow/power.tcl)

# Environment of every stage; $(2) input database, $(3) output database, $(4) constraint mode
layout_env = LEVEL=$(1) \
	NETLIST=$(call layout_netlist,$(1)) \
	SDC=constraints/$(1).sdc \
	SIGNOFF_MODE=$(or $(4),layout) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_DIR=flow \
	RESULTS_DIR=$(call layout_dir,$(1)) \
	REPORTS_DIR=$(call layout_dir,$(1))/reports \
	BLOCK_LEFS="$(call layout_block_lefs,$(1))" \
	PLACE_DENSITY=$(PLACE_DENSITY.$(1)) \
	IN_DB=$(call layout_dir,$(1))/$(2) \
	OUT_DB=$(call layout_dir,$(1))/$(3) \
	OUT_DEF=$(call layout_dir,$(1))/$(basename $(3)).def \
	OUT_LEF=$(call layout_dir,$(1))/$(1).lef

# Run one stage script; $(2) script, $(3) input database, $(4) output file, $(5) stage name,
# $(6) constraint mode
layout_run = dir=$(call layout_dir,$(1)) && mkdir -p $$dir/logs && \
	echo "layout-$(1): $(5), log in $$dir/logs/$(5).log" && rm -f $$dir/$(4) && \
	{ $(call layout_env,$(1),$(3),$(4),$(6)) \
	  laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $$dir/logs/$(5).log $(2) > /dev/null || \
	  { tail -20 $$dir/logs/$(5).log; false; }; } && \
	{ grep -E '^(floorplan|scan swap|power|pins|place|scan stitch|timing|abstract):' $$dir/logs/$(5).log || true; } && \
	test -s $$dir/$(4)

# Stage inputs: the scripts that it runs and the files before it
layout_common = flow/kit.tcl tools/layout.mk
layout_timed = flow/corner.tcl constraints/$(1).sdc
layout_inputs.1_floorplan = $(call layout_netlist,$(1)) flow/floorplan.tcl $(call layout_level_files,$(1)) \
	$(call layout_block_lefs,$(1))
layout_inputs.2_scan_swap = $(call layout_dir,$(1))/1_floorplan.odb flow/scan_swap.tcl
layout_inputs.3_power = $(call layout_dir,$(1))/2_scan_swap.odb $(call layout_power,$(1)) flow/supply_pins.tcl
layout_inputs.4_pins = $(call layout_dir,$(1))/3_power.odb flow/pins.tcl flow/tracks.tcl $(call layout_level_files,$(1))
layout_inputs.5_global_place = $(call layout_dir,$(1))/4_pins.odb flow/global_place.tcl $(call layout_timed,$(1)) \
	$(call layout_level_files,$(1))
layout_inputs.6_placed = $(call layout_dir,$(1))/5_global_place.odb flow/scan_stitch.tcl $(call layout_timed,$(1))
layout_inputs.timing = $(call layout_dir,$(1))/6_placed.odb flow/timing.tcl $(call layout_timed,$(1))
layout_inputs.timing_func = $(layout_inputs.timing)
layout_inputs.abstract = $(call layout_dir,$(1))/6_placed.odb flow/abstract.tcl
layout_inputs.picture = $(call layout_dir,$(1))/6_placed.def flow/picture.tcl $(call layout_block_lefs,$(1))

layout_settings = $(LAYOUT_VERSION) $(LAYOUT_THREADS) $(PLACE_DENSITY.$(1))

# Every stage's recipe runs; the stamp's hash decides whether the tool does
.PHONY: layout-always
layout-always:

# $(1) level, $(2) stage, $(3) script, $(4) input database, $(5) output file, $(6) constraint mode
define layout_stage_rule
$(call layout_dir,$(1))/$(5): $(filter %.odb %.def %.v %.lef,$(call layout_inputs.$(2),$(1))) layout-always
	@$$(call stage,$(call layout_dir,$(1))/stamps/$(2),$$(call layout_inputs.$(2),$(1)) $(layout_common),\
	  $$(call layout_settings,$(1)),$$(call layout_run,$(1),$(3),$(4),$(5),$(2),$(6)))
endef

define layout_level_rules
$(call layout_stage_rule,$(1),1_floorplan,flow/floorplan.tcl,,1_floorplan.odb)
$(call layout_stage_rule,$(1),2_scan_swap,flow/scan_swap.tcl,1_floorplan.odb,2_scan_swap.odb)
$(call layout_stage_rule,$(1),3_power,$(call layout_power,$(1)),2_scan_swap.odb,3_power.odb)
$(call layout_stage_rule,$(1),4_pins,flow/pins.tcl,3_power.odb,4_pins.odb)
$(call layout_stage_rule,$(1),5_global_place,flow/global_place.tcl,4_pins.odb,5_global_place.odb)
$(call layout_stage_rule,$(1),6_placed,flow/scan_stitch.tcl,5_global_place.odb,6_placed.odb)
$(call layout_stage_rule,$(1),timing,flow/timing.tcl,6_placed.odb,reports/summary_layout.txt,layout)
$(call layout_stage_rule,$(1),timing_func,flow/timing.tcl,6_placed.odb,reports/summary_func.txt,func)
$(call layout_stage_rule,$(1),abstract,flow/abstract.tcl,6_placed.odb,$(1).lef)

$(call layout_netlist,$(1)): synth-$(1)

$(call layout_dir,$(1))/6_placed.def: $(call layout_dir,$(1))/6_placed.odb

$(call layout_dir,$(1))/$(1).png: $(call layout_dir,$(1))/6_placed.def $(call layout_block_lefs,$(1)) layout-always
	@$$(call stage,$(call layout_dir,$(1))/stamps/picture,$$(call layout_inputs.picture,$(1)) $(layout_common),\
	  $(LAYOUT_VERSION) $(PICTURE_WIDTH.$(1)),\
	  echo "layout-$(1): picture" && \
	  LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(call layout_block_lefs,$(1))" \
	  IN_DEF=$(call layout_dir,$(1))/6_placed.def OUT_IMAGE=$$@ IMAGE_WIDTH=$(PICTURE_WIDTH.$(1)) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(LAYOUT_THREADS) -no_init -no_splash -exit -log $(call layout_dir,$(1))/logs/picture.log flow/picture.tcl > /dev/null && \
	  test -s $$@)

.PHONY: place-$(1) abstract-$(1) check-floorplan-$(1)
place-$(1): $(call layout_dir,$(1))/reports/summary_layout.txt $(call layout_dir,$(1))/reports/summary_func.txt \
  $(call layout_dir,$(1))/$(1).png
	@sed 's/^/place-$(1): layout mode: /' $(call layout_dir,$(1))/reports/summary_layout.txt
	@grep -E '^(worst|wns|tns|hold)' $(call layout_dir,$(1))/reports/summary_func.txt | sed 's/^/place-$(1): func mode: /' 

abstract-$(1): $(call layout_dir,$(1))/$(1).lef

check-floorplan-$(1): place-$(1)
	openroad -threads $(LAYOUT_THREADS) -no_init -no_splash -python -exit scripts/check_floorplan.py $(1) $(call layout_dir,$(1)) \
	  $(call layout_block_lefs,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call layout_level_rules,$(level))))

# Show that the floorplan check fails on a lane with one buffer memory turned round
.PHONY: check-floorplan-bad
check-floorplan-bad: place-pnc_lane
	@bad=$(call layout_dir,pnc_lane)/bad && rm -rf $$bad && mkdir -p $$bad/reports && \
	sed -E '0,/(fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) N /s//\1 FN /' \
	  $(call layout_dir,pnc_lane)/6_placed.def > $$bad/6_placed.def && \
	cp $(call layout_dir,pnc_lane)/1_floorplan.def $$bad/ && \
	cp $(call layout_dir,pnc_lane)/reports/summary_layout.txt $$bad/reports/ && \
	if openroad -threads $(LAYOUT_THREADS) -no_init -no_splash -python -exit scripts/check_floorplan.py pnc_lane $$bad; then \
	  echo "check-floorplan-bad: the check passed a turned memory"; false; \
	else \
	  echo "check-floorplan-bad: the check failed on the turned memory, as it must"; \
	fi
