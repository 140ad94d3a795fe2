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
SLICE_SCAN_KEY := $(call key,$(SLICE_GLOBAL_KEY),$(SLICE_OPEN) flow/common/scan.tcl flow/common/scan_stitch.tcl)
SLICE_PLACE_KEY := $(call key,$(SLICE_SCAN_KEY),$(SLICE_OPEN) flow/common/place.tcl flow/common/reports.tcl)
SLICE_CTS_KEY := $(call key,$(SLICE_PLACE_KEY),$(SLICE_OPEN) flow/hmb_slice/clock.tcl flow/common/reports.tcl flow/common/clock_report.tcl)
SLICE_GROUTE_KEY := $(call key,$(SLICE_CTS_KEY),$(SLICE_OPEN) flow/common/global_route.tcl flow/common/reports.tcl flow/common/clock_report.tcl)
SLICE_DROUTE_KEY := $(call key,$(SLICE_GROUTE_KEY),$(SLICE_OPEN) flow/common/detail_route.tcl)
SLICE_ECO_KEY := $(call key,$(SLICE_DROUTE_KEY),$(SLICE_OPEN) flow/common/eco.tcl flow/common/eco_route.tcl flow/common/swaps.tcl flow/common/reports.tcl flow/common/clock_report.tcl)
SLICE_FINISH_KEY := $(call key,$(SLICE_ECO_KEY),$(SLICE_OPEN) flow/common/finish.tcl flow/common/reports.tcl flow/common/clock_report.tcl)
SLICE_GDS_KEY := $(call key,$(SLICE_FINISH_KEY),/dev/null)
SLICE_FINAL_VIEWS_KEY := $(call key,$(SLICE_FINISH_KEY),$(SLICE_OPEN) flow/common/final_views.tcl)
SLICE_VIEWS_KEY := $(call key,$(SLICE_PLACE_KEY),$(SLICE_OPEN) flow/common/views.tcl)

# A stage whose result is gone runs again.
$(if $(wildcard $(SLICE)/1_synth.v),,$(shell rm -f $(SLICE)/stamps/synth.*))
$(if $(wildcard $(SLICE)/2_floorplan.odb),,$(shell rm -f $(SLICE)/stamps/floorplan.*))
$(if $(wildcard $(SLICE)/3_1_global.odb),,$(shell rm -f $(SLICE)/stamps/global.*))
$(if $(wildcard $(SLICE)/3_1_scan.odb),,$(shell rm -f $(SLICE)/stamps/scan.*))
$(if $(wildcard $(SLICE)/3_place.odb),,$(shell rm -f $(SLICE)/stamps/place.*))
$(if $(wildcard $(SLICE)/4_cts.odb),,$(shell rm -f $(SLICE)/stamps/cts.*))
$(if $(wildcard $(SLICE)/views/hmb_slice.lef),,$(shell rm -f $(SLICE)/stamps/views.*))
$(if $(wildcard $(SLICE)/5_1_grt.odb),,$(shell rm -f $(SLICE)/stamps/groute.*))
$(if $(wildcard $(SLICE)/5_2_route.odb),,$(shell rm -f $(SLICE)/stamps/droute.*))
$(if $(wildcard $(SLICE)/5_3_eco.odb),,$(shell rm -f $(SLICE)/stamps/eco.*))
$(if $(wildcard $(SLICE)/6_final.odb),,$(shell rm -f $(SLICE)/stamps/finish.*))
$(if $(wildcard $(SLICE)/6_final.gds),,$(shell rm -f $(SLICE)/stamps/gds.*))
$(if $(wildcard $(SLICE)/final/hmb_slice.lef),,$(shell rm -f $(SLICE)/stamps/final_views.*))

.PHONY: slice slice-synth slice-floorplan slice-global slice-scan slice-place slice-cts slice-views
.PHONY: slice-groute slice-droute slice-eco slice-finish slice-gds slice-final-views slice-final
slice: slice-place slice-views
slice-synth: $(SLICE)/stamps/synth.$(SLICE_SYNTH_KEY)
slice-floorplan: $(SLICE)/stamps/floorplan.$(SLICE_FLOORPLAN_KEY)
slice-global: $(SLICE)/stamps/global.$(SLICE_GLOBAL_KEY)
slice-scan: $(SLICE)/stamps/scan.$(SLICE_SCAN_KEY)
slice-place: $(SLICE)/stamps/place.$(SLICE_PLACE_KEY)
slice-cts: $(SLICE)/stamps/cts.$(SLICE_CTS_KEY)
slice-views: $(SLICE)/stamps/views.$(SLICE_VIEWS_KEY)
slice-groute: $(SLICE)/stamps/groute.$(SLICE_GROUTE_KEY)
slice-droute: $(SLICE)/stamps/droute.$(SLICE_DROUTE_KEY)
slice-eco: $(SLICE)/stamps/eco.$(SLICE_ECO_KEY)
slice-finish: $(SLICE)/stamps/finish.$(SLICE_FINISH_KEY)
slice-gds: $(SLICE)/stamps/gds.$(SLICE_GDS_KEY)
slice-final-views: $(SLICE)/stamps/final_views.$(SLICE_FINAL_VIEWS_KEY)

