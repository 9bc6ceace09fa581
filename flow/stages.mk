# Layout stages of one level, run as: make -f flow/stages.mk LEVEL=NAME TARGET
# A stage is redone only when the content of one of its inputs changes.

LEVEL ?= sfh_ingress
FLOW_DIR := $(abspath flow)
export FLOW_DIR

include flow/settings.mk
include flow/$(LEVEL).mk

PNR ?= openroad
# A level's layout folder; release 1.1's top (the ECO's base) and the
# respin of the top have their own
LAYOUT_DIR ?= build/$(LEVEL)/layout
export RESULTS_DIR := $(abspath $(LAYOUT_DIR))
export NETLIST ?= $(abspath build/$(LEVEL)/synth/$(LEVEL).v)
export SDC_FILE ?= $(abspath constraints/$(LEVEL).func.sdc)
# The SDC sources the port budgets, which count as its content
SDC_FILES = $(SDC_FILE) $(abspath constraints/$(LEVEL).ports.sdc)
LOGS := $(RESULTS_DIR)/logs
REPORTS := $(RESULTS_DIR)/reports

FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) flow/settings.mk flow/$(LEVEL).mk \
  flow/load.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pin_order.tcl $(OUTLINE_TCL) $(PINS_TCL) $(PDN_TCL) \
  $(MACRO_PLACEMENT_TCL) $(MACRO_LEFS) $(MACRO_LIBS)
PLACE_INPUTS = $(RESULTS_DIR)/2_floorplan.odb $(SDC_FILES) flow/settings.mk flow/$(LEVEL).mk \
  flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report_place.tcl $(REGIONS_TCL) $(MACRO_LIBS)

ABSTRACT_STAGE ?= 3_place
VIEWS_DIR = $(RESULTS_DIR)/views_$(ABSTRACT_STAGE)

CTS_INPUTS = $(RESULTS_DIR)/3_place.odb $(SDC_FILES) flow/settings.mk flow/$(LEVEL).mk \
  flow/load.tcl flow/cts.tcl flow/cts_repair.tcl flow/report_stage.tcl $(CLOCK_WIRE_TCL) $(MACRO_LIBS)
ROUTE_INPUTS = $(RESULTS_DIR)/4_cts.odb $(SDC_FILES) flow/settings.mk flow/$(LEVEL).mk \
  flow/load.tcl flow/route.tcl $(POST_ROUTE_TCL) $(MACRO_LIBS)
# A level with ROUTE_ECO = 1 routes its markers again before the final stage.
# With BASE_DIR set the level is a functional ECO on that folder's routed
# layout, and the patch stage's database goes to the final stage.
ROUTED_DB = $(RESULTS_DIR)/$(if $(BASE_DIR),6_1_patch,$(if $(filter 1,$(ROUTE_ECO)),5_2_eco,5_route)).odb
ECO_INPUTS = $(RESULTS_DIR)/5_route.odb $(SDC_FILES) flow/settings.mk flow/$(LEVEL).mk \
  flow/load.tcl flow/route_eco.tcl $(ECO_ROUTE_TCL) $(MACRO_LIBS)
PATCH_INPUTS = $(BASE_DIR)/final.odb $(SDC_FILES) flow/settings.mk flow/$(LEVEL).mk \
  flow/load.tcl flow/eco_patch.tcl $(ECO_PATCH) $(MACRO_LIBS)
FINAL_INPUTS = $(ROUTED_DB) $(SDC_FILES) flow/settings.mk flow/$(LEVEL).mk \
  flow/load.tcl flow/final.tcl flow/report_stage.tcl $(MACRO_LIBS)

.PHONY: floorplan place cts route eco patch final gds abstract image eco-image check segments FORCE
.DELETE_ON_ERROR:
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
eco: $(RESULTS_DIR)/5_2_eco.odb
patch: $(RESULTS_DIR)/6_1_patch.odb
final: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds
abstract: $(VIEWS_DIR)/$(LEVEL).lef

# Content stamps: rewritten only when a checksum of the inputs differs
define stamp
	@mkdir -p $(RESULTS_DIR) $(LOGS) $(REPORTS)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RESULTS_DIR)/floorplan.inputs: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(RESULTS_DIR)/place.inputs: FORCE $(RESULTS_DIR)/2_floorplan.odb
	$(call stamp,$(PLACE_INPUTS))

