# Sainfoin-HD build, from RTL to sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
BUILD_REAL = $(shell readlink -f $(BUILD))

include tools/tools.mk
include tools/pnr.mk
include flow/layout.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/pictures.mk

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
TOP_SOURCES := $(call json_list,design.json,files)
INGRESS_SOURCES := $(call json_list,designs/sfh_ingress.json,files)

INGRESS_SYNTH := $(BUILD)/sfh_ingress/synth
TOP_SYNTH := $(BUILD)/sainfoin_hd/synth
INGRESS_VIEWS ?= $(BUILD)/sfh_ingress/views

# Names that flow/layout.mk provides; these defaults apply until it does
LAYOUT_CI_TARGETS ?= ingress-place floorplan-check
LAYOUT_INGRESS_TARGETS ?= layout-ingress
LAYOUT_TOP_TARGETS ?= layout-top
INGRESS_CI_NETLIST ?= $(BUILD)/sfh_ingress/layout/3_place.v

.PHONY: FORCE help synth-ingress synth-top early early-ingress early-top equiv model test \
  test-bench test-layout signoff signoff-ingress signoff-top floorplan-checks ingress-views

help:
	@echo "synth-ingress synth-top early equiv model test signoff handoff"

# Content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# one of them changes, so a stage is redone on content rather than on dates.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis, partition
INGRESS_SYNTH_INPUTS := $(INGRESS_SOURCES) designs/sfh_ingress.json $(SYNTH_INPUTS) \
  constraints/sfh_ingress.func.sdc constraints/sfh_ingress.ports.sdc

$(INGRESS_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(INGRESS_SYNTH_INPUTS))

$(INGRESS_SYNTH)/sfh_ingress.v: $(INGRESS_SYNTH)/inputs.sha256
	$(call synthesize,sfh_ingress,$(INGRESS_SYNTH),constraints/sfh_ingress.func.sdc,-,$(INGRESS_SOURCES))

synth-ingress: $(INGRESS_SYNTH)/sfh_ingress.v

# Synthesis, top
# The partition stays a black box, timed by its slow view once the layout has
# written one.
SYNTH_BLOCK_LIBS = $(wildcard $(INGRESS_VIEWS)/sfh_ingress_slow.lib)
TOP_SYNTH_INPUTS = $(TOP_SOURCES) design.json $(SYNTH_INPUTS) $(SYNTH_BLOCK_LIBS) \
  constraints/sainfoin_hd.func.sdc constraints/sainfoin_hd.ports.sdc

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS))

# Modules of 2,000 gates or more (switches, reorder buffers) keep their cells
# under their instance names, so that the floorplan can group them.
$(TOP_SYNTH)/sainfoin_hd.v: SYNTH_GROUP_MIN_SIZE = 2000
$(TOP_SYNTH)/sainfoin_hd.v: $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,sainfoin_hd,$(TOP_SYNTH),constraints/sainfoin_hd.func.sdc,sfh_ingress,$(TOP_SOURCES))

synth-top: $(TOP_SYNTH)/sainfoin_hd.v

# Early sign-off: constraints of both modes on the synthesised netlists
early: early-ingress early-top

early-ingress: $(INGRESS_SYNTH)/sfh_ingress.v
	signoff run signoff/sfh_ingress.toml --early $< --out $(BUILD)/signoff/sfh_ingress.early

early-top: ingress-views
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/sainfoin_hd.toml --early $(TOP_SYNTH)/sainfoin_hd.v --out $(BUILD)/signoff/sainfoin_hd.early

# Equivalence of the partition's last CI netlist with its RTL
# It runs in the real build folder, since the checker refuses a path through
# the build link.
EQUIV_INPUTS = $(INGRESS_CI_NETLIST) $(INGRESS_SYNTH)/sfh_ingress.v $(INGRESS_SOURCES) \
  tools/equiv_job.yaml.in tools/drop_outputs.py tools/tools.mk

$(BUILD)/sfh_ingress/equiv.sha256: FORCE $(INGRESS_CI_NETLIST) $(INGRESS_SYNTH)/sfh_ingress.v
	$(call content_stamp,$(EQUIV_INPUTS))

INGRESS_CLOCKS := clk_fast clk_div2 clk_div4 lnk_clk0 lnk_clk1
INGRESS_RESETS := rst_n=0 lnk_rst_n0=0 lnk_rst_n1=0

$(BUILD)/sfh_ingress/equiv.pass: $(BUILD)/sfh_ingress/equiv.sha256
	$(call prove_equivalence,sfh_ingress,$(BUILD_REAL)/sfh_ingress/equiv,$(INGRESS_CI_NETLIST),$(INGRESS_SYNTH)/stages,$(INGRESS_SOURCES),$(INGRESS_CLOCKS),$(INGRESS_RESETS),scan_out)
	cp $< $@

