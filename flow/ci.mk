# The README's test command, which CI runs on a clean clone. The function
# checks of both levels and the slice flow run side by side; threads are
# pinned so that the three fit the machine's 15 cores.

CI_OUT := build/signoff/ci

.PHONY: ci ci-function-slice ci-function-top ci-flow-early model

ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-function-slice ci-function-top ci-flow-early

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

# protocol models, outside CI
model:
	$(MAKE) -C model run
