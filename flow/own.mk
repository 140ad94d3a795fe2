# The project's own sign-off scripts, for the targets that signoff does not
# measure, on the outputs of the flow and of signoff's runs of both levels.
# Included by the Makefile.

OWN := build/own
OWN_THREADS ?= 2
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_STA := sta -no_init -no_splash -exit -threads $(OWN_THREADS)

OWN_TOP_DB ?= build/hmb_top/6_final.odb
OWN_SLICE_DB ?= build/hmb_slice/6_final.odb
OWN_SLICE_VIEWS ?= build/hmb_slice/final
OWN_TOP_SIGNOFF ?= build/signoff/hmb_top
OWN_SLICE_SIGNOFF ?= build/signoff/hmb_slice
OWN_TOP_NETLIST ?= $(OWN_TOP_SIGNOFF)/layout/final.v
OWN_SLICE_NETLIST ?= $(OWN_SLICE_SIGNOFF)/layout/final.v
OWN_FLAT_ENV = TOP_NETLIST=$(OWN_TOP_NETLIST) SLICE_NETLIST=$(OWN_SLICE_NETLIST)

# A check passes when it exits with 0, prints a PASS line and no FAIL line.
# Its log is build/own/TARGET.log.
own_verdict = status=$$?; \
  grep -E '^(PASS|FAIL|ESTIMATE) ' $(OWN)/$@.log || echo "FAIL $@: no result, see $(OWN)/$@.log"; \
  test $$status -eq 0 && grep -q '^PASS ' $(OWN)/$@.log && ! grep -q '^FAIL ' $(OWN)/$@.log

OWN_CHECKS := own-flat-SS own-flat-FF own-htree-SS own-htree-FF own-hold-top own-hold-slice own-vt-top own-vt-slice \
  own-utilization own-channels own-ir own-xcheck

.PHONY: own-checks own-checks-faults own-flat-estimate $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	mkdir -p $(OWN)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_CHECKS)

# Flat timing, insertion delay and skew at each corner, from signoff's
# netlists and parasitics of both levels
own-flat-SS own-flat-FF: own-flat-%:
	mkdir -p $(OWN)
	FLAT_CORNER=$* $(OWN_FLAT_ENV) TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/$*.spef \
	  SLICE_SPEF=$(OWN_SLICE_SIGNOFF)/parasitics/$*.spef $(OWN_STA) scripts/flat_timing.tcl > $(OWN)/$@.log 2>&1; \
	  $(own_verdict)

own-htree-SS own-htree-FF: own-htree-%:
	mkdir -p $(OWN)
	HTREE_CORNER=$* TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/$*.spef \
	  SLICE_LIB=$(OWN_SLICE_VIEWS)/hmb_slice_$(shell echo $* | tr A-Z a-z).lib \
	  $(OWN_STA) scripts/check_htree_spread.tcl > $(OWN)/$@.log 2>&1; \
	  $(own_verdict)

own-hold-top own-vt-top own-channels: own_db = $(OWN_TOP_DB)
own-hold-slice own-vt-slice own-utilization: own_db = $(OWN_SLICE_DB)
own-hold-top own-hold-slice: own_script = check_hold_buffers
own-vt-top own-vt-slice: own_script = check_vt_mix
own-utilization: own_script = check_slice_utilization
own-channels: own_script = check_channels

own-hold-top own-hold-slice own-vt-top own-vt-slice own-utilization own-channels:
	mkdir -p $(OWN)
	CHECK_DB=$(own_db) $(OWN_OPENROAD) scripts/$(own_script).tcl > $(OWN)/$@.log 2>&1; $(own_verdict)

own-ir:
	mkdir -p $(OWN)
	python3 scripts/check_ir_sum.py $(OWN_TOP_SIGNOFF)/report.json $(OWN_SLICE_SIGNOFF)/report.json > $(OWN)/$@.log 2>&1; \
	  $(own_verdict)

own-xcheck:
	mkdir -p $(OWN)
	scripts/xcheck_top.sh $(OWN)/xcheck $(OWN_TOP_NETLIST) $(OWN_SLICE_NETLIST) > $(OWN)/$@.log 2>&1; $(own_verdict)

# Flat timing before the top is routed: the top's netlist and placement
# parasitics from its clock-tree database, with the routed slices. It prints
# ESTIMATE lines, never a pass, and fails only when it cannot run.
OWN_TOP_EARLY_DB ?= build/hmb_top/4_cts.odb
OWN_ESTIMATE := $(OWN)/estimate

