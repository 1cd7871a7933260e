# Top driver delay into each model pin

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] model_arcs.tcl]
fconfigure stdout -buffering line

# Read the model in its wrapper with the sign-off drivers
foreach lib [kit_liberty $env(DRIVE_CORNER)] {
    read_liberty $lib
}
read_liberty $env(DRIVE_MODEL)
read_verilog $env(DRIVE_WRAPPER)
link_design simancas_tvf_wrapper
read_sdc $env(DRIVE_SDC)
sta::worst_slack_cmd max

# Write each input pin's arrival from its clock edge
# Every data input has a zero input delay here, so its arrival at the model's pin is the driver's delay.
set channel [open $env(DRIVE_OUT) w]
set count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [get_pins u_block/$name]
    set clock_port [expr {[llength [get_clocks -quiet $name]] > 0}]
    foreach side {max min} {
        foreach edge {rise fall} {
            dict for {key time} [edge_arrivals $pin $edge $side $clock_port] {
                lassign $key clock source
                if {$clock_port ? $source eq $edge : $source eq "rise"} {
                    puts $channel [format "drive %s %s %s %.5f" $name $edge $side $time]
                    incr count
                }
            }
        }
    }
}
close $channel
puts "model_drive: wrote $count driver delays to $env(DRIVE_OUT)"
