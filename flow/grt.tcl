# Global route

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] lift.tcl]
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
set macros [macro_masters]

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

# Balance the registers on the global route
# The tree stage balances on the placement estimate, which reads clock wires that detour around the macros short
# (0.54 ns at bank 3's read registers in run 22), so the registers are balanced again here on the global route. The
# window is the tree stage's 0.30 ns, centred on the median register, so that the mean stays near its budget. Late
# branches shed delay cells first and early branches are lifted after, both judged on the global route.
set start [clock seconds]
global_route -start_incremental

# Legalise before the first insertion
# insert_buffer legalises each new cell with the detailed placer's grid, and crashes (SIGFPE in Opendp) when no
# placement has run in this session. The placement is legal already, so nothing moves.
detailed_placement
set skew_budget 0.30
# A delay cell that the lift swaps through odb leaves the estimate's list of changed nets filled, and the next
# insertion then stops on EST-0104. Only the placement estimate empties that list, so it runs ahead of every reading.
set lift_parasitics {-placement -global_routing}
set lift_name route_lift
set lift_macros 0
set lift_index 0
estimate_parasitics -global_routing
set root [[$block findBTerm pix_clk] getNet]
set before [lsort -real [register_arrivals $root]]
set lift_ceiling [expr {[lindex $before [expr {[llength $before] / 2}]] + $skew_budget / 2}]
set lift_floor [expr {$lift_ceiling - $skew_budget}]

# Read the branch that a clock cell's input drives
# Returns the cell, its master, its output net and that net's register arrivals, or nothing when the branch ends
# within the ceiling.
proc late_branch {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|s?lgcp)} $master]} {
        return {}
    }
    set below [[$inst findITerm [expr {[string match *lgcp* $master] ? "GCLK" : "X"}]] getNet]
    if {$below eq "NULL"} {
        return {}
    }
    set arrivals [register_arrivals $below]
    if {![llength $arrivals] || [tcl::mathfunc::max {*}$arrivals] <= $::lift_ceiling} {
        return {}
    }
    return [list $inst $master $below $arrivals]
}

# Find the delay cells that late branches can shed
# A buffer or delay cell with a single load within 100 um comes out when registers below it end past the ceiling and
# none would fall under the floor without it. A cell farther from its load is a repeater, whose removal would leave
# a long wire to repair. A branch that can't shed as a whole is looked at one level down. Branches that hold a macro
# clock pin keep their cells, because the macros' lead was trimmed in the tree stage.
set shed_distance [expr {100 * $dbu}]
proc near_its_load {inst load} {
    lassign [[$inst findITerm X] getAvgXY] ok x y
    lassign [$load getAvgXY] ok lx ly
    return [expr {abs($x - $lx) + abs($y - $ly) <= $::shed_distance}]
}

proc find_sheds {net} {
    set sheds {}
    foreach iterm [$net getITerms] {
        set branch [late_branch $iterm]
        if {![llength $branch]} {
            continue
        }
        lassign $branch inst master below arrivals
        set loads [lsearch -all -inline -not [lmap load [$below getITerms] {expr {[$load isInputSignal] ? $load : ""}}] ""]
        if {![string match *lgcp* $master] && [llength $loads] == 1 && ![llength [$below getBTerms]]
                && [near_its_load $inst [lindex $loads 0]] && ![holds_macro_pin $below]} {
            set delay [expr {[pin_arrival [lindex $loads 0]] - [pin_arrival $iterm]}]
            if {[tcl::mathfunc::min {*}$arrivals] - $delay >= $::lift_floor} {
                lappend sheds [$inst getName]
                continue
            }
        }
        set sheds [concat $sheds [find_sheds $below]]
    }
    return $sheds
}

# Shed delay from the late branches
# The cells go through remove_buffers, because cells taken out through odb leave the estimate inconsistent
# (EST-0104) at the next insertion. remove_buffers with no names strips every buffer, so it runs only on a list that
# is not empty.
set shed 0
for {set pass 0} {$pass < 4} {incr pass} {
    set sheds [find_sheds $root]
    if {![llength $sheds]} {
        break
    }
    set count [llength [$block getInsts]]
    remove_buffers {*}$sheds
    estimate_parasitics -global_routing
    set removed [expr {$count - [llength [$block getInsts]]}]
    incr shed $removed
    if {!$removed} {
        break
    }
}

# Find the late branches that a faster cell can speed up
# A branch that ends past the ceiling, with every register at least 0.02 ns over the floor, can take a faster cell
# at its top. The cells run from the slowest delay cell to the largest buffer, and a branch whose top cell is already
# the fastest, or a clock gate, is looked at one level down.
set speed_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_16}
proc find_speedups {net} {
    set speedups {}
    foreach iterm [$net getITerms] {
        set branch [late_branch $iterm]
        if {![llength $branch]} {
            continue
        }
        lassign $branch inst master below arrivals
        set size [lsearch -exact $::speed_cells $master]
        if {$size >= 0 && $size + 1 < [llength $::speed_cells] && [tcl::mathfunc::min {*}$arrivals] >= $::lift_floor + 0.02
                && ![dict exists $::held [$inst getName]] && ![holds_macro_pin $below]} {
            lappend speedups [list $inst $below $size]
            continue
        }
        set speedups [concat $speedups [find_speedups $below]]
    }
    return $speedups
}

# Speed up the late branches
# Every branch steps one cell faster in a pass, and a step that takes a register of its branch under the floor is
# taken back and not tried again.
set held {}
set faster 0
for {set pass 0} {$pass < 6} {incr pass} {
    set speedups [find_speedups $root]
    if {![llength $speedups]} {
        break
    }
    foreach speedup $speedups {
        lassign $speedup inst below size
        $inst swapMaster [[ord::get_db] findMaster [lindex $speed_cells $size+1]]
    }
    estimate_lift_parasitics
    set undone 0
    foreach speedup $speedups {
        lassign $speedup inst below size
        if {[tcl::mathfunc::min {*}[register_arrivals $below]] < $lift_floor} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $speed_cells $size]]
            dict set held [$inst getName] 1
            incr undone
        }
    }
    if {$undone} {
        estimate_lift_parasitics
    }
    incr faster [expr {[llength $speedups] - $undone}]
}

# Lift the early branches
lassign [lift_branches pix_clk $lift_ceiling] lifts cells
estimate_parasitics -global_routing
puts [format "grt: pix_clk register spread %.3f ns before, %.3f ns after %d delay cells shed, %d cells made faster, %d lifts with %d delay cells" \
    [spread $before] [spread [register_arrivals $root]] $shed $faster $lifts $cells]
puts "grt: balancing took [expr {[clock seconds] - $start}] s"

# Repair on the global route
# Slew and capacitance keep 15% in hand and setup 0.1 ns, because sign-off's extraction lands a few picoseconds
# worse than this estimate.
set start [clock seconds]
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
