# Power by clock-network part, clock and unit

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line

# Read the design at the typical corner
foreach lib [kit_liberty typ] {
    read_liberty $lib
}
read_db $env(POWER_DB)
set block [ord::get_db_block]
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Read or estimate parasitics
# A trial database before detailed routing has no extraction, so its placement gives the estimate.
if {[info exists env(POWER_SPEF)] && $env(POWER_SPEF) ne ""} {
    read_spef $env(POWER_SPEF)
    set parasitics "extracted ([file tail $env(POWER_SPEF)])"
} else {
    set_estimate_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $env(ROUTE_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Annotate the workload activity
# The activity comes from the gate-level workload run of sign-off, by pin name. Pins that a later tree or repair
# created are not in it.
if {![file exists $env(POWER_ACTIVITY)]} {
    error "power report: no activity file $env(POWER_ACTIVITY)"
}
namespace eval ::so {}
source $env(POWER_ACTIVITY)

# Look up an activity by pin name
# Reading an activity from the timer propagates the whole design again after every change, so the workload's own
# table is read instead.
proc pin_key {name} {
    return [string map {\\ {} / .} $name]
}

proc annotated {name} {
    return [info exists ::so::activity([pin_key $name])]
}

proc activity_of {name} {
    return $::so::activity([pin_key $name])
}

# Find a cloned gate's activity
# A gate clone is named after the gate that the workload saw, with a number appended, and takes that gate's output
# activity. Repair may have buffered the shared enable, so the name is used rather than the enable net.
proc clone_activity {inst fallback} {
    if {[regexp {^(.*)_[0-9]+$} [$inst getName] -> original] && [annotated $original/GCLK]} {
        return [activity_of $original/GCLK]
    }
    incr ::unmatched_gates
    return $fallback
}
set unmatched_gates 0

# Walk the clock trees
# Each clock-network cell gets its clock, its kind, its depth and the sinks below it. A new tree cell takes the
# activity of its input, and an inverter the complement of the duty cycle, because the workload never saw it.
set macros [macro_masters]
set filled {}
set tree {}
set sinks {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set frontier [list [list [[$block findBTerm $port] getNet] [activity_of $port] 0 {}]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net activity depth path
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                set pin_name $name/[[$iterm getMTerm] getName]
                set pin_activity $activity
                if {![annotated $pin_name]} {
                    dict set filled $pin_name $activity
                } else {
                    set pin_activity [activity_of $pin_name]
                }
                set output ""
                if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                    set output X
                    if {[string match sg13g2_inv* $master]} {
                        set output Y
                    }
                } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
                    set output GCLK
                }
                if {$output eq ""} {
                    if {$master in $macros || [get_property [get_pins $pin_name] is_register_clock]} {
                        lappend sinks [list $name $clock [expr {$master in $macros}] $path $depth]
                    }
                    continue
                }
                set out_activity $pin_activity
                if {$output eq "Y"} {
                    lset out_activity 1 [expr {1.0 - [lindex $out_activity 1]}]
                }
                if {$output eq "GCLK" && ![annotated $name/GCLK]} {
                    set out_activity [clone_activity $inst $out_activity]
                }
                if {![annotated $name/$output]} {
                    dict set filled $name/$output $out_activity
                } else {
                    set out_activity [activity_of $name/$output]
                }
                dict set tree $name [dict create clock $clock master $master depth $depth path $path \
                    input_net [$net getName] sinks 0 units {}]
                set out_net [[$inst findITerm $output] getNet]
                if {$out_net ne "NULL"} {
                    lappend next [list $out_net $out_activity [expr {$depth + 1}] [concat $path [list $name]]]
                } else {
                    dict set tree $name dummy 1
                }
            }
        }
        set frontier $next
    }
}
dict for {pin_name activity} $filled {
    sta::set_power_pin_activity [get_pins $pin_name] {*}$activity
}
puts "power report: parasitics $parasitics, [dict size $tree] clock-network cells, [llength $sinks] sinks,\
    [dict size $filled] tree pins given their input's activity, $unmatched_gates gates without a workload match"

