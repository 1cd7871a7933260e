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
