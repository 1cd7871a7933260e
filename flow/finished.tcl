# Finished design at one corner

source [file join [file dirname [info script]] kit.tcl]

# Read the finished design with its parasitics in functional mode
proc read_finished {corner database spef} {
    foreach lib [kit_liberty $corner] {
        read_liberty $lib
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(ROUTE_SDC)
}
