# Kit and settings shared by both levels, by stage

FLOW_HOME ?= /opt/orfs/flow
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Kit views
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_SRAM_LEF = $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_SRAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib
KIT_RC_TCL = $(KIT_DIR)/setRC.tcl
KIT_TRACKS_TCL = $(KIT_DIR)/openRoad/make_tracks.tcl

# LVT is the base Vt, and SLVT is there for repair only.
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
KIT_SLOW_LIBS = $(call vt_libs,LVT,SS) $(call vt_libs,SLVT,SS)
KIT_TYPICAL_LIBS = $(call vt_libs,LVT,TT) $(call vt_libs,SLVT,TT)
KIT_FAST_LIBS = $(call vt_libs,LVT,FF) $(call vt_libs,SLVT,FF)

# Every tool run is pinned to four threads, so that runs repeat exactly.
KIT_THREADS = 4

# Synthesis
SYNTH_LIBS = $(call vt_libs,LVT,SS)
SYNTH_SEQ_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_PERIOD_PS = 1000
SYNTH_ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_TIE_HI = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LO = TIELOx1_ASAP7_75t_L L
SYNTH_BLACKBOX_PARAMETERS = TAPS

# Floorplan
FLOORPLAN_SITE = asap7sc7p5t
FLOORPLAN_PIN_LAYER_VERTICAL = M5
FLOORPLAN_PIN_LAYER_HORIZONTAL = M4

# Taps and power grid
GRID_TAP_CELL = TAPCELL_ASAP7_75t_L
GRID_TAP_DISTANCE = 25

# Scan
SCAN_ENABLE = scan_en
SCAN_BUFFER = BUFx2_ASAP7_75t_L
SCAN_NOT_LAST = sync.*meta

# Placement and repair
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
PLACE_DENSITY = 0.62
PLACE_TIMING_DRIVEN = 0
PLACE_ROUTABILITY_DRIVEN = 0
REPAIR_SETUP_MARGIN = 0
REPAIR_TNS_PERCENT = 100
REPAIR_MAX_UTILIZATION = 80

# Reports
REPORT_PATHS = 20
REPORT_GLOBAL_ROUTE = 1
REPORT_ROUTE_ITERATIONS = 10
REPORT_WATCH =

# Layout picture
IMAGE_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)
IMAGE_CONTAINERS =
IMAGE_TEXT_SIZE = 1.5
IMAGE_LABEL_REGISTERS = 100
IMAGE_WIDTH = 400

# Hardened blocks, none unless a level names them
KIT_BLOCK_LEFS =
KIT_BLOCK_SLOW_LIBS =
KIT_BLOCK_TYPICAL_LIBS =
KIT_BLOCK_FAST_LIBS =

# Clock tree
CTS_WIRE_LAYER = M5
CTS_SRAM_CLOCK_PINS = rclk wclk
CTS_BLOCK_CLOCK_PINS =
CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 40
# Clock leaves whose sinks see more than this slew at SS on placement estimates (ps)
# are cut into groups no wider than the span (um) after the tree; none by default.
LEAF_SPLIT_SLEW =
LEAF_SPLIT_SPAN = 30
LEAF_SPLIT_BUFFER = BUFx8_ASAP7_75t_L

# Hold repair
# The margin covers the few picoseconds that flat timing reads worse than the partition alone.
HOLD_MARGIN = 10
HOLD_BUFFER_PERCENT = 20

# Routing
ROUTE_CONGESTION_ITERATIONS = 100
ROUTE_DETAIL_ITERATIONS = 64
DETAIL_THREADS = 8
fill_cells = FILLERxp5_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) DECAPx1_ASAP7_75t_$(1) \
    DECAPx2_ASAP7_75t_$(1) DECAPx4_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx10_ASAP7_75t_$(1)
ROUTE_FILL_CELLS = $(call fill_cells,L) $(call fill_cells,SL)

# Slew repair on the routed database
# A driver that leaves a pin within 2% of its slew limit takes its SLVT twin.
ECO_SLEW_MARGIN = 2
ECO_MAX_PINS = 500

# Final views
FINAL_RCX_RULES = $(KIT_DIR)/rcx_patterns.rules

# Timing views of a level
# Input pins carry the kit's default transition limit, to which each level's own
# sign-off holds the nets at its inputs (doc/plan.rst, boundary limits).
ABSTRACT_INPUT_TRANSITION = 320
# Transitions at a clock pin for the clock-tree arcs, up to that limit
ABSTRACT_TREE_TRANSITIONS = 0 10 20 30 40 60 80 120 160 240 320

# Stream-out
GDS_LYT = $(KIT_DIR)/KLayout/asap7.lyt
GDS_CELLS = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fakeregfile_128x64

# Scheduled offsets
# SRAM clocks come off a tree net about 50 ps ahead of the registers' mean.
SKEW_SRAM_OFFSET = -50
SKEW_SRAM_REACH = 30
SKEW_SRAM_BUFFER =
SKEW_SRAM_BUFFER_DELAY = 0
SKEW_ROUNDS = 3
SKEW_SETUP_TARGET = 15
SKEW_HOLD_KEEP = 20
SKEW_MIN_OFFSET = 8
SKEW_BUFFER = BUFx2_ASAP7_75t_L
SKEW_BLOCK_ARRIVAL =
SKEW_BALANCE_CLOCKS =
SKEW_BALANCE_TOLERANCE = 10
# Sizes tried for the last balance buffer, for a finer step than BUFx2 alone
SKEW_TRIM_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
# Insertion limits by clock (ps), and the room that one offset buffer takes
SKEW_INSERTION_LIMITS = *=350
SKEW_OFFSET_HEADROOM = 30
SKEW_DELAY_BUFFER = BUFx2_ASAP7_75t_L
SKEW_BALANCE_STEPS = 20
# Signal layers M2 to M5, by GDS layer and datatype
IMAGE_ROUTED_GDS = 20/0 30/0 40/0 50/0

