# Hand-off views of every level, with laypnr for timing and abstracts; parasitics come from each level's final stage

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_MODES := func shift
VIEWS_TOLERANCE := 0.5
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

VIEWS_HELP := "  views            GDS, LEF, Liberty, netlists, SPEF and SDC of every level into $(VIEWS_DIR)/LEVEL" \
	"  views-check      read the top's Liberty and LEF afresh: ports, arcs and pin positions" \
	"  views-check-bad  the same check on a LEF with one pin moved and a Liberty with one arc dropped, which must fail" \
	"  views-sdc-bad    the SDC comparison on a written SDC with one budget moved, which must fail" \
	"  views-pins       write the top's pin tables from its final DEF into doc/integration.rst"

view_dir = $(VIEWS_DIR)/$(1)
view_odb = $(call layout_dir,$(1))/final.odb

# Parasitics of a corner: each level's final SPEF, which OpenROAD extracted from its DEF as
# sign-off does. The top's was extracted here by laypnr before, and the hand-off SDC then read
# the top's hold at FF 7.1 ps below sign-off (run views-9).
view_spef = $(if $(filter mullano_pnc,$(1)),$(call view_dir,$(1))/$(1)_$(2).spef,$(call layout_dir,$(1))/final_$(2).spef)

# Views of the partitions that the top is timed with at a corner
view_block_libs = $(if $(filter mullano_pnc,$(1)),$(foreach block,$(LAYOUT_BLOCKS),$(call layout_dir,$(block))/$(block)_$(2).lib))

# The top's case analysis reaches into the partitions' models and the reader warns of it
view_sdc_warnings = $(if $(filter mullano_pnc,$(1)),allow,stop)

view_files = $(call view_dir,$(1))/$(1).gds $(call view_dir,$(1))/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(1)_$(corner).lib) \
	$(call view_dir,$(1))/$(1).v $(call view_dir,$(1))/$(1)_pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_dir,$(1))/$(1)_$(mode)_$(corner).sdc))

# Run one laypnr session; $(1) script, $(2) log, $(3) environment
view_run = mkdir -p $(dir $(2)) && \
	{ $(3) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	  laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(2) $(1) > /dev/null || { tail -20 $(2); false; }; }

# Environment of a timing session; $(1) level, $(2) corner
view_timing_env = LEVEL=$(1) VIEW_CORNER=$(2) IN_DB=$(call view_odb,$(1)) SPEF=$(call view_spef,$(1),$(2)) \
	BLOCK_LIBS="$(call view_block_libs,$(1),$(2))" SDC_WARNINGS=$(call view_sdc_warnings,$(1))
view_timing_inputs = $(call view_odb,$(1)) $(call view_spef,$(1),$(2)) $(call view_block_libs,$(1),$(2)) \
	constraints/$(1).sdc /opt/signoff/sdc.tcl flow/handoff_sdc.tcl flow/libraries.tcl flow/constraints.tcl \
	scripts/compare_slack.py tools/views.mk

# Redo a stage whose output is missing, even where its stamp is current
view_stage = { test -s $(2) || rm -f $(1); } && $(call stage,$(1),$(3),$(4),$(5))

# Copy a file that the layout made, as a hard link where the file system allows
view_copy = mkdir -p $(dir $(2)) && rm -f $(2) && { ln $(1) $(2) 2>/dev/null || cp $(1) $(2); }

# Write one mode's SDC at one corner from the project's constraints, read it back alone and
# compare the two timings; $(1) level, $(2) mode, $(3) corner
define view_sdc_rule
$(VIEWS_WORK)/$(1)_$(2)_$(3).sdc: $(filter-out tools/views.mk,$(call view_timing_inputs,$(1),$(3))) layout-always
	@$$(call view_stage,$(VIEWS_WORK)/stamps/sdc_$(1)_$(2)_$(3),$$@,$(call view_timing_inputs,$(1),$(3)),\
	  $(LAYOUT_VERSION) $(VIEWS_TOLERANCE),\
	  echo "views-$(1): $(2) SDC at $(3)" && rm -f $$@ $$@.new && \
	  $(call view_run,flow/handoff_sdc.tcl,$(VIEWS_WORK)/logs/sdc_$(1)_$(2)_$(3).log,\
	    $(call view_timing_env,$(1),$(3)) SIGNOFF_MODE=$(2) SDC=constraints/$(1).sdc OUT_SDC=$$@.new \
	    OUT_REPORT=$(VIEWS_WORK)/$(1)_$(2)_$(3).ref) && \
	  $(call view_run,flow/handoff_sdc.tcl,$(VIEWS_WORK)/logs/sdc_check_$(1)_$(2)_$(3).log,\
	    $(call view_timing_env,$(1),$(3)) SIGNOFF_MODE=$(2) SDC=$$@.new OUT_REPORT=$(VIEWS_WORK)/$(1)_$(2)_$(3).written) && \
	  python3 scripts/compare_slack.py --tolerance $(VIEWS_TOLERANCE) \
	    $(VIEWS_WORK)/$(1)_$(2)_$(3).ref $(VIEWS_WORK)/$(1)_$(2)_$(3).written | sed 's/^/views-$(1): /' && \
	  mv $$@.new $$@)

