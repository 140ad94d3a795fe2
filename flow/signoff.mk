# The whole sign-off from a clean checkout: both levels to GDS, signoff at
# each level, the project's own checks, the scan shift of both levels and
# the hand-off views. Every step runs even when an earlier one fails, and
# the target fails if any of them did.

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top signoff-own

signoff-slice: slice-final
	signoff run signoff/hmb_slice.toml --out $(SIGNOFF_OUT)/hmb_slice -j $(SIGNOFF_JOBS)

signoff-top: top-final
	signoff run signoff/hmb_top.toml --out $(SIGNOFF_OUT)/hmb_top -j $(SIGNOFF_JOBS)

# own checks read the netlists and parasitics that signoff wrote
signoff-own:
	$(MAKE) --no-print-directory -k own-checks own-checks-faults scan-slice scan-top scan-fault flow-faults \
	  SCAN_SLICE_NETLIST=$(SLICE)/6_final.odb SCAN_TOP_NETLIST=$(TOP)/6_final.odb

# The hand-off is built only when both levels are routed, so that a level
# stage that failed does not run a second time.
signoff:
	failed=""; \
	for step in signoff-slice signoff-top signoff-own; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if $(MAKE) --no-print-directory -q slice-final top-final; then \
	  $(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	else \
	  failed="$$failed handoff"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: both levels and the own checks pass"