own-flat-estimate:
	mkdir -p $(OWN_ESTIMATE)
	TOP_DB=$(OWN_TOP_EARLY_DB) OUTPUT=$(OWN_ESTIMATE)/top SLICE_VIEWS=$(OWN_SLICE_VIEWS) \
	  $(OWN_OPENROAD) scripts/estimate_top_parasitics.tcl > $(OWN_ESTIMATE)/top.log 2>&1
	for corner in SS FF; do \
	  FLAT_ESTIMATE=1 FLAT_CORNER=$$corner TOP_NETLIST=$(OWN_ESTIMATE)/top.v TOP_SPEF=$(OWN_ESTIMATE)/top.spef \
	    SLICE_NETLIST=$(OWN_SLICE_VIEWS)/hmb_slice.v \
	    SLICE_SPEF=$(OWN_SLICE_VIEWS)/hmb_slice_$$(echo $$corner | tr A-Z a-z).spef \
	    $(OWN_STA) scripts/flat_timing.tcl > $(OWN_ESTIMATE)/flat_$$corner.log 2>&1; \
	  test $$? -eq 2 || { echo "FAIL own-flat-estimate: see $(OWN_ESTIMATE)/flat_$$corner.log"; exit 1; }; \
	  grep '^ESTIMATE' $(OWN_ESTIMATE)/flat_$$corner.log; \
	done

# Each check must fail on a bad input, with its own words.
OWN_FAULTS := $(OWN)/faults

