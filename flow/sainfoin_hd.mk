# Top level sainfoin_hd

export DESIGN_NAME = sainfoin_hd
export PARTITION = sfh_ingress

# macros, the partition from its abstract
PARTITION_VIEWS ?= $(abspath build/sfh_ingress/layout/views_3_place)
PARTITION_LEF = $(PARTITION_VIEWS)/sfh_ingress.lef
PARTITION_LIB = $(PARTITION_VIEWS)/sfh_ingress_slow.lib
MACRO_GDS = $(abspath build/sfh_ingress/layout/final.gds)
export LOOKUP_SRAM = fakeram_256x64
export REORDER_SRAM = fakeregfile_128x64
export REORDER_INDEX_REGEX = (\d+)
export MACRO_LEFS = $(PARTITION_LEF) \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PARTITION_LIB) \
                    $(LIB_NLDM)/fakeram_256x64.lib \
                    $(LIB_NLDM)/fakeregfile_128x64.lib
export MACRO_FAST_LIBS = $(PARTITION_VIEWS)/sfh_ingress_fast.lib \
                         $(LIB_NLDM)/fakeram_256x64.lib \
                         $(LIB_NLDM)/fakeregfile_128x64.lib

# floorplan
export TOP_UTILIZATION = 56
# Placement, the clock tree and repair grow the top's cells over synthesis,
# so the strip is sized for 56% of the routed layout rather than of the
# placement. The growth to the routed layout was 28.0% in run S and 24.6% in
# run T, whose 31% allowance left 52.9%.
export CELL_AREA_GROWTH = 28
export SOUTH_GAP = 2.16
export CHANNEL_HEIGHT = 10
export SRAM_CHANNEL = 9.94
# The north strip borders the die edge rather than two macros, so it is no
# channel. It takes what the top's cells need at TOP_UTILIZATION, and this
# bound only stops a runaway outline.
export NORTH_STRIP = 30
export CORE_MARGIN = 0.54
export MAX_ROUTING_LAYER = M7
# The network's buses cross the SRAM row, where the SRAMs leave only M5 to
# M7, so the upper layers keep less in reserve than the platform's 25%.
export ROUTING_LAYER_ADJUSTMENTS = M4 0.15 M5 0.1 M6 0.1 M7 0.1
# Global routing still leaves about 26 gcell edges one track over the
# adjusted capacity (free tracks remain on each), in the horizontal channel
# where the stage-2 and stage-3 switches meet and over the SRAM at x 280,
# so the top goes on to detailed routing with that overflow.
export ALLOW_CONGESTION = 1
# Routed incrementally after repair, the repaired nets found the first
# route's overflow still in place, and detailed routing got 91 tracks over
# capacity. A whole second global route hands it 44.
export GLOBAL_REROUTE = 1
# On global routes, repair of slew and load at the top asked for 76,000
# buffers in 67,000 nets while timing saw nine slew misses. Until the
# regions went, each such repair found no room and was taken back, so the
# top leaves it to the repair on extracted wires after detailed routing.
export SKIP_GRT_REPAIR_DESIGN = 1
export DETAILED_ROUTE_ITERATIONS = 12
# The markers that routing and its repair leave are routed again by an ECO
# stage on the routed database
export ROUTE_ECO = 1
export OUTLINE_TCL = $(FLOW_DIR)/outline_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_top.tcl

# Hold repair after the tree took 3,674 buffers at the top, in chains of up
# to 15 at the SRAM inputs, so the kit's delay cells are allowed for it.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R \
                          HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# pins
export PIN_PITCH_TRACKS = 3
export PINS_TCL = $(FLOW_DIR)/pins_top.tcl
export PINS_NORTH = arr_clk arr_phase arr_ready arr0_* arr1_* arr2_* arr3_* arr4_* arr5_* arr6_* arr7_*
export PINS_NORTH_LAYERS = M5 M7
export PINS_WEST = rst_n pclk presetn apb_* test_mode scan_en scan_in* scan_out*
export CLOCK_PORT = clk_fast
export PINS_WEST_LAYERS = M4 M6

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl

