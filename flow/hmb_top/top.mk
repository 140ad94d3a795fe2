# hmb_top: synthesis, floorplan and placement, with hmb_slice from its views.
# Included by the Makefile, whose key function, shell and slice stages it uses.

TOP := build/hmb_top
TOP_THREADS := 4
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/hmb_top_func.sdc constraints/hmb_top_shift.sdc
TOP_SETUP := flow/hmb_top/setup.tcl flow/hmb_top/libs.tcl
TOP_ENV := BUILD_DIR=$(TOP) SLICE_VIEWS=$(SLICE)/views
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)

TOP_SYNTH_KEY := $(call key,$(SLICE_VIEWS_KEY),$(TOP_RTL) flow/hmb_top/synth.tcl $(TOP_SETUP))
TOP_FLOORPLAN_KEY := $(call key,$(TOP_SYNTH_KEY),$(TOP_SETUP) flow/hmb_top/floorplan.tcl flow/scan_swap.tcl flow/hmb_top/pins.tcl flow/hmb_top/pdn.tcl)
TOP_PLACE_KEY := $(call key,$(TOP_FLOORPLAN_KEY),$(TOP_SETUP) $(TOP_SDC) flow/hmb_top/place.tcl flow/common/reports.tcl)

# A stage whose result is gone runs again.
$(if $(wildcard $(TOP)/1_synth.v),,$(shell rm -f $(TOP)/stamps/synth.*))
$(if $(wildcard $(TOP)/2_floorplan.odb),,$(shell rm -f $(TOP)/stamps/floorplan.*))
$(if $(wildcard $(TOP)/3_place.odb),,$(shell rm -f $(TOP)/stamps/place.*))

.PHONY: top top-synth top-floorplan top-place top-early
top: top-place
top-synth: $(TOP)/stamps/synth.$(TOP_SYNTH_KEY)
top-floorplan: $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
top-place: $(TOP)/stamps/place.$(TOP_PLACE_KEY)

# Yosys keeps merged Liberty in a cache under TMPDIR, keyed without the
# files' order, so the top gets a folder of its own. The path stays short
# because ABC hangs on a long TMPDIR when TERM is unset, as it is in CI.
$(TOP)/stamps/synth.$(TOP_SYNTH_KEY): $(SLICE)/stamps/views.$(SLICE_VIEWS_KEY)
	rm -f $(TOP)/stamps/synth.*
	mkdir -p $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/synth /tmp/hmb_top_synth
	$(TOP_ENV) TMPDIR=/tmp/hmb_top_synth WORK_DIR=$(TOP)/synth REPORT_DIR=$(TOP)/reports \
	  OUTPUT=$(TOP)/1_synth.v RTL_FILES="$(TOP_RTL)" yosys -q -l $(TOP)/logs/1_synth.log -c flow/hmb_top/synth.tcl
	touch $@

# floorplan with scan swap and relay regions, then pins, then power grid
$(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY): $(TOP)/stamps/synth.$(TOP_SYNTH_KEY)
	rm -f $(TOP)/stamps/floorplan.*
	$(TOP_ENV) $(TOP_OPENROAD) flow/hmb_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_1_floorplan.log
	$(TOP_ENV) $(TOP_OPENROAD) flow/hmb_top/pins.tcl 2>&1 | tee $(TOP)/logs/2_2_pins.log
	$(TOP_ENV) $(TOP_OPENROAD) flow/hmb_top/pdn.tcl 2>&1 | tee $(TOP)/logs/2_3_pdn.log
	touch $@

$(TOP)/stamps/place.$(TOP_PLACE_KEY): $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
	rm -f $(TOP)/stamps/place.*
	$(TOP_ENV) $(TOP_OPENROAD) flow/hmb_top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log
	touch $@

# the top's constraints and taps on its placed database, against the locked limits
top-early: top-place
	signoff run signoff/hmb_top.toml --early $(TOP)/3_place.odb
