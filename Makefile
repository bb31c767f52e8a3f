# Bzura-SOD implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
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
KLAYOUT_SCRIPTS := flow/image.py flow/gds.py flow/image_routed.py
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
$(call stage,$(1),3_place.rpt,$(BUILD)/$(1)/3_place.odb,REPORT TIMING CTS,flow/report.tcl,$($(1)_TIMING_SDC))
$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/3_place.rpt
$(call stage,$(1),3_place.png,$(BUILD)/$(1)/3_place.def,IMAGE,flow/image.py,)
$(call stage,$(1),4_1_tree.odb,$(BUILD)/$(1)/3_place.odb,CTS PLACE TIMING,flow/cts.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),4_2_skew.odb,$(BUILD)/$(1)/4_1_tree.odb,CTS SKEW TIMING,flow/skew.tcl,$($(1)_TIMING_SDC) $($(1)_SKEW_BLOCK_ARRIVAL))
$(BUILD)/$(1)/4_2_skew.offsets: $(BUILD)/$(1)/4_2_skew.odb
$(call stage,$(1),4_cts.odb,$(BUILD)/$(1)/4_2_skew.odb,CTS PLACE REPAIR HOLD LEAF TIMING,flow/cts_repair.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),4_2_skew.rpt,$(BUILD)/$(1)/4_2_skew.odb,REPORT TIMING CTS,flow/report.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),4_cts.rpt,$(BUILD)/$(1)/4_cts.odb,REPORT TIMING CTS,flow/report.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),5_1_grt.odb,$(BUILD)/$(1)/4_cts.odb,ROUTE PLACE REPAIR HOLD TIMING,flow/global_route.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),5_1_grt.rpt,$(BUILD)/$(1)/5_1_grt.odb,REPORT TIMING CTS,flow/report.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),5_route.odb,$(BUILD)/$(1)/5_1_grt.odb,ROUTE DETAIL TIMING,flow/detail_route.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),5_2_eco.swaps,$(BUILD)/$(1)/5_route.odb,ECO FINAL TIMING,flow/eco_find.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),5_3_eco.odb,$(BUILD)/$(1)/5_route.odb,ECO,flow/eco_apply.tcl,$(BUILD)/$(1)/5_2_eco.swaps)
$(call stage,$(1),5_4_resize.odb,$(BUILD)/$(1)/5_3_eco.odb,RESIZE ROUTE DETAIL PLACE REPAIR HOLD FINAL TIMING,flow/eco_resize.tcl,$($(1)_TIMING_SDC) $(BUILD)/$(1)/5_2_eco.swaps flow/eco_route.tcl)
$(call stage,$(1),5_5_pins.odb,$(BUILD)/$(1)/5_4_resize.odb,PINS ROUTE DETAIL PLACE REPAIR FINAL TIMING,flow/eco_pins.tcl,$($(1)_TIMING_SDC) flow/eco_route.tcl)
$(call stage,$(1),5_6_rehang.odb,$(BUILD)/$(1)/5_5_pins.odb,REHANG ROUTE DETAIL PLACE FINAL TIMING,flow/balance_rehang.tcl,$($(1)_TIMING_SDC) flow/clock_branches.tcl flow/eco_route.tcl)
$(call stage,$(1),5_7_balance.odb,$(BUILD)/$(1)/5_6_rehang.odb,BALANCE ROUTE DETAIL PLACE REPAIR HOLD FINAL TIMING,flow/balance.tcl,$($(1)_TIMING_SDC) flow/clock_branches.tcl flow/balance_apply.tcl flow/eco_route.tcl flow/balance_corner.tcl flow/balance_plan.py $(foreach corner,slow typical fast,$($(1)_BALANCE_BLOCK_ARRIVAL)_$(corner).arrival))
$(call stage,$(1),5_8_hold.odb,$(BUILD)/$(1)/5_7_balance.odb,ROUTED ROUTE DETAIL PLACE REPAIR HOLD BALANCE FINAL TIMING,flow/eco_hold.tcl,$($(1)_TIMING_SDC) flow/eco_route.tcl flow/clock_slew.tcl)
$(call stage,$(1),5_9_repair.odb,$(BUILD)/$(1)/5_8_hold.odb,CLOSE ROUTE DETAIL PLACE REPAIR HOLD FINAL TIMING,flow/eco_repair.tcl,$($(1)_TIMING_SDC) flow/eco_route.tcl)
$(call stage,$(1),5_10_roots.odb,$(BUILD)/$(1)/5_9_repair.odb,ROOTS ROUTE DETAIL PLACE FINAL TIMING,flow/eco_roots.tcl,$($(1)_TIMING_SDC) flow/eco_route.tcl $($(1)_ROOTS_BLOCK_ARRIVAL))
$(call stage,$(1),5_11_repair.odb,$(BUILD)/$(1)/5_10_roots.odb,CLOSE LAST ROUTE DETAIL PLACE REPAIR HOLD FINAL TIMING,flow/eco_repair_last.tcl,$($(1)_TIMING_SDC) flow/eco_repair.tcl flow/eco_route.tcl)
$(call stage,$(1),final.odb,$(BUILD)/$(1)/$($(1)_LAST_ECO),FINAL TIMING,flow/final.tcl,$($(1)_TIMING_SDC))
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb
$(call stage,$(1),final.rpt,$(BUILD)/$(1)/final.odb,REPORT TIMING CTS,flow/report.tcl,$($(1)_TIMING_SDC))
$(call stage,$(1),final.gds,$(BUILD)/$(1)/final.def,GDS,flow/gds.py,$($(1)_GDS_BLOCKS))
$(call stage,$(1),final.png,$(BUILD)/$(1)/final.gds,IMAGE,flow/image_routed.py,)
$(call stage,$(1),skew_schedule.tsv,$(BUILD)/$(1)/final.odb,REPORT TIMING,flow/skew_schedule.tcl,$($(1)_TIMING_SDC) $(BUILD)/$(1)/4_2_skew.offsets)
$(call stage,$(1),ci_check.rpt,$(BUILD)/$(1)/3_2_chains.odb,CHECK TIMING,flow/ci_check.tcl,$($(1)_TIMING_SDC))
$(BUILD)/$(1):
	mkdir -p $$@
