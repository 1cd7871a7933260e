# Simancas-TVF timing constraints

# Choose the mode
# Sign-off times the func and shift modes, and the flow mode holds while the block is built.
set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {flow func shift}} {
    error "simancas_tvf.sdc: unknown mode $timing_mode"
}

# Create the clocks
array set clock_period {pix_clk 8.51 fab_clk 6.666 cfg_clk 40.0}
array set setup_uncertainty {pix_clk 0.256 fab_clk 0.2 cfg_clk 1.2}
if {$timing_mode eq "shift"} {
    array set clock_period {pix_clk 40.0 fab_clk 40.0 cfg_clk 40.0}
    array set setup_uncertainty {pix_clk 1.2 fab_clk 1.2 cfg_clk 1.2}
}
foreach clock {pix_clk fab_clk cfg_clk} {
    create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Hold the test controls
if {$timing_mode eq "func"} {
    # Hold shift off in functional mode, so that flops take their data and clock gates their enables
    set_case_analysis 0 [get_ports scan_en]
    # Hold the test mode off, so that each domain's reset comes through its synchroniser
    set_case_analysis 0 [get_ports scan_mode]
}
if {$timing_mode eq "shift"} {
    # Hold shift on, so that every scan flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # Hold the test mode on, so that the reset ports bypass their synchronisers
    set_case_analysis 1 [get_ports scan_mode]
}

# Budget the ports
# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
proc port_budget {direction arrival latest ports} {
    set_${direction}_delay {*}$arrival -max $latest $ports
    set_${direction}_delay {*}$arrival -min 0.0 $ports
}
set pix [at_mean_arrival pix_clk]
set fab [at_mean_arrival fab_clk]
set cfg [at_mean_arrival cfg_clk]

# Thermal stream on pix_clk
port_budget input $pix 3.8 [get_ports {thermal_data* thermal_valid thermal_sof thermal_eol}]
port_budget output $pix 3.8 [get_ports thermal_ready]

# Visible stream on pix_clk
port_budget input $pix 4.25 [get_ports {visible_data* visible_valid}]
port_budget output $pix 4.25 [get_ports visible_ready]

# Fused output on pix_clk
port_budget output $pix 3.4 [get_ports {fused_data* fused_valid fused_sof fused_eol}]
port_budget input $pix 3.4 [get_ports fused_ready]

# BIST port on pix_clk
# Give the memory test controller half a period each way, because the block registers these ports next to the pins
port_budget input $pix 4.25 [get_ports {bist_en bist_men bist_wen bist_ren bist_sel* bist_addr* bist_din* bist_bm*}]
port_budget output $pix 4.25 [get_ports {bist_ready bist_dout*}]

# Pass-through on fab_clk
port_budget input $fab 3.65 [get_ports {dma_in_data* dma_in_valid dma_out_ready}]
port_budget output $fab 3.35 [get_ports {dma_in_ready dma_out_data* dma_out_valid}]

# Register port on cfg_clk
port_budget input $cfg 16.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
port_budget output $cfg 16.0 [get_ports {reg_ack reg_rdata*}]

# Scan chains 0 to 7 on pix_clk, 8 on fab_clk and 9 on cfg_clk
# Give the tester 40% of each chain's period on either side
port_budget input $pix [expr {0.4 * $clock_period(pix_clk)}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
port_budget output $pix [expr {0.4 * $clock_period(pix_clk)}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
port_budget input $fab [expr {0.4 * $clock_period(fab_clk)}] [get_ports {scan_in[8]}]
port_budget output $fab [expr {0.4 * $clock_period(fab_clk)}] [get_ports {scan_out[8]}]
port_budget input $cfg [expr {0.4 * $clock_period(cfg_clk)}] [get_ports {scan_in[9]}]
port_budget output $cfg [expr {0.4 * $clock_period(cfg_clk)}] [get_ports {scan_out[9]}]

# Bound the asynchronous resets
# Bound each reset port to the flops it clears to one pix_clk period, because they are asynchronous inputs
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {pix_rst_n fab_rst_n cfg_rst_n}]
# Leave out hold on the reset ports, because each domain's synchroniser retimes their release
set_false_path -hold -from [get_ports {pix_rst_n fab_rst_n cfg_rst_n}]

# Bound the static test controls
if {$timing_mode eq "flow"} {
    # Bound scan_en and scan_mode like the resets, because they reach flops of all three clocks and stay still while those run
    # They get no input delay, which would start each path at the clock's insertion delay and add it to the bound.
    set_max_delay 8.5 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
    # Leave out hold on scan_en and scan_mode, which the tester changes only while the clocks are stopped
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# Bound the cfg_clk and pix_clk crossings
# Bound the commit handshake, the held settings and the register side's reset to one pix_clk period, because a two-flop synchroniser samples them
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# Leave out hold from cfg_clk to pix_clk, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# Bound the readback handshake, the held results and the pixel side's reset to one pix_clk period, because a two-flop synchroniser samples them
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
# Leave out hold from pix_clk to cfg_clk, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
