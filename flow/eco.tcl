# Closure ECO

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out

# Name new cells after the round
set prefix [file tail $out]

# Read the routed design
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $env(ROUTE_INPUT)
set ::clock_tree_built 1
read_sdc $env(ROUTE_SDC)
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Extract parasitics
# Extraction drops the router's patches from the database in memory, so it runs in a session of its own.
proc read_extracted {label} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::out ${label}_$corner.spef]
    }
}
if {[info exists env(ECO_STEP)] && $env(ECO_STEP) eq "extract"} {
    write_corner_spefs [file join $out before]
    puts "eco: extracted [file tail $env(ROUTE_INPUT)]"
    exit
}

# Estimate every net, then annotate the routed ones
# Repair re-estimates only the nets that it changes, and those need a placement estimate underneath (EST-0027).
set_estimate_rc
estimate_parasitics -placement
read_extracted before
report_clock_slack "eco before"
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

# Record each net's pins and places
proc net_records {} {
    set records {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}
set before [net_records]

# Lock the placed cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [[$inst getMaster] getName]]
    }
}

# Read the detailed route's violations
set report $env(ECO_DRC_REPORT)
if {![file exists $report]} {
    error "eco: the detailed route's report $report is missing"
}
set channel [open $report]
set drc_text [read $channel]
close $channel
set marked {}
foreach {match name} [regexp -all -inline -line {net:(\S+)} $drc_text] {
    if {$name ni {VDD VSS}} {
        lappend marked $name
    }
}
set marked [lsort -unique $marked]
set markers [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $drc_text]
puts "eco: [llength $marked] signal nets and [expr {[llength $markers] / 5}] markers in the detailed route's violations"

# Hold TopMetal1 over macros with route markers
# The global route counts TopMetal1 tracks beside the supply stripes that the detailed route can't use. The
# obstruction is seen by the global route only and is removed before detailed routing.
set dbu [$block getDbUnitsPerMicron]
set spans {}
foreach {match x1 y1 x2 y2} $markers {
    set cx [expr {($x1 + $x2) / 2.0 * $dbu}]
    set cy [expr {($y1 + $y2) / 2.0 * $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
            set name [$inst getName]
            if {[dict exists $spans $name]} {
                lassign [dict get $spans $name] low high
                dict set spans $name [list [expr {min($low, $x1)}] [expr {max($high, $x2)}]]
            } else {
                dict set spans $name [list $x1 $x2]
            }
        }
    }
}
set crossing {}
set obstructions {}
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
dict for {name span} $spans {
    lassign $span low high
    set box [[$block findInst $name] getBBox]
    set margin 12.0
    lappend obstructions [odb::dbObstruction_create $block $top_metal \
        [expr {round(($low - $margin) * $dbu)}] [$box yMin] [expr {round(($high + $margin) * $dbu)}] [$box yMax]]
    set window_low [expr {($low - 2 * $margin) * $dbu}]
    set window_high [expr {($high + 2 * $margin) * $dbu}]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set below 0
        set above 0
        foreach iterm [$net getITerms] {
            set x [lindex [[$iterm getInst] getLocation] 0]
            set y [lindex [[$iterm getInst] getLocation] 1]
            if {$x >= $window_low && $x <= $window_high} {
                if {$y < [$box yMin]} {
                    set below 1
                } elseif {$y > [$box yMax]} {
                    set above 1
                }
            }
        }
        if {$below && $above} {
            lappend crossing [$net getName]
        }
    }
    puts [format "eco: TopMetal1 held from %.1f to %.1f um over %s for the global route" \
        [expr {$low - $margin}] [expr {$high + $margin}] $name]
}
set crossing [lsort -unique $crossing]
puts "eco: [llength $crossing] nets cross the marked spans"

# Start the incremental global route
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_estimate_rc
global_route -start_incremental

# Route the crossing nets again
# The incremental global route takes only nets whose pins changed, so one pin of each is connected anew.
foreach name $crossing {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}

# Buffer slow register clock pins
# Sign-off holds clock pins to 150 ps at typical, and 0.18 ns at slow keeps that in hand.
set slow_sinks {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [get_property $pin slew_max] > 0.18} {
            dict lappend slow_sinks [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        }
    }
}
set clock_buffers 0
dict for {net_name pins} $slow_sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
        set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
        set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
    }
    set name ${prefix}_clock_buffer_[incr clock_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    puts [format "eco: %s before %d clock pins on %s" $name [llength $pins] $net_name]
}
puts "eco: $clock_buffers clock buffers"

