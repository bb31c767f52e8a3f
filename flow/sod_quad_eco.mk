# sod_quad_eco settings and stages: release 1.1's link-quality alarm as an ECO on
# the routed 1.0.1 quad

ECO_DIR := $(BUILD)/sod_quad_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) design.json

# The quad's settings, taken over by every ECO stage
$(foreach name,$(filter sod_quad_%,$(.VARIABLES)),$(if $(filter sod_quad_eco_%,$(name)),,\
    $(eval sod_quad_eco_$(patsubst sod_quad_%,%,$(name)) = $$($(name)))))

# Patched sources
# The frozen rtl/, tb/ and model/ are copied and patched, and a design.json beside
# them names the copies.
$(ECO_DIR)/src/design.json: $(ECO_DIR)/src.stamp
	flow/eco_sources.sh $(ECO_DIR)/src $(ECO_PATCHES)
$(ECO_DIR)/src.stamp: FORCE | $(ECO_DIR)
	@flow/stamp.sh $@ "" flow/eco_sources.sh $(ECO_PATCHES) $(ECO_SOURCES)

# Synthesis of the patched top, by the flow's own script and the quad's settings
sod_quad_eco_SYNTH_RTL = $(patsubst rtl/%,$(ECO_DIR)/src/rtl/%,$(wildcard rtl/*.sv))
$(eval $(call synthesis,sod_quad_eco))
$(ECO_DIR)/1_synth.v.stamp: | $(ECO_DIR)/src/design.json

# The ECO's own cells, synthesized alone by the same script
sod_quad_eco_cells_SYNTH_TOP = sod_alarm_eco
sod_quad_eco_cells_SYNTH_TAPS =
sod_quad_eco_cells_SYNTH_BLACKBOXES =
sod_quad_eco_cells_SYNTH_RTL = eco/sod_alarm_eco.sv
$(eval $(call synthesis,sod_quad_eco_cells))

# Edits on the routed quad
# The new cells stand within reach of the pins that they join, and each new flop
# hangs on the nearest core_clk leaf that still has room.
sod_quad_eco_ALARM_CELLS = $(BUILD)/sod_quad_eco_cells/1_synth.v
sod_quad_eco_ALARM_SYNTH = $(ECO_DIR)/1_synth.v
sod_quad_eco_ALARM_SCAN_CLOCK = core_clk
sod_quad_eco_ALARM_LEAF_ROOM = 4
sod_quad_eco_ALARM_TAP_BUFFER = BUFx2_ASAP7_75t_L
sod_quad_eco_ALARM_NEIGHBOUR_REACH = 3
# The repair stage's router stopped with DRT-1231 at this pin (eco-2), as the
# quad's hold stage had; its nets are routed in the first round.
sod_quad_eco_ALARM_ACCESS_PINS = u_llr_buffer3.g_slot\[14\].drops\[5\]_reg/D
# The ECO's routing rounds run on 12 threads, the machine's free cores.
sod_quad_eco_DETAIL_THREADS = 12
# Repair margins in ps, those of the quad's routed stages. Hold is repaired only
# where it fails (eco_alarm_repair.tcl): in eco-3 the one hold buffer that the
# 5 ps margin asked for, on a scan input at +4.5 ps, took 465 nets into a
# reroute that left 214 violations by the supply rails after three passes.
sod_quad_eco_ALARM_SETUP_MARGIN = 5
sod_quad_eco_ALARM_HOLD_MARGIN = 5
sod_quad_eco_LAST_ECO = 6_2_repair.odb

$(eval $(call stage,sod_quad_eco,6_1_alarm.odb,$(BUILD)/sod_quad/final.odb,ALARM ROUTE DETAIL FINAL TIMING,flow/eco_alarm.py,$(sod_quad_TIMING_SDC) flow/eco_route.tcl flow/plan.py $(BUILD)/sod_quad_eco_cells/1_synth.v $(ECO_DIR)/1_synth.v))
$(eval $(call stage,sod_quad_eco,6_2_repair.odb,$(BUILD)/sod_quad_eco/6_1_alarm.odb,ALARM ROUTE DETAIL PLACE REPAIR HOLD FINAL TIMING,flow/eco_alarm_repair.tcl,$(sod_quad_TIMING_SDC) flow/eco_route.tcl))
$(eval $(call stage,sod_quad_eco,final.odb,$(BUILD)/sod_quad_eco/$(sod_quad_eco_LAST_ECO),FINAL TIMING,flow/final.tcl,$(sod_quad_TIMING_SDC)))
$(BUILD)/sod_quad_eco/final.def $(BUILD)/sod_quad_eco/final.v $(BUILD)/sod_quad_eco/final.spef: $(BUILD)/sod_quad_eco/final.odb
$(eval $(call stage,sod_quad_eco,final.rpt,$(BUILD)/sod_quad_eco/final.odb,REPORT TIMING CTS,flow/report.tcl,$(sod_quad_TIMING_SDC)))
$(eval $(call stage,sod_quad_eco,final.gds,$(BUILD)/sod_quad_eco/final.def,GDS,flow/gds.py,$(sod_quad_GDS_BLOCKS)))
$(eval $(call stage,sod_quad_eco,final.png,$(BUILD)/sod_quad_eco/final.gds,IMAGE,flow/image_routed.py,))

$(BUILD)/sod_quad_eco $(BUILD)/sod_quad_eco_cells:
	mkdir -p $@

.PHONY: eco-src eco-synth eco
eco-src: $(ECO_DIR)/src/design.json
eco-synth: $(ECO_DIR)/1_synth.v $(BUILD)/sod_quad_eco_cells/1_synth.v
eco: eco-synth $(ECO_DIR)/final.rpt $(ECO_DIR)/final.gds $(ECO_DIR)/final.png
