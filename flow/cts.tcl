# Clock tree of simancas_tvf

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $env(THREADS)
set out $env(ROUTE_DIR)
file mkdir $out

# Read the placed design at the slow and fast corners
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
# Liberty's fanout limit of 8 binds the clock nets too, so no leaf cluster holds more than 8 sinks.
set start [clock seconds]
# Each macro gets a leaf buffer of its own for its two clock pins.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 20 -distance_between_buffers 200 -repair_clock_nets
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# Read the constraints again with propagated clocks
# Port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $env(ROUTE_SDC)

# Collect the macro masters and ask whether a clock net reaches one
# The search follows buffers and delay cells only, so registers, clock gates and macros end it.
set macros [macro_masters]
proc reaches_macro {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master getName] in $::macros} {
                    return 1
                }
                set output [[$iterm getInst] findITerm X]
                if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Mean late arrival of the registers and of the macros of a clock
proc sink_means {clock} {
    set register {}
    set macro {}
    foreach sink [clock_sink_arrivals $clock] {
        lappend [lindex $sink 1] [lindex $sink 2]
    }
    return [list [mean $register] [mean $macro]]
}

# Clock the macros ahead of the registers
# The plan clocks A_CLK and A_BIST_CLK about 0.7 ns (slow) ahead of the registers around each macro. This covers
# most of the SRAM input hold and widens the A_DOUT window. The tree builder balances the macro branch against the
# register branch, so delay cells go in at the root of the register branch, between the clock port and every root
# load that reaches no macro. A cell that overshoots is swapped for the next shorter one.
set macro_lead 0.7
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [sink_means $clock] register macro
    if {$macro == 0.0} {
        continue
    }
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set root [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {[$iterm isInputSignal] && ($output eq "NULL" || ![reaches_macro [$output getNet]])} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set anchor [$iterm getInst]
        }
    }
    if {![llength $loads]} {
        error "cts: every root load of $clock reaches a macro, so the register branch can't be delayed"
    }
    puts [format "cts: %s registers at %.3f ns, macros at %.3f ns (slow, late) before the delay" $clock $register $macro]

    set feed $root
    set index 0
    while {$index < 8 && $macro_lead - ($register - $macro) > 0.05} {
        set name ${clock}_lead_$index
        set location [lmap value [$anchor getLocation] {expr {$value / double($dbu)}}]
        insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$feed getName] -load_pins $loads \
            -buffer_name $name -net_name ${name}_net -location $location
        set inst [$block findInst $name]
        foreach cell $delay_cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            lassign [sink_means $clock] after macro
            if {$after - $macro <= $macro_lead + 0.05} {
                break
            }
        }
        set register $after
        set feed [$block findNet ${name}_net]
        incr index
    }
    puts [format "cts: %s registers at %.3f ns, macros at %.3f ns, lead %.3f ns after %d delay cells" $clock \
        $register $macro [expr {$register - $macro}] $index]
}

# Report the trees
report_clock_trees
report_clock_slack "cts before repair"

# Repair slew and capacitance, then setup, then hold with a small margin
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
puts "cts: repair took [expr {[clock seconds] - $start}] s"

# Legalise
global_connect
detailed_placement
check_placement -verbose

# Report timing after the tree
estimate_parasitics -placement
report_clock_trees
report_clock_slack cts
report_utilization
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

write_db [file join $out simancas_tvf.odb]
puts "cts: wrote [file join $out simancas_tvf.odb]"
