# Clock tree and utilization report

# Set wire RC for estimates
# Metal1 gets a token capacitance, because the platform's fitted value is negative.
proc set_estimate_rc {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1E-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 2.0E-03
    }
    set_layer_rc -via TopVia1 -resistance 0.4E-03
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# List the macro masters
proc macro_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Collect arrivals at the clock pins
# A macro's other clock pins (A_BIST_CLK) are not register clocks to the timer, so they are taken from the macro.
proc clock_sink_arrivals {clock} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [get_full_name [get_cells [$inst getName]]] 1
        }
    }
    set sinks {}
    set seen {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set pins [list $pin]
        set kind register
        if {[dict exists $macros [string range $name 0 [string last / $name]-1]]} {
            set kind macro
            foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                if {$other ne $pin && [llength [get_property $other clocks]]} {
                    lappend pins $other
                }
            }
        }
        foreach pin $pins {
            if {[dict exists $seen [get_full_name $pin]]} {
                continue
            }
            dict set seen [get_full_name $pin] 1
            lappend sinks [list [get_full_name $pin] $kind [get_property $pin arrival_max_rise] \
                [get_property $pin arrival_min_rise]]
        }
    }
    return $sinks
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print insertion delay and skew
proc report_clock_trees {} {
    puts "clock report: insertion delay and skew (ns), late at slow, early at fast"
    puts [format "%-8s %6s %6s %7s %7s %7s %7s %7s %7s %8s" clock sinks macros late_min late_avg late_max \
        early_min skew reg_skew macro_off]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set late {}
        set early {}
        set register_late {}
        set macro_late {}
        set sinks [clock_sink_arrivals $clock]
        foreach sink $sinks {
            lassign $sink name kind max min
            lappend late $max
            lappend early $min
            lappend ${kind}_late $max
        }
        if {![llength $late]} {
            puts [format "%-8s no clock pins" $clock]
            continue
        }
        set late [lsort -real $late]
        set register_late [lsort -real $register_late]
        set offset [expr {[llength $macro_late] ? [mean $macro_late] - [mean $register_late] : 0.0}]
        puts [format "%-8s %6d %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8.3f" $clock [llength $late] \
            [llength $macro_late] [lindex $late 0] [mean $late] [lindex $late end] \
            [tcl::mathfunc::min {*}$early] [expr {[lindex $late end] - [lindex $late 0]}] \
            [expr {[lindex $register_late end] - [lindex $register_late 0]}] $offset]
        foreach sink [lsort -real -index 2 $sinks] {
            lassign $sink name kind max min
            if {$kind eq "macro"} {
                puts [format "  macro %-58s late %.3f early %.3f" $name $max $min]
            }
        }
    }
}

# Print utilization without fill
proc report_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    puts [format "clock report: %d cells of %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Print slack by path group
proc report_clock_slack {stage} {
    set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
    foreach group {{path delay} asynchronous} {
        if {![catch {find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1} paths] && [llength $paths]} {
            lappend groups $group
        }
    }
    foreach clock $groups {
        set line [format "%s: %-12s" $stage $clock]
        foreach {check delay} {setup max hold min} {
            # Read each result before the next search, because the search frees its paths
            set worst [find_timing_paths -path_group [list $clock] -path_delay $delay -group_path_count 1]
            set slack none
            if {[llength $worst]} {
                set slack [format %.3f [get_property $worst slack]]
            }
            set failing [find_timing_paths -path_group [list $clock] -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            append line [format "  %s WNS %7s TNS %9.3f (%d)" $check $slack $total [llength $failing]]
        }
        puts $line
    }
}

# Report on a saved database
if {[info exists env(CLOCK_REPORT_DB)]} {
    source [file join [file dirname [info script]] kit.tcl]
    set_thread_count $env(THREADS)
    fconfigure stdout -buffering line
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [kit_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $env(CLOCK_REPORT_DB)
    set ::clock_tree_built 1
    read_sdc $env(ROUTE_SDC)

    # Extract or estimate parasitics
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    # Extraction goes through a SPEF file, because reading it back annotates both corners.
    if {$routed} {
        set rules [file join $env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
        extract_parasitics -ext_model_file $rules
        close [file tempfile spef .spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
        puts "clock report: parasitics extracted from the routing"
    } else {
        set_estimate_rc
        estimate_parasitics -placement
        puts "clock report: parasitics estimated from the placement"
    }
    report_clock_trees
    report_utilization
    report_clock_slack "clock report"
}
