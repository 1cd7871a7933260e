# Clock tree synthesis

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out

# Read the placed design
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $env(ROUTE_INPUT)
read_sdc $env(ROUTE_SDC)
set_estimate_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build the trees
# Leaf clusters hold at most 8 sinks, the Liberty fanout limit, and use sg13g2_buf_8, because the default
# sg13g2_buf_16 costs area for no better skew. Macro clusters hold two pins, so that each macro can be trimmed alone.
set start [clock seconds]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
    -sink_clustering_buffer sg13g2_buf_8 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 20 -distance_between_buffers 200 -repair_clock_nets
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# Read the constraints again
# Port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $env(ROUTE_SDC)

# Find a net's clock sinks
set macros [macro_masters]
proc is_macro_pin {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] in $::macros}]
}

proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[is_macro_pin $iterm] || [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
                    lappend sinks $iterm
                }
            }
        }
        set nets [lsearch -all -inline -not $next NULL]
    }
    return $sinks
}

# List the tree's nets
proc tree_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend found $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                }
            }
        }
        set nets [lsearch -all -inline -not $next NULL]
    }
    return $found
}

# Split clock nets over eight loads
# Each strip of eight loads by position gets its own buffer, because the tree builder lets the root of a small gated
# tree break Liberty's fanout limit of 8.
proc split_clock_fanout {net} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] <= 8} {
        return 0
    }
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set groups [expr {int(ceil([llength $points] / 8.0))}]
    set size [expr {int(ceil([llength $points] / double($groups)))}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
        set group [lrange $points $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]) / $::dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]) / $::dbu}]
        set pins [lmap point $group {
            set iterm [lindex $point 0]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set name clock_split_[incr ::split_index]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
    }
    return 1
}

set split 0
set split_index 0
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
        incr split [split_clock_fanout $net]
    }
}
puts "cts: $split clock nets split to a fanout of 8"

# Group register-only loads
proc register_groups {net} {
    set groups {}
    set loads {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_macro_pin $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        if {$output eq "NULL"} {
            set below [tree_sinks $net]
            set below [expr {$iterm in $below ? [list $iterm] : {}}]
        } elseif {[$output getNet] eq "NULL"} {
            set below {}
        } else {
            set below [tree_sinks [$output getNet]]
        }
        if {![llength $below]} {
            continue
        }
        if {[llength [lsearch -all -inline -not [lmap sink $below {is_macro_pin $sink}] 0]]} {
            set groups [concat $groups [register_groups [$output getNet]]]
        } else {
            lappend loads $iterm
            set sinks [concat $sinks $below]
        }
    }
    if {[llength $loads]} {
        lappend groups [list $net $loads $sinks]
    }
    return $groups
}