own-checks-faults:
	mkdir -p $(OWN_FAULTS)
	for fault in hold hold_eco vt utilization; do \
	  CHECK_DB=$(OWN_SLICE_DB) FAULT=$$fault FAULT_DB=$(OWN_FAULTS)/$$fault.odb $(OWN_OPENROAD) tests/cases/own_checks_faults.tcl \
	    > $(OWN_FAULTS)/make_$$fault.log 2>&1 || exit 1; \
	done
	CHECK_DB=$(OWN_TOP_DB) FAULT=channels FAULT_DB=$(OWN_FAULTS)/channels.odb $(OWN_OPENROAD) tests/cases/own_checks_faults.tcl \
	  > $(OWN_FAULTS)/make_channels.log 2>&1
	! CHECK_DB=$(OWN_FAULTS)/hold.odb $(OWN_OPENROAD) scripts/check_hold_buffers.tcl > $(OWN_FAULTS)/hold.log 2>&1
	grep -q 'FAIL hold buffers hmb_slice: .* limit under 8%' $(OWN_FAULTS)/hold.log
	! CHECK_DB=$(OWN_FAULTS)/hold_eco.odb $(OWN_OPENROAD) scripts/check_hold_buffers.tcl > $(OWN_FAULTS)/hold_eco.log 2>&1
	grep -q 'FAIL hold buffers hmb_slice: .* buffers, [1-9][0-9]* of them from the ECO, .* limit under 8%' $(OWN_FAULTS)/hold_eco.log
	! CHECK_DB=$(OWN_FAULTS)/vt.odb $(OWN_OPENROAD) scripts/check_vt_mix.tcl > $(OWN_FAULTS)/vt.log 2>&1
	grep -q 'FAIL vt mix hmb_slice: SLVT .* limit 25%' $(OWN_FAULTS)/vt.log
	! CHECK_DB=$(OWN_FAULTS)/utilization.odb $(OWN_OPENROAD) scripts/check_slice_utilization.tcl > $(OWN_FAULTS)/utilization.log 2>&1
	grep -q 'FAIL slice utilization: .* target 54%' $(OWN_FAULTS)/utilization.log
	! CHECK_DB=$(OWN_FAULTS)/channels.odb $(OWN_OPENROAD) scripts/check_channels.tcl > $(OWN_FAULTS)/channels.log 2>&1
	grep -q 'FAIL channels: .* widest between u_slice_2 and u_slice_0, limit 12 um' $(OWN_FAULTS)/channels.log
	rm -f $(OWN_FAULTS)/*.odb

	! python3 scripts/check_ir_sum.py tests/cases/ir_top_report.json tests/cases/ir_slice_report.json > $(OWN_FAULTS)/ir.log 2>&1
	grep -q 'FAIL ir sum: worst 2.60%, VDD 2.60% (top 1.40 + slice 1.20)' $(OWN_FAULTS)/ir.log
	! python3 scripts/check_ir_sum.py tests/cases/ir_top_report.json tests/cases/ir_slice_unread_report.json > $(OWN_FAULTS)/ir_unread.log 2>&1
	grep -q 'FAIL ir sum: hmb_slice VDD: no drop in' $(OWN_FAULTS)/ir_unread.log
	! python3 scripts/check_ir_sum.py tests/cases/ir_top_report.json $(OWN_FAULTS)/missing.json > $(OWN_FAULTS)/ir_missing.log 2>&1
	grep -q 'FAIL ir sum: cannot read' $(OWN_FAULTS)/ir_missing.log

	awk -v fault=units -f tests/cases/spef_faults.awk $(OWN_SLICE_SIGNOFF)/parasitics/SS.spef > $(OWN_FAULTS)/slice_SS.spef
	! FLAT_CORNER=SS $(OWN_FLAT_ENV) TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/SS.spef SLICE_SPEF=$(OWN_FAULTS)/slice_SS.spef \
	  $(OWN_STA) scripts/flat_timing.tcl > $(OWN_FAULTS)/flat.log 2>&1
	grep -q 'FAIL flat timing SS: [0-9]* drivers without parasitics' $(OWN_FAULTS)/flat.log
	grep -q 'FAIL flat setup SS: WNS -' $(OWN_FAULTS)/flat.log
	grep -q 'FAIL insertion delay SS: core_clk .* (limit 590.0 ps)' $(OWN_FAULTS)/flat.log
	! FLAT_CORNER=SS $(OWN_FLAT_ENV) TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/SS.spef SLICE_SPEF=$(OWN_FAULTS)/missing.spef \
	  $(OWN_STA) scripts/flat_timing.tcl > $(OWN_FAULTS)/flat_missing.log 2>&1
	grep -q 'FAIL flat timing: SLICE_SPEF .* is missing' $(OWN_FAULTS)/flat_missing.log
	awk -f tests/cases/budget_faults.awk constraints/hmb_slice_func.sdc > $(OWN_FAULTS)/slice_budgets.sdc
	! FLAT_CORNER=FF $(OWN_FLAT_ENV) TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/FF.spef SLICE_SPEF=$(OWN_SLICE_SIGNOFF)/parasitics/FF.spef \
	  SLICE_SDC=$(OWN_FAULTS)/slice_budgets.sdc $(OWN_STA) scripts/flat_timing.tcl > $(OWN_FAULTS)/budgets.log 2>&1
	test $$(grep -c "FAIL port budget FF: u_slice_[0-7] core_clk inputs, top's part .* (hold budget at least 1000.0 ps)" \
	  $(OWN_FAULTS)/budgets.log) -eq 8
	test $$(grep -c "FAIL port budget FF: u_slice_[0-7] core_clk outputs, top's part .* (hold budget at least 1000.0 ps)" \
	  $(OWN_FAULTS)/budgets.log) -eq 8
	grep -q 'FAIL port budget FF: u_slice_7 ring_clk outputs, no timed path across 0 pins' $(OWN_FAULTS)/budgets.log
	rm -f $(OWN_FAULTS)/slice_budgets.sdc

	awk -v fault=leaf -v pin=u_slice_3:core_clk -f tests/cases/spef_faults.awk $(OWN_TOP_SIGNOFF)/parasitics/SS.spef \
	  > $(OWN_FAULTS)/top_SS.spef
	! HTREE_CORNER=SS TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_FAULTS)/top_SS.spef SLICE_LIB=$(OWN_SLICE_VIEWS)/hmb_slice_ss.lib \
	  $(OWN_STA) scripts/check_htree_spread.tcl > $(OWN_FAULTS)/htree.log 2>&1
	grep -q 'FAIL h-tree spread SS: .* over 8 slice clock pins, .* limit 15 ps' $(OWN_FAULTS)/htree.log
	rm -f $(OWN_FAULTS)/*.spef

	awk -v port=m2s_req_valid -f tests/cases/x_source.awk $(OWN_TOP_NETLIST) > $(OWN_FAULTS)/top_x.v
	! scripts/xcheck_top.sh $(OWN_FAULTS)/xcheck $(OWN_FAULTS)/top_x.v $(OWN_SLICE_NETLIST) > $(OWN_FAULTS)/xcheck.log 2>&1
	grep -q 'FAIL xcheck: [0-9]* unknown control outputs after reset (limit 0), first m2s_req_valid unknown' $(OWN_FAULTS)/xcheck.log
	rm -rf $(OWN_FAULTS)/top_x.v $(OWN_FAULTS)/xcheck
	@echo "own-checks-faults: every fault was reported"
