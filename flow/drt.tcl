# Detailed route

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out

# Read the globally routed design
foreach lib [kit_liberty slow] {
    read_liberty $lib
}
read_db $env(ROUTE_INPUT)
if {![grt::have_routes]} {
    error "drt: [file tail $env(ROUTE_INPUT)] holds no global route"
}

# Route in detail
# The router stops after 24 iterations, because later ones can run for many minutes on a single tile without
# clearing it. The closure ECO routes the nets left in a violation again.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set report [file join $out drc.rpt]
set last_iteration 24
set start [clock seconds]
detailed_route -output_drc $report -droute_end_iter $last_iteration \
    -drc_report_iter_step 10 -verbose 1
puts "drt: detailed route took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"

# Repair antennas once
# Only one round runs, because each costs most of a detailed route and can add shorts over the macros. The global
# route's diodes carry the rest.
set round 0
while {[check_antennas -report_file [file join $out antenna.rpt]] && $round < 1} {
    incr round
    set start [clock seconds]
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    global_connect
    detailed_route -output_drc $report -droute_end_iter $last_iteration -verbose 1
    puts "drt: antenna round $round took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
}

# Check for unrouted nets
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "drt: [$net getName] has no wire"
    }
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas]
puts "drt: $violations routing violations, $antennas antenna violations, $unrouted unrouted nets"
report_wire_length -detailed_route -summary

write_db [file join $out simancas_tvf.odb]
puts "drt: wrote [file join $out simancas_tvf.odb]"
if {$unrouted} {
    error "drt: $unrouted nets are not routed"
}
