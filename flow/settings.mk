# Layout settings shared by both levels

export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 4

# technology and cells
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE = asap7sc7p5t

# Liberty of a corner (SS, TT or FF) for every Vt
LIB_NLDM = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,R L SL,\
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

# Slow corner only up to placement. SS, 0.63 V, 100 C is the corner that the
# timing targets are set at, and hold is left until after the clock tree.
# The other two serve the partition's timing views.
export LIB_FILES = $(call corner_libs,SS)
LIB_FILES_TYPICAL = $(call corner_libs,TT)
LIB_FILES_FAST = $(call corner_libs,FF)

# SLVT is kept out of repair here so that the 35% cap on SLVT cells stays
# for the later stages. DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7_75t_* SDF*

# rows and taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# scan
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 \
                       DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
export SCAN_MAX_LENGTH = 1000
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# spare cells, a group in every SPARE_PITCH tile of the core that has rows
export SPARE_PITCH = 30
export SPARE_TIE = TIELOx1_ASAP7_75t_R
# The kit has no 2:1 mux, so AO22x1 stands in, with one of the inverters on
# its select
export SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
                     NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
# The groups hold no flop. A flop with its clock tied is an unclocked
# register pin to check_setup, which the hand-off read-back and the
# sign-off's timing both fail on. A flop master here (DFFHQNx1_ASAP7_75t_R)
# adds one to each group.
export SPARE_FLOP =

# clock tree
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS ?=

# repair after the tree and at routing; flat timing reads hold inside a
# partition a few ps worse than the partition alone
export SETUP_MARGIN = 10
export HOLD_MARGIN = 12

# routing and fill
export POST_ROUTE_TCL ?=
export DETAILED_ROUTE_ITERATIONS = 64
# Each Vt's implant needs fillers of its own
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS merge
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram_.*|fakeregfile_.*
