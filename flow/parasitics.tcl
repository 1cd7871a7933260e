# Parasitic extraction

# Scale capacitance by corner
# The kit's extraction rules are nominal, so the slow and fast corners take the spread of its other rule sets, as
# sign-off does.
array set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set ::extraction_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]

# Write one SPEF per corner
proc write_corner_spefs {prefix} {
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal ${prefix}_typ.spef
    write_spef $nominal
    set channel [open $nominal]
    set parasitics [read $channel]
    close $channel
    foreach corner {slow fast} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $::capacitance_scale($corner) PF"]
        if {$scaled eq $parasitics} {
            error "parasitics: $nominal has no '*C_UNIT 1 PF' line to scale"
        }
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
}
