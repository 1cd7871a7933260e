# Simancas-TVF synthesis

yosys -import
source [file join [file dirname [info script]] kit.tcl]

set top simancas_tvf
set rtl_dir [expr {[info exists env(RTL_DIR)] ? $env(RTL_DIR) : "rtl"}]
set out_dir [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/synth"}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
file mkdir $out_dir

# Collect the sources
set package [file join $rtl_dir tvf_pkg.sv]
set sources [list $package]
foreach file [lsort [glob -directory $rtl_dir *.sv]] {
    if {$file ne $package} {
        lappend sources $file
    }
}

# Refuse the withdrawn SRAM
check_withdrawn $sources

# Read cells as black boxes
set stdcell_liberty [kit_stdcell_liberty slow]
foreach liberty [kit_liberty slow] {
    read_liberty -lib $liberty
}

# Elaborate the design
puts "synth: elaborating [llength $sources] files from $rtl_dir"
read_slang --threads $threads --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top

# Map to generic gates
puts "synth: flattening and optimising $top"
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Stop on undriven and multiply driven nets before constants tie them off
check -assert

# Name each flip-flop after the register bit it holds, so equivalence can match them
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flip-flops
set dont_use {}
foreach cell $kit_dont_use {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_liberty {*}$dont_use
opt

# Map logic for delay
set period_ps 8510
set constraints [file join $out_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $kit_driver 0]"
puts $channel "set_load 10.0"
close $channel
setundef -zero
puts "synth: mapping logic for $period_ps ps at the slow corner"
abc -liberty $stdcell_liberty {*}$dont_use -constr $constraints -D $period_ps \
    -script "+strash;dch -f;map -B 0.9;topo;stime -c;upsize -c;dnsize -c;stime -p"

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Check the mapped netlist
select -assert-none t:sg13g2_IOPad*
check -mapped -assert

# Write the netlist and reports
puts "synth: writing [file join $out_dir $top.v]"
write_verilog -noexpr -noattr -nohex -nodec [file join $out_dir $top.v]
tee -q -o [file join $out_dir $top.stat.rpt] stat -liberty $stdcell_liberty
tee -q -o [file join $out_dir $top.stat.json] stat -json -liberty $stdcell_liberty

# Summarise standard cells by kind
set channel [open [file join $out_dir $top.stat.json]]
set stat [read $channel]
close $channel
regexp {"design":.*?"num_cells_by_type":\s*\{([^\}]*)\}} $stat -> by_type
set counts [dict create total 0 buffers 0 ties 0 flops 0 macros 0 logic 0]
foreach {-> type count} [regexp -all -inline {"([^"]+)":\s*([0-9]+)} $by_type] {
    switch -glob -- $type {
        RM_IHPSG13_* {set kind macros}
        sg13g2_buf_* {set kind buffers}
        sg13g2_tie* {set kind ties}
        sg13g2_df* - sg13g2_sdf* - sg13g2_dl\[hl\]* {set kind flops}
        default {set kind logic}
    }
    dict incr counts $kind $count
    if {$kind ne "macros"} {
        dict incr counts total $count
    }
}
regexp {"design":.*?"area":\s*([0-9.]+),} $stat -> area
set summary [format "%-28s %10d\n" "standard cells" [dict get $counts total]]
append summary [format "%-28s %10d\n" "logic without buffers, ties" [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]]
append summary [format "%-28s %10d\n" "flip-flops and latches" [dict get $counts flops]]
append summary [format "%-28s %10d\n" "buffers" [dict get $counts buffers]]
append summary [format "%-28s %10d\n" "ties" [dict get $counts ties]]
append summary [format "%-28s %10d\n" "SRAM macros" [dict get $counts macros]]
append summary [format "%-28s %10.1f\n" "standard-cell area (um2)" $area]
set channel [open [file join $out_dir $top.cells.rpt] w]
puts -nonewline $channel $summary
close $channel
puts "synth: cell summary\n$summary"
