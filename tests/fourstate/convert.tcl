# Four-state conversion of the RTL

yosys -import

set rtl_dir [expr {[info exists env(RTL_DIR)] ? $env(RTL_DIR) : "rtl"}]
set out_file $env(FOURSTATE_OUTPUT)
set lib_dir [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]

# Collect the sources
set package [file join $rtl_dir tvf_pkg.sv]
set sources [list $package]
foreach file [lsort [glob -directory $rtl_dir *.sv]] {
    if {$file ne $package} {
        lappend sources $file
    }
}

# Read kit cells as black boxes, so that the simulation takes their own models
read_liberty -lib [file join $lib_dir sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -lib [file join $lib_dir sg13g2_sram lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

# Elaborate the design
puts "fourstate: elaborating [llength $sources] files from $rtl_dir"
read_slang --ignore-assertions --no-proc --top simancas_tvf {*}$sources
hierarchy -check -top simancas_tvf

# Turn processes into registers and multiplexers
# Case tables stay logic rather than ROMs, so that any initial block in the output is a register initialiser.
yosys proc -norom
opt_clean

# Map bitwise multiplexers, which write_verilog has no form for
bwmuxmap

# Write the converted netlist
stat
write_verilog -noattr $out_file
puts "fourstate: wrote $out_file"