$(call view_dir,$(1))/$(1)_$(2)_$(3).sdc: $(VIEWS_WORK)/$(1)_$(2)_$(3).sdc
	@$$(call view_copy,$$<,$$@)
endef

# Netlist with supply pins
define view_physical_rule
$(call view_dir,$(1))/$(1)_pg.v: $(call view_odb,$(1)) flow/handoff_physical.tcl layout-always
	@$$(call view_stage,$(VIEWS_WORK)/stamps/physical_$(1),$(call view_dir,$(1))/$(1)_pg.v,\
	  $(call view_odb,$(1)) flow/handoff_physical.tcl tools/views.mk,$(LAYOUT_VERSION),\
	  echo "views-$(1): netlist with supplies" && \
	  $(call view_run,flow/handoff_physical.tcl,$(VIEWS_WORK)/logs/physical_$(1).log,\
	    IN_DB=$(call view_odb,$(1)) OUT_NETLIST=$(call view_dir,$(1))/$(1)_pg.v) && \
	  grep '^physical:' $(VIEWS_WORK)/logs/physical_$(1).log | sed 's/^/views-$(1): /')

$(call view_dir,$(1))/$(1).gds: $(call layout_dir,$(1))/final.gds
	@$$(call view_copy,$$<,$$@)

$(call view_dir,$(1))/$(1).v: $(call layout_dir,$(1))/final.v
	@$$(call view_copy,$$<,$$@)
endef

# Partitions: abstract, timing views and parasitics as their own back end wrote them
define view_block_rules
$(call view_dir,$(1))/$(1).lef: $(call layout_dir,$(1))/$(1)_final.lef
	@$$(call view_copy,$$<,$$@)

$(foreach corner,$(VIEW_CORNERS),
$(call view_dir,$(1))/$(1)_$(corner).lib: $(call layout_dir,$(1))/$(1)_$(corner).lib
	@$$(call view_copy,$$<,$$@)

$(call view_dir,$(1))/$(1)_$(corner).spef: $(call layout_dir,$(1))/final_$(corner).spef
	@$$(call view_copy,$$<,$$@))
endef

$(foreach level,$(LEVELS),$(eval $(call view_physical_rule,$(level))))
$(foreach level,$(LAYOUT_BLOCKS),$(eval $(call view_block_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES) $(if $(filter mullano_pnc,$(level)),layout),\
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(level),$(mode),$(corner))))))

# Top: abstract from the final database, and a timing view a corner from the layout-mode SDC
top_views := $(call view_dir,mullano_pnc)

$(top_views)/mullano_pnc.lef: $(top_dir)/final.odb flow/abstract.tcl layout-always
	@$(call view_stage,$(VIEWS_WORK)/stamps/abstract_mullano_pnc,$@,$(top_dir)/final.odb flow/abstract.tcl tools/views.mk,\
	  $(LAYOUT_VERSION),\
	  echo "views-mullano_pnc: abstract" && rm -f $@ && \
	  $(call view_run,flow/abstract.tcl,$(VIEWS_WORK)/logs/abstract_mullano_pnc.log,\
	    IN_DB=$(top_dir)/final.odb OUT_LEF=$@) && \
	  grep '^abstract:' $(VIEWS_WORK)/logs/abstract_mullano_pnc.log | sed 's/^/views-mullano_pnc: /' && test -s $@)

define view_top_lib_rule
$(top_views)/mullano_pnc_$(1).lib: $(top_dir)/final.odb $(top_views)/mullano_pnc_$(1).spef \
  $(VIEWS_WORK)/mullano_pnc_layout_$(1).sdc $(call view_block_libs,mullano_pnc,$(1)) flow/handoff_view.tcl layout-always
	@$$(call view_stage,$(VIEWS_WORK)/stamps/lib_mullano_pnc_$(1),$$@,$$(filter-out layout-always,$$^) tools/views.mk,\
	  $(LAYOUT_VERSION),\
	  echo "views-mullano_pnc: timing view at $(1)" && rm -f $$@ && \
	  $(call view_run,flow/handoff_view.tcl,$(VIEWS_WORK)/logs/lib_mullano_pnc_$(1).log,\
	    LEVEL=mullano_pnc VIEW_CORNER=$(1) IN_DB=$(top_dir)/final.odb SPEF=$(top_views)/mullano_pnc_$(1).spef \
	    SDC=$(VIEWS_WORK)/mullano_pnc_layout_$(1).sdc BLOCK_LIBS="$(call view_block_libs,mullano_pnc,$(1))" \
	    OUT_LIB=$$@) && \
	  grep '^view:' $(VIEWS_WORK)/logs/lib_mullano_pnc_$(1).log | sed 's/^/views-mullano_pnc: /' && test -s $$@)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_top_lib_rule,$(corner))))

