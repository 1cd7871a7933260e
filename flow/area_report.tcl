# Cell area by origin

if {![info exists env(AREA_REPORT_DB)] || ![file exists $env(AREA_REPORT_DB)]} {
    error "area report: AREA_REPORT_DB names no database"
}
read_db $env(AREA_REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name origins by instance prefix
set origins {
    {^clock_split_|_lead_|_trim_|^clkbuf_|^clkload} "clock tree"
    {^input[0-9]|^output[0-9]} "port buffers"
    {^place[0-9]} "placement repair"
    {^hold[0-9]} "hold buffers"
    {^rebuffer|^split[0-9]|^wire[0-9]|^max_cap|^max_length|^buffer[0-9]|^gate_cloning|^clone} "setup, slew and load repair"
    {^eco} "closure ECO"
    {^FILLER|^fill|^DECAP} "fill"
}

# Sum area by origin
set area [dict create]
set count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set origin "synthesized logic and scan flops"
    foreach {pattern label} $origins {
        if {[regexp $pattern $name]} {
            set origin $label
            break
        }
    }

    # Count ties and diodes by their cells, because repair names them after their loads
    if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
        set origin "ties"
    } elseif {[$master getName] eq "sg13g2_antennanp"} {
        set origin "antenna diodes"
    }
    dict incr count $origin
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area $origin [expr {([dict exists $area $origin] ? [dict get $area $origin] : 0.0) + $cell}]
}
set total 0.0
dict for {origin value} $area {
    puts [format "area report: %-36s %7d cells %12.0f um2" $origin [dict get $count $origin] $value]
    if {$origin ne "fill"} {
        set total [expr {$total + $value}]
    }
}
puts [format "area report: %-36s %7d cells %12.0f um2" "all but fill" \
    [expr {[tcl::mathop::+ {*}[dict values $count]] - ([dict exists $count fill] ? [dict get $count fill] : 0)}] $total]
