# Global route

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out
if {![gui::enabled]} {
    error "grt: run under openroad -gui (QT_QPA_PLATFORM=offscreen), which the congestion map needs"
}

# Read the design after CTS
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $env(ROUTE_INPUT)
set ::clock_tree_built 1
read_sdc $env(ROUTE_SDC)
set_estimate_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the routing layers
# TopMetal2 is left to the chip's grid, and Metal1 to the rails and pin access.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Reserve pin access tracks
# The adjustments are small and none above Metal3, because the read-data buses that leave the lower pin channels
# and cross the macros overflow with larger ones.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# Count the overflowing global cells
proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type: } [read $channel]]
    close $channel
    return $count
}

# Route globally
set start [clock seconds]
pin_access
set report [file join $out congestion.rpt]
file delete $report [file join $out congested.odb]
global_route -congestion_iterations 30 -congestion_report_file $report -allow_congestion -verbose
puts "grt: global route took [expr {[clock seconds] - $start}] s"

# Draw the congestion map
set table [file join $out congestion.csv]
gui::dump_heatmap Routing $table
set channel [open $table a]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel [format "macro,%.3f,%.3f,%.3f,%.3f" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $channel
puts [exec python3 [file join [file dirname [info script]] gds.py] congestion $table [file join $out congestion.png] 2>@1]
set overflow [overflow_count $report]
puts "grt: $overflow congested global cells"

# Report congestion in the channels
source [file join [file dirname [info script]] channels.tcl]
set channel [open $table]
set cells [lrange [split [read $channel] \n] 1 end]
close $channel
set overflowing {}
if {[file exists $report]} {
    set channel [open $report]
    set overflowing [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $channel]]
    close $channel
}
foreach box [channel_pairs $block] {
    lassign $box upper lower x1 y1 x2 y2
    set worst 0.0
    set total 0.0
    set count 0
    foreach line $cells {
        lassign [split $line ,] cx1 cy1 cx2 cy2 value
        if {![string is double -strict $value] || [string is alpha $cx1]} {
            continue
        }
        set cx [expr {($cx1 + $cx2) / 2.0 * $dbu}]
        set cy [expr {($cy1 + $cy2) / 2.0 * $dbu}]
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
            set worst [expr {max($worst, $value)}]
            set total [expr {$total + $value}]
            incr count
        }
    }
    set over 0
    foreach {match ox1 oy1 ox2 oy2} $overflowing {
        set cx [expr {($ox1 + $ox2) / 2.0 * $dbu}]
        set cy [expr {($oy1 + $oy2) / 2.0 * $dbu}]
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
            incr over
        }
    }
    puts [format "grt: channel %s / %s: %d cells, mean use %.0f%%, worst %.0f%%, %d overflowing" \
        [$upper getName] [$lower getName] $count [expr {$count ? $total / $count : 0.0}] $worst $over]
}

# Report timing before repair
estimate_parasitics -global_routing
report_clock_trees
report_clock_slack "grt before repair"

# Stop on overflow
# The database is written under another name, so that detailed routing can't start from a congested route.
if {$overflow} {
    write_db [file join $out congested.odb]
    error "grt: global route overflows in $overflow cells; see $report and [file join $out congestion.png]"
}

# Repair on the global route
# Slew and capacitance keep 15% in hand and setup 0.1 ns, because sign-off's extraction lands a few picoseconds
# worse than this estimate.
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
repair_design -slew_margin 15 -cap_margin 15
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file [file join $out congestion_repair.rpt]
puts "grt: repair took [expr {[clock seconds] - $start}] s"

# Repair antennas
# The ratio margin is 50%, because the detailed wires break the ratio on many nets that pass on the global route
# with a smaller margin.
set start [clock seconds]
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
global_connect
check_placement -verbose
check_antennas -report_file [file join $out antenna.rpt]
puts "grt: antenna repair took [expr {[clock seconds] - $start}] s"

# Report timing after repair
set overflow [overflow_count [file join $out congestion_repair.rpt]]
puts "grt: $overflow congested global cells after repair"
estimate_parasitics -global_routing
report_clock_trees
report_clock_slack grt
report_utilization
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
report_wire_length -global_route -summary

if {$overflow} {
    write_db [file join $out congested.odb]
    error "grt: repair left $overflow congested global cells"
}
write_db [file join $out simancas_tvf.odb]
puts "grt: wrote [file join $out simancas_tvf.odb]"
