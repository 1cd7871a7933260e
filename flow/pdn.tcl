# Power grid

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $env(THREADS)
read_db [file join $env(PNR_BUILD) floorplan scan.odb]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the TopMetal1 stripes
# Over the macros TopMetal1 is the only upright layer. A 3.6 um stripe centred between two tracks covers both and
# leaves the next ones legal, so the global router counts only the tracks that detailed routing can use.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set first_gap [expr {[lindex $tracks 0] + $track_pitch / 2}]
set stripe_width 3.6
set stripe_pitch [expr {23 * $track_pitch}]
set pair_distance [expr {11 * $track_pitch}]
set core_x [[$block getCoreArea] xMin]
set first_centre [expr {$first_gap + $track_pitch * int(ceil((18.0 * $dbu + $core_x - $first_gap) / double($track_pitch)))}]
set stripe_offset [expr {($first_centre - $core_x) / double($dbu)}]
set stripe_spacing [expr {$pair_distance / double($dbu) - $stripe_width}]
puts [format "pdn: TopMetal1 stripes %.2f um wide, pitch %.2f um, first centre at x = %.2f um" \
    $stripe_width [expr {$stripe_pitch / double($dbu)}] [expr {$first_centre / double($dbu)}]]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch [expr {$stripe_pitch / double($dbu)}] \
    -spacing $stripe_spacing -offset $stripe_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Strap every macro on Metal5
# The Metal4 VDD! pins cover only the 38.8 um next to the signal pins, so the 20 um pitch puts two VDD stripes
# across them in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Check the stripe centres
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] > [$box getDY]} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {($centre - $first_gap) % $track_pitch != 0} {
                error [format "pdn: TopMetal1 stripe of %s at x = %.3f um is not centred between two tracks" \
                    $net [expr {$centre / double($dbu)}]]
            }
        }
    }
}

write_db [file join $env(PNR_BUILD) floorplan pdn.odb]
puts "pdn: wrote [file join $env(PNR_BUILD) floorplan pdn.odb]"