# Count sinks and units below each cell
proc unit_of {name} {
    set top [lindex [split $name .] 0]
    return [expr {[string match u_* $top] ? $top : "top"}]
}

foreach sink $sinks {
    lassign $sink name clock is_macro path depth
    foreach cell $path {
        dict set tree $cell sinks [expr {[dict get $tree $cell sinks] + 1}]
        set units [dict get $tree $cell units]
        dict incr units [unit_of $name]
        dict set tree $cell units $units
    }
}

# Classify the clock-network cells
# A leaf drives sinks only, a repeater drives one other buffer, and a split is a fanout buffer added after the tree.
proc cell_kind {name info} {
    set master [dict get $info master]
    if {[dict exists $info dummy]} {
        return "balancing loads"
    }
    if {[regexp {lgcp} $master]} {
        return "clock gates"
    }
    if {[string match *_lift_* $name]} {
        return "lift delay cells"
    }
    if {[regexp {_lead_|_trim_} $name] || [string match sg13g2_dlygate* $master]} {
        return "macro-lead delay cells"
    }
    if {[string match clock_split_* $name]} {
        return "fanout-split buffers"
    }
    set inst [$::block findInst $name]
    set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
    set loads {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set loads [lsearch -all -inline -not [lmap load $loads {
        expr {[dict exists $::tree [$load getName]] && [dict exists [dict get $::tree [$load getName]] dummy] ? "" : $load}
    }] ""]
    set buffers [lsearch -all -inline -not [lmap load $loads {
        expr {[regexp {^sg13g2_(buf|dlygate|inv)} [[$load getMaster] getName]] ? $load : ""}
    }] ""]
    if {![llength $buffers]} {
        return "leaf buffers"
    }
    if {[llength $loads] == 1} {
        return "repeaters"
    }
    return "root and trunk buffers"
}

# Add up the clock network
# Each tree net's switching is split between the wire and the pins that it drives, in proportion to their capacitance.
set scene [sta::cmd_scene]
set parts {}
proc add_part {key internal switching leakage {count 0}} {
    foreach field {internal switching leakage count} {
        if {![dict exists $::parts $key $field]} {
            dict set ::parts $key $field 0.0
        }
    }
    dict set ::parts $key internal [expr {[dict get $::parts $key internal] + $internal}]
    dict set ::parts $key switching [expr {[dict get $::parts $key switching] + $switching}]
    dict set ::parts $key leakage [expr {[dict get $::parts $key leakage] + $leakage}]
    dict set ::parts $key count [expr {[dict get $::parts $key count] + $count}]
}

set kinds {}
dict for {name info} $tree {
    set clock [dict get $info clock]
    set kind [cell_kind $name $info]
    dict set tree $name kind $kind
    lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage total
    set unit shared
    set units [dict get $info units]
    if {[dict size $units] == 1} {
        set unit [lindex [dict keys $units] 0]
    }
    add_part [list $clock $kind] $internal 0.0 $leakage 1
    add_part [list $clock unit $unit] [expr {$internal + $leakage}] 0.0 0.0 1
    set output X
    if {[string match sg13g2_inv* [dict get $info master]]} {
        set output Y
    } elseif {[regexp lgcp [dict get $info master]]} {
        set output GCLK
    }
    set net [get_nets -quiet -of_objects [get_pins $name/$output]]
    if {[dict exists $info dummy] || $net in {"" NULL}} {
        continue
    }
    set pin_cap [$net pin_capacitance $scene max]
    set wire_cap [$net wire_capacitance $scene max]
    set share [expr {$pin_cap + $wire_cap > 0 ? $pin_cap / ($pin_cap + $wire_cap) : 0.0}]
    add_part [list $clock "clock pins"] 0.0 [expr {$switching * $share}] 0.0
    add_part [list $clock "clock wires"] 0.0 [expr {$switching * (1.0 - $share)}] 0.0
    add_part [list $clock unit $unit] $switching 0.0 0.0
}

# Add up registers and macros
set seen {}
foreach sink $sinks {
    lassign $sink name clock is_macro path depth
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage total
    set group [expr {$is_macro ? "SRAM macros" : "registers"}]
    add_part [list $clock $group] $internal $switching $leakage 1
    if {!$is_macro} {
        add_part [list $clock unit [unit_of $name] registers] $internal $switching $leakage 1
    }
}

# Print the breakdown
# The remainder of the design total is the logic and its data nets, hold and repair buffers included.
lassign [sta::design_power $scene] total_internal total_switching total_leakage total_power
set counted 0.0
puts [format "power report: %-8s %-24s %6s %9s %9s %9s %9s" clock part cells internal switching leakage total]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach kind {"root and trunk buffers" "repeaters" "leaf buffers" "fanout-split buffers" "lift delay cells"
        "macro-lead delay cells" "balancing loads" "clock gates" "clock wires" "clock pins" "registers" "SRAM macros"} {
        if {![dict exists $parts [list $clock $kind]]} {
            continue
        }
        set entry [dict get $parts [list $clock $kind]]
        set sum [expr {[dict get $entry internal] + [dict get $entry switching] + [dict get $entry leakage]}]
        set counted [expr {$counted + $sum}]
        puts [format "power report: %-8s %-24s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind [expr {int([dict get $entry count])}] \
            [expr {1e3 * [dict get $entry internal]}] [expr {1e3 * [dict get $entry switching]}] \
            [expr {1e3 * [dict get $entry leakage]}] [expr {1e3 * $sum}]]
    }
}
set logic [expr {$total_power - $counted}]
puts [format "power report: %-8s %-24s %6s %9s %9s %9s %9.3f" - "logic and data nets" - - - - [expr {1e3 * $logic}]]
puts [format "power report: %-8s %-24s %6s %9.3f %9.3f %9.3f %9.3f" - "design total" - [expr {1e3 * $total_internal}] \
    [expr {1e3 * $total_switching}] [expr {1e3 * $total_leakage}] [expr {1e3 * $total_power}]]

# Print the pixel clock by unit
puts [format "power report: pix_clk unit %-16s %6s %9s %9s %9s" unit cells tree registers total]
set units [lsort -unique [lmap key [dict keys $parts] {expr {[lindex $key 0] eq "pix_clk" && [lindex $key 1] eq "unit" ? [lindex $key 2] : ""}}]]
foreach unit [lsearch -all -inline -not $units ""] {
    set network 0.0
    set registers 0.0
    set count 0
    if {[dict exists $parts [list pix_clk unit $unit]]} {
        set entry [dict get $parts [list pix_clk unit $unit]]
        set network [expr {[dict get $entry internal] + [dict get $entry switching]}]
        set count [expr {int([dict get $entry count])}]
    }
    set register_count 0
    if {[dict exists $parts [list pix_clk unit $unit registers]]} {
        set entry [dict get $parts [list pix_clk unit $unit registers]]
        set registers [expr {[dict get $entry internal] + [dict get $entry switching] + [dict get $entry leakage]}]
        set register_count [expr {int([dict get $entry count])}]
    }
    puts [format "power report: pix_clk unit %-16s %6d %9.3f %9.3f %9.3f  (%d registers)" $unit $count \
        [expr {1e3 * $network}] [expr {1e3 * $registers}] [expr {1e3 * ($network + $registers)}] $register_count]
}

# Print the depth of the trees
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set depths [lmap sink $sinks {expr {[lindex $sink 1] eq $clock && ![lindex $sink 2] ? [lindex $sink 4] : ""}}]
    set depths [lsearch -all -inline -not $depths ""]
    if {[llength $depths]} {
        puts [format "power report: %-8s register depth %d to %d cells, mean %.2f" $clock \
            [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [mean $depths]]
    }
}
