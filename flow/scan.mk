# Scan shift simulation of both levels, and its fault case. Included by the
# Makefile after the top's stages. The netlists may be databases or Verilog
# and default to the placed levels, whose chains are final from placement on.

SCAN_SLICE_NETLIST ?= $(SLICE)/3_place.odb
SCAN_TOP_NETLIST ?= $(TOP)/3_place.odb
SCAN_SLICE_CHAINS := $(SLICE)/reports/scan_chains.txt
SCAN_TOP_CHAINS := $(TOP)/reports/scan_chains.txt

.PHONY: scan-slice scan-top scan-fault
scan-slice: slice-place
	scripts/scan_shift.sh $(SLICE)/scan $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)

# the die: the top's netlist with the slice's in all eight positions
scan-top: slice-place top-place
	scripts/scan_shift.sh $(TOP)/scan $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)

# A slice whose chain 3 skips two flops must fail on that chain alone.
scan-fault: scan-slice
	mkdir -p $(SLICE)/scan_fault
	python3 tests/cases/scan_broken_chain.py $(SLICE)/scan/hmb_slice.v $(SCAN_SLICE_CHAINS) 3 $(SLICE)/scan_fault/hmb_slice.v
	! scripts/scan_shift.sh $(SLICE)/scan_fault $(SLICE)/scan_fault/hmb_slice.v $(SCAN_SLICE_CHAINS)
	grep -q '^chain 3 length [0-9]*: FAIL' $(SLICE)/scan_fault/scan.log
	test $$(grep -c 'bits back after' $(SLICE)/scan_fault/scan.log) -eq 7
	@echo "scan-fault: the broken chain was reported"
