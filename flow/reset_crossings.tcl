# Reset-domain crossings of the commit and readback handshakes, in functional mode
#
# Each side of the handshakes learns of the other side's reset through a two-flop reset synchronizer, whose output
# falls at once, at any time against the receiving clock. A register that such an output clears asynchronously may
# feed only the first stage of a synchronizer into the other clock domain; any other load would take a decision on
# the receiving clock from a value that changed without that clock. The check fails when such a register feeds
# anything else, when no register is cleared that way, or when a named synchronizer is missing.
#
# Reads RESET_NETLIST (a netlist of the block) with the typical Liberty and the SDC in functional mode, so that
# case analysis holds scan_mode at 0.

source [file join [file dirname [info script]] kit.tcl]
fconfigure stdout -buffering line

# the reset synchronizers that carry one side's reset into the other clock domain
set alive_registers {u_cfg_sync.u_pix_in_cfg.release_stage[1]_reg u_cfg_sync.u_cfg_in_pix.release_stage[1]_reg}
# the only loads that a register cleared by them may have: first stages of the handshake synchronizers
set capture_pattern {u_cfg_sync.u_*_sync.capture_reg}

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

# Registers whose asynchronous clear or set an alive output reaches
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

# Each such register may feed only first stages of the handshake synchronizers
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
