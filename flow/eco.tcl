# Timing ECO on the routed simancas_tvf

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out

# Read the final design at the slow and fast corners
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

# Read sign-off's parasitics, or extract nominal ones
# Sign-off's own extraction is what the ECO must close against. Without it the kit's nominal rules stand in for
# both corners, which reads slow paths a little optimistic.
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
set found 0
foreach corner {slow fast} {
    set spef [file join $env(ECO_SPEF_DIR) $corner_name($corner).spef]
    if {[file exists $spef]} {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef -corner $corner $spef
        puts "eco: read $spef"
        incr found
    }
}
set rules [file join $env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
if {$found < 2} {
    extract_parasitics -ext_model_file $rules
    write_spef [file join $out nominal.spef]
    read_spef [file join $out nominal.spef]
    puts "eco: no parasitics from sign-off in $env(ECO_SPEF_DIR), extracted nominal ones"
}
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
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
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
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: repair took [expr {[clock seconds] - $start}] s"

# Drop the wires of every changed net and route them again
set after [net_records]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file [file join $out congestion.rpt]
set start [clock seconds]
detailed_route -output_drc [file join $out drc.rpt] -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"

# Repair antennas on the new wires
unset_dont_use sg13g2_antennanp
set round 0
while {[check_antennas -report_file [file join $out antenna.rpt]] && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    global_connect
    detailed_route -output_drc [file join $out drc.rpt] -verbose 1
}

# Fill the rows again and check
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas]
set violations [drt::detailed_route_num_drvs]

# Write the result before extraction, which drops the router's patches
write_db [file join $out simancas_tvf.odb]
write_def [file join $out simancas_tvf.def]
write_verilog -remove_cells $kit_fill_cells [file join $out simancas_tvf.v]
puts "eco: wrote simancas_tvf.odb, .def and .v in $out"

# Report timing on the ECO's own extraction, nominal at both corners
extract_parasitics -ext_model_file $rules
write_spef [file join $out nominal.spef]
read_spef [file join $out nominal.spef]
report_clock_slack "eco after"
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
puts "eco: $violations routing violations, $antennas antenna violations"
