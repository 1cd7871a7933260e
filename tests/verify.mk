# Four-state and scan shift simulations

.PHONY: fourstate scan-shift

# Check the control outputs for x after reset, on the RTL converted by Yosys
fourstate:
	tests/fourstate/run.sh $(FOURSTATE_VERILOG)

# Shift every scan chain of the final netlist, or of the placed database until there is one
SCAN_NETLIST ?= $(firstword $(wildcard build/final/$(TOP).v) $(PLACED_ODB))

scan-shift: $(SCAN_NETLIST)
	tests/scan/run.sh $(SCAN_NETLIST)

CI_CHECKS += fourstate
SIGNOFF_CHECKS += fourstate scan-shift
