# Bzura-SOD implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

include flow/config.mk
include flow/sod_lane.mk
include flow/sod_quad.mk

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(KIT_THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(KIT_THREADS)
KLAYOUT := klayout -zz

# Settings of one stage: the shared ones, then the level's, with the level's prefix taken off.
# $(1) level, $(2) stage prefixes
setting_names = $(sort $(foreach prefix,KIT $(1),$(filter $(prefix)_%,$(.VARIABLES))))
level_setting_names = $(sort $(foreach prefix,KIT $(2),$(filter $(1)_$(prefix)_%,$(.VARIABLES))))
stage_env = $(foreach name,$(call setting_names,$(2)),$(name)='$(strip $($(name)))';) \
            $(foreach name,$(call level_setting_names,$(1),$(2)),$(name:$(1)_%=%)='$(strip $($(name)))';) \
            LEVEL=$(1); BUILD_DIR=$(BUILD)/$(1)

# Views of the hardened blocks that a level places
block_views = $($(1)_KIT_BLOCK_LEFS) $($(1)_KIT_BLOCK_SLOW_LIBS) $($(1)_KIT_BLOCK_TYPICAL_LIBS) $($(1)_KIT_BLOCK_FAST_LIBS)

# Tool by script: KLayout for pictures, OpenROAD's Python for OpenDB scripts, else OpenROAD
KLAYOUT_SCRIPTS := flow/image.py
tool = $(if $(filter $(KLAYOUT_SCRIPTS),$(1)),$(KLAYOUT) -r $(1),$(if $(filter %.py,$(1)),$(OPENROAD_PYTHON) $(1),$(OPENROAD) $(1)))

# One stage: $(1) level, $(2) output, $(3) input, $(4) stage prefixes, $(5) script, $(6) other inputs
define stage
$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/$(2).stamp $(3) $(filter $(BUILD)/%,$(6)) $(call block_views,$(1))
	flow/run.sh $$< INPUT=$(3) OUTPUT=$$@ $(call tool,$(5))
$(BUILD)/$(1)/$(2).stamp: FORCE | $(BUILD)/$(1)
	@flow/stamp.sh $$@ "$(call stage_env,$(1),$(4))" flow/load.tcl $(5) $(filter-out $(BUILD)/%,$(6))
endef

# Synthesis: $(1) level
define synthesis
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.v.stamp
	flow/run.sh $$< OUTPUT=$$@ $(YOSYS) -c flow/synth.tcl
$(BUILD)/$(1)/1_synth.v.stamp: FORCE | $(BUILD)/$(1)
	@flow/stamp.sh $$@ "$(call stage_env,$(1),SYNTH)" flow/synth.tcl $($(1)_SYNTH_RTL)
endef

# Stages of a level: $(1) level
define level
$(call synthesis,$(1))
$(call stage,$(1),2_1_scan.odb,$(BUILD)/$(1)/1_synth.v,SCAN SYNTH,flow/scan_swap.py,flow/plan.py)
$(call stage,$(1),2_2_floorplan.odb,$(BUILD)/$(1)/2_1_scan.odb,FLOORPLAN,$($(1)_FLOORPLAN_SCRIPT),flow/plan.py)
$(call stage,$(1),2_floorplan.odb,$(BUILD)/$(1)/2_2_floorplan.odb,GRID,$($(1)_GRID_SCRIPT),)
$(call stage,$(1),3_1_global.odb,$(BUILD)/$(1)/2_floorplan.odb,PLACE TIMING,flow/global_place.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),3_2_chains.odb,$(BUILD)/$(1)/3_1_global.odb,SCAN,flow/scan_stitch.py,flow/plan.py)
$(call stage,$(1),3_place.odb,$(BUILD)/$(1)/3_2_chains.odb,PLACE REPAIR TIMING,flow/place.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),3_place.rpt,$(BUILD)/$(1)/3_place.odb,REPORT TIMING,flow/report.tcl,$($(1)_TIMING_SDC))
$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/3_place.rpt
$(call stage,$(1),3_place.png,$(BUILD)/$(1)/3_place.def,IMAGE,flow/image.py,)
$(call stage,$(1),ci_check.rpt,$(BUILD)/$(1)/3_2_chains.odb,CHECK TIMING,flow/ci_check.tcl,$($(1)_TIMING_SDC))
$(BUILD)/$(1):
	mkdir -p $$@
endef

$(eval $(call level,sod_lane))
$(eval $(call level,sod_quad))

# Lane abstract for the quad, one corner a session
$(eval $(call stage,sod_lane,sod_lane.lef,$(BUILD)/sod_lane/3_place.odb,ABSTRACT,flow/abstract_lef.tcl,))
$(eval $(call stage,sod_lane,sod_lane_slow.lib,$(BUILD)/sod_lane/3_place.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_lane_TIMING_SDC)))
$(eval $(call stage,sod_lane,sod_lane_typical.lib,$(BUILD)/sod_lane/3_place.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_lane_TIMING_SDC)))
$(eval $(call stage,sod_lane,sod_lane_fast.lib,$(BUILD)/sod_lane/3_place.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_lane_TIMING_SDC)))

# Targets
.PHONY: lane-abstract lane quad lane-synth quad-synth lane-place quad-place ci-lane-place clean-lane clean-quad FORCE
FORCE:

lane-synth: $(BUILD)/sod_lane/1_synth.v
quad-synth: $(BUILD)/sod_quad/1_synth.v
lane-place: $(BUILD)/sod_lane/3_place.rpt
quad-place: $(BUILD)/sod_quad/3_place.rpt
lane: lane-place $(BUILD)/sod_lane/3_place.png lane-abstract
lane-abstract: $(foreach view,sod_lane.lef sod_lane_slow.lib sod_lane_typical.lib sod_lane_fast.lib,$(BUILD)/sod_lane/$(view))
quad: quad-place $(BUILD)/sod_quad/3_place.png

# CI: the partition through global placement and scan stitching, with the constraint,
# macro and supply checks
ci-lane-place: $(BUILD)/sod_lane/ci_check.rpt

clean-lane:
	rm -rf $(BUILD)/sod_lane
clean-quad:
	rm -rf $(BUILD)/sod_quad

# Placed figures of both levels, one CSV row each, for the runs table
.PHONY: figures
figures: $(BUILD)/sod_lane/3_place.rpt $(BUILD)/sod_quad/3_place.rpt
	@for level in sod_lane sod_quad; do \
	    awk -v level=$$level 'BEGIN { printf "%s", level } { printf ",%s=%s", $$1, $$2 } END { print "" }' \
	        $(BUILD)/$$level/3_place.metrics; \
	done

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	scripts/ci.sh
