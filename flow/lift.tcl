# Clock branch lifts

# Find a net's clock sinks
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

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_late_arrival {iterms} {
    return [mean [lmap iterm $iterms {pin_arrival $iterm}]]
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

# Estimate the parasitics that the lifts are judged on
proc estimate_lift_parasitics {} {
    foreach source $::lift_parasitics {
        estimate_parasitics $source
    }
}

# Grow the delay chains
# A chain is a dict of feed net, loads, name and a gap command that returns the delay still wanted in ns. The
# parasitics come from ::lift_parasitics, a list of estimate_parasitics sources run in order.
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
        estimate_lift_parasitics

        # Step overshooting cells down
        # Every gap is read before any cell changes, because chains on one feed net move each other's arrivals.
        for {set step 1} {$step <= [llength $cells]} {incr step} {
            set gaps [lmap chain $grown {{*}[dict get $chain gap]}]
            set changed 0
            set next {}
            foreach chain $grown gap $gaps {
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
            estimate_lift_parasitics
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
            estimate_lift_parasitics
        }
        foreach chain $next {
            set index [lsearch -exact [lmap entry $chains {dict get $entry name}] [dict get $chain name]]
            lset chains $index $chain
        }
    }
    return $chains
}

# Lift the early branches
# A branch whose registers all arrive before ::lift_floor, and whose own spread is within ::skew_budget, gets delay
# cells at its input, as far as its own latest register allows against ::lift_ceiling. A wider branch is looked at
# one level down, and each pass starts again from the root. With ::lift_macros at 0, a branch that holds a macro
# clock pin is looked at one level down too, so that the macros keep their lead.
proc register_arrivals {net} {
    return [lmap sink [tree_sinks $net] {
        expr {[is_macro_pin $sink] ? [continue] : [pin_arrival $sink]}
    }]
}

proc holds_macro_pin {net} {
    foreach sink [tree_sinks $net] {
        if {[is_macro_pin $sink]} {
            return 1
        }
    }
    return 0
}

proc lift_gap {net} {
    set arrivals [register_arrivals $net]
    return [expr {min($::lift_floor - [tcl::mathfunc::min {*}$arrivals], $::lift_ceiling - [tcl::mathfunc::max {*}$arrivals])}]
}

proc find_lifts {net} {
    set lifts {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|s?lgcp)} [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ni {A CLK}} {
            continue
        }
        set output [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        set arrivals [register_arrivals [$output getNet]]
        if {![llength $arrivals] || [tcl::mathfunc::min {*}$arrivals] >= $::lift_floor - 0.02} {
            continue
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        if {$high - $low <= $::skew_budget && $::lift_ceiling - $high >= 0.05
                && ($::lift_macros || ![holds_macro_pin [$output getNet]])} {
            lappend lifts [list $net $iterm [$output getNet]]
        } else {
            set lifts [concat $lifts [find_lifts [$output getNet]]]
        }
    }
    return $lifts
}

# Lift one clock's early branches below a ceiling
# Returns the lifts and the delay cells added.
proc lift_branches {clock ceiling} {
    set root [[$::block findBTerm $clock] getNet]
    set ::lift_ceiling $ceiling
    set ::lift_floor [expr {$ceiling - $::skew_budget}]
    set lifts 0
    set cells 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set chains {}
        foreach lift [find_lifts $root] {
            lassign $lift feed iterm below
            lappend chains [dict create feed $feed loads [list $iterm] name ${clock}_${::lift_name}_[incr ::lift_index] \
                count 0 gap [list lift_gap $below]]
        }
        if {![llength $chains]} {
            break
        }
        foreach chain [grow_delays $chains] {
            incr cells [dict get $chain count]
        }
        incr lifts [llength $chains]
    }
    return [list $lifts $cells]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
