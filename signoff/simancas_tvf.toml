# Simancas-TVF sign-off configuration for the flat block
include = "signoff/simancas_tvf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/simancas_tvf.v"
odb = "build/final/simancas_tvf.odb"
gds = "build/final/simancas_tvf.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# functional mode: scan_mode and scan_en held at 0 in the SDC
[[mode]]
name = "func"
sdc = ["constraints/simancas_tvf.sdc"]

# scan shift: every clock port at 25 MHz, scan_mode and scan_en held at 1
[[mode]]
name = "shift"
sdc = ["constraints/simancas_tvf.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the ten chains are stitched during placement"

[power]
workload = "test=workload"

# Port budgets that the specification's limits leave to the implementation.
# A ready signal takes the budget of its stream.
[[timing.port]]
name = "fused_ready"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "thermal_ready"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "visible_ready"
modes = ["func"]
output_ns = [0.0, 4.25]

# The BIST port is registered next to its pins, so the test controller gets half a period each way.
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

# Scan ports are held or unused in functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# In shift every port runs at 40 ns; no budget below the tightest functional one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.35]
output_ns = [0.0, 3.35]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