# the routed slice with its GDS and hand-off views
slice-final: slice-gds slice-final-views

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

$(SLICE)/stamps/scan.$(SLICE_SCAN_KEY): $(SLICE)/stamps/global.$(SLICE_GLOBAL_KEY)
	rm -f $(SLICE)/stamps/scan.*
	$(SLICE_ENV) $(OPENROAD) flow/common/scan.tcl 2>&1 | tee $(SLICE)/logs/3_1_scan.log
	touch $@

$(SLICE)/stamps/place.$(SLICE_PLACE_KEY): $(SLICE)/stamps/scan.$(SLICE_SCAN_KEY)
	rm -f $(SLICE)/stamps/place.*
	$(SLICE_ENV) $(OPENROAD) flow/common/place.tcl 2>&1 | tee $(SLICE)/logs/3_place.log
	touch $@

$(SLICE)/stamps/cts.$(SLICE_CTS_KEY): $(SLICE)/stamps/place.$(SLICE_PLACE_KEY)
	rm -f $(SLICE)/stamps/cts.*
	$(SLICE_ENV) $(OPENROAD) flow/hmb_slice/clock.tcl 2>&1 | tee $(SLICE)/logs/4_cts.log
	touch $@

$(SLICE)/stamps/groute.$(SLICE_GROUTE_KEY): $(SLICE)/stamps/cts.$(SLICE_CTS_KEY)
	rm -f $(SLICE)/stamps/groute.*
	$(SLICE_ENV) $(OPENROAD) flow/common/global_route.tcl 2>&1 | tee $(SLICE)/logs/5_1_grt.log
	touch $@

$(SLICE)/stamps/droute.$(SLICE_DROUTE_KEY): $(SLICE)/stamps/groute.$(SLICE_GROUTE_KEY)
	rm -f $(SLICE)/stamps/droute.*
	$(SLICE_ENV) $(OPENROAD) flow/common/detail_route.tcl 2>&1 | tee $(SLICE)/logs/5_2_route.log
	touch $@

# one ECO round on extracted parasitics, and a new detailed route when it
# added cells
$(SLICE)/stamps/eco.$(SLICE_ECO_KEY): $(SLICE)/stamps/droute.$(SLICE_DROUTE_KEY)
	rm -f $(SLICE)/stamps/eco.* $(SLICE)/5_3_eco_placed.odb $(SLICE)/5_3_eco_routed.odb $(SLICE)/5_3_eco.odb
	$(SLICE_ENV) $(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(SLICE)/logs/5_3_eco.log
	if [ -f $(SLICE)/5_3_eco_placed.odb ]; then \
	  $(SLICE_ENV) $(OPENROAD) flow/common/eco_route.tcl 2>&1 | tee $(SLICE)/logs/5_4_eco_route.log; \
	fi
	test -f $(SLICE)/5_3_eco.odb
	touch $@

$(SLICE)/stamps/finish.$(SLICE_FINISH_KEY): $(SLICE)/stamps/eco.$(SLICE_ECO_KEY)
	rm -f $(SLICE)/stamps/finish.*
	$(SLICE_ENV) $(OPENROAD) flow/common/finish.tcl 2>&1 | tee $(SLICE)/logs/6_final.log
	touch $@

# GDS: the DEF merged with the cells' layouts by KLayout. The register file
# has no layout in the kit, so its cell is allowed to stay empty. The
# technology file finds its LEFs relative to the DEF's folder.
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeregfile_64x64.lef
SLICE_GDS_CELLS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/stamps/gds.$(SLICE_GDS_KEY): $(SLICE)/stamps/finish.$(SLICE_FINISH_KEY)
	rm -f $(SLICE)/stamps/gds.* $(SLICE)/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(SLICE)/klayout.lyt --reference-dir $(SLICE) --lef-files $(SLICE_LEF)
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=hmb_slice -rd in_def=$(SLICE)/6_final.def \
	  -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(SLICE)/6_final.gds \
	  -rd tech_file=$(SLICE)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)/logs/6_gds.log
	test -s $(SLICE)/6_final.gds
	touch $@

# Hand-off views of the routed slice, one corner a session as below
$(SLICE)/stamps/final_views.$(SLICE_FINAL_VIEWS_KEY): $(SLICE)/stamps/finish.$(SLICE_FINISH_KEY)
	rm -f $(SLICE)/stamps/final_views.*
	for corner in SS TT FF; do \
	  $(SLICE_ENV) VIEW_CORNER=$$corner $(OPENROAD) flow/common/final_views.tcl 2>&1 | tee $(SLICE)/logs/final_views_$$corner.log || exit 1; \
	done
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

include flow/scan.mk
include flow/ci.mk
include flow/own.mk
include flow/signoff.mk
include flow/handoff.mk
