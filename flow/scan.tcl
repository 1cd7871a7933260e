# Scan insertion

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $env(THREADS)
foreach lib [kit_liberty slow] {
    read_liberty $lib
}
set step $env(SCAN_STEP)

# Replace flops with scan flops
# This runs before the power grid, because scan_replace crashes on a design that has one.
if {$step eq "replace"} {
    read_db [file join $env(PNR_BUILD) floorplan simancas_tvf.odb]
    scan_replace
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr flops
        }
    }
    puts "scan: $flops scan flops"
    write_db [file join $env(PNR_BUILD) floorplan scan.odb]
    puts "scan: wrote [file join $env(PNR_BUILD) floorplan scan.odb]"
    exit
}

# Read the global placement
read_db [file join $env(PNR_BUILD) place global.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a net's source
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            return [list flop $inst]
        } elseif {![llength $inputs]} {
            return [list tie $inst]
        } elseif {[llength $inputs] == 1 && [regexp {_(buf|inv)_} [$master getName]]} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list logic $inst]
        }
        if {$net eq "NULL"} {
            return [list none ""]
        }
    }
    error "scan: [$net getName] does not reach a source"
}

# Sort flops into clock domains
array set domain_of {}
array set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [net_source [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port"} {
        error "scan: the clock of [$inst getName] does not come from a port"
    }
    set domain_of([$inst getName]) $clock
    lappend flops($clock) $inst
}
foreach clock [lsort [array names flops]] {
    puts "scan: [llength $flops($clock)] flops on $clock"
}
if {[lsort [array names flops]] ne {cfg_clk fab_clk pix_clk}} {
    error "scan: expected flops on pix_clk, fab_clk and cfg_clk only, found [array names flops]"
}

# Choose legal chain ends
# A synchroniser's first stage must not end a chain, because the crossing check rejects one on a scan output.
proc may_end_chain {inst} {
    if {[regexp {\.(capture(\\?\[\d+\\?\])?|release_stage\\?\[0\\?\])_reg$} [$inst getName]]} {
        return 0
    }
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    switch $kind {
        port - tie - none {return 0}
        flop {return [expr {$::domain_of([$source getName]) eq $::domain_of([$inst getName])}]}
        default {return 1}
    }
}

# Order flops as a serpentine
# The strip count is even, so that each chain starts and ends on the east side with the scan ports.
proc serpentine {insts} {
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -real -index 2 $points]
    set span [expr {([lindex $points end 2] - [lindex $points 0 2]) / $::dbu}]
    set strips [expr {max(2, 2 * round($span / 80.0))}]
    set size [expr {int(ceil(double([llength $points]) / $strips))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $points [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        foreach point [lsort -real $direction -index 1 $part] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# Split the domains into chains
set chains {}
set pixel [lsort -integer -index 1 [lmap inst $flops(pix_clk) {list $inst [lindex [$inst getLocation] 1]}]]
set count [llength $pixel]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    set members [lmap entry [lrange $pixel $first $last] {lindex $entry 0}]
    lappend chains [serpentine $members]
}
lappend chains [serpentine $flops(fab_clk)]
lappend chains [serpentine $flops(cfg_clk)]

# Put a legal flop last
for {set chain 0} {$chain < 10} {incr chain} {
    set order [lindex $chains $chain]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {[may_end_chain [lindex $order $last]]} {
            break
        }
    }
    if {$last < 0} {
        error "scan: no flop of chain $chain may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lset chains $chain $order
}

# Remove unread tie logic
# The RTL ties each scan_out low, so the tie and any buffers behind it are removed once nothing else reads them.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$used} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
}

# Stitch each chain
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 10} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    remove_unread $tied
    set last [lindex $chains $chain end]
    puts [format "scan: chain %d on %s, %d flops, ends at %s" $chain $domain_of([$last getName]) \
        [llength [lindex $chains $chain]] [$last getName]]
}

write_db [file join $env(PNR_BUILD) place stitched.odb]
puts "scan: wrote [file join $env(PNR_BUILD) place stitched.odb]"
