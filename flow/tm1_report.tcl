# TopMetal1 use over the macros

# Read the global route
source [file join [file dirname [info script]] kit.tcl]
if {![info exists env(TM1_REPORT_DB)] || ![file exists $env(TM1_REPORT_DB)]} {
    error "tm1 report: TM1_REPORT_DB names no database"
}
read_db $env(TM1_REPORT_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(7.2 * $dbu)}]
set half_width [expr {round([$layer getWidth] / 2.0)}]
set spacing [$layer getSpacing]

# Find tracks and stripes
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
    error "tm1 report: the database has no TopMetal1 tracks"
}
set tracks [$grid getGridX]
set stripes {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
                lappend stripes [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {![llength $stripes]} {
    error "tm1 report: no TopMetal1 supply stripes found"
}

# Compare guides with free tracks
# Each 7.2 um column of global cells is checked, because the global router counts tracks beside the supply stripes
# that the layer's spacing blocks.
set routed 0
set total_excess 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    # Count free tracks in every column the macro reaches, because a guide covers its whole column
    set usable {}
    set first_column [expr {[$box xMin] / $column * $column}]
    set last_column [expr {([$box xMax] / $column + 1) * $column}]
    foreach x $tracks {
        if {$x < $first_column || $x >= $last_column} {
            continue
        }
        set free 1
        foreach stripe $stripes {
            lassign $stripe low high
            if {$x + $half_width + $spacing > $low && $x - $half_width - $spacing < $high} {
                set free 0
                break
            }
        }
        if {$free} {
            dict incr usable [expr {$x / $column}]
        }
    }

    # Count the crossing guides
    set demand {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            incr routed
            set area [$guide getBox]
            if {[$guide getLayer] eq $layer && [$area yMin] <= $middle && [$area yMax] >= $middle
                    && [$area xMax] > [$box xMin] && [$area xMin] < [$box xMax]} {
                dict incr demand [expr {([$area xMin] + [$area xMax]) / 2 / $column}]
            }
        }
    }
    set guides 0
    set excess 0
    set columns {}
    dict for {index count} $demand {
        incr guides $count
        set free [expr {[dict exists $usable $index] ? [dict get $usable $index] : 0}]
        if {$count > $free} {
            incr excess [expr {$count - $free}]
            lappend columns [format "%.1f:%d/%d" [expr {$index * $column / double($dbu)}] $count $free]
        }
    }
    set capacity [tcl::mathop::+ 0 {*}[dict values $usable]]
    incr total_excess $excess
    puts [format "tm1 report: %-40s %3d guides, %3d usable tracks, %2d guides over the tracks of their column %s" \
        [$inst getName] $guides $capacity $excess $columns]
}
if {!$routed} {
    error "tm1 report: [file tail $env(TM1_REPORT_DB)] holds no global route"
}
puts "tm1 report: $total_excess guides over the usable tracks of their column"
