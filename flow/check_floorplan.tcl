# Floorplan and scan check

source [file join [file dirname [info script]] kit.tcl]
read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "check_floorplan: $env(CHECK_ODB) against $env(PNR_NETLIST)"

set failures 0
set checks 0
proc verdict {ok text} {
    incr ::checks
    if {$ok} {
        puts "check_floorplan: ok   $text"
    } else {
        puts "check_floorplan: FAIL $text"
        incr ::failures
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set die [$block getDieArea]
set halo [expr {40 * $dbu}]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $kit_site] ne "NULL"} {
        set site [$lib findSite $kit_site]
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Check utilization and aspect
# Cells are counted in the netlist as written, to leave out the scan flops, buffers and ties added later.
set cell_area 0.0
set macro_area 0.0
set channel [open $env(PNR_NETLIST)]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> name]} {
        continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $channel
set core_area [expr {[um [expr {$core_x2 - $core_x1}]] * [um [expr {$core_y2 - $core_y1}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - 52.0) <= 0.5}] [format \
    "utilization %.2f%% at the floorplan ((%.0f + %.0f) / %.0f um2), target 52%% within 0.5" \
    $utilization $cell_area $macro_area $core_area]
set aspect [expr {double($core_y2 - $core_y1) / ($core_x2 - $core_x1)}]
verdict [expr {abs($aspect - 1.2) <= 0.01}] [format "core %.2f x %.2f um, height/width %.3f, target 1.2 within 0.01" \
    [um [expr {$core_x2 - $core_x1}]] [um [expr {$core_y2 - $core_y1}]] $aspect]

# Check the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 10}] "[llength $macros] macros, target 10"
set grid [$tech getManufacturingGrid]
array set pin_edge {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set ok [expr {[[$inst getMaster] getName] eq $sram_master && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set ok [expr {$ok && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set ok [expr {$ok && ([$box xMin] - $core_x1) % $site_width == 0 && ([$box yMin] - $core_y1) % $row_height == 0}]
    set ok [expr {$ok && [$box xMin] >= $core_x1 && [$box yMin] >= $core_y1 && [$box xMax] <= $core_x2 && [$box yMax] <= $core_y2}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set ok 0
        }
    }
    set pins [[$inst findITerm A_DOUT\[0\]] getBBox]
    set pin_edge($name) [expr {[$pins yMin] - [$box yMin] < [$box yMax] - [$pins yMax] ? "bottom" : "top"}]
    verdict $ok [format "%-42s %s at (%.2f, %.2f) %s, pins %s, legal and on the site, row and manufacturing grids" \
        $name [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $pin_edge($name)]
}

# Check the cache columns
set cache [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] u_cache.*]
set columns {west {} east {}}
foreach name $cache {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] == $core_x1} {
        dict lappend columns west $name
    } elseif {$core_x2 - [$box xMax] < $site_width} {
        dict lappend columns east $name
    }
    verdict [expr {2 * [$box yMin] >= $core_y1 + $core_y2}] "$name lies in the north half"
}
verdict [expr {[llength [dict get $columns west]] == 4 && [llength [dict get $columns east]] == 4}] \
    "cache macros flush with the core edges: [llength [dict get $columns west]] west, [llength [dict get $columns east]] east, target 4 and 4"

# Check the channel widths
foreach column {west east} {
    set stack [lsort -integer -decreasing -index 1 [lmap name [dict get $columns $column] {
        list $name [[[$block findInst $name] getBBox] yMin]
    }]]
    foreach {upper lower} [lmap entry $stack {lindex $entry 0}] {
        set channel [expr {[[[$block findInst $upper] getBBox] yMin] - [[[$block findInst $lower] getBBox] yMax]}]
        verdict [expr {$pin_edge($upper) eq "bottom" && $pin_edge($lower) eq "top" && $channel >= 110 * $dbu}] \
            [format "%s and %s face each other across a %.2f um channel, target 110" $upper $lower [um $channel]]
    }
}

# Check the logic in each channel
source [file join [file dirname [info script]] channels.tcl]
proc add_repair_buffers {own} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set added 0
        foreach inst [$::block getInsts] {
            if {[dict exists $own [$inst getName]] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[dict exists $own [[$other getInst] getName]]} {
                        dict set own [$inst getName] $inst
                        incr added
                        break
                    }
                }
                if {[dict exists $own [$inst getName]]} {
                    break
                }
            }
        }
        if {!$added} {
            break
        }
    }
    return $own
}
foreach pair [channel_pairs $block] {
    lassign $pair upper lower x1 y1 x2 y2
    set own [add_repair_buffers [channel_logic $block $upper $lower]]
    set inside 0
    set others {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            incr inside
            if {![dict exists $own [$inst getName]]} {
                lappend others [$inst getName]
            }
        }
    }
    verdict [expr {$inside && [llength $others] <= 0.1 * $inside}] [format \
        "channel of %s and %s: %d cells, %d not its own logic (%s), at most a tenth" [$upper getName] [$lower getName] $inside \
        [llength $others] [lrange $others 0 3]]
}

