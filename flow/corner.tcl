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
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set spef [file join $env(BUILD) $stage.spef]
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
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
