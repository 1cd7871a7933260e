# Pin channels of the tile cache

# Find facing macro pairs
proc channel_pairs {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set pairs {}
    foreach upper $macros {
        foreach lower $macros {
            set top [$upper getBBox]
            set bottom [$lower getBBox]
            if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX" || [$top xMin] != [$bottom xMin]} {
                continue
            }
            set gap [expr {([$top yMin] - [$bottom yMax]) / double($dbu)}]
            if {$gap > 0 && $gap < 150} {
                lappend pairs [list $upper $lower [$bottom xMin] [$bottom yMax] [$top xMax] [$top yMin]]
            }
        }
    }
    return $pairs
}

proc is_register {inst} {
    return [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [[$inst getMaster] getName]]
}

# Collect a channel's own logic
proc channel_logic {block upper lower} {
    set own [dict create]

    # Take the pair's own nets
    foreach macro [list $upper $lower] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
                continue
            }
            set shared 0
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock] && $inst ne $upper && $inst ne $lower} {
                    set shared 1
                    break
                }
            }
            if {$shared} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![[$inst getMaster] isBlock]} {
                    dict set own [$inst getName] $inst
                }
            }
        }
    }

    # Add the logical bank
    set banks [dict create]
    dict for {name inst} $own {
        if {[regexp {^u_cache\.g_bank\\\[[0-9]+\\\]\.} $name prefix]} {
            dict incr banks $prefix
        }
    }
    set bank ""
    set most 0
    dict for {prefix count} $banks {
        if {$count > $most} {
            set bank $prefix
            set most $count
        }
    }
    if {$bank ne ""} {
        foreach inst [$block getInsts] {
            if {[string first $bank [$inst getName]] == 0} {
                dict set own [$inst getName] $inst
            }
        }
    }

    # Add logic they alone drive
    set drivers [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set drivers [[$iterm getNet] getName] [$inst getName]
            }
        }
    }
    for {set pass 0} {$pass < 6} {incr pass} {
        set added 0
        foreach inst [$block getInsts] {
            if {[dict exists $own [$inst getName]] || [[$inst getMaster] isBlock] || [is_register $inst]} {
                continue
            }
            set inputs 0
            set driven 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                incr inputs
                set net_name [$net getName]
                if {![dict exists $drivers $net_name] || ![dict exists $own [dict get $drivers $net_name]]} {
                    set driven 0
                    break
                }
            }
            if {$inputs && $driven} {
                dict set own [$inst getName] $inst
                incr added
            }
        }
        if {!$added} {
            break
        }
    }
    return $own
}