# Check the line store
foreach name [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] u_line_store.*] {
    set box [[$block findInst $name] getBBox]
    verdict [expr {[$box yMin] == $core_y1 && $pin_edge($name) eq "top"}] "$name on the south edge with its pins up"
}

# Find the corridor
set corridor_x1 $core_x2
set corridor_x2 $core_x1
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] == $core_x1} {
        set corridor_x1 [expr {min($corridor_x1, [$box xMax])}]
    } else {
        set corridor_x2 [expr {max($corridor_x2, [$box xMin])}]
    }
}
verdict [expr {$corridor_x2 > $corridor_x1}] [format "corridor free of macros from x %.2f to %.2f um" \
    [um $corridor_x1] [um $corridor_x2]]

# Check the macro keep-outs
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set below [expr {$pin_edge([$inst getName]) eq "bottom" ? 2 * $row_height : $halo}]
    set above [expr {$pin_edge([$inst getName]) eq "top" ? 2 * $row_height : $halo}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $below}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $above}]]
}
set intruders {}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {![llength $intruders]}] "$cells cells clear of the macro keep-outs ([llength $intruders] inside: [lrange $intruders 0 4])"

# Check the pin sides
set sides {
    west {thermal_* visible_* reg_* pix_clk pix_rst_n cfg_clk cfg_rst_n}
    east {fused_* bist_* scan_*}
    north {dma_in_* fab_clk fab_rst_n}
    south {dma_out_*}
}
array set pin_x {}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
        verdict [expr {$layers eq "TopMetal1"}] "supply pins of $name on [join $layers {, }], target TopMetal1"
        continue
    }
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set have ""
    if {[$box xMin] == [$die xMin]} {
        set have west
    } elseif {[$box xMax] == [$die xMax]} {
        set have east
    } elseif {[$box yMax] == [$die yMax]} {
        set have north
    } elseif {[$box yMin] == [$die yMin]} {
        set have south
    }
    if {$have in {north south} && ([$box xMin] < $corridor_x1 || [$box xMax] > $corridor_x2)} {
        set have "$have outside the corridor"
    }
    if {$want eq "" || $have ne $want} {
        lappend misplaced "$name ($have, target [expr {$want eq "" ? "none" : $want}])"
    }
    set pin_x($name) [expr {[$box xMin] + [$box xMax]}]
    incr counted
}
verdict [expr {![llength $misplaced]}] "$counted signal pins on their sides ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
set offset {}
for {set bit 0} {$bit < 144} {incr bit} {
    set north "dma_in_data\[$bit\]"
    set south "dma_out_data\[$bit\]"
    if {![info exists pin_x($north)] || ![info exists pin_x($south)] || $pin_x($north) != $pin_x($south)} {
        lappend offset $bit
    }
}
verdict [expr {![llength $offset]}] "dma_out_data\[i\] below dma_in_data\[i\] for all 144 bits ([llength $offset] off: [lrange $offset 0 4])"

