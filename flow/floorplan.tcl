# Floorplan

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $env(THREADS)
set out [file join $env(PNR_BUILD) floorplan]
file mkdir $out

# Read the synthesized netlist
foreach lef [kit_lef] {
    read_lef $lef
}
foreach lib [kit_liberty slow] {
    read_liberty $lib
}
read_verilog $env(PNR_NETLIST)
link_design simancas_tvf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Sum cell and macro area
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] ne $sram_master} {
            error "floorplan: unexpected macro [$inst getName] ([$master getName])"
        }
        lappend srams [$inst getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set srams [lsort -dictionary $srams]
puts [format "floorplan: %d cells of %.0f um2, %d macros of %.0f um2" \
    [expr {[llength [$block getInsts]] - [llength $srams]}] $cell_area [llength $srams] $macro_area]

# Size the core
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $kit_site] ne "NULL"} {
        set site [$lib findSite $kit_site]
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]
# The outline is fixed: the core of 4,031 sites by 614 rows (1934.88 x 2320.92 um) is the size at which the netlist
# frozen in the plan filled 52% of it with height / width 1.2, and chip integration holds the block's outline and
# pins. A later netlist raises the utilization instead of moving the pins; past 55% the stage stops.
set width [expr {4031 * $site_width}]
set height [expr {614 * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {$utilization > 0.55} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed core, over 55%%" [expr {100.0 * $utilization}]]
}

# The die keeps eight sites and one row around the core, so that the edge rows' rails and vias stay inside it.
set core_x [expr {8 * $site_width}]
set core_y $row_height
set die_width [expr {$width + 2 * $core_x}]
set die_height [expr {$height + 2 * $core_y}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%, height/width %.3f" $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$height / $width}]]

# Set the routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Split the macros by hierarchy
set cache_macros [lsearch -all -inline -glob $srams u_cache.*]
set line_macros [lsearch -all -inline -glob $srams u_line_store.*]
if {[llength $cache_macros] != 8 || [llength $line_macros] != 2} {
    error "floorplan: expected 8 tile-cache and 2 line-store macros, found [llength $cache_macros] and [llength $line_macros]"
}

# Stack the cache rows
# Channels are 130 um rather than the 110 um that their nets need, because the placement estimate overflows beside
# the lower channel's mouths at 110 um.
set halo 40.0
set channel [expr {$row_height * ceil((130.0 + $macro_height) / $row_height) - $macro_height}]
set gap [expr {$row_height * ceil((2 * $halo + $macro_height) / $row_height) - $macro_height}]
set row1 [expr {$core_y + $row_height * floor(($height - $macro_height) / $row_height)}]
set row2 [expr {$row1 - $channel - $macro_height}]
set row3 [expr {$row2 - $gap - $macro_height}]
set row4 [expr {$row3 - $channel - $macro_height}]
set west $core_x
set east [expr {$core_x + $site_width * floor(($width - $macro_width) / $site_width)}]

# Place the cache banks
# Macro b serves slot[0] * 4 + word[1:0], so b and b ^ 2 form logical bank {slot[0], word[0]}. Each pair faces
# across one channel, with word[1] = 0 on the row above it.
set bank_sites {
    0 {west row1 R0} 2 {west row2 MX}
    1 {east row1 R0} 3 {east row2 MX}
    4 {west row3 R0} 6 {west row4 MX}
    5 {east row3 R0} 7 {east row4 MX}
}
foreach {bank spot} $bank_sites {
    lassign $spot column row orient
    set name [lindex $cache_macros $bank]
    place_macro -macro_name $name -location [list [set $column] [set $row]] -orientation $orient -exact
    puts [format "floorplan: cache bank %d %-45s at (%8.2f, %8.2f) %s" $bank $name [set $column] [set $row] $orient]
}

# Place the line store
foreach name $line_macros column {west east} {
    place_macro -macro_name $name -location [list [set $column] $core_y] -orientation MX -exact
    puts [format "floorplan: line store  %-45s at (%8.2f, %8.2f) MX" $name [set $column] $core_y]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Cut rows under the macros
set pin_keepout [expr {2 * $row_height}]
cut_rows -halo_width_x $halo -halo_width_y $pin_keepout

# Block the halos without pins
proc micron_box {x1 y1 x2 y2} {
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
        lappend box [expr {round($value * $::dbu)}]
    }
    return $box
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {max([um [$box xMin]] - $halo, $core_x)}]
    set x2 [expr {min([um [$box xMax]] + $halo, $core_x + $width)}]
    set y1 [um [$box yMin]]
    set y2 [um [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set keepout [list $x1 $y2 $x2 [expr {min($y2 + $halo, $core_y + $height)}]]
    } else {
        set keepout [list $x1 [expr {max($y1 - $halo, $core_y)}] $x2 $y1]
    }
    if {[lindex $keepout 3] > [lindex $keepout 1]} {
        odb::dbBlockage_create $block {*}[micron_box {*}$keepout]
    }
}

# Keep the channel mouths clear
# Soft blockages keep global placement out of the mouths, because every pin escape of a channel passes through
# them. Repair can still use the area.
set mouth 60.0
foreach {y1 y2} [list [expr {$row2 + $macro_height}] $row1 [expr {$row4 + $macro_height}] $row3] {
    foreach {x1 x2} [list [expr {$west + $macro_width - $mouth}] [expr {$west + $macro_width + $halo}] \
            [expr {$east - $halo}] [expr {$east + $mouth}]] {
        set blockage [odb::dbBlockage_create $block {*}[micron_box $x1 $y1 $x2 $y2]]
        $blockage setSoft
    }
}

# Place the pins
proc pin_list {patterns} {
    set pins {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "floorplan: no port matches $pattern"
        }
        set pins [concat $pins [lsort -dictionary $found]]
    }
    return $pins
}
proc place_side {side pins from to} {
    set count [llength $pins]
    set pitch [expr {($to - $from) / ($count + 1)}]
    set track [expr {$side eq "west" || $side eq "east" ? 0.42 : $::site_width}]
    if {$pitch < 2 * $track - 1e-6} {
        error "floorplan: $count pins on the $side edge are closer than two tracks"
    }
    foreach pin $pins {
        set from [expr {$from + $pitch}]
        set at [expr {$track * round($from / $track)}]
        switch $side {
            west {place_pin -pin_name $pin -layer Metal3 -location [list 0.5 $at] -pin_size {1.0 0.2}}
            east {place_pin -pin_name $pin -layer Metal3 -location [list [expr {$::die_width - 0.5}] $at] -pin_size {1.0 0.2}}
            north {place_pin -pin_name $pin -layer Metal2 -location [list $at [expr {$::die_height - 0.5}]] -pin_size {0.2 1.0}}
            south {place_pin -pin_name $pin -layer Metal2 -location [list $at 0.5] -pin_size {0.2 1.0}}
        }
    }
    puts [format "floorplan: %3d pins on the %s edge, pitch %.2f um" $count $side $pitch]
}
set band_bottom [expr {$core_y + $macro_height + $halo}]
set band_top [expr {$row4 - $halo}]
place_side west [pin_list {visible_* thermal_* pix_rst_n pix_clk cfg_clk cfg_rst_n reg_*}] $band_bottom $band_top
place_side east [pin_list {scan_* bist_* fused_*}] $band_bottom $band_top

# Space the corridor pins
set north [pin_list {dma_in_data* dma_in_valid dma_in_ready fab_clk fab_rst_n}]
set south [pin_list {dma_out_data* dma_out_valid dma_out_ready}]
set corridor_pitch [expr {2 * $site_width}]
set corridor_from [expr {($west + $macro_width + $east) / 2 - $corridor_pitch * ([llength $north] + 1) / 2}]
set corridor_to [expr {$corridor_from + $corridor_pitch * ([llength $north] + 1)}]
place_side north $north $corridor_from $corridor_to

# Align dma_out under dma_in
foreach pin $south {
    set partner [string map {dma_out_data dma_in_data dma_out_valid dma_in_valid dma_out_ready dma_in_ready} $pin]
    set shape [lindex [[lindex [[$block findBTerm $partner] getBPins] 0] getBoxes] 0]
    set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
    place_pin -pin_name $pin -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0}
}
puts [format "floorplan: %3d pins on the south edge under their north partners" [llength $south]]

# Check every port is placed
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

write_db [file join $out simancas_tvf.odb]
puts "floorplan: wrote [file join $out simancas_tvf.odb]"
