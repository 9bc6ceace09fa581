# Layout of both levels through global placement. The partition is placed
# first, and its abstract stands in the top. PNR names the router.

PNR ?= openroad
LAYOUT = $(MAKE) -f flow/stages.mk PNR="$(PNR)"

.PHONY: layout layout-partition layout-top layout-check layout-images

layout: layout-partition layout-top

layout-partition:
	$(LAYOUT) LEVEL=sfh_ingress place abstract

layout-top: layout-partition
	$(LAYOUT) LEVEL=sainfoin_hd place

layout-check: layout
	$(LAYOUT) LEVEL=sfh_ingress check
	$(LAYOUT) LEVEL=sainfoin_hd check

layout-images: layout
	$(LAYOUT) LEVEL=sfh_ingress image
	$(LAYOUT) LEVEL=sainfoin_hd image