# Split long clock wires
# The tree builder can feed a leaf from a branch buffer more than a millimetre away, which makes its registers late
# against sign-off's port window. A buffer halfway along each wire over 600 um halves its delay. The SRAM branches
# keep their wires, because their trim sets the lead. Only the first round splits, because hold repair judges a
# changed clock net on its estimate until the next round extracts it.
set split_wires 0
foreach net [expr {$prefix eq "eco" ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]
        || [string match *_clock_branch_* [$net getName]]} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 600 * $dbu} {
            lappend far [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
        }
    }
    if {![llength $far]} {
        continue
    }
    set x [expr {([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / double([llength $far]) + $driver_x) / 2.0 / $dbu}]
    set y [expr {([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / double([llength $far]) + $driver_y) / 2.0 / $dbu}]
    set name ${prefix}_clock_repeater_[incr split_wires]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap entry $far {lindex $entry 0}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    puts [format "eco: %s halfway to %d far loads of %s" $name [llength $far] [$net getName]]
}
puts "eco: $split_wires long clock wires split"

# Buffer macro pins over their limits
# Repair judges the nets it touches on the placement estimate and leaves these pins alone.
proc limit_violators {} {
    set report [file join $::out electrical_before.rpt]
    report_check_types -max_slew -max_capacitance -violators -format end > $report
    set channel [open $report]
    set section ""
    set found {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
            set section $kind
        } elseif {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
            if {$section eq ""} {
                error "eco: violator line before any section in $report: $line"
            }
            lappend found [list $section $pin]
        }
    }
    close $channel
    return [lsort -unique $found]
}
proc macro_side_location {iterm} {
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    # Pins face the channel, and the buffer stands three rows off the pin edge
    set step [expr {[$inst getOrient] eq "MX" ? 11.34 : -11.34}]
    return [list $x [expr {$y + $step}]]
}
# Find macro pins within 10% of their limits
# The SRAM allows 64 fF at A_DOUT and 0.5952 ns at its inputs. Pins past 90% of that are buffered too, because
# later reroutes of neighbouring nets and antenna diodes can push them over.
proc macro_pins_near_limit {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] != 1} {
                error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not one pin to the timer"
            }
            if {[$iterm isOutputSignal]} {
                set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
                if {$load > 0.0576e-12} {
                    lappend found [list capacitance [get_full_name $pin]]
                }
            } elseif {[get_property $pin slew_max] > 0.5357} {
                lappend found [list slew [get_full_name $pin]]
            }
        }
    }
    return $found
}
set near_limit [lsort -unique [concat [limit_violators] [macro_pins_near_limit]]]
puts "eco: [llength $near_limit] macro pins over or near their limits"

set macro_buffers 0
set buffered {}
foreach entry $near_limit {
    lassign $entry kind pin
    if {[dict exists $buffered $pin]} {
        continue
    }
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
        error "eco: can't split pin $pin"
    }
    # Escape array brackets for the database
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        error "eco: instance $inst_name of the electrical report is not in the design"
    }
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $mterm]
    set net_name [[$iterm getNet] getName]
    if {[$iterm isOutputSignal]} {
        set name ${prefix}_macro_buffer_[incr macro_buffers]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -location [macro_side_location $iterm] \
            -buffer_name $name -net_name ${name}_net
        dict set buffered $pin 1
        puts "eco: $name after $pin ($kind)"
        continue
    }
    # Buffer each macro on the net
    set groups {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            dict lappend groups [[$load getInst] getName] $load
        }
    }
    dict for {macro loads} $groups {
        set name ${prefix}_macro_buffer_[incr macro_buffers]
        set pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins $pins \
            -location [macro_side_location [lindex $loads 0]] -buffer_name $name -net_name ${name}_net
        foreach load_pin $pins {
            dict set buffered [get_full_name $load_pin] 1
        }
        puts "eco: $name before [llength $loads] pins of $macro ($kind at $pin)"
    }
}
puts "eco: $macro_buffers buffers at macro pins"

