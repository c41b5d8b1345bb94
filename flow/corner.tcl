# Each corner is timed in a session of its own with that corner's views alone.
set corner $env(CORNER)
switch $corner {
    slow {
        set libraries [concat $env(SLOW_LIB) $env(MACRO_SLOW_LIBS)]
    }
    fast {
        set libraries [concat $env(FAST_LIB) $env(MACRO_FAST_LIBS)]
    }
    default {
        error "corner: no views for corner $corner"
    }
}
foreach lib $libraries {
    read_liberty $lib
}

set stage $env(STAGE)
read_db [file join $env(BUILD) $stage.odb]
set ::clock_tree_built 1
source [file join [file dirname [info script]] layer_rc.tcl]
set spef [file join $env(BUILD) $stage.spef]
set scaled ""
if {[info exists env(SIGNOFF_SPEF)]} {
    # sign-off's own extraction, already at this corner's scale
    set parasitics "sign-off's"
} elseif {[file exists $spef]} {
    # the flow's SPEF holds the rules' own capacitance, which sign-off scales for each corner
    set scaled [file join $env(BUILD) ${stage}_$corner.spef]
    set input [open $spef]
    set output [open $scaled w]
    set unit ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            break
        }
        puts $output $line
    }
    if {$unit eq ""} {
        error "corner: no capacitance unit in $spef"
    }
    puts $output "*C_UNIT [expr {$value * [dict get $::corner_capacitance $corner]}] $unit"
    fcopy $input $output
    close $input
    close $output
    set parasitics "extracted"
} else {
    set parasitics "placement"
}

proc read_parasitics {} {
    if {$::parasitics eq "sign-off's"} {
        read_spef $::env(SIGNOFF_SPEF)
    } elseif {$::parasitics eq "extracted"} {
        read_spef $::scaled
    } else {
        estimate_parasitics -placement
    }
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it
# is read. Sign-off reads the SDC after the parasitics, so the report does too; the parasitics are read
# again after it, so that its output loads are timed with them.
read_parasitics
read_sdc $env(SDC)
read_parasitics
if {$scaled ne ""} {
    file delete $scaled
}

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set reports $env(REPORTS)
set output $reports/${stage}_$corner.txt
if {[info exists env(MODE)]} {
    set output $reports/${stage}_$env(MODE)_$corner.txt
}
set file [open $output w]
puts $file [format "%-34s %10s %10s" sram read_slack hold_slack]
foreach master [list $env(DELAY_MACRO) $env(HISTORY_MACRO)] {
    foreach cell [lsort [lmap inst [get_cells -filter "ref_name == $master" *] { get_full_name $inst }]] {
        set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input && name !~ *CLK"]
        puts $file [format "%-34s %10s %10s" $cell \
            [worst_path_slack -from [get_cells $cell] -path_delay max] \
            [worst_path_slack -to $inputs -path_delay min]]
    }
}
puts $file "\n$corner corner, 5% derate, $parasitics parasitics\n"
close $file
report_worst_slack -max -digits 3 >> $output
report_tns -max -digits 3 >> $output
report_worst_slack -min -digits 3 >> $output
report_tns -min -digits 3 >> $output
report_clock_skew -digits 3 >> $output
report_clock_latency -digits 3 >> $output
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $output
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $output
report_checks -path_delay max -digits 3 >> $output
report_checks -path_delay min -digits 3 >> $output

# the scan links that an ECO stitched: setup and hold at the scan input of the new register and
# of the register after it
if {[info exists env(SCAN_LINKS)]} {
    set links [open $env(SCAN_LINKS)]
    set file [open $output a]
    puts $file "\nstitched scan links, worst slack at the scan input (ns)"
    puts $file [format "%-70s %8s %8s %8s %8s" register setup_in hold_in setup_out hold_out]
    set worst_hold ""
    gets $links
    while {[gets $links line] >= 0} {
        lassign [split $line \t] register chain from to
        set into [get_pins $register/SCD]
        set out_of [get_pins $to/SCD]
        set slacks [list [worst_path_slack -to $into -path_delay max] [worst_path_slack -to $into -path_delay min] \
            [worst_path_slack -to $out_of -path_delay max] [worst_path_slack -to $out_of -path_delay min]]
        puts $file [format "%-70s %8s %8s %8s %8s" $register {*}$slacks]
        foreach slack [list [lindex $slacks 1] [lindex $slacks 3]] {
            if {$slack eq "none"} {
                error "corner: no hold path to a stitched scan input of $register"
            }
            if {$worst_hold eq "" || $slack < $worst_hold} {
                set worst_hold $slack
            }
        }
    }
    puts $file "worst hold slack on a stitched link: $worst_hold ns"
    close $file
    close $links
}
