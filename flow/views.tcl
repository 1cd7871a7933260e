# Hand-off views

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] model_arcs.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out

# Write one corner's timing model
# Each corner runs in a session of its own, because with several corners loaded the fast model takes the slow
# clock-to-output times.
if {[info exists env(VIEW_CORNER)]} {
    set corner $env(VIEW_CORNER)
    set derates $env(VIEW_DERATES)
    foreach lib [kit_liberty $corner] {
        read_liberty $lib
    }
    read_db $env(ROUTE_INPUT)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $env(ROUTE_SDC)
    set spef [file join $out simancas_tvf_$corner.spef]
    read_spef $spef

    # Write the model's pins, arcs and tables
    set raw [file join $out simancas_tvf_${corner}_${derates}_raw.lib]
    write_timing_model -library_name simancas_tvf_$corner -cell_name simancas_tvf $raw
    puts "views: wrote $raw from $spef"

    # Measure every arc again under the sign-off derates and drivers
    # write_timing_model sets the derates aside while it runs, so its own values are undrated. flow/model_arcs.py
    # writes the measured values into the model, less the delay of the top's driver into each pin.
    if {$derates eq "none"} {
        foreach side {early late} {
            set_timing_derate -$side 1.0 -cell_delay
            set_timing_derate -$side 1.0 -net_delay
        }
    }
    measure_model_arcs $raw [file join $out simancas_tvf_${corner}_$derates.arcs] $spef
    exit
}

# Write one mode's constraints
if {[info exists env(VIEW_MODE)]} {
    set mode $env(VIEW_MODE)
    foreach lib [kit_liberty slow] {
        read_liberty $lib
    }
    read_db $env(ROUTE_INPUT)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $env(ROUTE_SDC)
    write_sdc [file join $out simancas_tvf_$mode.sdc]
    puts "views: wrote [file join $out simancas_tvf_$mode.sdc]"
    exit
}

# Read the routed design
foreach lib [kit_liberty typ] {
    read_liberty $lib
}
read_db $env(ROUTE_INPUT)
set ::clock_tree_built 1
read_sdc $env(ROUTE_SDC)

# Extract parasitics per corner
write_corner_spefs [file join $out simancas_tvf]
puts "views: wrote simancas_tvf_slow.spef, _typ.spef and _fast.spef in $out"

# Write the abstract
write_abstract_lef -bloat_occupied_layers [file join $out simancas_tvf.lef]
puts "views: wrote [file join $out simancas_tvf.lef]"

