# Chixoy-HMB build
#
# Each stage is keyed on the content of its scripts and inputs and of the
# stage before it, not on file dates. A stage leaves a stamp named by that
# key in build/LEVEL/stamps, and runs again only when the key changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := slice

THREADS ?= 6
export TMPDIR := /tmp

# key of a previous key and some files
key = $(shell (echo $(1); cat $(2)) | sha1sum | cut -c1-12)

COMMON_RTL := rtl/common/hmb_pkg.sv $(filter-out rtl/common/hmb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# hmb_slice

SLICE := build/hmb_slice
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/hmb_slice_func.sdc constraints/hmb_slice_shift.sdc
SLICE_OPEN := flow/hmb_slice/setup.tcl flow/common/platform.tcl flow/common/open.tcl constraints/hmb_slice_func.sdc
SLICE_ENV := BLOCK=hmb_slice BUILD_DIR=$(SLICE)

SLICE_SYNTH_KEY := $(call key,,$(SLICE_RTL) flow/synth.tcl flow/hmb_slice/setup.tcl)
SLICE_FLOORPLAN_KEY := $(call key,$(SLICE_SYNTH_KEY),$(SLICE_OPEN) flow/hmb_slice/floorplan.tcl flow/hmb_slice/pdn.tcl flow/scan_swap.tcl)
SLICE_GLOBAL_KEY := $(call key,$(SLICE_FLOORPLAN_KEY),$(SLICE_OPEN) flow/common/global_place.tcl)
SLICE_PLACE_KEY := $(call key,$(SLICE_GLOBAL_KEY),$(SLICE_OPEN) flow/common/place.tcl flow/common/reports.tcl)
SLICE_CTS_KEY := $(call key,$(SLICE_PLACE_KEY),$(SLICE_OPEN) flow/hmb_slice/clock.tcl flow/common/reports.tcl)
SLICE_VIEWS_KEY := $(call key,$(SLICE_PLACE_KEY),$(SLICE_OPEN) flow/common/views.tcl)

# A stage whose result is gone runs again.
$(if $(wildcard $(SLICE)/1_synth.v),,$(shell rm -f $(SLICE)/stamps/synth.*))
$(if $(wildcard $(SLICE)/2_floorplan.odb),,$(shell rm -f $(SLICE)/stamps/floorplan.*))
$(if $(wildcard $(SLICE)/3_1_global.odb),,$(shell rm -f $(SLICE)/stamps/global.*))
$(if $(wildcard $(SLICE)/3_place.odb),,$(shell rm -f $(SLICE)/stamps/place.*))
$(if $(wildcard $(SLICE)/4_cts.odb),,$(shell rm -f $(SLICE)/stamps/cts.*))
$(if $(wildcard $(SLICE)/views/hmb_slice.lef),,$(shell rm -f $(SLICE)/stamps/views.*))

.PHONY: slice slice-synth slice-floorplan slice-global slice-place slice-cts slice-views
slice: slice-place slice-views
slice-synth: $(SLICE)/stamps/synth.$(SLICE_SYNTH_KEY)
slice-floorplan: $(SLICE)/stamps/floorplan.$(SLICE_FLOORPLAN_KEY)
slice-global: $(SLICE)/stamps/global.$(SLICE_GLOBAL_KEY)
slice-place: $(SLICE)/stamps/place.$(SLICE_PLACE_KEY)
slice-cts: $(SLICE)/stamps/cts.$(SLICE_CTS_KEY)
slice-views: $(SLICE)/stamps/views.$(SLICE_VIEWS_KEY)

$(SLICE)/stamps/synth.$(SLICE_SYNTH_KEY):
	rm -f $(SLICE)/stamps/synth.*
	mkdir -p $(SLICE)/stamps $(SLICE)/logs $(SLICE)/reports
	$(SLICE_ENV) WORK_DIR=$(SLICE)/synth REPORT_DIR=$(SLICE)/reports OUTPUT=$(SLICE)/1_synth.v \
	  RTL_FILES="$(SLICE_RTL)" yosys -q -l $(SLICE)/logs/1_synth.log -c flow/synth.tcl
	grep -A5 'design hierarchy' $(SLICE)/reports/synth_stat.txt | tail -1
	touch $@

$(SLICE)/stamps/floorplan.$(SLICE_FLOORPLAN_KEY): $(SLICE)/stamps/synth.$(SLICE_SYNTH_KEY)
	rm -f $(SLICE)/stamps/floorplan.*
	$(SLICE_ENV) $(OPENROAD) flow/hmb_slice/floorplan.tcl 2>&1 | tee $(SLICE)/logs/2_floorplan.log
	touch $@

$(SLICE)/stamps/global.$(SLICE_GLOBAL_KEY): $(SLICE)/stamps/floorplan.$(SLICE_FLOORPLAN_KEY)
	rm -f $(SLICE)/stamps/global.*
	$(SLICE_ENV) $(OPENROAD) flow/common/global_place.tcl 2>&1 | tee $(SLICE)/logs/3_1_global.log
	touch $@

$(SLICE)/stamps/place.$(SLICE_PLACE_KEY): $(SLICE)/stamps/global.$(SLICE_GLOBAL_KEY)
	rm -f $(SLICE)/stamps/place.*
	$(SLICE_ENV) $(OPENROAD) flow/common/place.tcl 2>&1 | tee $(SLICE)/logs/3_place.log
	touch $@

$(SLICE)/stamps/cts.$(SLICE_CTS_KEY): $(SLICE)/stamps/place.$(SLICE_PLACE_KEY)
	rm -f $(SLICE)/stamps/cts.*
	$(SLICE_ENV) $(OPENROAD) flow/hmb_slice/clock.tcl 2>&1 | tee $(SLICE)/logs/4_cts.log
	touch $@

# Timing views, one corner a session: with several corners loaded, each
# view would get the slow corner's clock-to-output.
$(SLICE)/stamps/views.$(SLICE_VIEWS_KEY): $(SLICE)/stamps/place.$(SLICE_PLACE_KEY)
	rm -f $(SLICE)/stamps/views.*
	for corner in SS TT FF; do \
	  $(SLICE_ENV) VIEW_CORNER=$$corner $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(SLICE)/logs/views_$$corner.log || exit 1; \
	done
	touch $@

# CI: the slice through global placement, held to its constraints, macro
# and supply rules in both modes and to the floorplan and scan targets
.PHONY: ci-flow
ci-flow: slice-global
	for sdc in $(SLICE_SDC); do \
	  $(SLICE_ENV) CHECK_DB=$(SLICE)/3_1_global.odb CHECK_SDC=$$sdc $(OPENROAD) flow/common/checks.tcl 2>&1 \
	    | tee $(SLICE)/logs/checks_$$(basename $$sdc .sdc).log || exit 1; \
	done
	CHECK_DB=$(SLICE)/3_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/logs/check_floorplan.log

# The flow's checks must fail on a slice with a turned macro, a pin off the
# east edge, a flop without scan and a cell off its supply, and on
# constraints that leave registers unclocked and name ports that do not exist.
.PHONY: flow-faults
flow-faults: slice-global
	CHECK_DB=$(SLICE)/3_1_global.odb FAULT_DB=$(SLICE)/faults.odb $(OPENROAD) tests/cases/floorplan_faults.tcl \
	  > $(SLICE)/logs/faults.log 2>&1
	! CHECK_DB=$(SLICE)/faults.odb $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/logs/check_floorplan_faults.log 2>&1
	grep -q 'FAIL macros: .* pins must face the spine' $(SLICE)/logs/check_floorplan_faults.log
	grep -q 'FAIL pins: .* on M5' $(SLICE)/logs/check_floorplan_faults.log
	grep -q 'FAIL scan: 1 flops without scan' $(SLICE)/logs/check_floorplan_faults.log
	! $(SLICE_ENV) CHECK_DB=$(SLICE)/faults.odb CHECK_SDC=tests/cases/checks_faults.sdc $(OPENROAD) flow/common/checks.tcl \
	  > $(SLICE)/logs/checks_faults.log 2>&1
	grep -q 'FAIL sdc: get_ports t2s_missing_\* matches nothing' $(SLICE)/logs/checks_faults.log
	grep -q 'FAIL timing setup: ' $(SLICE)/logs/checks_faults.log
	grep -q 'FAIL macro .* overlaps ' $(SLICE)/logs/checks_faults.log
	grep -q 'FAIL supply: .*/VDD is not on a POWER net' $(SLICE)/logs/checks_faults.log
	rm -f $(SLICE)/faults.odb
	@echo "flow-faults: every fault was reported"

# signoff's early checks on the globally placed slice
.PHONY: slice-early
slice-early: slice-global
	signoff run signoff/hmb_slice.toml --early $(SLICE)/3_1_global.odb

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE)

ifneq ($(wildcard flow/hmb_top/top.mk),)
include flow/hmb_top/top.mk
endif

include flow/ci.mk