# The top's parasitics: one extraction, which serves every corner
$(foreach corner,$(VIEW_CORNERS),$(top_views)/mullano_pnc_$(corner).spef): $(top_views)/mullano_pnc_%.spef: $(top_dir)/final.spef
	@$(call view_copy,$<,$@)

check_views = openroad -threads $(LAYOUT_THREADS) -no_init -no_splash -python -exit scripts/check_views.py \
	--def $(top_dir)/final.def --tech-lef $(TECH_LEF)

.PHONY: views views-check views-check-bad views-sdc-bad views-pins
views: $(foreach level,$(LEVELS),$(call view_files,$(level))) views-check
	@cd $(VIEWS_DIR) && find $(LEVELS) -type f | sort | xargs sha256sum > MANIFEST.sha256 && \
	  find $(LEVELS) -type f | sort | xargs ls -l | awk '{print "views: " $$5, $$9}'

views-check: $(top_views)/mullano_pnc.lef $(foreach corner,$(VIEW_CORNERS),$(top_views)/mullano_pnc_$(corner).lib) \
  $(top_dir)/final.def
	$(check_views) --lef $(top_views)/mullano_pnc.lef $(foreach corner,$(VIEW_CORNERS),--lib $(top_views)/mullano_pnc_$(corner).lib)

# A pin moved by 1 um in the LEF, and one output's clock-to-output arc dropped from the Liberty,
# must each fail the check
views-check-bad: $(top_views)/mullano_pnc.lef $(top_views)/mullano_pnc_SS.lib $(top_dir)/final.def
	@bad=$(VIEWS_WORK)/bad && mkdir -p $$bad && failed=0 && \
	python3 scripts/bad_views.py lef $(top_views)/mullano_pnc.lef $$bad/mullano_pnc.lef --pin dout0_tvalid --step 1 && \
	if $(check_views) --lef $$bad/mullano_pnc.lef --lib $(top_views)/mullano_pnc_SS.lib > $$bad/lef.log 2>&1; then \
	  echo "views-check-bad: the check passed a LEF with a pin moved"; failed=1; \
	else grep 'FAIL' $$bad/lef.log | cut -c1-240; fi && \
	python3 scripts/bad_views.py lib $(top_views)/mullano_pnc_SS.lib $$bad/mullano_pnc_SS.lib --pin dout0_tvalid && \
	if $(check_views) --lef $(top_views)/mullano_pnc.lef --lib $$bad/mullano_pnc_SS.lib > $$bad/lib.log 2>&1; then \
	  echo "views-check-bad: the check passed a Liberty with an arc dropped"; failed=1; \
	else grep 'FAIL' $$bad/lib.log | cut -c1-240; fi && \
	test $$failed -eq 0 && echo "views-check-bad: the check failed on both broken views, as it must"

# The lane's written func SDC at SS with the budget of its tightest port moved by 10 ps
views-sdc-bad: $(VIEWS_WORK)/pnc_lane_func_SS.sdc
	@bad=$(VIEWS_WORK)/bad && mkdir -p $$bad && \
	python3 scripts/bad_views.py sdc $< $$bad/pnc_lane_func_SS.sdc --report $(VIEWS_WORK)/pnc_lane_func_SS.ref && \
	$(call view_run,flow/handoff_sdc.tcl,$$bad/sdc.log,$(call view_timing_env,pnc_lane,SS) SIGNOFF_MODE=func \
	  SDC=$$bad/pnc_lane_func_SS.sdc OUT_REPORT=$$bad/pnc_lane_func_SS.written) && \
	if python3 scripts/compare_slack.py --tolerance $(VIEWS_TOLERANCE) $(VIEWS_WORK)/pnc_lane_func_SS.ref \
	  $$bad/pnc_lane_func_SS.written; then \
	  echo "views-sdc-bad: the comparison passed a moved budget"; false; \
	else echo "views-sdc-bad: the comparison failed on the moved budget, as it must"; fi

views-pins: $(top_dir)/final.def
	python3 scripts/pin_table.py $< --update doc/integration.rst
