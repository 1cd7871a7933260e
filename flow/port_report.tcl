# Port timing by interface

source [file join [file dirname [info script]] finished.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line

# Read the finished design at one corner
set corner $env(PORT_CORNER)
read_finished $corner $env(PORT_DB) $env(PORT_SPEF)

# Report the budget reference of each clock
foreach clock {pix_clk fab_clk cfg_clk} {
    puts [format "port: %s reference %s %.4f" $corner $clock [mean_clock_arrival $clock]]
}

# Report the worst setup and hold slack of each interface
proc worst {side direction ports} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        error "port: no $side path through the ${direction}s [get_full_name [lindex $ports 0]] and others"
    }
    return [get_property [lindex $paths 0] slack]
}
foreach interface {thermal visible fused dma_in dma_out reg bist} {
    foreach direction {input output} {
        set ports [get_ports ${interface}_* -filter "direction == $direction"]
        if {![llength $ports]} {
            continue
        }
        puts [format "port: %s %s %s %d setup %.4f hold %.4f" $corner $interface $direction [llength $ports] \
            [worst max $direction $ports] [worst min $direction $ports]]
    }
}
