# Layout of both levels through global placement. The partition is placed
# first, and its abstract stands in the top. PNR names the router.

PNR ?= openroad
# A layout repeats exactly only at the thread count that made it
PNR_THREADS ?= 8
LAYOUT = $(MAKE) --no-print-directory -f flow/stages.mk PNR="$(PNR)" $(if $(PNR_THREADS),NUM_CORES=$(PNR_THREADS)) \
  CTS_ARGS="$(PNR_CTS_ARGS)" CTS_TOP_ARGS="$(PNR_CTS_TOP_ARGS)" POST_ROUTE_TCL="$(if $(PNR_POST_ROUTE),$(abspath $(PNR_POST_ROUTE)))" \
  ECO_ROUTE_TCL="$(if $(PNR_ECO_ROUTE),$(abspath $(PNR_ECO_ROUTE)))" EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
  CLOCK_WIRE_TCL="$(if $(PNR_CLOCK_WIRE),$(abspath $(PNR_CLOCK_WIRE)))"

# CI stops after placement and takes the partition's views from there;
# ROUTED=1 takes both levels to GDS and the views from the routed partition.
ifeq ($(ROUTED),1)
LAYOUT_END = gds
ABSTRACT_STAGE = final
else
LAYOUT_END = place
ABSTRACT_STAGE = 3_place
endif
INGRESS_VIEWS_SOURCE = build/sfh_ingress/layout/views_$(ABSTRACT_STAGE)

# Targets that the Makefile runs in CI and at sign-off
LAYOUT_CI_TARGETS = ingress-place floorplan-check
LAYOUT_INGRESS_TARGETS = layout-ingress
LAYOUT_TOP_TARGETS = layout-top
INGRESS_CI_NETLIST = build/sfh_ingress/layout/3_place.v

.PHONY: layout layout-ingress layout-top layout-top-to ingress-place floorplan-check floorplan-check-top layout-images clock-segments

layout: layout-ingress layout-top

ingress-place: build/sfh_ingress/synth/sfh_ingress.v
	$(LAYOUT) LEVEL=sfh_ingress place

build/sfh_ingress/layout/3_place.v: ingress-place

layout-ingress: ingress-place
	$(LAYOUT) LEVEL=sfh_ingress ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(LAYOUT_END) abstract

layout-top: layout-ingress build/sainfoin_hd/synth/sainfoin_hd.v
	$(LAYOUT) LEVEL=sainfoin_hd PARTITION_VIEWS=$(abspath $(INGRESS_VIEWS_SOURCE)) $(LAYOUT_END)

# TOP_END=route stops after routing, 5_1_grt.odb being the global route.
TOP_END ?= $(LAYOUT_END)
layout-top-to: layout-ingress build/sainfoin_hd/synth/sainfoin_hd.v
	$(LAYOUT) LEVEL=sainfoin_hd PARTITION_VIEWS=$(abspath $(INGRESS_VIEWS_SOURCE)) $(TOP_END)

floorplan-check: ingress-place
	$(LAYOUT) LEVEL=sfh_ingress CHECK_STAGE=$(if $(filter 1,$(ROUTED)),final,3_place) check

floorplan-check-top: layout-top
	$(LAYOUT) LEVEL=sainfoin_hd PARTITION_VIEWS=$(abspath $(INGRESS_VIEWS_SOURCE)) CHECK_STAGE=$(if $(filter 1,$(ROUTED)),final,3_place) check

layout-images: layout
	$(LAYOUT) LEVEL=sfh_ingress IMAGE_STAGE=$(if $(filter 1,$(ROUTED)),final,3_place) image
	$(LAYOUT) LEVEL=sainfoin_hd PARTITION_VIEWS=$(abspath $(INGRESS_VIEWS_SOURCE)) IMAGE_STAGE=$(if $(filter 1,$(ROUTED)),final,3_place) image

# Clock arrival along the top's trunk, gates and branches, on the routed top
clock-segments:
	$(LAYOUT) LEVEL=sainfoin_hd PARTITION_VIEWS=$(abspath build/sfh_ingress/layout/views_final) segments
