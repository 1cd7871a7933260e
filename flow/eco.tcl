# Closure ECO on the routed simancas_tvf

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out

# Read the routed design at the slow and fast corners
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

# Extract parasitics for both corners
# Extraction drops the router's patches from the database in memory, so the routed database is extracted in a
# session of its own (ECO_STEP=extract), and the repair session reads the result.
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
read_extracted before
report_clock_slack "eco before"
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

# Record each net's pins and their places
# A net whose record changes through the repair loses its wires and is routed again.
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
# Only new and resized cells may move in legalisation; the locked ones go back to placed afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [[$inst getMaster] getName]]
    }
}

# Repair slew, capacitance, setup and hold on Metal2 to TopMetal1
# Wires of new buffers are estimated with the placement RC; every other net keeps its extracted parasitics.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_estimate_rc
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.03
global_connect

# Free the resized cells before legalisation
# A locked cell that repair sized up keeps its place and overlapped its neighbours on run 10 (DPL-0033).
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

# Drop the wires of every changed net
set after [net_records]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
puts "eco: [llength $changed] nets changed by repair"

# Drop the wires of the signal nets that detailed routing left in a violation
# The router's last report names both nets of each marker. Routed again with every other wire in place, such a
# net usually finds another path; supply nets keep their wires. The names are taken as written, since the
# database keeps the escaped brackets of bus bits.
set report $env(ECO_DRC_REPORT)
if {![file exists $report]} {
    error "eco: the detailed route's report $report is missing"
}
set channel [open $report]
set marked {}
foreach {match name} [regexp -all -inline -line {net:(\S+)} [read $channel]] {
    if {$name ni {VDD VSS}} {
        lappend marked $name
    }
}
close $channel
set marked [lsort -unique $marked]
puts "eco: [llength $marked] signal nets in the detailed route's violations"

foreach name [lsort -unique [concat $changed $marked]] {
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

# Route the dropped nets again
# The router stops after iteration 21. On run 10 it reached 12 violations there in 33 minutes at 8 threads, and
# iterations 22 to 24 then ran single-threaded for 12 minutes each on the same tile over cache macro 6 without
# removing one.
set last_iteration 21
set start [clock seconds]
detailed_route -output_drc [file join $out drc.rpt] -droute_end_iter $last_iteration -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
write_db [file join $out routed.odb]

# Repair antennas on the new wires
# A round on a detailed route takes one diode iteration. Two rounds are allowed, since each reroute costs about as
# much as the first.
unset_dont_use sg13g2_antennanp
set round 0
while {[check_antennas -report_file [file join $out antenna.rpt]] && $round < 2} {
    incr round
    set start [clock seconds]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    global_connect
    detailed_route -output_drc [file join $out drc.rpt] -droute_end_iter $last_iteration -verbose 1
    puts "eco: antenna round $round took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas]
check_placement -verbose

write_db [file join $out simancas_tvf.odb]
puts "eco: $violations routing violations, $antennas antenna violations"
puts "eco: wrote [file join $out simancas_tvf.odb]"
