# sod_quad settings, by stage

# Synthesis
# The lane partitions are hardened apart, so the quad sees sod_lane as a black box.
QUAD_MODULES := sod_quad sod_llr_buffer sod_stream_arb sod_lqm sod_csr sod_core_regs sod_lane_bridge
sod_quad_SYNTH_TOP = sod_quad
sod_quad_SYNTH_TAPS =
sod_quad_SYNTH_BLACKBOXES = sod_lane
# slang elaborates the black box's own instances too, so it reads the lane's RTL as well.
sod_quad_SYNTH_RTL = $(wildcard rtl/*.sv)

# Lane abstract
sod_quad_KIT_BLOCK_LEFS = $(BUILD)/sod_lane/sod_lane.lef
sod_quad_KIT_BLOCK_SLOW_LIBS = $(BUILD)/sod_lane/sod_lane_slow.lib
sod_quad_KIT_BLOCK_TYPICAL_LIBS = $(BUILD)/sod_lane/sod_lane_typical.lib
sod_quad_KIT_BLOCK_FAST_LIBS = $(BUILD)/sod_lane/sod_lane_fast.lib

# Floorplan
# Partitions at the front end's 72 um lane pitch, 8 um channels, a 40 um strip
sod_quad_FLOORPLAN_SCRIPT = flow/quad_floorplan.py
sod_quad_FLOORPLAN_WIDTH = 290.0
sod_quad_FLOORPLAN_MARGIN = 1.08
sod_quad_FLOORPLAN_LANE_PITCH = 72.0
sod_quad_FLOORPLAN_LANE_Y = 3.24
sod_quad_FLOORPLAN_STRIP = 40.0
# Edge of the global router's cells (GCELLGRID STEP 570 from the origin in every
# quad run), from which the SRAM pins are kept clear
sod_quad_FLOORPLAN_ROUTE_CELL = 0.570
sod_quad_FLOORPLAN_LANE_ORIENTS = R0 R0 MY MY
sod_quad_FLOORPLAN_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L

# Taps and power grid
sod_quad_GRID_SCRIPT = flow/quad_grid.tcl

# Scan
# Partition chains pass straight through on bits 0 to 31. The strip's flops get
# two chains a lane clock, six on core_clk and two on reg_clk.
sod_quad_SCAN_DOMAINS = lane0_clk=32:2 lane1_clk=34:2 lane2_clk=36:2 lane3_clk=38:2 core_clk=40:6 reg_clk=46:2

# Placement
# The top's logic fills about 48% of the strip's free rows. At a target density
# of 0.5 the placer pushed some 700 cells out of the strip, through the
# partitions, into the band under them. At 0.65 only the port buffers stay there.
sod_quad_PLACE_DENSITY = 0.65

# Timing
sod_quad_TIMING_SDC = constraints/sod_quad.sdc

# Repair
# The four partitions and the SRAMs fill 69.6% of the core, so the strip's cells
# put the quad at 79%, and the kit-wide 80% stopped hold repair after global
# routing (quad-20: RSZ-0050 after 1,145 hold buffers).
sod_quad_REPAIR_MAX_UTILIZATION = 85

# Reports
sod_quad_REPORT_ROUTING_LAYERS = M2-M7
# label:from:through:to, - for none
sod_quad_REPORT_WATCH = llr_sram_read:-:u_llr_buffer*.u_sram.u_ram/rdata_out[*]:- \
    lane_llr:-:u_lane*/llr_*:- lane_cfg:-:u_lane*/cfg_*:- lane_sts:-:u_lane*/sts_*:-
sod_quad_IMAGE_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(sod_quad_KIT_BLOCK_LEFS)
sod_quad_IMAGE_WIDTH = 600
sod_quad_IMAGE_TEXT_SIZE = 4

# Routing
sod_quad_ROUTE_SIGNAL_LAYERS = M2-M7
sod_quad_ROUTE_CLOCK_LAYERS = M4-M7
# Horizontal routes past the two middle SRAMs have M6 over the macro and M2 and
# M4 in the 6 um band under it. At M4 0.15 and M6 0.1 the router cleared that
# band's overflow by sending 108 nets round the partitions through the south
# channel (quad-25, setup -1096.8 ps before repair), although M6 over the SRAMs
# had spare tracks. M6 carries only the top's straps, which the router already
# sees, so it takes no further reduction, and M4 takes 0.1. The same placement
# then routes with 4 such nets, after 11 extra rounds.
sod_quad_ROUTE_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.1 M5 0.25 M6 0.0 M7 0.25

# ECO
# After the Vt swap, a sizing round on the extracted routed database reroutes the
# nets that it touches, a round buffers the nets into the partitions' input pins
# (5_5_pins.odb), and two stages balance the strip's lane-clock registers to the
# partitions (5_6_rehang.odb, 5_7_balance.odb). A last round splits leaf nets
# whose reroute left clock pins over the slew limit and repairs hold on the
# balanced wires (5_8_hold.odb). The last round repairs setup and hold on the
# extracted wires of the split leaves and routes the changed nets (5_9_repair.odb).
# Then the clock roots lose the delay buffers that the routed trees do not need
# (5_10_roots.odb), and setup and hold are repaired once more (5_11_repair.odb).
sod_quad_LAST_ECO = 5_11_repair.odb
# Slew margin in percent, setup and hold margins in ps, and the reach in um around
# a changed cell inside which the neighbours' nets are routed again. With a 2%
# slew margin, three pins read up to 337 ps again once the new wires were
# extracted (quad-8), hence 20%. A 2 ps hold margin left -0.05 ps after the
# reroute (quad-9), hence 5.
sod_quad_RESIZE_SLEW_MARGIN = 20
sod_quad_RESIZE_SETUP_MARGIN = 5
sod_quad_RESIZE_HOLD_MARGIN = 5
sod_quad_RESIZE_NEIGHBOUR_REACH = 3
# Pins at which the router stopped with DRT-1231 (no access point) in an earlier
# run, on nets that nothing near them had changed (quad-10, twice, the second
# time after every net within 9 um of a changed cell had been rerouted; the
# nearest changed cell stood 10.4 um away; the run of commit df01c9d at the next
# two). Their nets and neighbours' nets are routed again in the first round.
sod_quad_RESIZE_ACCESS_PINS = u_llr_buffer1.read_address\[1\]_reg/D u_llr_buffer1.read_free\[4\]_reg/D \
    u_llr_buffer0.g_word\[2\].word\[27\]_reg/SE

# Hand-off views for chip integration
# The quad routes M2 to M7 over its whole area; its M8 and M9 straps are occupied
# layers of the abstract. No register arrival is written for a level above.
sod_quad_ABSTRACT_TOP = sod_quad
sod_quad_ABSTRACT_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7
sod_quad_ABSTRACT_PIN_TRANSITIONS =

# Block input pins
# The lane's views carry the views' input transition limit on every input pin.
# The pin stage repairs the nets that still break it once routed, with the sizing
# stage's 20% margin (quad-10: 13 lane input pins over 320 ps, up to 656.9 ps).
sod_quad_PINS_LIMIT = $(ABSTRACT_INPUT_TRANSITION)
sod_quad_PINS_SLEW_MARGIN = 20
sod_quad_PINS_NEIGHBOUR_REACH = 3

# Strip balance (review R10)
# A register that arrives over 5 ps after the earliest of its leaf moves to a
# nearer leaf (5_6_rehang.odb).
sod_quad_REHANG_SPREAD = 5
sod_quad_REHANG_NEIGHBOUR_REACH = 3
# Partition means come from the lane's arrival tables, one for each corner. The
# plan leaves a branch alone within 6 ps of the mean, which keeps 9 ps of the 15
# for the reroute, and puts at most two pads on one branch; the candidate sizes
# keep each cell's footprint family. One plan alone missed by up to 9 ps once
# routed (quad-12), so each further round plans on top of the ones before,
# measured with them applied. The partition's root changes size only for a gain
# over 1 ps, since a later partition widens the skew across the hierarchy. Hold
# between the strip's branches keeps the sizing stage's 5 ps.
sod_quad_BALANCE_BLOCK_ARRIVAL = $(BUILD)/sod_lane/sod_lane
sod_quad_BALANCE_PAD_BUFFER = BUFx2_ASAP7_75t_L
sod_quad_BALANCE_PARTITION_MASTERS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
sod_quad_BALANCE_PARTITION_GAIN = 1
sod_quad_BALANCE_ROOT_MASTERS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
sod_quad_BALANCE_GATE_MASTERS = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
sod_quad_BALANCE_LEAF_MASTERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L
sod_quad_BALANCE_AIM = 6
sod_quad_BALANCE_LIMIT = 15
sod_quad_BALANCE_PADS = 2
sod_quad_BALANCE_ROUNDS = 3
sod_quad_BALANCE_SETUP_MARGIN = 0
sod_quad_BALANCE_HOLD_MARGIN = 5
sod_quad_BALANCE_NEIGHBOUR_REACH = 3

# Clock slew and hold on the balanced layout
# Register clock pins over 55 ps at typical get a copy of their leaf buffer, 5 ps
# inside signoff's 60 ps for the reroute. The balance stage's pads get their
# parasitics only once routed, so hold is repaired again on the extracted wires,
# with the sizing stage's 5 ps, and the lane-clock inputs against the means of the
# balance stage's checking round.
sod_quad_ROUTED_CLOCK_SLEW = 55
sod_quad_ROUTED_HOLD_MARGIN = 5
sod_quad_ROUTED_NEIGHBOUR_REACH = 3
sod_quad_ROUTED_LANE_CLOCKS = lane0_clk lane1_clk lane2_clk lane3_clk
sod_quad_ROUTED_BALANCE_STAGE = 5_7_balance
# The router stopped with DRT-1231 at this pin in both trials of this stage on
# quad-14's build, a split alone and a split with hold buffers, and the first
# trial's retry left 126 violations.
sod_quad_ROUTED_ACCESS_PINS = u_llr_buffer3.g_slot\[14\].skips\[5\]_reg/D

# Last repair on the extracted wires
# The hold stage's 5 ps margin, on data nets only, did not cover its own split
# clock nets once routed (quad-26: setup -6.3 ps, hold -14.3 ps at the end). Here
# every clock wire is extracted, and only the new data wires are timed without
# their parasitics, which the sizing stage's margins cover.
sod_quad_CLOSE_SETUP_MARGIN = 5
sod_quad_CLOSE_HOLD_MARGIN = 5
sod_quad_CLOSE_NEIGHBOUR_REACH = 3
sod_quad_CLOSE_ACCESS_PINS =
# Long wires: a driver over 100 ps of slew at SS on a failing setup path gets a
# BUFx12f beside it for its loads beyond 10 um, on the worst 50 paths.
sod_quad_CLOSE_BUFFER_SLEW = 100
sod_quad_CLOSE_BUFFER_REACH = 10
sod_quad_CLOSE_BUFFER_PATHS = 50
sod_quad_CLOSE_BUFFER_CELL = BUFx12f_ASAP7_75t_L

# Clock roots
# core_clk and reg_clk lose chain buffers until their latest register arrives
# by 330 ps at SS, 20 ps inside the specification's 350 ps for the repair that
# follows; the lane clocks' strip chains lose buffers while that brings the strip
# nearer to the partition's mean register arrival.
sod_quad_ROOTS_INSERTION_CLOCKS = core_clk reg_clk
sod_quad_ROOTS_INSERTION = 330
sod_quad_ROOTS_LANE_CLOCKS = lane0_clk lane1_clk lane2_clk lane3_clk
sod_quad_ROOTS_BLOCK_ARRIVAL = $(BUILD)/sod_lane/sod_lane_slow.arrival
# The second repair round's router stopped with DRT-1231 at this pin, and its
# retry left 324 violations (quad-30); its nets are routed in the first round.
sod_quad_LAST_ACCESS_PINS = u_llr_buffer2.g_word\[2\].word\[45\]_reg/SE

# Routing
# The quad's detailed router runs on twelve threads, which the machine's cores
# hold beside the lane's checks; a layout repeats exactly only at this count.
sod_quad_DETAIL_THREADS = 12

# Stream-out
sod_quad_GDS_TOP = sod_quad
sod_quad_GDS_BLOCKS = $(BUILD)/sod_lane/final.gds

# Clock tree
# The partitions' clock pins get their own root buffers, and the strip's lane-clock
# sinks are balanced to the partitions' mean register arrival from their routed run.
sod_quad_CTS_BLOCK_CLOCK_PINS = lane_clk
sod_quad_SKEW_BLOCK_ARRIVAL = $(BUILD)/sod_lane/sod_lane_slow.arrival
sod_quad_SKEW_BALANCE_CLOCKS = core_clk reg_clk
sod_quad_SKEW_INSERTION_LIMITS = lane*_clk=595 *=350
# The SRAMs stand at the ends of the strip, 45 to 60 um from the nearest core_clk
# leaf, and a leaf net stretched that far gave 84 ps at the SRAM's neighbours' clock
# pins. Each SRAM clock pin (25 fF) gets a buffer of its own beside it, fed from a
# tree net that arrives about 50 ps early.
sod_quad_SKEW_SRAM_REACH = 120
sod_quad_SKEW_SRAM_BUFFER = BUFx8_ASAP7_75t_L
sod_quad_SKEW_SRAM_BUFFER_DELAY = 50
# Leaves along the north edge stretch to 60 um, which gave 85 ps at TT on their
# registers' clock pins against signoff's 60 ps. Routed, a leaf read up to 57.4 ps
# at TT where the placement estimate at SS had read under 55 (quad-9), hence 45.
sod_quad_LEAF_SPLIT_SLEW = 45

# Routed picture, with the top's M7
sod_quad_IMAGE_ROUTED_GDS = 20/0 30/0 40/0 50/0 70/0
