# Reset-domain crossings of the handshakes

source [file join [file dirname [info script]] kit.tcl]
fconfigure stdout -buffering line

# Each side learns of the other side's reset through a two-flop synchronizer whose output falls at any time against
# its clock. A register that this output clears may feed only a handshake synchronizer's first stage, because any
# other load would decide on its clock from a value that changed without it.
set alive_registers {u_cfg_sync.u_pix_in_cfg.release_stage[1]_reg u_cfg_sync.u_cfg_in_pix.release_stage[1]_reg}
set capture_pattern {u_cfg_sync.u_*_sync.capture_reg}

# Read the netlist in functional mode, with scan_mode held at 0
foreach lib [kit_liberty typ] {
    read_liberty $lib
}
read_verilog $env(RESET_NETLIST)
link_design simancas_tvf
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $env(RESET_SDC)

set failures 0
proc fail {text} {
    puts "reset_crossings: FAIL $text"
    incr ::failures
}

# Find the registers that an alive output clears
set cleared {}
foreach name $alive_registers {
    set register [get_cells -quiet $name]
    if {![llength $register]} {
        fail "no register $name"
        continue
    }
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
        set port [get_property $endpoint lib_pin_name]
        if {$port in {RESET_B SET_B}} {
            set cell [get_cells -of_objects $endpoint]
            dict set cleared [get_full_name $cell] $name
        }
    }
}
if {![dict size $cleared]} {
    fail "no register is cleared by a reset synchronizer of the other side"
}

# Check their loads
dict for {register source} $cleared {
    set outputs [get_pins -of_objects [get_cells $register] -filter "direction == output"]
    set loads [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]
    if {![llength $loads]} {
        fail "$register, cleared by $source, drives nothing"
    }
    set bad {}
    foreach load $loads {
        set load_cell [get_full_name [get_cells -of_objects $load]]
        if {![string match $capture_pattern $load_cell]} {
            lappend bad [get_full_name $load]
        }
    }
    if {[llength $bad]} {
        fail "$register, cleared by $source, feeds [llength $bad] pins other than a synchronizer's first stage, such as [lrange [lsort $bad] 0 4]"
    } else {
        puts "reset_crossings: $register, cleared by $source, feeds only [lsort -unique [lmap load $loads {get_full_name [get_cells -of_objects $load]}]]"
    }
}

if {$failures} {
    puts "reset_crossings: FAIL, $failures findings"
    exit 1
}
puts "reset_crossings: PASS, [dict size $cleared] registers cleared across the handshakes, each feeding only a synchronizer"
