# Power grid of simancas_tvf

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

# Build the core grid
# The TopMetal1 stripes are the block's supply pins, and the chip's TopMetal2 straps will cross them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -spacing 34.8 -offset 18.9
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

write_db [file join $env(PNR_BUILD) floorplan pdn.odb]
puts "pdn: wrote [file join $env(PNR_BUILD) floorplan pdn.odb]"
