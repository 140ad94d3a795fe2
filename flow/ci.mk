# The README's test command, which CI runs on a clean clone. The function
# checks of both levels and the slice flow run side by side; threads are
# pinned so that the three fit the machine's 15 cores.

CI_OUT := build/signoff/ci

.PHONY: ci ci-function-slice ci-function-top ci-flow-early bench-monitor model

ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-function-slice ci-function-top ci-flow-early
	$(MAKE) --no-print-directory bench-monitor

ci-function-slice:
	signoff run signoff/hmb_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hmb_slice -j 4

ci-function-top:
	signoff run signoff/hmb_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hmb_top -j 6

# The top's early run reads its synthesized netlist, which needs the
# slice's views and so the placed slice.
ci-flow-early:
	$(MAKE) --no-print-directory THREADS=4 ci-flow
	signoff run signoff/hmb_slice.toml --early $(SLICE)/3_1_global.odb --out $(CI_OUT)/early_hmb_slice
	$(MAKE) --no-print-directory THREADS=4 top-synth
	signoff run signoff/hmb_top.toml --early $(TOP)/1_synth.v -D slice_views=views --out $(CI_OUT)/early_hmb_top

# The bench with the ring stop answer monitor bound into every stop. signoff
# takes no bench that reaches inside the design, so this build is our own.
# The kit's sequential models supply the clock gate cell.
MONITOR := build/bench_monitor
MONITOR_FILES = $(shell python3 -c "import json; d = json.load(open('designs/hmb_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
MONITOR_RUNS := core_reset ring ring_reset

bench-monitor:
	rm -rf $(MONITOR)
	mkdir -p $(MONITOR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module hmb_tb \
	  -Irtl/common --Mdir $(MONITOR)/obj $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  rtl/models/fakeregfile_64x64.sv $(MONITOR_FILES) tb/hmb_tb_answer_monitor.sv > $(MONITOR)/build.log 2>&1
	for run in $(MONITOR_RUNS); do \
	  $(MONITOR)/obj/Vhmb_tb +test=$$run > $(MONITOR)/$$run.log 2>&1; \
	  grep -qx 'BENCH PASS' $(MONITOR)/$$run.log && ! grep -q 'BENCH FAIL\|answer changed' $(MONITOR)/$$run.log \
	    || { echo "FAIL bench-monitor: +test=$$run, see $(MONITOR)/$$run.log"; exit 1; }; \
	  echo "PASS bench-monitor: +test=$$run"; \
	done

# protocol models, outside CI
model:
	$(MAKE) -C model run
