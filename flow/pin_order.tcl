# Pin order table

fconfigure stdout -buffering line
read_db $env(ROUTE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "pin_order: pins of $env(ROUTE_INPUT)"

# Map port names to classes
# The first match wins, and scan_en and scan_mode count as asynchronous like the resets.
set port_classes {
    pix_clk             none            clock
    fab_clk             none            clock
    cfg_clk             none            clock
    pix_rst_n           asynchronous    reset
    fab_rst_n           asynchronous    reset
    cfg_rst_n           asynchronous    reset
    thermal_*           pix_clk         thermal
    visible_*           pix_clk         visible
    fused_*             pix_clk         fused
    bist_*              pix_clk         BIST
    reg_*               cfg_clk         register
    dma_in_*            fab_clk         pass-through
    dma_out_*           fab_clk         pass-through
    scan_en             asynchronous    scan
    scan_mode           asynchronous    scan
    {scan_*\[[0-7]\]}   pix_clk         scan
    {scan_*\[8\]}       fab_clk         scan
    {scan_*\[9\]}       cfg_clk         scan
}

# Classify ports and find edges
# Positions are kept in half database units, so that a pin centre stays an integer.
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set class {}
    foreach {pattern domain interface} $port_classes {
        if {[string match $pattern $name]} {
            set class [list $domain $interface]
            break
        }
    }
    if {![llength $class]} {
        error "pin_order: no pattern of the table matches port $name"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "pin_order: port $name has [llength $bpins] pins, not one"
    }
    set box [[lindex $bpins 0] getBBox]
    set x [expr {[$box xMin] + [$box xMax]}]
    set y [expr {[$box yMin] + [$box yMax]}]
    set distances [list \
        west [expr {$x - 2 * [$die xMin]}] east [expr {2 * [$die xMax] - $x}] \
        south [expr {$y - 2 * [$die yMin]}] north [expr {2 * [$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set distance [dict get $distances $edge]
    if {$edge in {west east}} {
        set position $y
        set size [expr {[$box xMax] - [$box xMin]}]
    } else {
        set position $x
        set size [expr {[$box yMax] - [$box yMin]}]
    }
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list [lsearch {west north east south} $edge] $position $edge $name \
        [string tolower [$bterm getIoType]] $layer {*}$class $distance $size $x]
}
puts "pin_order: [llength $pins] signal ports classified; supply ports [lsort $supplies] are stripes over the core, left out"

# Number the pins per edge
set rows {}
set order 0
set previous ""
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin rank position edge
    if {$edge ne $previous} {
        set order 0
        set previous $edge
    }
    lappend rows [linsert $pin 0 [incr order]]
}

# Check the pin edges
set failures 0
array set on_edge {west 0 north 0 east 0 south 0}
foreach row $rows {
    lassign $row order rank position edge name direction layer domain interface distance size
    if {$distance > $size} {
        puts [format "pin_order: FAIL %s is %.3f um from the %s edge, more than half its size of %.3f um" \
            $name [expr {$distance / 2.0 / $dbu}] $edge [expr {$size / 2.0 / $dbu}]]
        incr failures
    } else {
        incr on_edge($edge)
    }
}
puts "pin_order: checked [llength $rows] pins against their edge: west $on_edge(west), north $on_edge(north),\
    east $on_edge(east), south $on_edge(south) within half their size"

# Check the pass-through pairs
set north_order {}
set south_order {}
foreach row $rows {
    lassign $row order rank position edge name direction layer domain interface distance size x
    set pin_x($name) $x
    set placed($name) $edge
    if {[string match dma_in_* $name] && $edge eq "north"} {
        lappend north_order $name
    }
    if {[string match dma_out_* $name] && $edge eq "south"} {
        lappend south_order $name
    }
}
set pairs 0
foreach name [lsort -dictionary [array names placed]] {
    if {[string match dma_in_* $name] && $placed($name) ne "north"} {
        puts "pin_order: FAIL $name is on the $placed($name) edge, not the north"
        incr failures
    }
    if {[string match dma_out_* $name] && $placed($name) ne "south"} {
        puts "pin_order: FAIL $name is on the $placed($name) edge, not the south"
        incr failures
    }
}
foreach name $north_order {
    set partner [string map {dma_in_ dma_out_} $name]
    if {![info exists placed($partner)]} {
        puts "pin_order: FAIL $name has no partner $partner"
        incr failures
        continue
    }
    set north_place [lsearch -exact $north_order $name]
    set south_place [lsearch -exact $south_order $partner]
    if {$north_place != $south_place} {
        puts "pin_order: FAIL $partner is pass-through pin [expr {$south_place + 1}] of the south edge,\
            $name pin [expr {$north_place + 1}] of the north edge"
        incr failures
    }
    if {$pin_x($name) != $pin_x($partner)} {
        puts [format "pin_order: FAIL %s at x %.3f um, %s at x %.3f um" \
            $partner [expr {$pin_x($partner) / 2.0 / $dbu}] $name [expr {$pin_x($name) / 2.0 / $dbu}]]
        incr failures
    }
    incr pairs
}
if {[llength $south_order] != [llength $north_order]} {
    puts "pin_order: FAIL [llength $south_order] dma_out pins on the south edge, [llength $north_order] dma_in on the north"
    incr failures
}
puts "pin_order: checked $pairs dma_in/dma_out pairs: north and south edges, order on the edge and x equal"
if {$failures} {
    error "pin_order: $failures pin checks failed"
}

# Write the table
set out $env(ROUTE_DIR)
file mkdir $out
set fresh [file join $out simancas_tvf_pins.csv]
set channel [open $fresh w]
puts $channel "# Pin order of simancas_tvf, generated from the database by flow/pin_order.tcl with make pin-order."
puts $channel "# Do not edit by hand: make views fails when this copy differs from the database."
puts $channel "# West and east edges run from south to north, north and south from west to east. Positions in um."
puts $channel "edge,order,port,direction,layer,position_um,clock_domain,interface"
foreach row $rows {
    lassign $row order rank position edge name direction layer domain interface
    puts $channel [format "%s,%d,%s,%s,%s,%.3f,%s,%s" \
        $edge $order $name $direction $layer [expr {$position / 2.0 / $dbu}] $domain $interface]
}
close $channel
puts "pin_order: wrote $fresh with [llength $rows] rows"

# Compare or rewrite the table
set committed doc/pin_order.csv
if {[info exists env(PIN_ORDER_UPDATE)] && $env(PIN_ORDER_UPDATE)} {
    file copy -force $fresh $committed
    puts "pin_order: rewrote $committed"
    exit
}
if {![file isfile $committed]} {
    error "pin_order: $committed is missing; make pin-order writes it"
}
set channel [open $committed]
set old [read $channel]
close $channel
set channel [open $fresh]
set new [read $channel]
close $channel
if {$old ne $new} {
    catch {exec diff -u $committed $fresh} difference
    puts [regsub {\nchild process exited abnormally$} $difference ""]
    error "pin_order: $committed differs from the pins of $env(ROUTE_INPUT); make pin-order rewrites it"
}
puts "pin_order: $committed matches the database"
