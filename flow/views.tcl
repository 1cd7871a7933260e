# Hand-off views

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out

# Write one corner's timing model
# Each corner runs in a session of its own, because with several corners loaded the fast model takes the slow
# clock-to-output times. The constraints drop their driving cell, because write_timing_model counts it into every arc.
if {[info exists env(VIEW_CORNER)]} {
    set corner $env(VIEW_CORNER)
    foreach lib [kit_liberty $corner] {
        read_liberty $lib
    }
    read_db $env(ROUTE_INPUT)

    set channel [open $env(ROUTE_SDC)]
    set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $channel] ""]
    close $channel
    set model_sdc [file join $out simancas_tvf_model.sdc]
    set channel [open $model_sdc w]
    puts -nonewline $channel $constraints
    close $channel
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $model_sdc

    set spef [file join $out simancas_tvf_$corner.spef]
    read_spef $spef
    write_timing_model -library_name simancas_tvf_$corner -cell_name simancas_tvf [file join $out simancas_tvf_$corner.lib]
    puts "views: wrote [file join $out simancas_tvf_$corner.lib] from $spef"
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

