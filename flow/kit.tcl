# IHP SG13G2 technology set-up

source [file join [file dirname [info script]] check_withdrawn.tcl]

if {![info exists env(PDK_ROOT)]} {
    error "kit: PDK_ROOT is not set"
}
set kit_root [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set kit_dir build/kit
set kit_corners {slow typ fast}

# Name the Liberty corners
array set kit_stdcell_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
array set kit_sram_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
}

# Name the flow's cells
set kit_site CoreSite
set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}
set kit_driver {sg13g2_buf_4 A X}
set kit_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set kit_decap_cells {sg13g2_decap_4 sg13g2_decap_8}
set kit_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

# Build the memory set
proc kit_build {} {
    global kit_root kit_dir kit_corners kit_stdcell_corner kit_sram_corner withdrawn_macro
    file delete -force $kit_dir
    foreach folder {lef gds verilog lib/slow lib/typ lib/fast} {
        file mkdir [file join $kit_dir $folder]
    }

    set stdcell [file join $kit_root sg13g2_stdcell]
    set links [list \
        lef/sg13g2_tech.lef [file join $stdcell lef sg13g2_tech.lef] \
        lef/sg13g2_stdcell.lef [file join $stdcell lef sg13g2_stdcell.lef] \
        gds/sg13g2_stdcell.gds [file join $stdcell gds sg13g2_stdcell.gds] \
        verilog/sg13g2_stdcell.v [file join $stdcell verilog sg13g2_stdcell.v]]
    foreach corner $kit_corners {
        set name sg13g2_stdcell_$kit_stdcell_corner($corner).lib
        lappend links lib/$corner/$name [file join $stdcell lib $name]
    }

    set sram [file join $kit_root sg13g2_sram]
    set macros {}
    foreach lef [lsort [glob [file join $sram lef *.lef]]] {
        set macro [file rootname [file tail $lef]]
        if {$macro eq $withdrawn_macro} {
            puts "kit: leaving $macro out of the memory set"
            continue
        }
        lappend macros $macro
        lappend links lef/$macro.lef $lef
        lappend links gds/$macro.gds [file join $sram gds $macro.gds]
        foreach corner $kit_corners {
            set name ${macro}_$kit_sram_corner($corner).lib
            lappend links lib/$corner/$name [file join $sram lib $name]
        }
    }
    lappend links verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        [file join $sram verilog RM_IHPSG13_1P_core_behavioral_bm_bist.v]
    foreach macro $macros {
        lappend links verilog/$macro.v [file join $sram verilog $macro.v]
    }

    # Link each view
    set manifest {}
    foreach {name target} $links {
        if {![file isfile $target]} {
            error "kit: $target is missing from the release"
        }
        file link -symbolic [file join $kit_dir $name] $target
        lappend manifest "$name [file size $target] $target"
    }
    check_withdrawn [list $kit_dir]

    set channel [open [file join $kit_dir manifest] w]
    puts $channel [join $manifest \n]
    close $channel
    puts "kit: [llength $macros] SRAM macros and the standard cells in $kit_dir"
}

# Look up the built views
proc kit_files {pattern} {
    global kit_dir
    set files [lsort [glob -nocomplain -directory $kit_dir {*}$pattern]]
    if {![llength $files]} {
        error "kit: nothing matches $kit_dir/$pattern; run 'make kit' first"
    }
    return $files
}

proc kit_liberty {corner} {
    return [kit_files lib/$corner/*.lib]
}

proc kit_stdcell_liberty {corner} {
    return [kit_files lib/$corner/sg13g2_stdcell_*.lib]
}

proc kit_lef {} {
    return [concat [kit_files lef/sg13g2_tech.lef] [kit_files lef/sg13g2_stdcell.lef] [kit_files lef/RM_*.lef]]
}

proc kit_gds {} {
    return [kit_files gds/*.gds]
}

# Run from the command line
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    if {[catch kit_build message]} {
        puts stderr $message
        exit 1
    }
}