# Check routing layers and TopMetal2
set top_metal [[$tech findLayer TopMetal1] getRoutingLevel]
set minimum [$block getMinRoutingLayer]
set maximum [$block getMaxRoutingLayer]
verdict [expr {$minimum >= 1 && $maximum >= $minimum && $maximum <= $top_metal}] \
    "routing layers [[$tech findRoutingLayer $minimum] getName] to [[$tech findRoutingLayer $maximum] getName], allowed Metal1 to TopMetal1"
set topmetal2 0
set layer [$tech findLayer TopMetal2]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set top [$via getTopLayer]
            } else {
                set top [$box getTechLayer]
            }
            if {$top eq $layer} {
                incr topmetal2
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                incr topmetal2
            }
        }
    }
}
verdict [expr {$topmetal2 == 0}] "$topmetal2 shapes on TopMetal2, target none"

# Check the supply pins
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
verdict [expr {$floating == 0}] "$floating unconnected supply pins"

# Find a net's scan loads
proc buffered_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {[regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set loads [concat $loads [buffered_loads [$output getNet]]]
                }
            }
        }
    }
    return $loads
}

# Trace a net's source
proc source_of {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {none ""}
        }
        set master [$driver getMaster]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            return [list flop $driver]
        } elseif {![llength $inputs]} {
            return [list tie $driver]
        } elseif {[llength $inputs] == 1 && [regexp {_(buf|inv|dlygate)} [$master getName]]} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list logic $driver]
        }
    }
}
proc clock_of {inst} {
    return [lindex [source_of [[$inst findITerm CLK] getNet]] 1]
}

# Spot a synchroniser's first stage
proc first_stage {inst} {
    if {[regexp {\.(capture(\\?\[\d+\\?\])?|release_stage\\?\[0\\?\])_reg$} [$inst getName]]} {
        return 1
    }
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    switch $kind {
        port - tie - none {return 1}
        flop {return [expr {[clock_of $source] ne [clock_of $inst]}]}
        default {return 0}
    }
}

# Check the scan chains
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
array set seen {}
set lengths {}
for {set chain 0} {$chain < 10} {incr chain} {
    set clock [expr {$chain < 8 ? "pix_clk" : ($chain == 8 ? "fab_clk" : "cfg_clk")}]
    set loads [buffered_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set wrong 0
    set last ""
    set end "none"
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        set last [lindex $loads 0 1]
        if {[info exists seen([$last getName])]} {
            set end "a loop at [$last getName]"
            break
        }
        set seen([$last getName]) $chain
        incr length
        if {[clock_of $last] ne $clock} {
            incr wrong
        }
        set loads [buffered_loads [[$last findITerm Q] getNet]]
    }
    if {$loads eq [list [list port "scan_out\[$chain\]"]]} {
        set end "scan_out\[$chain\]"
    } elseif {$end eq "none" && [llength $loads]} {
        set end [join [lmap load $loads {lindex $load 0}] ,]
    }
    set sync [expr {$last ne "" && [first_stage $last]}]
    verdict [expr {$length > 0 && !$wrong && $end eq "scan_out\[$chain\]" && !$sync}] \
        [format "chain %d: %d flops on %s (%d on another clock), ends at %s from %s, %s synchroniser's first stage" \
            $chain $length $clock $wrong $end [expr {$last eq "" ? "none" : [$last getName]}] [expr {$sync ? "a" : "no"}]]
    lappend lengths $length
}
set pixel [lrange $lengths 0 7]
verdict [expr {[tcl::mathfunc::max {*}$pixel] - [tcl::mathfunc::min {*}$pixel] <= 1}] \
    "pix_clk chains balanced: [tcl::mathfunc::min {*}$pixel] to [tcl::mathfunc::max {*}$pixel] flops"
verdict [expr {[array size seen] == $scan_flops}] "[array size seen] of $scan_flops scan flops on a chain"
set enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [source_of [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
        incr loose
    }
}
verdict [expr {$loose == 0}] "scan enable of every scan flop from scan_en ($loose not)"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
    exit 1
}
