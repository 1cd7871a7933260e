# Clock insertion delay by corner

source [file join [file dirname [info script]] finished.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line

# Read the finished design at one corner
set corner $env(INSERTION_CORNER)
read_finished $corner $env(INSERTION_DB) $env(INSERTION_SPEF)

# Time without the OCV derates
# The chip's tree is balanced against nominal arrivals, so the derates of the block's own checks are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Read the targets
# Each entry is a clock, the highest mean register insertion and the highest register skew, in ns, judged at the
# corner named with them.
set targets {}
if {[info exists env(INSERTION_TARGETS)] && $corner eq $env(INSERTION_TARGET_CORNER)} {
    foreach {clock mean_max skew_max} $env(INSERTION_TARGETS) {
        dict set targets $clock [list $mean_max $skew_max]
    }
}
set misses 0

# Report register and SRAM clock pins of each clock
puts [format "insertion: %-5s %-8s %-9s %5s %7s %7s %7s" corner clock sinks count min mean max]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals {register {} macro {}}
    foreach sink [clock_sink_arrivals $clock] {
        lassign $sink name kind late early
        dict lappend arrivals $kind $late
    }
    if {![llength [dict get $arrivals register]]} {
        error "insertion: $clock reaches no register"
    }
    dict for {kind values} $arrivals {
        if {![llength $values]} {
            continue
        }
        set values [lsort -real $values]
        puts [format "insertion: %-5s %-8s %-9s %5d %7.3f %7.3f %7.3f" $corner $clock $kind [llength $values] \
            [lindex $values 0] [mean $values] [lindex $values end]]
    }

    # Judge the registers against the targets
    if {[dict exists $targets $clock]} {
        lassign [dict get $targets $clock] mean_max skew_max
        set values [lsort -real [dict get $arrivals register]]
        set mean [mean $values]
        set skew [expr {[lindex $values end] - [lindex $values 0]}]
        foreach {figure value limit} [list "mean register insertion" $mean $mean_max "register skew" $skew $skew_max] {
            set verdict met
            if {$value > $limit} {
                set verdict MISSED
                incr misses
            }
            puts [format "insertion: %-5s %-8s %s %.3f ns, target at most %.3f ns: %s" $corner $clock $figure $value \
                $limit $verdict]
        }
        dict unset targets $clock
    }
}
if {[dict size $targets]} {
    error "insertion: no registers found for the targets of [dict keys $targets]"
}
if {$misses} {
    error "insertion: $misses targets missed at $corner"
}