# Size up standard cells within 10% of their capacitance limit
# Repair judges a net on the placement estimate, which reads a long scan or broadcast wire as within the limit, so
# it leaves such a driver alone. A stronger cell of the same function keeps the extracted wire and raises the limit.
# The margin covers what the round's own reroute adds: in run 21 the third round took buffer place18956 to 300.1 fF.
proc loads_near_capacitance_limit {} {
    set_cmd_units -capacitance fF -digits 2
    set report [file join $::out capacitance_worst.rpt]
    report_check_types -max_capacitance -max_count 20000 -format end > $report
    set channel [open $report]
    set found {}
    set lines 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((MET|VIOLATED)\)$} $line -> pin limit load]} {
            incr lines
            if {$load > 0.9 * $limit} {
                lappend found [list capacitance $pin]
            }
        }
    }
    close $channel
    if {$lines == 0} {
        error "eco: no capacitance check line in $report"
    }
    return $found
}
set sized 0
foreach entry [lsort -unique [concat $near_limit [loads_near_capacitance_limit]]] {
    lassign $entry kind pin
    if {$kind ne "capacitance" || ![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        error "eco: instance $inst_name of the electrical report is not in the design"
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
        continue
    }
    set stronger ""
    foreach step {2 4} {
        set candidate $stem[expr {$drive * $step}]
        if {[[ord::get_db] findMaster $candidate] ne "NULL" && $candidate ni $kit_dont_use} {
            set stronger $candidate
            break
        }
    }
    if {$stronger eq ""} {
        puts "eco: no stronger cell than $master for $pin, left to repair"
        continue
    }
    replace_cell [get_cells $inst_name] $stronger
    incr sized
    puts "eco: $inst_name sized from $master to $stronger ($pin within 10% of its capacitance limit or over)"
}
puts "eco: $sized cells sized up for capacitance"

# Repair slew, capacitance, setup and hold
# Setup is sized first, because a resized cell keeps its extracted parasitics and its claimed slack holds.
# Buffering works on estimated wires, so it only takes what sizing leaves.
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -sequence sizeup
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
global_connect

# Free the resized cells for legalisation
# A locked cell that was sized up keeps its place and overlaps its neighbours (DPL-0033).
set resized 0
foreach entry $locked {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
puts "eco: $resized resized cells freed for legalisation"
detailed_placement
foreach entry $locked {
    [lindex $entry 0] setPlacementStatus PLACED
}
puts "eco: repair took [expr {[clock seconds] - $start}] s"

# Drop the wires of changed nets
set after [net_records]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
puts "eco: [llength $changed] nets changed by repair"

# Drop the wires of marked and crossing nets
foreach name [lsort -unique [concat $changed $marked $crossing]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the report is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $out congestion.rpt]
set inside 0
foreach obstruction $obstructions {
    set held [$obstruction getBBox]
    foreach name $crossing {
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            if {[$guide getLayer] eq $top_metal && [$box xMax] > [$held xMin] && [$box xMin] < [$held xMax] \
                    && [$box yMax] > [$held yMin] && [$box yMin] < [$held yMax]} {
                incr inside
            }
        }
    }
    odb::dbObstruction_destroy $obstruction
}
puts "eco: $inside TopMetal1 guides of the crossing nets lie in the held spans"

# Route the dropped nets
# Late iterations run on one thread over cache macro 6 without progress, so the route stops at 21.
set last_iteration 21
set start [clock seconds]
detailed_route -output_drc [file join $out drc.rpt] -droute_end_iter $last_iteration -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
write_db [file join $out routed.odb]

# Add diodes on nets over the antenna ratio
# A reroute can move the failure to another gate of the net, so every gate input gets a diode.
proc antenna_pins {report} {
    set channel [open $report]
    set net ""
    set pin ""
    set failing {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst mterm]} {
            set pin [list $net $inst $mterm]
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                error "eco: violation before any pin in $report: $line"
            }
            lappend failing $pin
        }
    }
    close $channel
    return [lsort -unique $failing]
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set round 0
set guarded {}
while {[check_antennas -report_file [file join $out antenna.rpt]] && $round < 4} {
    incr round
    set start [clock seconds]
    global_route -start_incremental
    set nets {}
    set new_diodes {}
    foreach entry [antenna_pins [file join $out antenna.rpt]] {
        lassign $entry net_name inst_name mterm
        set net [$block findNet $net_name]
        if {[$block findInst $inst_name] eq "NULL" || $net eq "NULL"} {
            error "eco: $inst_name or $net_name of the antenna report is not in the design"
        }
        if {$net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set gate "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master
                    || [dict exists $guarded $gate]} {
                continue
            }
            set diode [odb::dbInst_create $block $diode_master ${prefix}_diode_[incr diodes]]
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            dict set new_diodes [$diode getName] 1
            dict set guarded $gate 1
            puts "eco: diode [$diode getName] beside $gate on $net_name (failing at $inst_name/$mterm)"
        }
    }
    if {![dict size $new_diodes]} {
        puts "eco: every gate of the failing nets has a diode already; no further round"
        break
    }
    global_connect

    # Legalise the new diodes alone
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_diodes [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $out drc.rpt] -droute_end_iter $last_iteration -verbose 1
    puts "eco: antenna round $round took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas]
check_placement -verbose

write_db [file join $out simancas_tvf.odb]
puts "eco: $violations routing violations, $antennas antenna violations"
puts "eco: wrote [file join $out simancas_tvf.odb]"
