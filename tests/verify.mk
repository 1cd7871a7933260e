# Four-state and scan shift simulations

.PHONY: fourstate scan-shift rtl-equivalence

# Check the control outputs for x after reset, on the RTL converted by Yosys
fourstate:
	tests/fourstate/run.sh $(FOURSTATE_VERILOG)

# Shift every scan chain of the final netlist, which the finishing stage writes beside its database
# A debug run may point SCAN_NETLIST at an earlier database, such as the placed one.
SCAN_NETLIST ?= $(FINAL_NETLIST)

scan-shift: $(SCAN_NETLIST)
	tests/scan/run.sh $(SCAN_NETLIST)

CI_CHECKS += fourstate
SIGNOFF_CHECKS += fourstate scan-shift

# Prove the warp and reciprocal equal to their RTL at freeze
rtl-equivalence:
	tests/equivalence/run.sh
