# Port timing by interface

source [file join [file dirname [info script]] finished.tcl]
# Set the threads where the timer has the command, which plain sta lacks
if {[info commands set_thread_count] ne ""} {
    set_thread_count $env(THREADS)
}
fconfigure stdout -buffering line
set corner $env(PORT_CORNER)

# Read the finished design, or the timing model in its wrapper
if {[info exists env(PORT_MODEL)]} {
    foreach lib [kit_liberty $corner] {
        read_liberty $lib
    }
    read_liberty -max $env(PORT_MODEL)
    read_liberty -min $env(PORT_MODEL_EARLY)
    read_verilog $env(PORT_WRAPPER)
    link_design simancas_tvf_wrapper
    read_sdc $env(PORT_SDC)
    set view model
} else {
    read_finished $corner $env(PORT_DB) $env(PORT_SPEF)
    set view block

    # Report each clock's budget reference
    # Sign-off launches inputs from the reference register's late clock arrival for setup and its early one for hold.
    sta::worst_slack_cmd max
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $name ,] clock label
        set vertex [lindex [$::clock_arrival::chosen($name) vertices] 0]
        set times {}
        foreach side {max min} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key found_clock found_corner edge
                if {$found_clock eq $clock && $edge eq "rise"} {
                    dict set times $side [sta::time_sta_ui $time]
                }
            }
        }
        if {[dict size $times] != 2} {
            error "port: no rising arrival of $clock at its reference $label"
        }
        puts [format "port: %s reference %s mean %.4f late %.4f early %.4f at %s" $corner $clock \
            [mean_clock_arrival $clock] [dict get $times max] [dict get $times min] $label]
    }
}

# Report the worst setup and hold slack of each interface
proc worst {side direction ports} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack]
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
        puts [format "port: %s %s %s %s %d setup %.4f hold %.4f" $view $corner $interface $direction [llength $ports] \
            [worst max $direction $ports] [worst min $direction $ports]]
    }
}
