# Hand-off set for chip integration

# The Makefile's first target stays the default goal.
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_LEVELS := sod_lane sod_quad

# Layers that a GDS of the set may use
HANDOFF_GDS_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

# Files are named by the cell that they hold: $(1) level
handoff_cell = $($(1)_ABSTRACT_TOP)

# One session on a level's routed database, as a stage of the flow: $(1) level, $(2) output,
# $(3) setting prefixes, $(4) script, $(5) other inputs
define handoff_session
$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/$(2).stamp $(BUILD)/$(1)/final.odb $(filter $(BUILD)/%,$(5)) $($(1)_KIT_BLOCK_LEFS) \
    $($(1)_KIT_BLOCK_SLOW_LIBS) $($(1)_KIT_BLOCK_TYPICAL_LIBS) $($(1)_KIT_BLOCK_FAST_LIBS)
	flow/run.sh $$< INPUT=$(BUILD)/$(1)/final.odb OUTPUT=$$@ $$(call tool,$(4))
$(BUILD)/$(1)/$(2).stamp: FORCE | $(BUILD)/$(1)
	@flow/stamp.sh $$@ "$$(call stage_env,$(1),$(3))" flow/load.tcl $(4) $(filter-out $(BUILD)/%,$(5))
endef

# The netlist without physical-only cells, the reference arrivals at TT and FF, and
# at SS the plain constraints of each mode: $(1) level, $(2) cell
define handoff_sessions
$(call handoff_session,$(1),$(2).v,,flow/handoff_netlist.tcl,)
$(foreach mode,func shift,
$(call handoff_session,$(1),$(2)_$(mode)_typical.reference,TIMING,flow/handoff_sdc.tcl,$($(1)_TIMING_SDC) $(BUILD)/$(1)/final.spef)
$(call handoff_session,$(1),$(2)_$(mode)_fast.reference,TIMING,flow/handoff_sdc.tcl,$($(1)_TIMING_SDC) $(BUILD)/$(1)/final.spef)
$(call handoff_session,$(1),$(2)_$(mode).sdc,TIMING,flow/handoff_sdc.tcl,$($(1)_TIMING_SDC) $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/$(2)_$(mode)_typical.reference $(BUILD)/$(1)/$(2)_$(mode)_fast.reference)
$(BUILD)/$(1)/$(2)_$(mode)_slow.reference $(BUILD)/$(1)/$(2)_$(mode).slack $(BUILD)/$(1)/$(2)_$(mode).unconstrained: $(BUILD)/$(1)/$(2)_$(mode).sdc
)
$(BUILD)/$(1)/final_power.v: $(BUILD)/$(1)/final.odb
endef

# Files of the set, each a copy of a level's build output: $(1) level, $(2) name in the set, $(3) source
define handoff_file
$(HANDOFF)/$(1)/$(2): $(BUILD)/$(1)/$(3) | $(HANDOFF)/$(1)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
endef

# $(1) level, $(2) cell
define handoff_level
$(call handoff_sessions,$(1),$(2))
$(call handoff_file,$(1),$(2).gds,final.gds)
$(call handoff_file,$(1),$(2).lef,$(2).lef)
$(foreach corner,slow typical fast,$(call handoff_file,$(1),$(2)_$(corner).lib,$(2)_$(corner).lib)
)
$(call handoff_file,$(1),$(2).v,$(2).v)
$(call handoff_file,$(1),$(2)_physical.v,final_power.v)
$(call handoff_file,$(1),$(2).spef,final.spef)
$(foreach mode,func shift,$(call handoff_file,$(1),$(2)_$(mode).sdc,$(2)_$(mode).sdc)
)
$(HANDOFF)/$(1):
	mkdir -p $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(call handoff_cell,$(level)))))

# The manifest names the commit and the run, so it is written on every call.
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_FILES) FORCE
	python3 flow/handoff_manifest.py --run "$(HANDOFF_RUN)" --build $(BUILD) --limits signoff/sod_quad.limits.toml \
	    $@ $(HANDOFF_FILES:$(HANDOFF)/%=%)

# The set, read back as the last step
.PHONY: handoff handoff-check-fails
handoff: $(HANDOFF)/MANIFEST.rst
	scripts/check_handoff.tcl -reference $(BUILD) -layer-map $(HANDOFF_GDS_MAP) -levels "$(HANDOFF_LEVELS)" $(HANDOFF)

# The check on bad inputs, each of which it must refuse
handoff-check-fails: handoff
	tests/handoff/check_handoff_test.sh $(HANDOFF) $(HANDOFF_GDS_MAP)

.DEFAULT_GOAL := $(handoff_default_goal)
