# Timing model arcs under the session's derates

# Read each output's load axis from a model
proc model_output_loads {model} {
    set loads {}
    set pin ""
    set edge 0
    set channel [open $model]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
            set edge 0
        } elseif {[regexp {timing_type : rising_edge;} $line]} {
            set edge 1
        } elseif {$edge && ![dict exists $loads $pin] && [regexp {index_1\("([^"]+)"\)} $line -> axis]} {
            dict set loads $pin [split [string map {" " ""} $axis] ,]
        }
    }
    close $channel
    return $loads
}

# Return the latest or earliest arrival of each clock's edge at a pin, from that edge
# With network set, only arrivals on the clock network count.
proc edge_arrivals {pin transition side {network 0}} {
    set pattern [expr {$network ? {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} : {^\S+ \S+ \S+ (\S+) ([v^]) }}]
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp $pattern [$path tag] -> clock mark]} {
                continue
            }
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
            set key [list $clock $source]
            if {[dict exists $found $key]} {
                set time [tcl::mathfunc::$side $time [dict get $found $key]]
            }
            dict set found $key $time
        }
        $paths finish
    }
    return $found
}

# Measure every arc of a model again in this session
# The top applies its own uncertainty, so the checks are measured without it. With no CRPR between an input's
# reference and its capture, a setup arc is the capture period less the slack and the port's arrival, and a hold arc
# is the port's arrival less the hold slack.
proc measure_model_arcs {model arcs spef} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold 0.0 [all_clocks]
    set channel [open $arcs w]

    # Measure the setup and hold arcs of each input
    set count 0
    set unclocked {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        foreach edge {rise fall} {
            foreach side {max min} {
                set worst {}
                foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
                    set clock [get_property $path endpoint_clock]
                    if {$clock in {"" NULL} || [get_property $path startpoint_clock] in {"" NULL}} {
                        continue
                    }
                    set name [get_name $clock]
                    set arrival [get_property [lindex [get_property $path points] 0] arrival]
                    set slack [get_property $path slack]
                    if {$side eq "max"} {
                        set value [expr {[get_property $clock period] - $slack - $arrival}]
                    } else {
                        set value [expr {$arrival - $slack}]
                    }
                    if {![dict exists $worst $name] || $value > [dict get $worst $name]} {
                        dict set worst $name $value
                    }
                }
                if {![dict size $worst]} {
                    lappend unclocked [get_full_name $port]
                }
                dict for {name value} $worst {
                    puts $channel [format "check %s %s %s %s %.5f" [expr {$side eq "max" ? "setup" : "hold"}] \
                        [get_full_name $port] $edge $name $value]
                    incr count
                }
            }
        }
    }
    # Leave unclocked inputs to the model's own arcs
    # The resets are held to a maximum delay from their ports, which a timing model can't carry.
    foreach name [lsort -unique $unclocked] {
        puts $channel "unclocked $name"
    }
    puts "model_arcs: $count input checks, [llength [lsort -unique $unclocked]] unclocked inputs"

    # Measure each output at every load of its axis
    # A load set after the parasitics is timed wrongly until they are read again.
    set loads [model_output_loads $model]
    set points [llength [lindex [dict values $loads] 0]]
    set tables {}
    for {set index 0} {$index < $points} {incr index} {
        dict for {name axis} $loads {
            set_load [lindex $axis $index] [get_ports $name]
        }
        read_spef $spef
        sta::worst_slack_cmd max
        dict for {name axis} $loads {
            set pin [sta::get_port_pin [get_ports $name]]
            foreach side {max min} {
                foreach edge {rise fall} {
                    dict for {key time} [edge_arrivals $pin $edge $side] {
                        lassign $key clock source
                        if {$source ne "rise"} {
                            error "model_arcs: $name is launched by a falling edge of $clock"
                        }
                        dict lappend tables [list $name $clock $side $edge] $time
                    }
                }
            }
        }
    }
    dict for {key values} $tables {
        lassign $key name clock side edge
        if {[llength $values] != $points} {
            error "model_arcs: $name has [llength $values] $side $edge arrivals from $clock for $points loads"
        }
        puts $channel "output $name $clock [expr {$side eq "max" ? "late" : "early"}] $edge [join [lmap value $values {format %.5f $value}]]"
    }
    puts "model_arcs: [dict size $loads] outputs at $points loads"

    # Measure each clock's insertion range over the registers
    foreach name $clock_ports {
        set range {}
        foreach pin [sta::all_registers -clock_pins] {
            foreach side {max min} {
                foreach edge {rise fall} {
                    set arrivals [edge_arrivals $pin $edge $side 1]
                    if {![dict exists $arrivals [list $name $edge]]} {
                        continue
                    }
                    set time [dict get $arrivals [list $name $edge]]
                    set key [list $side $edge]
                    if {[dict exists $range $key]} {
                        set time [tcl::mathfunc::$side $time [dict get $range $key]]
                    }
                    dict set range $key $time
                }
            }
        }
        dict for {key time} $range {
            puts $channel [format "tree %s %s %s %.5f" $name {*}$key $time]
        }
    }
    close $channel
    puts "model_arcs: wrote $arcs"
}
