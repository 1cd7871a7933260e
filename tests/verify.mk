# Four-state and scan shift simulations

.PHONY: fourstate scan-shift rtl-equivalence

# Check for x after reset
fourstate:
	tests/fourstate/run.sh $(FOURSTATE_VERILOG)

# Shift every scan chain
# SCAN_NETLIST may name an earlier database instead, such as the placed one.
SCAN_NETLIST ?= $(FINAL_NETLIST)

scan-shift: $(SCAN_NETLIST)
	tests/scan/run.sh $(SCAN_NETLIST)

CI_CHECKS += fourstate
SIGNOFF_CHECKS += fourstate scan-shift

# Prove warp equivalence
rtl-equivalence:
	tests/equivalence/run.sh
