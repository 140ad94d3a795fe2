# Hand-off views of both levels from their routed databases, collected in
# build/handoff with a manifest. Included by the Makefile, whose key
# function, shell and level stages it uses.

HANDOFF := build/handoff
HANDOFF_CHECKS := build/handoff_checks
HANDOFF_LOGS := $(HANDOFF_CHECKS)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(THREADS)
HANDOFF_STA := sta -no_init -exit -threads $(THREADS)

# The routed levels come from their own stages. With HANDOFF_LEVELS set
# empty, the hand-off is taken from the databases in build/ as they stand,
# such as those of an earlier build, and the manifest names the stamps found
# beside them. The hand-off stages are then keyed on their scripts alone,
# so build/handoff and build/hmb_top/final must be removed before a changed
# database is taken.
HANDOFF_LEVELS ?= $(SLICE)/stamps/gds.$(SLICE_GDS_KEY) $(SLICE)/stamps/final_views.$(SLICE_FINAL_VIEWS_KEY) \
  $(TOP)/stamps/final.$(TOP_FINAL_KEY)

TOP_FINAL_VIEWS_KEY := $(call key,$(TOP_FINAL_KEY) $(SLICE_FINAL_VIEWS_KEY),$(TOP_SETUP) constraints/hmb_top_func.sdc flow/handoff/top_views.tcl)
HANDOFF_KEY := $(call key,$(TOP_FINAL_VIEWS_KEY) $(SLICE_GDS_KEY) $(SLICE_FINAL_VIEWS_KEY),$(SLICE_SDC) $(TOP_SDC) \
  $(sort $(wildcard flow/handoff/*)) flow/handoff.mk scripts/parasitic_annotation.tcl)

# A stage whose result is gone runs again.
$(if $(wildcard $(TOP)/final/hmb_top.lef),,$(shell rm -f $(TOP)/stamps/final_views.*))
$(if $(wildcard $(HANDOFF)/manifest.csv),,$(shell rm -f $(HANDOFF_CHECKS)/stamps/handoff.*))

.PHONY: handoff top-final-views
handoff: $(HANDOFF_CHECKS)/stamps/handoff.$(HANDOFF_KEY)
top-final-views: $(TOP)/stamps/final_views.$(TOP_FINAL_VIEWS_KEY)

# LEF abstract, Liberty and SPEF of the routed top, one corner a session as
# for the slice
$(TOP)/stamps/final_views.$(TOP_FINAL_VIEWS_KEY): $(HANDOFF_LEVELS)
	rm -f $(TOP)/stamps/final_views.*
	mkdir -p $(TOP)/stamps $(TOP)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_LAYOUT_ENV) CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl 2>&1 \
	    | tee $(TOP)/logs/final_views_$$corner.log || exit 1; \
	done
	touch $@

# The stamp of the stage that wrote a level's file, such as final.e8dd1683481f
handoff_stage = $(1)/$(or $(notdir $(firstword $(wildcard build/$(1)/stamps/$(2).*))),$(2))

# name in the hand-off, file it is copied from, flow stage, database
HANDOFF_TABLE = \
  hmb_slice.gds $(SLICE)/6_final.gds $(call handoff_stage,hmb_slice,gds) $(SLICE)/6_final.def \
  hmb_slice.lef $(SLICE)/final/hmb_slice.lef $(call handoff_stage,hmb_slice,final_views) $(SLICE)/6_final.odb \
  hmb_slice.v $(SLICE)/final/hmb_slice.v $(call handoff_stage,hmb_slice,final_views) $(SLICE)/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach type,lib spef, \
    hmb_slice_$(corner).$(type) $(SLICE)/final/hmb_slice_$(corner).$(type) $(call handoff_stage,hmb_slice,final_views) $(SLICE)/6_final.odb)) \
  $(foreach mode,$(HANDOFF_MODES),hmb_slice_$(mode).sdc constraints/hmb_slice_$(mode).sdc constraints constraints/hmb_slice_$(mode).sdc) \
  hmb_top.gds $(TOP)/6_final.gds $(call handoff_stage,hmb_top,final) $(TOP)/6_final.def \
  hmb_top.lef $(TOP)/final/hmb_top.lef $(call handoff_stage,hmb_top,final_views) $(TOP)/6_final.odb \
  hmb_top.v $(TOP)/6_final.v $(call handoff_stage,hmb_top,final) $(TOP)/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach type,lib spef, \
    hmb_top_$(corner).$(type) $(TOP)/final/hmb_top_$(corner).$(type) $(call handoff_stage,hmb_top,final_views) $(TOP)/6_final.odb)) \
  $(foreach mode,$(HANDOFF_MODES),hmb_top_$(mode).sdc constraints/hmb_top_$(mode).sdc constraints constraints/hmb_top_$(mode).sdc)

# Every view is read back from the hand-off folder, every check runs, and
# the manifest is written only when all of them passed.
HANDOFF_VIEW_READS := handoff-views-hmb_slice handoff-views-hmb_top
HANDOFF_GDS_READS := handoff-gds-hmb_slice handoff-gds-hmb_top
HANDOFF_NETLIST_READS := $(foreach level,hmb_slice hmb_top,$(foreach corner,$(HANDOFF_CORNERS), \
  $(foreach mode,$(HANDOFF_MODES),handoff-netlist-$(level)-$(corner)-$(mode))))
HANDOFF_READS := $(HANDOFF_VIEW_READS) $(HANDOFF_GDS_READS) $(HANDOFF_NETLIST_READS)

$(HANDOFF_CHECKS)/stamps/handoff.$(HANDOFF_KEY): $(HANDOFF_LEVELS) $(TOP)/stamps/final_views.$(TOP_FINAL_VIEWS_KEY)
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_CHECKS)/stamps
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_CHECKS)/stamps
	printf '%s %s %s %s\n' $(HANDOFF_TABLE) > $(HANDOFF_CHECKS)/table.txt
	while read -r name copied stage database; do \
	  cp $$copied $(HANDOFF)/$$name || exit 1; \
	done < $(HANDOFF_CHECKS)/table.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(HANDOFF_READS) \
	  || { echo "make handoff: FAIL, logs in $(HANDOFF_LOGS)"; exit 1; }
	flow/handoff/manifest.sh $(HANDOFF) $(HANDOFF_CHECKS)/table.txt
	touch $@

# A check passes when it exits with 0, prints a PASS line and no FAIL line.
handoff_verdict = status=$$?; \
  grep -E '^(PASS|FAIL) ' $(HANDOFF_LOGS)/$@.log || echo "FAIL $@: no result, see $(HANDOFF_LOGS)/$@.log"; \
  test $$status -eq 0 && grep -q '^PASS ' $(HANDOFF_LOGS)/$@.log && ! grep -q '^FAIL ' $(HANDOFF_LOGS)/$@.log

.PHONY: $(HANDOFF_READS)

$(HANDOFF_VIEW_READS): handoff-views-%:
	mkdir -p $(HANDOFF_LOGS)
	VIEW_DESIGN=$* HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) flow/handoff/read_views.tcl > $(HANDOFF_LOGS)/$@.log 2>&1; \
	  $(handoff_verdict)

handoff-gds-hmb_slice: handoff_slices = 0
handoff-gds-hmb_top: handoff_slices = 8
$(HANDOFF_GDS_READS): handoff-gds-%:
	mkdir -p $(HANDOFF_LOGS)
	klayout -zz -rd gds=$(HANDOFF)/$*.gds -rd design=$* -rd slices=$(handoff_slices) -r flow/handoff/check_gds.py \
	  > $(HANDOFF_LOGS)/$@.log 2>&1; $(handoff_verdict)

# handoff-netlist-LEVEL-CORNER-MODE
$(HANDOFF_NETLIST_READS): handoff-netlist-%:
	mkdir -p $(HANDOFF_LOGS)
	VIEW_DESIGN=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)) VIEW_MODE=$(word 3,$(subst -, ,$*)) \
	  HANDOFF_DIR=$(HANDOFF) $(HANDOFF_STA) flow/handoff/read_netlist.tcl > $(HANDOFF_LOGS)/$@.log 2>&1; \
	  $(handoff_verdict)

# The read-back must fail on broken views: copies of the slice's views
# with a truncated Liberty, a truncated LEF, a Liberty pin renamed, a
# truncated GDS, a netlist cell that no library has, a SPEF without one of
# its nets and an SDC that names a missing port.
HANDOFF_FAULTS := $(HANDOFF_CHECKS)/faults

.PHONY: handoff-faults
handoff-faults:
	test -s $(HANDOFF)/manifest.csv || { echo "handoff-faults: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/views $(HANDOFF_FAULTS)/netlist

	cp $(HANDOFF)/hmb_slice.lef $(HANDOFF)/hmb_slice_*.lib $(HANDOFF_FAULTS)/views/
	head -c $$(( $$(stat --format %s $(HANDOFF)/hmb_slice_tt.lib) / 2 )) $(HANDOFF)/hmb_slice_tt.lib > $(HANDOFF_FAULTS)/views/hmb_slice_tt.lib
	! VIEW_DESIGN=hmb_slice HANDOFF_DIR=$(HANDOFF_FAULTS)/views $(HANDOFF_OPENROAD) flow/handoff/read_views.tcl \
	  > $(HANDOFF_FAULTS)/liberty.log 2>&1
	grep -q '^FAIL handoff views hmb_slice: .*/hmb_slice_tt.lib: ' $(HANDOFF_FAULTS)/liberty.log

	cp $(HANDOFF)/hmb_slice_tt.lib $(HANDOFF_FAULTS)/views/
	head -c $$(( $$(stat --format %s $(HANDOFF)/hmb_slice.lef) / 2 )) $(HANDOFF)/hmb_slice.lef > $(HANDOFF_FAULTS)/views/hmb_slice.lef
	! VIEW_DESIGN=hmb_slice HANDOFF_DIR=$(HANDOFF_FAULTS)/views $(HANDOFF_OPENROAD) flow/handoff/read_views.tcl \
	  > $(HANDOFF_FAULTS)/lef.log 2>&1
	grep -q '^FAIL handoff views hmb_slice: .*/hmb_slice.lef: ' $(HANDOFF_FAULTS)/lef.log

	cp $(HANDOFF)/hmb_slice.lef $(HANDOFF_FAULTS)/views/
	sed 's/pin("core_rst_n")/pin("core_reset_n")/' $(HANDOFF)/hmb_slice_ff.lib > $(HANDOFF_FAULTS)/views/hmb_slice_ff.lib
	! VIEW_DESIGN=hmb_slice HANDOFF_DIR=$(HANDOFF_FAULTS)/views $(HANDOFF_OPENROAD) flow/handoff/read_views.tcl \
	  > $(HANDOFF_FAULTS)/pins.log 2>&1
	grep -q '^FAIL handoff views hmb_slice: .*/hmb_slice_ff.lib and .* differ in pins: 1 only in the LEF (core_rst_n), 1 only in the Liberty (core_reset_n)' \
	  $(HANDOFF_FAULTS)/pins.log

	head -c $$(( $$(stat --format %s $(HANDOFF)/hmb_slice.gds) / 2 )) $(HANDOFF)/hmb_slice.gds > $(HANDOFF_FAULTS)/hmb_slice.gds
	! klayout -zz -rd gds=$(HANDOFF_FAULTS)/hmb_slice.gds -rd design=hmb_slice -rd slices=0 -r flow/handoff/check_gds.py \
	  > $(HANDOFF_FAULTS)/gds.log 2>&1
	grep -q '^FAIL handoff gds hmb_slice: .*/hmb_slice.gds: ' $(HANDOFF_FAULTS)/gds.log

	cp $(HANDOFF)/hmb_slice_ss.spef $(HANDOFF)/hmb_slice_func.sdc $(HANDOFF_FAULTS)/netlist/
	sed '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx9_ASAP7_75t_R /' $(HANDOFF)/hmb_slice.v > $(HANDOFF_FAULTS)/netlist/hmb_slice.v
	! VIEW_DESIGN=hmb_slice VIEW_CORNER=ss VIEW_MODE=func HANDOFF_DIR=$(HANDOFF_FAULTS)/netlist $(HANDOFF_STA) \
	  flow/handoff/read_netlist.tcl > $(HANDOFF_FAULTS)/link.log 2>&1
	grep -q '^FAIL handoff netlist hmb_slice ss func: link of .* module SDFHx9_ASAP7_75t_R not found' $(HANDOFF_FAULTS)/link.log

	cp $(HANDOFF)/hmb_slice.v $(HANDOFF_FAULTS)/netlist/
	awk -v fault=units -f tests/cases/spef_faults.awk $(HANDOFF)/hmb_slice_ss.spef > $(HANDOFF_FAULTS)/netlist/hmb_slice_ss.spef
	! VIEW_DESIGN=hmb_slice VIEW_CORNER=ss VIEW_MODE=func HANDOFF_DIR=$(HANDOFF_FAULTS)/netlist $(HANDOFF_STA) \
	  flow/handoff/read_netlist.tcl > $(HANDOFF_FAULTS)/spef.log 2>&1
	grep -q '^FAIL handoff netlist hmb_slice ss func: .* leaves [1-9][0-9]* loaded drivers without parasitics' $(HANDOFF_FAULTS)/spef.log

	cp $(HANDOFF)/hmb_slice_ss.spef $(HANDOFF_FAULTS)/netlist/
	{ cat $(HANDOFF)/hmb_slice_shift.sdc; echo 'set_false_path -to [get_ports missing_port]'; } > $(HANDOFF_FAULTS)/netlist/hmb_slice_shift.sdc
	! VIEW_DESIGN=hmb_slice VIEW_CORNER=ss VIEW_MODE=shift HANDOFF_DIR=$(HANDOFF_FAULTS)/netlist $(HANDOFF_STA) \
	  flow/handoff/read_netlist.tcl > $(HANDOFF_FAULTS)/sdc.log 2>&1
	grep -q "^FAIL handoff netlist hmb_slice ss shift: .* port 'missing_port' not found" $(HANDOFF_FAULTS)/sdc.log

	rm -f $(HANDOFF_FAULTS)/*.gds $(HANDOFF_FAULTS)/*/*.spef $(HANDOFF_FAULTS)/*/*.v
	@echo "handoff-faults: every broken view failed its read-back"