$(RESULTS_DIR)/cts.inputs: FORCE $(RESULTS_DIR)/3_place.odb
	$(call stamp,$(CTS_INPUTS))

$(RESULTS_DIR)/route.inputs: FORCE $(RESULTS_DIR)/4_cts.odb
	$(call stamp,$(ROUTE_INPUTS))

$(RESULTS_DIR)/eco.inputs: FORCE $(RESULTS_DIR)/5_route.odb
	$(call stamp,$(ECO_INPUTS))

$(RESULTS_DIR)/patch.inputs: FORCE $(BASE_DIR)/final.odb
	$(call stamp,$(PATCH_INPUTS))

$(RESULTS_DIR)/final.inputs: FORCE $(ROUTED_DB)
	$(call stamp,$(FINAL_INPUTS))

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/floorplan.inputs
	$(PNR) -exit $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/place.inputs
	LOAD_DB=$(RESULTS_DIR)/2_floorplan.odb $(PNR) -exit $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOGS)/3_place.log; test $${PIPESTATUS[0]} -eq 0

# The tree is built in a session with the slow corner alone. With the fast
# corner loaded too, the tree builder sized two clock gates down and put one
# more buffer ahead of the clock generator's own registers, 5 to 15 ps later
# at SS (runs/release_1.1.rst).
$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/cts.inputs
	LOAD_DB=$(RESULTS_DIR)/3_place.odb $(PNR) -exit $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log; test $${PIPESTATUS[0]} -eq 0
	STAGE=4_cts CLOCK_TREE_BUILT=1 HOLD_CORNER_LIBS="$(LIB_FILES_FAST)" LOAD_DB=$(RESULTS_DIR)/4_1_cts.odb $(PNR) -exit $(FLOW_DIR)/cts_repair.tcl 2>&1 | tee $(LOGS)/4_cts.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/route.inputs
	CLOCK_TREE_BUILT=1 HOLD_CORNER_LIBS="$(LIB_FILES_FAST)" LOAD_DB=$(RESULTS_DIR)/4_cts.odb $(PNR) -exit $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/5_route.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS_DIR)/5_2_eco.odb: $(RESULTS_DIR)/eco.inputs
	CLOCK_TREE_BUILT=1 HOLD_CORNER_LIBS="$(LIB_FILES_FAST)" LOAD_DB=$(RESULTS_DIR)/5_route.odb $(PNR) -exit $(FLOW_DIR)/route_eco.tcl 2>&1 | tee $(LOGS)/5_2_eco.log; test $${PIPESTATUS[0]} -eq 0

# Functional ECO: the patch connects spare cells of the routed base, and
# its nets are routed again. It adds no flop, so the base's scan chains
# stand and their list is taken over for the scan check and the hand-off.
$(RESULTS_DIR)/6_1_patch.odb: $(RESULTS_DIR)/patch.inputs
	CLOCK_TREE_BUILT=1 HOLD_CORNER_LIBS="$(LIB_FILES_FAST)" LOAD_DB=$(BASE_DIR)/final.odb $(PNR) -exit $(FLOW_DIR)/eco_patch.tcl 2>&1 | tee $(LOGS)/6_1_patch.log; test $${PIPESTATUS[0]} -eq 0
	cp $(BASE_DIR)/reports/scan_chains.txt $(REPORTS)/scan_chains.txt

$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/final.inputs
	STAGE=6_final CLOCK_TREE_BUILT=1 HOLD_CORNER_LIBS="$(LIB_FILES_FAST)" LOAD_DB=$(ROUTED_DB) $(PNR) -exit $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOGS)/6_final.log; test $${PIPESTATUS[0]} -eq 0

# GDS merge by KLayout, with the cells' and blocks' layouts
KLAYOUT ?= klayout
$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(RESULTS_DIR)/final.def -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ -r flow/gds.py 2>&1 | tee $(LOGS)/6_gds.log; test $${PIPESTATUS[0]} -eq 0

