# Finishing

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $env(THREADS)
fconfigure stdout -buffering line
set out $env(ROUTE_DIR)
file mkdir $out

# Read the routed design
foreach lib [kit_liberty slow] {
    read_liberty $lib
}
read_db $env(ROUTE_INPUT)
set block [ord::get_db_block]

# Fill the rows
# Only plain fill cells are used, because decap cells next to routed wires break Metal1 spacing on this kit.
filler_placement $kit_fill_cells
global_connect

# Check placement, supplies and antennas
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
set antennas [check_antennas -report_file [file join $out antenna.rpt]]
puts "finish: $unconnected supply pins unconnected, $antennas antenna violations"

# Count cells and area
set fill 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill
    } else {
        incr cells
    }
}
puts "finish: $cells cells and macros, $fill fill cells"
report_design_area

# Write the database and netlists
write_db [file join $out simancas_tvf.odb]
write_def [file join $out simancas_tvf.def]
write_verilog -remove_cells $kit_fill_cells [file join $out simancas_tvf.v]
write_verilog -include_pwr_gnd [file join $out simancas_tvf_physical.v]
puts "finish: wrote simancas_tvf.odb, .def, .v and _physical.v in $out"

# Stop on an unconnected supply
# Antenna violations are only counted here, because sign-off's antenna check judges them on the GDS.
if {$unconnected} {
    error "finish: $unconnected unconnected supply pins"
}
