# Hand-off view read-back

source [file join [file dirname [info script]] kit.tcl]
fconfigure stdout -buffering line
set views $env(ROUTE_DIR)

# Count port differences
proc compare_ports {view expected found} {
    set missing {}
    foreach port $expected {
        if {$port ni $found} {
            lappend missing $port
        }
    }
    set extra {}
    foreach port $found {
        if {$port ni $expected} {
            lappend extra $port
        }
    }
    if {[llength $missing]} {
        puts "views_check: FAIL $view lacks design ports ([llength $missing]): [lrange [lsort -dictionary $missing] 0 19]"
    }
    if {[llength $extra]} {
        puts "views_check: FAIL $view has ports the design lacks ([llength $extra]): [lrange [lsort -dictionary $extra] 0 19]"
    }
    if {![llength $missing] && ![llength $extra]} {
        puts "views_check: $view has the design's [llength $expected] ports"
    }
    return [expr {[llength $missing] + [llength $extra]}]
}

# Check the abstract and models
if {$env(VIEWS_CHECK) eq "abstract"} {
    foreach lef [kit_lef] {
        read_lef $lef
    }
    set abstract [file join $views simancas_tvf.lef]
    read_lef $abstract
    set models {}
    foreach corner $kit_corners {
        lappend models simancas_tvf_$corner simancas_tvf_${corner}_early
    }
    foreach model $models {
        read_liberty [file join $views $model.lib]
    }

    # Read the design separately
    set design [odb::dbDatabase_create]
    odb::read_db $design $env(ROUTE_INPUT)
    set block [[$design getChip] getBlock]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }
    puts "views_check: $env(ROUTE_INPUT) has [llength $ports] ports"

    # Check the abstract
    set failures 0
    set macro [[ord::get_db] findMaster simancas_tvf]
    if {$macro eq "NULL"} {
        error "views_check: $abstract has no macro simancas_tvf"
    }
    if {[$macro getType] ne "BLOCK"} {
        puts "views_check: FAIL $abstract gives simancas_tvf class [$macro getType], not BLOCK"
        incr failures
    }
    set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set size [format "%.3f x %.3f um" [expr {double([$macro getWidth]) / $lef_dbu}] \
        [expr {double([$macro getHeight]) / $lef_dbu}]]
    set die_size [format "%.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    if {[$macro getWidth] * $dbu != [$die dx] * $lef_dbu || [$macro getHeight] * $dbu != [$die dy] * $lef_dbu} {
        puts "views_check: FAIL $abstract gives SIZE $size, the die is $die_size"
        incr failures
    } else {
        puts "views_check: $abstract SIZE $size equals the die"
    }
    set pins {}
    foreach mterm [$macro getMTerms] {
        lappend pins [$mterm getName]
    }
    incr failures [compare_ports $abstract $ports $pins]

    # Check each timing model's pins
    foreach name $models {
        set model [file join $views $name.lib]
        set library [sta::find_liberty $name]
        if {$library eq "NULL"} {
            error "views_check: $model defines no library $name"
        }
        set cell [$library find_liberty_cell simancas_tvf]
        if {$cell eq "NULL"} {
            error "views_check: $model has no cell simancas_tvf"
        }
        set pins {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    lappend pins [[$bits next] bus_name]
                }
                $bits finish
            } else {
                lappend pins [$port bus_name]
            }
        }
        $iterator finish
        incr failures [compare_ports $model $ports $pins]
    }

    if {$failures} {
        error "views_check: $failures differences between the abstract or timing models and the design"
    }
    puts "views_check: abstract and timing models read back"
    exit
}

# Time the final netlist
foreach lib [kit_liberty slow] {
    read_liberty $lib
}
read_verilog $env(VIEWS_NETLIST)
if {![link_design -no_black_boxes simancas_tvf]} {
    error "views_check: $env(VIEWS_NETLIST) does not link against the kit's slow libraries"
}
read_sdc [file join $views simancas_tvf_func.sdc]
set spef [file join $views simancas_tvf_slow.spef]
read_spef $spef
puts "views_check: read $env(VIEWS_NETLIST), [file join $views simancas_tvf_func.sdc] and $spef"

# Check the annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "views_check: can't read the annotation report"
}

# Leave out drivers without loads
# Drivers with no load, such as the tree builder's dummy loads, have no wire to annotate.
set loaded 0
set loadless 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads]} {
        incr loaded
        puts "views_check: $name drives a load and has no parasitics"
    } else {
        incr loadless
    }
}
if {$loaded + $loadless != $unannotated} {
    error "views_check: read [expr {$loaded + $loadless}] unannotated drivers of $unannotated"
}
puts "views_check: $loadless unannotated drivers have no load"
if {$loaded || $partial} {
    error "views_check: $spef leaves $loaded loaded drivers unannotated and $partial partially"
}
puts "views_check: $spef annotates every driver"

# Report the worst setup slack
report_worst_slack -max -digits 3
report_tns -max -digits 3
