# Design checks that sign-off does not make

include tools/fourstate.mk
include tools/scan.mk

CHECKS_BUILD ?= build/checks
SLVT_NETLISTS ?= build/sainfoin_hd/synth/sainfoin_hd.v build/sfh_ingress/synth/sfh_ingress.v
SCAN_BUILD ?= build/scan
SCAN_STAGE ?= final
FLAT_BUILD ?= build/flat
FLAT_ARGS ?=

.PHONY: checks check-latency check-fourstate check-slvt check-scan checks-self-test

check-latency:
	python3 scripts/check_latency.py --build $(CHECKS_BUILD)/latency

check-fourstate:
	python3 scripts/check_fourstate.py --simulator '$(FOURSTATE_SIM)' --build $(CHECKS_BUILD)/fourstate

check-slvt:
	python3 scripts/check_slvt.py $(SLVT_NETLISTS)

# Both levels run, and the target fails if either failed
check-scan:
	@failed=0; \
	for level in sfh_ingress sainfoin_hd; do \
	  python3 scripts/scan_shift.py --level $$level --stage $(SCAN_STAGE) --simulator '$(SCAN_SIM)' --build $(SCAN_BUILD) || failed=1; \
	done; \
	exit $$failed

# The OVERFLOW counter's unit bench in the four-state simulator
UNIT_FOURSTATE_BUILD ?= $(BUILD)/unit_fourstate

.PHONY: unit-fourstate unit-fourstate-self-test

unit-fourstate:
	python3 scripts/unit_fourstate.py --simulator '$(FOURSTATE_SIM)' --build $(UNIT_FOURSTATE_BUILD)

unit-fourstate-self-test:
	python3 scripts/unit_fourstate.py --self-test --simulator '$(FOURSTATE_SIM)' --build $(UNIT_FOURSTATE_BUILD)

.PHONY: check-flat-timing check-clocks

check-flat-timing:
	python3 scripts/flat_timing.py --build $(FLAT_BUILD) $(FLAT_ARGS)

check-clocks:
	python3 scripts/clock_check.py --build $(FLAT_BUILD) $(FLAT_ARGS)

# Every check runs, and the target fails if any of them failed
checks:
	@failed=""; \
	for check in check-latency check-fourstate check-slvt check-scan check-flat-timing check-clocks; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# Each check on broken inputs, which must fail
checks-self-test:
	python3 scripts/check_latency.py --self-test --build $(CHECKS_BUILD)/latency
	python3 scripts/check_fourstate.py --self-test --simulator '$(FOURSTATE_SIM)' --build $(CHECKS_BUILD)/fourstate
	python3 scripts/check_slvt.py --self-test
	python3 scripts/check_base.py --self-test
	python3 scripts/power_table.py --self-test
	python3 scripts/scan_shift.py --self-test --stage $(SCAN_STAGE) --simulator '$(SCAN_SIM)' --build $(SCAN_BUILD)
	python3 scripts/flat_timing.py --self-test --build $(FLAT_BUILD)
	python3 scripts/clock_check.py --self-test --build $(FLAT_BUILD)

# Power of each level by report group, unit and cell class, from the
# sign-off's power check
.PHONY: power-tables
power-tables:
	python3 scripts/power_table.py build/signoff/sfh_ingress --def build/sfh_ingress/layout/final.def
	python3 scripts/power_table.py build/signoff/sainfoin_hd --def build/sainfoin_hd/layout/final.def \
	  --partition build/signoff/sfh_ingress/report.json --limits signoff/sainfoin_hd.limits.toml