endef

$(eval $(call level,sod_lane))
$(eval $(call level,sod_quad))

# Hand-off set of every routed level
# The set's rules expand each level's settings as they are read, so the file comes
# after the last level's settings.
include flow/handoff.mk

# Lane views for the quad, one corner a session
$(eval $(call stage,sod_lane,sod_lane.lef,$(BUILD)/sod_lane/final.odb,ABSTRACT,flow/abstract_lef.tcl,))
$(eval $(call stage,sod_lane,sod_lane_slow.lib,$(BUILD)/sod_lane/final.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_lane_TIMING_SDC) flow/tree_arcs.tcl flow/liberty_tree.tcl))
$(eval $(call stage,sod_lane,sod_lane_typical.lib,$(BUILD)/sod_lane/final.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_lane_TIMING_SDC) flow/tree_arcs.tcl flow/liberty_tree.tcl))
$(eval $(call stage,sod_lane,sod_lane_fast.lib,$(BUILD)/sod_lane/final.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_lane_TIMING_SDC) flow/tree_arcs.tcl flow/liberty_tree.tcl))
$(foreach corner,slow typical fast,$(eval $(BUILD)/sod_lane/sod_lane_$(corner).arrival: $(BUILD)/sod_lane/sod_lane_$(corner).lib))

# Hand-off views of the quad for chip integration, one corner a session
$(eval $(call stage,sod_quad,sod_quad.lef,$(BUILD)/sod_quad/final.odb,ABSTRACT,flow/abstract_lef.tcl,))
$(eval $(call stage,sod_quad,sod_quad_slow.lib,$(BUILD)/sod_quad/final.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_quad_TIMING_SDC) flow/tree_arcs.tcl flow/liberty_tree.tcl))
$(eval $(call stage,sod_quad,sod_quad_typical.lib,$(BUILD)/sod_quad/final.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_quad_TIMING_SDC) flow/tree_arcs.tcl flow/liberty_tree.tcl))
$(eval $(call stage,sod_quad,sod_quad_fast.lib,$(BUILD)/sod_quad/final.odb,ABSTRACT TIMING,flow/abstract_lib.tcl,$(sod_quad_TIMING_SDC) flow/tree_arcs.tcl flow/liberty_tree.tcl))

# Targets
.PHONY: lane-abstract quad-abstract lane quad lane-synth quad-synth lane-place quad-place lane-skew quad-skew lane-cts quad-cts lane-grt quad-grt lane-route quad-route ci-lane-place clean-lane clean-quad FORCE
FORCE:

lane-synth: $(BUILD)/sod_lane/1_synth.v
quad-synth: $(BUILD)/sod_quad/1_synth.v
lane-place: $(BUILD)/sod_lane/3_place.rpt
quad-place: $(BUILD)/sod_quad/3_place.rpt
lane-skew: $(BUILD)/sod_lane/4_2_skew.rpt
lane-cts: $(BUILD)/sod_lane/4_cts.rpt
quad-skew: $(BUILD)/sod_quad/4_2_skew.rpt
quad-cts: $(BUILD)/sod_quad/4_cts.rpt
lane-grt: $(BUILD)/sod_lane/5_1_grt.rpt
quad-grt: $(BUILD)/sod_quad/5_1_grt.rpt
lane-route: $(BUILD)/sod_lane/final.rpt $(BUILD)/sod_lane/final.gds $(BUILD)/sod_lane/final.png
quad-route: $(BUILD)/sod_quad/final.rpt $(BUILD)/sod_quad/final.gds $(BUILD)/sod_quad/final.png
lane: lane-place $(BUILD)/sod_lane/3_place.png lane-route lane-abstract
lane-abstract: $(foreach view,sod_lane.lef sod_lane_slow.lib sod_lane_typical.lib sod_lane_fast.lib,$(BUILD)/sod_lane/$(view))
quad-abstract: $(foreach view,sod_quad.lef sod_quad_slow.lib sod_quad_typical.lib sod_quad_fast.lib,$(BUILD)/sod_quad/$(view))
quad: quad-place $(BUILD)/sod_quad/3_place.png quad-route quad-abstract

# CI: the partition through global placement and scan stitching, with the constraint,
# macro and supply checks
ci-lane-place: $(BUILD)/sod_lane/ci_check.rpt

clean-lane:
	rm -rf $(BUILD)/sod_lane
clean-quad:
	rm -rf $(BUILD)/sod_quad

# Skew schedule of both routed levels
.PHONY: skew-schedule
skew-schedule: $(BUILD)/sod_lane/skew_schedule.tsv $(BUILD)/sod_quad/skew_schedule.tsv
	python3 scripts/skew_schedule.py doc/skew_schedule.rst "$$(git rev-parse --short HEAD)" sod_lane sod_quad

# Placed figures of both levels, one CSV row each, for the runs table
.PHONY: figures
figures: $(BUILD)/sod_lane/3_place.rpt $(BUILD)/sod_quad/3_place.rpt
	@for level in sod_lane sod_quad; do \
	    awk -v level=$$level 'BEGIN { printf "%s", level } { printf ",%s=%s", $$1, $$2 } END { print "" }' \
	        $(BUILD)/$$level/3_place.metrics; \
	done

# Both levels to GDS, signoff at each level and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	scripts/ci.sh
