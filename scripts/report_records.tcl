set both_corners 1
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_db [stage_db eco]
read_sdc $env(SDC)
source $layer_rc_file

# sign-off's extraction of the final layout, one file a corner
foreach corner {slow fast} {
    set spef $env([string toupper $corner]_SIGNOFF_SPEF)
    if {![file exists $spef]} {
        error "records: no parasitics of the routed design in $spef"
    }
    read_spef -corner $corner $spef
}

set reports $env(REPORTS)
set output $reports/records.txt
set overflow_report $reports/route_overflow.txt

proc registers_named {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "records: no register matches $pattern"
    }
    return $found
}

set records [registers_named {^u_records\.}]
set entries [registers_named {^u_records\.g_entry\\?\[}]
set lanes [registers_named {^g_lane\\?\[}]
set firsts [registers_named {^g_lane\\?\[\d+\\?\]\.u_lane\.first_}]
set indexes [registers_named {^g_lane\\?\[\d+\\?\]\.u_lane\.read_index\\?\[}]
set period [get_property [get_clocks sample_clk] period]

# One section a path kind: the registers at each end, the worst endpoints, the count that miss and
# the worst path in full. A path is held to one sample_clk cycle, so a multicycle or false path
# that covered it would show as a required time off the period.
proc section {title corner from to} {
    set lines [list "$title, $corner corner"]
    set paths [find_timing_paths -corner $corner -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "records: no timed path for $title"
    }
    set missed 0
    set worst ""
    set ends {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr missed
        }
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $path
        }
        lappend ends [get_property $path endpoint]
    }
    set worst_slack [get_property $worst slack]
    lappend lines [format "  %d start registers, %d end registers, %d endpoints timed, %d missing the cycle" \
        [llength $from] [llength $to] [llength $paths] $missed]
    lappend lines [format "  worst slack %.3f ns at %s" $worst_slack [get_full_name [get_property $worst endpoint]]]
    with_output_to_variable ends_text { report_checks -corner $corner -from $from -to $to -path_delay max -group_path_count 10 -format end -digits 3 }
    with_output_to_variable full { report_checks -corner $corner -from $from -to $to -path_delay max -digits 3 }
    lappend lines $ends_text $full
    return [list $missed $worst_slack $ends [join $lines \n]]
}

# The read starts at the lane's registered index, runs through the record file's select and returns
# to the lane, so it is timed in two legs: from the record registers (data) and from the index
# registers (index). The index leg ends at the first registers that the data leg reaches, since the
# index also loads first_index directly, without the select.
set read_missed 0
set write_missed 0
set texts {}
set summary {}
foreach corner {slow fast} {
    lassign [section "record read from the record registers to the lanes' first registers (data leg)" $corner $records $firsts] \
        missed data_slack loaded text
    incr read_missed $missed
    lappend texts $text
    lassign [section "record read from the lanes' index registers through the select (index leg)" $corner $indexes $loaded] \
        missed index_slack index_ends text
    incr read_missed $missed
    lappend texts $text
    lassign [section "lane write-back to the record entries" $corner $lanes $entries] missed write_slack write_ends text
    incr write_missed $missed
    lappend texts $text
    set read_slack [expr {min($data_slack, $index_slack)}]
    lappend summary [format "  %s corner: read %+.3f ns (data leg %+.3f ns, index leg %+.3f ns), write-back %+.3f ns" \
        $corner $read_slack $data_slack $index_slack $write_slack]
}

if {![file exists $overflow_report]} {
    error "records: no global-route overflow report in $overflow_report"
}
set file [open $overflow_report]
set overflow_text [string trim [read $file]]
close $file
if {![regexp {over the record file: (\d+) tracks} $overflow_text -> record_overflow]} {
    error "records: $overflow_report gives no overflow over the record file"
}

set file [open $output w]
puts $file "sample_clk period $period ns, 5% derate, sign-off's parasitics of the final layout\n"
puts $file "worst slack of the read path, the worse of its two legs, and of the write-back path"
puts $file "[join $summary \n]\n"
puts $file [join $texts \n]
puts $file "global route over the record file's region"
puts $file "  $overflow_text"
close $file

if {$read_missed || $write_missed} {
    error "records: $read_missed read and $write_missed write-back endpoints miss one cycle, see $output"
}
puts [join $summary \n]
puts "records: read and write-back paths meet one cycle, $record_overflow overflow tracks over the record file"