equiv: $(BUILD)/sfh_ingress/equiv.pass

# Release 1.2, rebuilt from its own commit in a folder of its own: the
# partition and its views, release 1.1's top as the ECO's base and the
# ECO, in the order of that release's sign-off run. Its top must equal
# the release's layout.
RELEASE_1_2 := 539aef66acc91fb40bb7ce1b27cbcc1863a40697
RELEASE_1_2_DIR = $(BUILD_REAL)/release_1.2

.PHONY: rebuild-release-1.2
rebuild-release-1.2:
	rm -rf $(RELEASE_1_2_DIR)/source
	mkdir -p $(RELEASE_1_2_DIR)/source $(RELEASE_1_2_DIR)/build
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)/source
	ln -s $(RELEASE_1_2_DIR)/build $(RELEASE_1_2_DIR)/source/build
	$(MAKE) -C $(RELEASE_1_2_DIR)/source --no-print-directory synth-ingress
	$(MAKE) -C $(RELEASE_1_2_DIR)/source --no-print-directory ROUTED=1 ingress-views
	$(MAKE) -C $(RELEASE_1_2_DIR)/source --no-print-directory synth-top synth-top-base
	$(MAKE) -C $(RELEASE_1_2_DIR)/source --no-print-directory ROUTED=1 layout-top
	python3 scripts/check_base.py --def $(RELEASE_1_2_DIR)/build/sainfoin_hd/layout/final.def \
	  --gds $(RELEASE_1_2_DIR)/build/sainfoin_hd/layout/final.gds --sums flow/release_1.2.sums

# Protocol models, outside CI
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"; exit 1
endif

# CI
# Every part runs, and the target fails if any of them failed.
test-bench:
	signoff run signoff/sainfoin_hd.toml --only lock,design,bench

test-layout:
	$(MAKE) --no-print-directory $(LAYOUT_CI_TARGETS)

test:
	@failed=""; \
	for part in test-bench unit-fourstate unit-fourstate-self-test model-test test-layout equiv early-ingress early-top coverage; do \
	  echo "== $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make test failed:$$failed"; exit 1; fi; \
	echo "make test passed"

# Partition views for the top
# The abstract and one timing view per corner are written from the partition's
# latest layout. The top's synthesis reads the slow one, and early sign-off
# then times the top's paths into the partition.
INGRESS_LAYOUT := $(BUILD)/sfh_ingress/layout

ingress-views:
	$(MAKE) --no-print-directory $(LAYOUT_INGRESS_TARGETS)
	mkdir -p $(INGRESS_VIEWS)
	cp $(INGRESS_VIEWS_SOURCE)/sfh_ingress.lef $(INGRESS_VIEWS)/
	for corner in slow typical fast; do cp $(INGRESS_VIEWS_SOURCE)/sfh_ingress_$$corner.lib $(INGRESS_VIEWS)/ || exit 1; done
	if [ "$(ROUTED)" = 1 ]; then cp $(INGRESS_LAYOUT)/final.gds $(INGRESS_VIEWS)/sfh_ingress.gds; fi

# Whole sign-off, partition first, then the project's own checks. A level
# whose sign-off fails does not stop the rest, and the target fails at the
# end if any part failed.
# RELEASE=1 applies the release bars, so nothing may be open, and compares
# the figures with runs/signoff.csv instead of writing them
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release,--record)

signoff-ingress: synth-ingress
	$(MAKE) --no-print-directory ROUTED=1 ingress-views
	signoff run signoff/sfh_ingress.toml $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory ROUTED=1 $(LAYOUT_TOP_TARGETS)
	signoff run signoff/sainfoin_hd.toml $(SIGNOFF_FLAGS)

signoff:
	@failed=""; \
	for part in signoff-ingress signoff-top floorplan-checks checks; do \
	  echo "== $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

floorplan-checks:
	$(MAKE) --no-print-directory ROUTED=1 floorplan-check floorplan-check-top

# RTL coverage over the chip bench and the unit benches
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_JOBS := 4
COVERAGE_MIN_PCT := 90

.PHONY: coverage coverage-self-test

coverage:
	python3 scripts/coverage.py --build $(COVERAGE_BUILD) --jobs $(COVERAGE_JOBS) --min-pct $(COVERAGE_MIN_PCT)

coverage-self-test:
	python3 scripts/coverage.py --self-test --build $(COVERAGE_BUILD) --jobs $(COVERAGE_JOBS) --min-pct $(COVERAGE_MIN_PCT)