# Partition views, one session a corner, since a view written with several
# corners loaded takes the slow clock-to-output. The SDC leaves out its input
# drivers under SFH_TIMING_VIEW, because the view writer would add the clock
# port's driver to every arc.
$(VIEWS_DIR)/$(LEVEL).lef: $(RESULTS_DIR)/$(ABSTRACT_STAGE).odb flow/abstract.tcl flow/settings.mk
	@mkdir -p $(VIEWS_DIR)
	$(if $(filter final,$(ABSTRACT_STAGE)),CLOCK_TREE_BUILT=1) ABSTRACT_STAGE=$(ABSTRACT_STAGE) SFH_TIMING_VIEW=1 VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) LOAD_DB=$< \
	  $(PNR) -exit $(FLOW_DIR)/abstract.tcl 2>&1 | tee $(LOGS)/abstract_slow.log; test $${PIPESTATUS[0]} -eq 0
	$(if $(filter final,$(ABSTRACT_STAGE)),CLOCK_TREE_BUILT=1) ABSTRACT_STAGE=$(ABSTRACT_STAGE) SFH_TIMING_VIEW=1 VIEW_CORNER=typical VIEWS_DIR=$(VIEWS_DIR) LIB_FILES="$(LIB_FILES_TYPICAL)" LOAD_DB=$< \
	  $(PNR) -exit $(FLOW_DIR)/abstract.tcl 2>&1 | tee $(LOGS)/abstract_typical.log; test $${PIPESTATUS[0]} -eq 0
	$(if $(filter final,$(ABSTRACT_STAGE)),CLOCK_TREE_BUILT=1) ABSTRACT_STAGE=$(ABSTRACT_STAGE) SFH_TIMING_VIEW=1 VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) LIB_FILES="$(LIB_FILES_FAST)" LOAD_DB=$< \
	  $(PNR) -exit $(FLOW_DIR)/abstract.tcl 2>&1 | tee $(LOGS)/abstract_fast.log; test $${PIPESTATUS[0]} -eq 0

# Clock arrival at SS along the trunk, the gates and the partition branches,
# on the routed level's own extraction
segments: $(RESULTS_DIR)/final.odb flow/clock_segments.tcl
	CLOCK_TREE_BUILT=1 SPEF_FILE=$(RESULTS_DIR)/final.spef LOAD_DB=$< $(PNR) -exit $(FLOW_DIR)/clock_segments.tcl 2>&1 | \
	  tee $(LOGS)/clock_segments.log | grep -E '^(cell|pin|registers) ' > $(REPORTS)/clock_segments.txt; test $${PIPESTATUS[0]} -eq 0

# Picture of the placed level for runs/, drawn by OpenROAD's viewer and cut
# to 32 colours to keep it small
OPENROAD ?= openroad
# IMAGE_STAGE=final draws the routed level as runs/LEVEL_routed.png
IMAGE_STAGE ?= 3_place
IMAGE_NAME = $(if $(filter final,$(IMAGE_STAGE)),routed,placed)
image: $(RESULTS_DIR)/$(IMAGE_STAGE).odb flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/$(IMAGE_STAGE).def IMAGE_FILE=$(RESULTS_DIR)/$(IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/image.tcl > $(LOGS)/image.log 2>&1
	convert $(RESULTS_DIR)/$(IMAGE_STAGE).png -resize 700x -colors 32 -strip PNG8:runs/$(LEVEL)_$(IMAGE_NAME).png

# Picture of an ECO's new nets and the spare cells on the routed level. The
# router's viewer selects nothing without its window, so the DEF is drawn
# by a script.
eco-image: $(RESULTS_DIR)/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(RESULTS_DIR)/final.def --lef $(MACRO_LEFS) \
	  --spares $(REPORTS)/6_1_patch_spares.txt --out $(RESULTS_DIR)/eco.png
	convert $(RESULTS_DIR)/eco.png -colors 32 -strip PNG8:runs/$(LEVEL)_eco.png

# CHECK_STAGE=final holds the routed level to the same targets
CHECK_STAGE ?= 3_place
check: $(RESULTS_DIR)/$(CHECK_STAGE).odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(RESULTS_DIR)/$(CHECK_STAGE).def \
	  --settings flow/settings.mk flow/$(LEVEL).mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(MACRO_LEFS)

SHELL := /bin/bash
