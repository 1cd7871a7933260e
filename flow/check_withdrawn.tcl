# Withdrawn SRAM check

# Name the withdrawn shape
# This must be the only line that names the 1024x64 shape, because every other file is checked for it.
set withdrawn_macro RM_IHPSG13_1P_1024x64_c2_bm_bist

# List files under the paths
proc withdrawn_scope {paths} {
    set files {}
    foreach path $paths {
        if {[file isdirectory $path]} {
            set files [concat $files [withdrawn_scope [lsort [glob -nocomplain -directory $path *]]]]
        } else {
            lappend files $path
        }
    }
    return $files
}

# Find references in every file
proc withdrawn_references {files} {
    global withdrawn_macro
    set found {}
    foreach path $files {
        if {[string first $withdrawn_macro [file tail $path]] >= 0} {
            lappend found [list $path name]
            continue
        }
        set channel [open $path rb]
        set line 1
        set tail ""
        while {![eof $channel]} {
            set chunk [read $channel 4194304]
            set text "$tail$chunk"
            set at [string first $withdrawn_macro $text]
            if {$at >= 0} {
                set line [expr {$line + [regexp -all {\n} [string range $text 0 $at]]}]
                lappend found [list $path $line]
                break
            }
            set line [expr {$line + [regexp -all {\n} $chunk]}]
            set tail [string range $chunk end-[string length $withdrawn_macro] end]
            set line [expr {$line - [regexp -all {\n} $tail]}]
        }
        close $channel
    }
    return $found
}

# Stop on any reference
proc check_withdrawn {paths} {
    global withdrawn_macro
    set files [withdrawn_scope $paths]
    set found [withdrawn_references $files]
    if {[llength $found]} {
        set places {}
        foreach hit $found {
            lappend places "  [join $hit :]"
        }
        error "withdrawn macro $withdrawn_macro is referenced; the memory set has no such macro, so rebank onto RM_IHPSG13_1P_512x64_c2_bm_bist:\n[join $places \n]"
    }
    puts "check_withdrawn: [llength $files] files free of the withdrawn macro"
}

# Run from the command line
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    if {![llength $argv]} {
        puts stderr "usage: tclsh [info script] PATH..."
        exit 2
    }
    if {[catch {check_withdrawn $argv} message]} {
        puts stderr "check_withdrawn: $message"
        exit 1
    }
}
