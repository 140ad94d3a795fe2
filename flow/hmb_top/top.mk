# hmb_top: synthesis, floorplan, placement, clock trees, routing and GDS,
# with hmb_slice from its views. Included by the Makefile, whose key
# function, shell and slice stages it uses.

TOP := build/hmb_top
TOP_THREADS := 5
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/hmb_top_func.sdc constraints/hmb_top_shift.sdc
TOP_SETUP := flow/hmb_top/setup.tcl flow/hmb_top/libs.tcl
TOP_ENV := BUILD_DIR=$(TOP) SLICE_VIEWS=$(SLICE)/views
TOP_LAYOUT_ENV := BUILD_DIR=$(TOP) SLICE_VIEWS=$(SLICE)/final
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)
# Detailed routing runs on more threads, since nothing else runs beside it.
TOP_ROUTE_THREADS := 12

# Synthesis needs the slice only as a black box, so it reads the placed
# slice's views, as CI does. Floorplan and every later stage read the
# routed slice's views. The slice enters by the key of its views and by the
# content of its GDS. The views are not read by content here: on a clean
# checkout they do not exist yet when make computes the keys, which would
# start the top again on the next make.
TOP_SLICE_GDS := $(SLICE)/6_final.gds
TOP_GDS_FILES := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_SLICE_GDS)

TOP_SYNTH_KEY := $(call key,$(SLICE_VIEWS_KEY),$(TOP_RTL) flow/hmb_top/synth.tcl $(TOP_SETUP))
TOP_FLOORPLAN_KEY := $(call key,$(TOP_SYNTH_KEY) $(SLICE_FINAL_VIEWS_KEY),$(TOP_SETUP) flow/hmb_top/floorplan.tcl flow/scan_swap.tcl flow/hmb_top/pins.tcl flow/hmb_top/pdn.tcl)
TOP_PLACE_KEY := $(call key,$(TOP_FLOORPLAN_KEY),$(TOP_SETUP) $(TOP_SDC) flow/hmb_top/place.tcl flow/common/reports.tcl)
TOP_CTS_KEY := $(call key,$(TOP_PLACE_KEY),$(TOP_SETUP) $(TOP_SDC) flow/hmb_top/clock.tcl flow/hmb_top/clock_repair.tcl flow/common/reports.tcl)
TOP_GROUTE_KEY := $(call key,$(TOP_CTS_KEY),$(TOP_SETUP) $(TOP_SDC) flow/hmb_top/global_route.tcl flow/common/reports.tcl)
TOP_ROUTE_KEY := $(call key,$(TOP_GROUTE_KEY),$(TOP_SETUP) flow/hmb_top/route.tcl)
TOP_ECO_KEY := $(call key,$(TOP_ROUTE_KEY),$(TOP_SETUP) $(TOP_SDC) flow/hmb_top/eco.tcl flow/common/reports.tcl)
TOP_ECO_ROUTE_KEY := $(call key,$(TOP_ECO_KEY),$(TOP_SETUP) flow/hmb_top/eco_route.tcl)
TOP_SWAP_KEY := $(call key,$(TOP_ECO_ROUTE_KEY),$(TOP_SETUP) flow/hmb_top/eco_swap.tcl)
TOP_FINAL_KEY := $(call key,$(TOP_SWAP_KEY),$(TOP_SETUP) flow/hmb_top/final.tcl $(wildcard $(TOP_SLICE_GDS)))

# A stage whose result is gone runs again.
$(if $(wildcard $(TOP)/1_synth.v),,$(shell rm -f $(TOP)/stamps/synth.*))
$(if $(wildcard $(TOP)/2_floorplan.odb),,$(shell rm -f $(TOP)/stamps/floorplan.*))
$(if $(wildcard $(TOP)/3_place.odb),,$(shell rm -f $(TOP)/stamps/place.*))
$(if $(wildcard $(TOP)/4_cts.odb),,$(shell rm -f $(TOP)/stamps/cts.*))
$(if $(wildcard $(TOP)/5_1_grt.odb),,$(shell rm -f $(TOP)/stamps/groute.*))
$(if $(wildcard $(TOP)/5_route.odb),,$(shell rm -f $(TOP)/stamps/route.*))
$(if $(wildcard $(TOP)/5_3_eco_placed.odb),,$(shell rm -f $(TOP)/stamps/eco.*))
$(if $(wildcard $(TOP)/5_3_eco.odb),,$(shell rm -f $(TOP)/stamps/eco_route.*))
$(if $(wildcard $(TOP)/5_4_swap.odb),,$(shell rm -f $(TOP)/stamps/swap.*))
$(if $(wildcard $(TOP)/6_final.gds),,$(shell rm -f $(TOP)/stamps/final.*))

.PHONY: top top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-eco-route top-swap top-final top-early
top: top-place
top-synth: $(TOP)/stamps/synth.$(TOP_SYNTH_KEY)
top-floorplan: $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
top-place: $(TOP)/stamps/place.$(TOP_PLACE_KEY)
top-cts: $(TOP)/stamps/cts.$(TOP_CTS_KEY)
top-groute: $(TOP)/stamps/groute.$(TOP_GROUTE_KEY)
top-route: $(TOP)/stamps/route.$(TOP_ROUTE_KEY)
top-eco: $(TOP)/stamps/eco.$(TOP_ECO_KEY)
top-eco-route: $(TOP)/stamps/eco_route.$(TOP_ECO_ROUTE_KEY)
top-swap: $(TOP)/stamps/swap.$(TOP_SWAP_KEY)
top-final: $(TOP)/stamps/final.$(TOP_FINAL_KEY)

