# Simancas-TVF sign-off configuration for the flat block
include = "signoff/simancas_tvf.limits.toml"
design = "design.json"
patience = 4

# a partial run may point odb at an earlier stage: -D layout=build/place/simancas_tvf.odb
[vars]
layout = "build/final/simancas_tvf.odb"

[files]
synth = "build/synth/simancas_tvf.v"
odb = "$layout"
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

# Coverage exclusions
[[coverage.exclude]]
module = "tvf_bist_mux"
text = ["default: state_next = FUNCTIONAL"]
reason = "the sequencer state only ever holds its ten enumerated codes, so no input reaches the default of the full case"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset.release_stage[*]_reg"]
modes = ["func"]
reason = "pixel reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.release_stage[*]_reg"]
modes = ["func"]
reason = "pass-through reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.release_stage[*]_reg"]
modes = ["func"]
reason = "configuration reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset.release_stage[1]_reg", "u_pix_reset.release_stage[1]_reg"]
modes = ["func"]
reason = "each side of the commit and readback handshakes sees the other side's reset at once and its release two cycles late"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.commit_req_reg", "u_cfg_sync.commit_ack_reg", "u_cfg_sync.report_req_reg", "u_cfg_sync.report_ack_reg"]
reason = "four-phase request and acknowledge of the commit and readback handshakes"

[[crossing]]
scheme = "qualified"
from = ["commit_set[*]_reg"]
reason = "committed set, held steady from COMMIT until the handshake ends; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_status[*]_reg", "u_cfg_sync.held_parallax_x[*]_reg", "u_cfg_sync.held_parallax_y[*]_reg", "u_cfg_sync.held_frame_count[*]_reg", "u_cfg_sync.held_best_score[*]_reg"]
reason = "frame report, held steady until the readback handshake ends; captured on the synchronized request"