proc mean_late_arrival {iterms} {
    return [mean [lmap iterm $iterms {get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]]
}

proc latest_arrival {iterms} {
    return [tcl::mathfunc::max {*}[lmap iterm $iterms {get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]]
}

# Pick a cell location
# A macro pin's cell goes 10 um out from the nearest macro edge, into the channel in front of it.
proc place_near {iterm} {
    lassign [$iterm getAvgXY] ok x y
    set inst [$iterm getInst]
    if {[is_macro_pin $iterm]} {
        set box [$inst getBBox]
        set offset [expr {10 * $::dbu}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Grow the delay chains
# A chain is a dict of feed net, loads, name and a gap command that returns the delay still wanted in ns.
proc grow_delays {chains} {
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
    for {set round 0} {$round < 8} {incr round} {
        set active {}
        foreach chain $chains {
            if {[{*}[dict get $chain gap]] > 0.05} {
                lappend active $chain
            }
        }
        if {![llength $active]} {
            break
        }

        # Insert the longest cell
        set grown {}
        foreach chain $active {
            set anchor [lindex [dict get $chain loads] 0]
            set load_pins [lmap iterm [dict get $chain loads] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            set location [place_near $anchor]
            set name [dict get $chain name]_$round
            insert_buffer -buffer_cell [lindex $cells 0] -net [[dict get $chain feed] getName] \
                -load_pins $load_pins -buffer_name $name -net_name ${name}_net -location $location

            # Find the new cell from the load side, because a single load makes insert_buffer pick its own names
            dict set chain cell [[[$anchor getNet] getFirstOutput] getInst]
            dict set chain size 0
            dict set chain tried {}
            lappend grown $chain
        }
        estimate_parasitics -placement

        # Step overshooting cells down
        for {set step 1} {$step <= [llength $cells]} {incr step} {
            set changed 0
            set next {}
            foreach chain $grown {
                set gap [{*}[dict get $chain gap]]
                dict lappend chain tried [list [expr {abs($gap)}] [dict get $chain size]]
                if {$gap < -0.05 && [dict get $chain size] + 1 < [llength $cells]} {
                    dict incr chain size
                    [dict get $chain cell] swapMaster [[ord::get_db] findMaster [lindex $cells [dict get $chain size]]]
                    set changed 1
                }
                lappend next $chain
            }
            set grown $next
            if {!$changed} {
                break
            }
            estimate_parasitics -placement
        }

        # Keep the nearest size
        set changed 0
        set next {}
        foreach chain $grown {
            set best [lindex [lsort -real -index 0 [dict get $chain tried]] 0 1]
            if {$best != [dict get $chain size]} {
                [dict get $chain cell] swapMaster [[ord::get_db] findMaster [lindex $cells $best]]
                set changed 1
            }
            dict set chain feed [[[dict get $chain cell] findITerm X] getNet]
            dict incr chain count
            lappend next $chain
        }
        if {$changed} {
            estimate_parasitics -placement
        }
        foreach chain $next {
            set index [lsearch -exact [lmap entry $chains {dict get $entry name}] [dict get $chain name]]
            lset chains $index $chain
        }
    }
    return $chains
}

proc group_gap {sinks macro_pins} {
    return [expr {$::macro_lead - ([mean_late_arrival $sinks] - [latest_arrival $macro_pins])}]
}

proc macro_gap {registers macro} {
    return [expr {[mean_late_arrival $registers] - [mean_late_arrival $macro] - $::macro_lead}]
}

# Clock the macros early
# The macro clocks (A_CLK, A_BIST_CLK) lead the registers by 0.7 ns at the slow corner, to cover most of the SRAM
# input hold and widen the A_DOUT window. The tree builder balances macros with registers, so the lead is made
# afterwards with delay cells.
set macro_lead 0.7
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set root [[$block findBTerm $port] getNet]
    set macro_pins {}
    set registers {}
    foreach sink [tree_sinks $root] {
        if {[is_macro_pin $sink]} {
            lappend macro_pins $sink
        } else {
            lappend registers $sink
        }
    }
    if {![llength $macro_pins]} {
        continue
    }

    # Delay the register branches
    set chains {}
    foreach group [register_groups $root] {
        lassign $group feed loads sinks
        lappend chains [dict create feed $feed loads $loads name ${clock}_lead_[llength $chains] count 0 \
            gap [list group_gap $sinks $macro_pins]]
    }
    foreach chain [grow_delays $chains] {
        set sinks [lindex [dict get $chain gap] 1]
        puts [format "cts: %s branch at %s, %d sinks, %d delay cells, %.3f ns behind the latest macro" $clock \
            [[[lindex [dict get $chain loads] 0] getInst] getName] [llength $sinks] [dict get $chain count] \
            [expr {[mean_late_arrival $sinks] - [latest_arrival $macro_pins]}]]
    }

    # Trim each earlier macro
    # Pins are grouped by macro and net, because the tree builder may put a macro's two clock pins on different leaves.
    set chains {}
    set groups {}
    foreach iterm $macro_pins {
        dict lappend groups [list [$iterm getInst] [$iterm getNet]] $iterm
    }
    dict for {key pins} $groups {
        lappend chains [dict create feed [lindex $key 1] loads $pins name ${clock}_trim_[llength $chains] \
            count 0 gap [list macro_gap $registers $pins]]
    }
    foreach chain [grow_delays $chains] {
        set pins [dict get $chain loads]
        puts [format "cts: %s macro %s %s, %d delay cells, lead %.3f ns" $clock [[[lindex $pins 0] getInst] getName] \
            [join [lmap pin $pins {[$pin getMTerm] getName}] ,] [dict get $chain count] \
            [expr {[mean_late_arrival $registers] - [mean_late_arrival $pins]}]]
    }
}

# Report the trees
report_clock_trees
report_clock_slack "cts before repair"

# Find setup repair's buffer chains
proc buffer_chains {} {
    set chained {}
    foreach inst [$::block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            continue
        }
        set chain {}
        while {[string match rebuffer* [$inst getName]]} {
            lappend chain [$inst getName]
            set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] ""]
            if {[llength $loads] != 1} {
                break
            }
            set inst [lindex $loads 0]
        }
        if {[llength $chain] >= 4} {
            set chained [concat $chained $chain]
        }
    }
    return $chained
}

# Repair design rules and setup
set start [clock seconds]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1

# Strip buffer chains from setup repair
# Setup repair can string dozens of buffers on one path and still fail it. remove_buffers with no names strips every
# buffer, the clock tree's too, so it runs only on a list that is not empty.
set chained [buffer_chains]
puts "cts: [llength $chained] buffers in chains"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
}

# Repair hold
repair_timing -hold -hold_margin 0.05

# Repair design rules again
repair_design -slew_margin 15 -cap_margin 15
puts "cts: repair took [expr {[clock seconds] - $start}] s"

# Legalise the placement
global_connect
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_clock_trees
report_clock_slack cts
report_utilization
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

write_db [file join $out simancas_tvf.odb]
puts "cts: wrote [file join $out simancas_tvf.odb]"