# Yosys keeps merged Liberty in a cache under TMPDIR, keyed without the
# files' order, so the top gets a folder of its own. The path stays short
# because ABC hangs on a long TMPDIR when TERM is unset, as it is in CI.
$(TOP)/stamps/synth.$(TOP_SYNTH_KEY): $(SLICE)/stamps/views.$(SLICE_VIEWS_KEY)
	rm -f $(TOP)/stamps/synth.*
	mkdir -p $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/synth /tmp/hmb_top_synth
	$(TOP_ENV) TMPDIR=/tmp/hmb_top_synth WORK_DIR=$(TOP)/synth REPORT_DIR=$(TOP)/reports \
	  OUTPUT=$(TOP)/1_synth.v RTL_FILES="$(TOP_RTL)" yosys -q -l $(TOP)/logs/1_synth.log -c flow/hmb_top/synth.tcl
	touch $@

# floorplan with scan swap, then power grid, then pins clear of the grid
$(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY): $(TOP)/stamps/synth.$(TOP_SYNTH_KEY) $(SLICE)/stamps/final_views.$(SLICE_FINAL_VIEWS_KEY)
	rm -f $(TOP)/stamps/floorplan.*
	$(TOP_LAYOUT_ENV) $(TOP_OPENROAD) flow/hmb_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_1_floorplan.log
	$(TOP_LAYOUT_ENV) $(TOP_OPENROAD) flow/hmb_top/pdn.tcl 2>&1 | tee $(TOP)/logs/2_2_pdn.log
	$(TOP_LAYOUT_ENV) $(TOP_OPENROAD) flow/hmb_top/pins.tcl 2>&1 | tee $(TOP)/logs/2_3_pins.log
	touch $@

$(TOP)/stamps/place.$(TOP_PLACE_KEY): $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
	rm -f $(TOP)/stamps/place.*
	$(TOP_LAYOUT_ENV) $(TOP_OPENROAD) flow/hmb_top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log
	touch $@

$(TOP)/stamps/cts.$(TOP_CTS_KEY): $(TOP)/stamps/place.$(TOP_PLACE_KEY)
	rm -f $(TOP)/stamps/cts.*
	$(TOP_LAYOUT_ENV) $(TOP_OPENROAD) flow/hmb_top/clock.tcl 2>&1 | tee $(TOP)/logs/4_1_tree.log
	$(TOP_LAYOUT_ENV) CORNERS="ss ff" $(TOP_OPENROAD) flow/hmb_top/clock_repair.tcl 2>&1 | tee $(TOP)/logs/4_cts.log
	touch $@

$(TOP)/stamps/groute.$(TOP_GROUTE_KEY): $(TOP)/stamps/cts.$(TOP_CTS_KEY)
	rm -f $(TOP)/stamps/groute.*
	$(TOP_LAYOUT_ENV) $(TOP_OPENROAD) flow/hmb_top/global_route.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log
	touch $@

$(TOP)/stamps/route.$(TOP_ROUTE_KEY): $(TOP)/stamps/groute.$(TOP_GROUTE_KEY)
	rm -f $(TOP)/stamps/route.*
	$(TOP_LAYOUT_ENV) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/hmb_top/route.tcl 2>&1 | tee $(TOP)/logs/5_2_route.log
	touch $@

# One ECO round on extracted parasitics at both corners, then the router on
# the nets that it changed, on as many threads as detailed routing. The two
# run as stages of their own, so that a stopped router starts again from
# the repaired database.
$(TOP)/stamps/eco.$(TOP_ECO_KEY): $(TOP)/stamps/route.$(TOP_ROUTE_KEY)
	rm -f $(TOP)/stamps/eco.*
	$(TOP_LAYOUT_ENV) CORNERS="ss ff" openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/hmb_top/eco.tcl 2>&1 | tee $(TOP)/logs/5_3_eco.log
	touch $@

$(TOP)/stamps/eco_route.$(TOP_ECO_ROUTE_KEY): $(TOP)/stamps/eco.$(TOP_ECO_KEY)
	rm -f $(TOP)/stamps/eco_route.*
	$(TOP_LAYOUT_ENV) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/hmb_top/eco_route.tcl 2>&1 | tee $(TOP)/logs/5_4_eco_route.log
	touch $@

# threshold swaps on the routed top, which keep every wire
$(TOP)/stamps/swap.$(TOP_SWAP_KEY): $(TOP)/stamps/eco_route.$(TOP_ECO_ROUTE_KEY)
	rm -f $(TOP)/stamps/swap.*
	$(TOP_LAYOUT_ENV) CORNERS="ss ff" $(TOP_OPENROAD) flow/hmb_top/eco_swap.tcl 2>&1 | tee $(TOP)/logs/5_4_swap.log
	touch $@

# Fill and netlist, then the GDS with the cells' and the slices' layouts
# merged in by the flow's own DEF to GDS script. KLayout finds the LEFs
# through a copy of the platform's technology file with their full paths.
$(TOP)/stamps/final.$(TOP_FINAL_KEY): $(TOP)/stamps/swap.$(TOP_SWAP_KEY)
	rm -f $(TOP)/stamps/final.*
	$(TOP_LAYOUT_ENV) $(TOP_OPENROAD) flow/hmb_top/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(abspath $(SLICE)/final/hmb_slice.lef),<lef-files>$(lef)</lef-files>)|' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(TOP)/hmb_top.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=hmb_top -rd in_def=$(TOP)/6_final.def -rd in_files="$(TOP_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(TOP)/6_final.gds -rd tech_file=$(TOP)/hmb_top.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_gds.log
	touch $@

# the top's constraints and taps on its placed database, against the locked limits
top-early: top-place
	signoff run signoff/hmb_top.toml --early $(TOP)/3_place.odb