# placement
# At 0.80 the placer packed the stage-2 regions over one partition gap to
# 85-92% of their area while those over the other stayed near 60%. At 0.70
# with the 48 um regions the placement legalizes, and the trial took the
# global-route slack from -36.6 to -9.2 ps and the tracks over 115% from
# 2,900 to 2,149.
export PLACE_DENSITY = 0.70
# Global routing overflowed 9% of the die, mostly in the stage-2 regions and
# the SRAM channel that holds the register engine, so the placer makes room
# for wires where its trial routes crowd.
export GPL_ROUTABILITY_DRIVEN = 1
# test_mode reaches the four partitions across the die, and repair leaves a
# port under case analysis alone unless it is freed for it
export REPAIR_CASE_PORTS = test_mode
# Placement left the top 49.6 ps short at SS on reset copies into the
# reorder buffers' counters, which repair after the tree mended. Setup repair
# before legal placement took the placed slack to +65.4 ps on the same
# netlist (runs/top_closure.rst, run H).
export PLACE_REPAIR_SETUP = 1
export REGIONS_TCL = $(FLOW_DIR)/regions_top.tcl
# depth of the clock generator's box at the head of the middle partition gap
export CLOCK_GENERATOR_DEPTH = 6
export SWITCH_REGION_WIDTH = 45
# The restructured switch, with the repair that placement adds, came 339
# sites short in the stage-2 regions at 40 um of the partition gap.
export SWITCH_GAP_DEPTH = 48
export STAGE3_COLUMNS = 2
export IMAGE_RESOLUTION = 0.2

# clock tree
# The top's tree is built of SLVT buffers. With LVT ones, run K's tree took
# 418 ps to the top's clk_fast registers at SS against the 350 ps target,
# ten buffer stages at 25 to 60 ps each. The tree's buffers are a few
# hundred cells, well inside the 35% SLVT cap.
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# The gates stand at the die's centre line, 180 um from the clock port, so
# a trunk of two BUFx24 and one wire on M6 and M7 takes clk_fast to them. Longer
# runs between buffers and wider leaf clusters take a stage off the far
# branches. Each of these, and a leaf slew of 55 ps at SS (tools/), took
# 8 to 15 ps off the placed tree at SS (runs/closure.rst).
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_GATES = u_clkgen.u_gate_*
# The clock generator's own registers arrive no later than the latest
# clk_fast_gated register (flow/cts_repair.tcl)
export CLOCK_ROOT_CELLS = u_clkgen.*
export CLOCK_ROOT_REFERENCE = clk_fast_gated
# The three gates are one SLVT ICGx4, the size that the tree builder chose
# for the fast gate's 9,600 registers and four partitions, so that the fast
# and the divided clocks leave the generator with equal delays
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_SL
# Held pairs of buffers from the gates to each partition clock pin
export CLOCK_BRANCH_BUFFERS = BUFx24_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_LEVEL_ARGS = -distance_between_buffers 120 -sink_clustering_max_diameter 60 $(CTS_TOP_ARGS)

# scan: partition p passes its chains through scan_in and scan_out 10p to
# 10p+9, the top's own flops take 40 to 56 (core) and 57 (pclk). The phase
# counter and the fast gate's enable stay plain flops, so that no shift
# pattern can close a clock gate. The core reset register also holds the
# counter, so it stays off too: on a chain it kept the counter at 0 for an
# extra edge after scan_en fell whenever a 0 was shifted into it.
export SCAN_PORT_EDGE = west
export SCAN_GROUPS = clk_fast:40-56 pclk:57
export SCAN_EXCLUDE = *u_clkgen.phase* *u_clkgen.fast_enable* *u_clkgen.core_reset_q*
