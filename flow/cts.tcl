# Clock tree synthesis

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] lift.tcl]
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
set macros [macro_masters]

# Place and clone the clock gates at their sinks
# A gate's sinks are halved across their longer side until each group spans at most 300 um and holds at most 32
# sinks, four leaves of eight, so that the builder can drive every group from one buffer within the fanout limit of 8.
# The original gate keeps the first group, and each other group gets a clone at its sinks' centre. A clone shares the
# gate's enable and test enable.
set gate_span [expr {300 * $dbu}]
set gate_size 32

proc split_sinks {members} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $::gate_size && max($width, $height) <= $::gate_span || [llength $members] < 2} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

set clones 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set members {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend members [list $iterm $x $y]
        }
    }
    if {![llength $members]} {
        continue
    }
    set index 0
    foreach group [split_sinks $members] {
        set x [expr {round([tcl::mathop::+ {*}[lmap m $group {lindex $m 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap m $group {lindex $m 2}]] / double([llength $group]))}]
        if {$index == 0} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        } else {
            set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gclk getName]_$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr index
    }
}
global_connect
detailed_placement
puts "cts: $moved clock gates placed at their sinks, $clones clones added"

# Take the macro clock pins off the tree
# The macros are clocked from an earlier point of the finished tree, so the builder balances the registers and
# gates only.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength [get_property $pin clocks]] || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
            lappend macro_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build the trees
# Every level uses sg13g2_buf_8 and each leaf sg13g2_buf_4, which drives eight flip-flops within 80 um at slow.
# Repeaters stand 400 um apart, and no dummy loads are added. Macro clusters are not used, since the macros are off
# the tree.
set start [clock seconds]
clock_tree_synthesis -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
    -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 400 -dont_use_dummy_load -repair_clock_nets
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# Read the constraints again
# Port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $env(ROUTE_SDC)

# Feed far loads from a nearer net
# The builder can hang a leaf on a branch buffer across the core (1.4 mm for two fab_clk leaves of the southern
# slice), and its registers then come 0.3 to 0.5 ns late. A load more than 650 um from its driver moves to the
# nearest net of the same gating domain whose driver arrives within 0.15 ns of its own driver, stands at most half as
# far, and drives fewer than eight pins. A repeater left without loads is removed.
set refeed_distance [expr {650 * $dbu}]
# Name a clock net's gating domain: the first driver up the tree that is not a buffer
proc clock_domain {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "port:[$net getName]"
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
            return "cell:[$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc refeed_far_loads {} {
    set nets {}
    foreach net [$::block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
                || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] ok x y
        lappend nets [list $net [clock_domain $net] [pin_arrival $driver] $x $y]
    }
    set moved 0
    set removed 0
    foreach entry $nets {
        lassign $entry net domain arrival dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance <= $::refeed_distance} {
                continue
            }
            set best ""
            foreach other $nets {
                lassign $other other_net other_domain other_arrival ox oy
                set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$other_net eq $net || $other_domain ne $domain || abs($other_arrival - $arrival) > 0.15
                        || $other_distance > $distance / 2 || [llength [$other_net getITerms]] > 8} {
                    continue
                }
                if {$best eq "" || $other_distance < [lindex $best 1]} {
                    set best [list $other_net $other_distance]
                }
            }
            if {$best eq ""} {
                continue
            }
            lassign $best other_net other_distance
            $iterm disconnect
            $iterm connect $other_net
            incr moved
            puts [format "cts: %s/%s moved from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [$net getName] [expr {$distance / $::dbu}] [$other_net getName] \
                [expr {$other_distance / $::dbu}]]
        }
    }

    # Remove repeaters that drive nothing now
    set found 1
    while {$found} {
        set found 0
        foreach inst [$::block getInsts] {
            set output [$inst findITerm X]
            if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
                    || [[$output getNet] getSigType] ne "CLOCK" || [llength [[$output getNet] getITerms]] > 1
                    || [llength [[$output getNet] getBTerms]]} {
                continue
            }
            set net [$output getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    puts "cts: $moved far clock loads fed from nearer nets, $removed idle repeaters removed"
}
refeed_far_loads
estimate_parasitics -placement

# Branch the macros off the tree
# The macro clocks (A_CLK, A_BIST_CLK) lead the registers' mean arrival by 0.7 ns at slow, to cover most of the SRAM
# input hold and widen the A_DOUT window. Each macro gets its own sg13g2_buf_8 beside the driver of an ungated tree
# net that arrives at least 0.8 ns before the macro's target, the nearest such net, where 0.6 ps per um of distance
# counts against the spare time. The buffer keeps the long wire to the macro off the registers of that net, and
# delay cells beside the macro later trim it to the lead.
set macro_lead 0.7
set branch_allowance 0.8
estimate_parasitics -placement
set groups {}
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    dict lappend groups [list [$iterm getInst] $net_name] $iterm
}
set branches 0
dict for {key pins} $groups {
    lassign $key inst net_name
    set root [$block findNet $net_name]

    # List the ungated nets of the tree with their arrivals
    set registers [tree_sinks $root]
    set target [expr {[mean_late_arrival $registers] - $macro_lead}]
    set candidates {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![string match *_clock_branch_* [$net getName]]} {
                set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
                lassign [[$driver getInst] getLocation] x y
                lappend candidates [list $net $arrival $x $y]
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$load getInst] getMaster] getName]]} {
                    set output [[$load getInst] findITerm X]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }

    # Pick the nearest net early enough
    lassign [[lindex $pins 0] getAvgXY] ok px py
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        if {$arrival > $target - $branch_allowance} {
            continue
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        set score [expr {$distance / double($dbu) * 0.0006 + ($target - $branch_allowance - $arrival)}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net $arrival]
        }
    }
    lassign $best score feed arrival
    lassign [[[$feed getFirstOutput] getInst] getLocation] bx by
    set name "[$inst getName]_clock_branch_[incr branches]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    puts [format "cts: macro %s fed from %s at %.3f ns, target %.3f ns" [$inst getName] [$feed getName] $arrival $target]
}
estimate_parasitics -placement

# Lift the early branches
# A branch that holds registers more than 0.30 ns (slow, late) ahead of the clock's latest register, and whose own
# spread is within 0.30 ns, gets delay cells at its input, as far as its own latest register allows. The budget
# leaves 0.14 ns of the pixel clock's 0.44 ns skew target to legalization and routing. The global route stage judges
# these lifts again on its own parasitics.
set skew_budget 0.30
set lift_parasitics -placement
set lift_name lift
set lift_macros 1
set lift_index 0
estimate_parasitics -placement
set root [[$block findBTerm pix_clk] getNet]
set before [register_arrivals $root]
lassign [lift_branches pix_clk [tcl::mathfunc::max {*}$before]] lifts cells
puts [format "cts: pix_clk register spread %.3f ns before, %.3f ns after %d lifts with %d delay cells" \
    [spread $before] [spread [register_arrivals $root]] $lifts $cells]

# Trim each macro to the lead
# The registers' mean moves with the lifts, so the trim comes after them.
proc macro_gap {registers macro} {
    return [expr {[mean_late_arrival $registers] - [mean_late_arrival $macro] - $::macro_lead}]
}

estimate_parasitics -placement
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
