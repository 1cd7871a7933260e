# Placement

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $env(THREADS)

# Read the design
foreach lib [kit_liberty slow] {
    read_liberty $lib
}
set out [file join $env(PNR_BUILD) place]
file mkdir $out
set step $env(PLACE_STEP)
if {$step eq "global"} {
    read_db [file join $env(PNR_BUILD) floorplan pdn.odb]
} else {
    read_db [file join $out stitched.odb]
}
read_sdc $env(PNR_SDC)
set_dont_use $kit_dont_use

# Set the wire RC
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Reserve channels for own logic
# A partial blockage holds each channel to its own logic's area with a quarter to spare, because foreign logic there
# joins cells on both sides of a macro, whose nets can then cross it only on TopMetal1.
source [file join [file dirname [info script]] channels.tcl]
if {$step eq "global"} {
    set block [ord::get_db_block]
    set channels {}
    foreach pair [channel_pairs $block] {
        lassign $pair upper lower x1 y1 x2 y2
        set own [channel_logic $block $upper $lower]
        set area 0
        dict for {name inst} $own {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set density [expr {min(100.0, 125.0 * $area / (double($x2 - $x1) * ($y2 - $y1)))}]
        set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        $blockage setMaxDensity $density
        lappend channels [list $own $blockage $x1 $y1 $x2 $y2]
        puts [format "place: channel of %s and %s held to %.1f%% for %d cells of its own" [$upper getName] \
            [$lower getName] $density [dict size $own]]
    }

    # Place globally
    set start [clock seconds]
    global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
    puts "place: global placement took [expr {[clock seconds] - $start}] s"

    # Check channels and lift blockages
    # Each channel's own logic is found again, because timing-driven placement buffers nets as it goes.
    foreach channel $channels pair [channel_pairs $block] {
        lassign $channel own blockage x1 y1 x2 y2
        set own [channel_logic $block [lindex $pair 0] [lindex $pair 1]]
        set foreign 0
        foreach inst [$block getInsts] {
            if {[dict exists $own [$inst getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                incr foreign
            }
        }
        puts "place: [dict size $own] own and $foreign other cells in the channel at y = [expr {$y1 / 1000.0}] um"
        odb::dbBlockage_destroy $blockage
    }
    write_db [file join $out global.odb]
    puts "place: wrote [file join $out global.odb]"
    exit
}

# Buffer the ports and repair
lassign $kit_tie_high cell port
repair_tie_fanout $cell/$port
lassign $kit_tie_low cell port
repair_tie_fanout $cell/$port
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
global_connect

# Legalise the placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db [file join $out simancas_tvf.odb]
puts "place: wrote [file join $out simancas_tvf.odb]"

# Report slow-corner timing
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format end
foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    if {![llength $worst]} {
        continue
    }
    puts [format "place: %-12s WNS %7.3f ns  TNS %9.3f ns  %d failing endpoints" $group \
        [get_property $worst slack] $tns [llength $paths]]
    report_checks -path_group [list $group] -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
}

# Estimate congestion
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set start [clock seconds]
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file [file join $out congestion.rpt]
puts "place: global route for the congestion estimate took [expr {[clock seconds] - $start}] s"

# Draw placement and congestion
# The renderer works only inside a GUI session, which wants absolute paths and takes over the log.
set pictures [file normalize $out]
gui::show [join [list \
    {gui::set_display_controls "Nets/*" visible false} \
    {gui::set_display_controls "Layers/*" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    "save_image -width 1600 $pictures/placement.png" \
    {gui::set_heatmap Routing rebuild} \
    {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
    "save_image -width 1600 $pictures/congestion.png"] \n] false
puts "place: drew $pictures/placement.png and $pictures/congestion.png"
