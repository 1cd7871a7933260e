# Tile-cache read path slack by edge

source [file join [file dirname [info script]] finished.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line

# Read the finished design at the slow corner
read_finished slow $env(LATENCY_DB) $env(LATENCY_SPEF)

# Collect the pins of each edge
set cache_macros [get_cells {u_cache.g_macro[*].u_sram.u_macro}]
set macro_inputs {}
foreach macro $cache_macros {
    foreach name {A_ADDR* A_MEN A_REN} {
        lappend macro_inputs {*}[get_pins -of_objects $macro -filter "direction == input && name =~ $name"]
    }
}
set read_registers [get_cells {u_cache.g_bank[*].u_bank.read_data[*]_reg}]
set pixel_registers [get_cells {u_cache.g_bank[*].u_bank.pixel_*_reg}]
set interpolator_registers [get_cells {px_a[*]_reg px_b[*]_reg px_c[*]_reg px_d[*]_reg}]
set edges [list \
    1 "SRAM address and enables" {} $macro_inputs \
    2 "SRAM access to read register" $cache_macros $read_registers \
    3 "bank mux and byte select" $read_registers $pixel_registers \
    4 "pixel mux to interpolator" $pixel_registers $interpolator_registers]

# Report the worst setup path of each edge
puts [format "latency: %-4s %-32s %6s %9s" edge path ends slack_ns]
foreach {edge title from to} $edges {
    if {![llength $to] || ($from ne "" && ![llength $from])} {
        error "latency: edge $edge has no pins to time"
    }
    set options [list -to $to -path_delay max -group_path_count 1]
    if {$from ne ""} {
        lappend options -from $from
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        error "latency: edge $edge has no timed path"
    }
    set path [lindex $paths 0]
    puts [format "latency: %-4s %-32s %6d %9.3f" $edge $title [llength $to] [get_property $path slack]]
    puts "latency:      worst [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
