# Ingress partition sfh_ingress

export DESIGN_NAME = sfh_ingress

# floorplan
export CORE_UTILIZATION = 62
# Room for what placement repair, the clock tree and hold repair add to the
# scan netlist. Release 1.3's gated banks add 58 gates with tree branches
# of their own, and a first layout at 3% grew 11.7% up to routing (66.6% of the
# core). At 7% the core keeps the placed and the routed cells within 3
# points of the target.
export CELL_AREA_GROWTH = 7
# 4 x 79.92 um of die and five gaps of 9.94 um fill the top's 369.36 um
export CORE_WIDTH = 78.84
export CORE_MARGIN = 0.54
export MAX_ROUTING_LAYER = M5

# pins
export PIN_LAYERS = M3 M5
export PIN_PITCH_TRACKS = 3
export PIN_TRACK_LAYER = M5
export PINS_SOUTH = lnk_clk0 lnk_rst_n0 rx0_valid rx0_data* lnk_clk1 lnk_rst_n1 rx1_valid rx1_data*
export PINS_NORTH = lut0_* cfg_* clk_fast clk_div2 clk_div4 rst_n test_mode scan_en scan_in* scan_out* lut1_* net0_* net1_*
export PINS_CENTRED = clk_fast clk_div2 clk_div4

export OUTLINE_TCL = $(FLOW_DIR)/outline_partition.tcl
export PINS_TCL = $(FLOW_DIR)/pins_partition.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# placement
export PLACE_DENSITY = 0.66

# clock tree
# The partition's tree is three buffer stages deep. In SLVT each stage takes
# 25 to 32 ps at SS against 30 to 46 in LVT, which took 20 ps off the placed
# tree (139 to 117 ps on clk_div2). Its buffers are under 1% of the
# partition's cells.
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Once the paths between the core clocks kept 40 ps for the top, hold repair
# after the tree took 1,163 buffers and the routed cells filled 65.4% of the
# core, so the kit's delay cells are allowed for it, as at the top
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R \
                          HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export IMAGE_RESOLUTION = 0.1

# scan: a link clock fills two chains since the FIFO depth of 24, which
# leaves six for the core
export SCAN_PORT_EDGE = north
export SCAN_GROUPS = lnk_clk0:0-1 lnk_clk1:2-3 clk_fast,clk_div2,clk_div4:4-9

# repair margins
# Sign-off read the partition's worst hold at FF (an input path from the
# lookup SRAM) 2 ps below the flow's final figure, so the partition repairs
# hold to 15 ps to end at the flow's 12 ps in sign-off.
export HOLD_MARGIN = 15
